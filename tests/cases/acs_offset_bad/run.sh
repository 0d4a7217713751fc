#!/usr/bin/env bash
# Offset lemma on changed lanes
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tests/acs_offset_bad}
lane=rtl/engine/tdec_acs.sv
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# Make one bad lane from a sed line, and fail the case when the line changes nothing
make_lane() {
    local name=$1 edit=$2
    sed "$edit" $lane > "$work/$name.sv"
    if cmp -s $lane "$work/$name.sv"; then
        echo "offset lemma test $name: WRONG, the edit did not apply to $lane"
        failed=$((failed + 1))
    fi
}

make_lane signed_compare 's/return 1'"'"'((p - q) >> 10);/return $signed(p) < $signed(q);/'

# Run the proof on one lane and keep its output and exit
prove() {
    local name=$1 source=$2 solvers=${3:-yices z3}
    echo "offset lemma test $name: proving $source"
    { PROVE_SOLVERS=$solvers bash scripts/prove_acs_offset.sh "$source" "$work/$name"; echo "exit $?"; } \
        > "$work/$name.out" 2>&1
}

prove real $lane
prove signed_compare "$work/signed_compare.sv"
prove absent "$work/absent.sv"
prove no_solver $lane none

# Compare the exit and the message of one case with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    local got
    got=$(sed -n 's/^exit //p' "$work/$name.out")
    if { [ "$status" = pass ] && [ "$got" = 0 ]; } || { [ "$status" = fail ] && [ -n "$got" ] && [ "$got" != 0 ]; }; then
        if grep -q -- "$message" "$work/$name.out"; then
            echo "offset lemma test $name: ok, exit $got ($(grep -m1 -- "$message" "$work/$name.out"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "offset lemma test $name: WRONG, exit ${got:-none}, expected $status with '$message'"
    cat "$work/$name.out"
    failed=$((failed + 1))
}

expect real pass "offset lemma: PASS with yices, z3"
expect signed_compare fail "offset lemma: failed assertion tdec_acs_offset.best_shifted"
expect absent fail "offset lemma: FAIL, cannot read"
expect no_solver fail "offset lemma: FAIL, ERROR (exit 16) with none"

echo "offset lemma tests: $passed passed, $failed failed"
test $failed -eq 0
