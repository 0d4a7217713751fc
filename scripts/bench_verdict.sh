#!/usr/bin/env bash
# Verdict of one testbench log against its listing
#
# A listed run must end in BENCH PASS with no BENCH FAIL. A listed miss must end in BENCH FAIL, and
# every error line of the testbench ("ERROR (run): ...") must hold the listed cause, and no other
# failed assertion than the testbench's closing count may stand, so that a new fault behind a known
# miss is not taken for it. A miss that passes fails too: its listing is then
# out of date.
#
# Usage: bench_verdict.sh LOG pass
#        bench_verdict.sh LOG miss CAUSE
set -u
fail() { echo "bench verdict: FAIL $*"; exit 1; }
[ $# -ge 2 ] || fail "usage: bench_verdict.sh LOG pass|miss [CAUSE]"
log=$1 expected=$2 cause=${3:-}
[ -f "$log" ] || fail "no log $log"
grep -qx "BENCH PASS" "$log" && passed=1 || passed=0
grep -q "BENCH FAIL" "$log" && failed=1 || failed=0
[ $passed -eq 1 ] || [ $failed -eq 1 ] || fail "$log has no verdict"

case "$expected" in
    pass)
        [ $failed -eq 0 ] && [ $passed -eq 1 ] || fail "$log: BENCH FAIL, $(grep -m 1 'ERROR (' "$log")"
        echo "bench verdict: PASS $log"
        ;;
    miss)
        [ -n "$cause" ] || fail "a listed miss needs its cause"
        [ $passed -eq 0 ] && [ $failed -eq 1 ] || fail "$log passes, so its listing as a miss is out of date"
        errors=$(grep -c "ERROR (" "$log")
        [ "$errors" -gt 0 ] || fail "$log fails without an error line of the testbench"
        other=$(grep "ERROR (" "$log" | grep -v -F -- "$cause" | head -n 1)
        [ -z "$other" ] && [ "$(grep "ERROR (" "$log" | grep -c -F -- "$cause")" -eq "$errors" ] \
            || fail "$log fails for another cause than the listed one: $other"
        assertion=$(grep -E "ERROR:|Assertion failed" "$log" | grep -v "mismatches in" | head -n 1)
        [ -z "$assertion" ] || fail "$log fails an assertion besides the listed cause: $assertion"
        echo "bench verdict: listed miss $log, $errors errors, each '$cause'"
        ;;
    *)
        fail "expected '$expected' is neither pass nor miss"
        ;;
esac
