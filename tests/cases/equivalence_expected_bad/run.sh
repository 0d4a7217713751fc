#!/usr/bin/env bash
# Equivalence step where a difference is expected
set -u
cd "$(dirname "$0")/../../.."
python=${PYTHON:-python3}
build=${BUILD:-build}
work=${WORK:-build/tests/equivalence_expected}
base=$build/tdec_top/synth/tdec_top.v
changed=$build/tdec_top/resynth/tdec_top.v
stages=$build/tdec_top/resynth/stages
registers='u_regs.crc_failures[* u_regs.discarded[* u_ring_node.answer_data[0]*'
passed=0
failed=0

# Fail when the inputs are missing, since the step could not be tried
if [ ! -f "$base" ] || [ ! -f "$changed" ] || [ ! -d "$stages" ]; then
    echo "equivalence test: WRONG, no base and changed top netlists in $build (make synth-top resynth-top)"
    exit 1
fi
rtl=$($python -c 'import glob, json; files = json.load(open("designs/tdec_top.json"))["files"]; print(" ".join(sorted(sum((glob.glob(f) for f in files), []))))')

# Run the step expecting a difference and compare its exit and its message with the expected ones
expect() {
    local name=$1 netlist=$2 patterns=$3 status=$4 message=$5
    mkdir -p "$work"
    EQUIVALENCE_EXPECT=different EQUIVALENCE_CHANGED="$patterns" bash tools/equivalence.sh tdec_top "$netlist" \
        "$stages" "$work/$name" $rtl > "$work/$name.log" 2>&1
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

# Check that an equal netlist fails, and a difference at a register outside the list
expect equal "$changed" "$registers" fail "checker exit 0, not 1"
expect other_register "$base" 'u_regs.bursts_in[*' fail "unexpected failing register u_ring_node.answer_data\[0\]"
expect changed "$base" "$registers" pass "equivalence: PASS for tdec_top, unequal where expected"

echo "equivalence tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
