#!/usr/bin/env bash
# Equivalence step where a difference is expected
set -u
cd "$(dirname "$0")/../../.."
python=${PYTHON:-python3}
build=${BUILD:-build}
work=${WORK:-build/tests/equivalence_expected}
latest=${LATEST:-release_1_2}
tree=${SRC:-$build/src}/$latest
base=$build/tdec_top/patch/tdec_top.v
changed=$build/tdec_top/synth_$latest/tdec_top.v
stages=$build/tdec_top/synth_$latest/stages
registers='u_regs.crc_failures[* u_regs.discarded[* u_regs.clear_on_read* u_ring_node.answer_data[0]* u_ring_node.answer_data[1]* u_ring_node.answer_data[2]*'
passed=0
failed=0

# Fail when the inputs are missing, since the step could not be tried
if [ ! -f "$base" ] || [ ! -f "$changed" ] || [ ! -d "$stages" ]; then
    echo "equivalence test: WRONG, no base and changed top netlists in $build (make pnr-patch resynth-top)"
    exit 1
fi
rtl=$($python scripts/release_tree.py --files "$tree/designs/tdec_top.json") || exit 1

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
