#!/usr/bin/env bash
# IR drop total on small reports
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/ir_total_bad
python=${PYTHON:-python3}
passed=0
failed=0

# Run one case and compare its exit and its message with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output
    output=$($python scripts/ir_total.py "$@" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" <<< "$output"; then
            echo "ir total test $name: ok ($(grep -m1 -- "$message" <<< "$output"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "ir total test $name: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

engine=$here/engine.json

# Check that two levels within the limit pass
expect good pass "ir total: PASS, 2 rails" $engine $here/top.json

# Check each bad input
expect over fail "drop above 3.0% on VDD" $engine $here/top_over.json
expect missing_rail fail "no VSS figure for tdec_top" $engine $here/top_no_vss.json
expect unparsed fail "unparsed drop/VDD of tdec_top" $engine $here/top_unparsed.json
expect not_run fail "did not run (status n/a)" $engine $here/top_not_run.json
expect no_ir_check fail "no ir check" $engine $here/top_no_ir.json
expect other_supply fail "judged at supplies from 1.080 to 1.200 V" $engine $here/top_other_supply.json
expect disagree fail "disagree with its ir_drop_pct" $engine $here/top_disagree.json
expect absent fail "cannot read" $engine $here/absent.json
expect one_level fail "at least two" $engine

echo "ir total tests: $passed passed, $failed failed"
test $failed -eq 0
