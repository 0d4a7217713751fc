#!/usr/bin/env bash
# Equivalence step on an undecided proof
set -u
cd "$(dirname "$0")/../../.."
python=${PYTHON:-python3}
build=${BUILD:-build}
work=${WORK:-build/tests/equivalence_undecided}
netlist=$build/tdec_engine/synth/tdec_engine.v
stages=$build/tdec_engine/synth/stages
passed=0
failed=0

# Fail when the inputs are missing, since the step could not be tried
if [ ! -f "$netlist" ] || [ ! -d "$stages" ]; then
    echo "equivalence test: WRONG, no synthesized engine netlist and stages in $build (make synth-engine)"
    exit 1
fi
rtl=$($python -c 'import glob, json; files = json.load(open("designs/tdec_engine.json"))["files"]; print(" ".join(sorted(sum((glob.glob(f) for f in files), []))))')

# Run the step with one wall budget and compare its exit and its message with the expected ones
expect() {
    local name=$1 budget=$2 status=$3 message=$4
    mkdir -p "$work"
    EQUIVALENCE_BUDGET_S=$budget bash tools/equivalence.sh tdec_engine "$netlist" "$stages" "$work/$name" $rtl \
        > "$work/$name.log" 2>&1
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" "$work/$name.log"; then
            echo "equivalence test $name: ok, exit $got ($(grep -m1 -- "$message" "$work/$name.log"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "equivalence test $name: WRONG, exit $got, expected $status with '$message'"
    cat "$work/$name.log"
    failed=$((failed + 1))
}

expect undecided 2 fail "equivalence: FAIL for tdec_engine: checker exit 2"
expect proved 600 pass "equivalence: PASS for tdec_engine, every compare point proved"

echo "equivalence tests: $passed passed, $failed failed"
test $failed -eq 0
