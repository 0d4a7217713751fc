#!/usr/bin/env bash
# Scan shift simulation on small inputs
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/scan_shift_bad
python=${PYTHON:-python3}
work=${WORK:-build/tests/scan_shift}
passed=0
failed=0

# Run one case and compare its exit and its message with the expected ones
expect() {
    local name=$1 netlist=$2 chains=$3 status=$4 message=$5 staged=${6:-}
    local output
    output=$($python scripts/scan_shift.py "$here/$netlist" --top scan_chip --chains "$here/$chains" \
        --staged "$staged" --work "$work/$name" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" <<< "$output"; then
            echo "scan shift test $name: ok ($(grep -m1 -- "$message" <<< "$output"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "scan shift test $name: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

expect good scan_chip.v chains.txt pass "scan shift: PASS, 2 chains, 0 stages, 6 flip-flops shifted, 1 of them spares"
expect cut_chain scan_chip_cut.v chains.txt fail "chains 0 did not shift"
expect wrong_length scan_chip.v chains_long.txt fail "chains 0 did not shift"
expect unparsed_report scan_chip.v chains_unparsed.txt fail "unparsed line"
expect report_without_spares scan_chip.v chains_no_spares.txt fail "unparsed line"
expect spare_off_chain scan_chip_spare.v chains.txt fail "1 spare flip-flops on no chain"
expect spares_overstated scan_chip.v chains_spares.txt fail "lists 2 spare flip-flops, the netlists hold 1"
expect staged scan_staged.v chains_staged.txt pass "scan shift: PASS, 2 chains, 2 stages, 7 flip-flops shifted, 0 of them spares" 0
expect stage_missing scan_staged_missing.v chains_staged.txt fail "chains 0 did not shift" 0
expect stage_crossed scan_staged_crossed.v chains_staged.txt fail "chains 0 did not shift" 0
expect stage_unreported scan_staged.v chains_staged_short.txt fail "chain 0: 1 stages, expected 2" 0
expect unstaged_chain scan_chip.v chains.txt fail "chain 0: 0 stages, expected 2" 0
expect stray_stage scan_staged.v chains_staged.txt fail "chain 0: 2 stages, expected 0"

echo "scan shift tests: $passed passed, $failed failed"
test $failed -eq 0
