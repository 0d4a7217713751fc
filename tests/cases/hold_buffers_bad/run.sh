#!/usr/bin/env bash
# Hold buffer check on small inputs
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/hold_buffers_bad
python=${PYTHON:-python3}
passed=0
failed=0

# Run one case and compare its exit and its message with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    local output
    output=$($python scripts/hold_buffers.py "$here/$name" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" <<< "$output"; then
            echo "hold buffers test $name: ok ($(grep -m1 -- "$message" <<< "$output"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "hold buffers test $name: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

expect good.def pass "hold buffers: PASS"
expect heavy.def fail "tdec_engine 4.64%"
expect named.v fail "tdec_engine 2.01%"
expect spares.def fail "with_spares .* 1.96%"
expect spares.def fail "tdec_engine 2.37%"
expect unknown_cell.def fail "no size for sg13g2_spare_1"
expect truncated.def fail "33 components read of 36 declared"
expect absent.def fail "missing file"

echo "hold buffers tests: $passed passed, $failed failed"
test $failed -eq 0
