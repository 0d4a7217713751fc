#!/usr/bin/env bash
# Testbench verdicts on small logs
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/bench_verdict_bad
cause="no ring_clk edge found at the chosen core_clk phase"
passed=0
failed=0

# Run one case and compare its exit and its message with the expected ones
expect() {
    local status=$1 message=$2
    shift 2
    local output
    output=$(bash scripts/bench_verdict.sh "$@" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" <<< "$output"; then
            echo "bench verdict test $(basename "$1") $2: ok ($output)"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "bench verdict test $(basename "$1") $2: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

expect pass "bench verdict: PASS" "$here/pass.log" pass
expect pass "listed miss" "$here/miss.log" miss "$cause"
expect fail "BENCH FAIL" "$here/miss.log" pass
expect fail "out of date" "$here/pass.log" miss "$cause"
expect fail "another cause" "$here/other.log" miss "$cause"
expect fail "without an error line" "$here/bare.log" miss "$cause"
expect fail "an assertion besides" "$here/assertion.log" miss "$cause"
expect fail "has no verdict" "$here/cut.log" pass
expect fail "has no verdict" "$here/cut.log" miss "$cause"
expect fail "no log" "$here/missing.log" pass
expect fail "needs its cause" "$here/miss.log" miss

echo "bench verdict tests: $passed passed, $failed failed"
test $failed -eq 0
