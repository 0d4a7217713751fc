#!/usr/bin/env bash
# Routed stage check on small reports
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/route_check_bad
work=${WORK:-build/tests/route_check}
mkdir -p "$work"
passed=0
failed=0

# Build a report folder from the good one and a variant, run the check, compare exit and message
expect() {
    local name=$1 variant=$2 pending=$3 status=$4 message=$5
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp $here/good/* "$work/$name/"
    case $variant in
        good) ;;
        no_routing) rm "$work/$name/eco_routing.rpt" ;;
        *) cp $here/$variant/* "$work/$name/" ;;
    esac
    tclsh flow/check/route_check.tcl tdec_engine "$work/$name" eco "$here/$pending" > "$work/$name.log" 2>&1
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" "$work/$name.log"; then
            echo "route check test $name: ok ($(grep -m1 -- "$message" "$work/$name.log"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "route check test $name: WRONG, exit $got, expected $status with '$message'"
    failed=$((failed + 1))
}

# Check that clean reports pass
expect good good pending_none pass "eco, 4 passed, 0 failed"

# Check each bad input
expect drc_violation drc_violation pending_none fail "drc: FAIL (1 router violations)"
expect unrouted unrouted pending_none fail "unrouted: FAIL (1 unrouted nets)"
expect negative_hold negative_hold pending_none fail "hold: FAIL (worst slack -0.052 ns)"
expect missing_report no_routing pending_none fail "unrouted: FAIL (missing report"
expect unparsed unparsed pending_none fail "unparsed setup_worst_slack_ns"
expect missing_pending good pending_absent fail "can't be read"

# Check that a listed miss passes and a stale row fails
expect listed_hold negative_hold pending_hold pass "hold: PENDING"
expect stale_row good pending_hold fail "pending list still names it"

echo "route check tests: $passed passed, $failed failed"
test $failed -eq 0
