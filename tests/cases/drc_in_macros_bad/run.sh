#!/usr/bin/env bash
# DRC markers against the engines' SRAMs, on small inputs
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/drc_in_macros_bad
python=${PYTHON:-python3}
passed=0
failed=0

# Run one case and compare its exit and its message with the expected ones
expect() {
    local report=$1 top=$2 status=$3 message=$4 engine=${5:-engine.def}
    local output
    output=$($python scripts/drc_in_macros.py "$here/$report" "$here/$top" "$here/$engine" $here/test_sram.lef 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" <<< "$output"; then
            echo "drc in macros test $report $top $engine: ok ($(grep -m1 -- "$message" <<< "$output"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "drc in macros test $report $top $engine: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

expect inside.lyrdb top.def pass "drc in macros: PASS"
expect boundary.lyrdb top.def fail "M2.b: 0 inside SRAMs, 1 outside"
expect logic.lyrdb top.def fail "M1.b: 0 inside SRAMs, 1 outside"
expect unread.lyrdb top.def fail "cannot read the place"
expect empty.lyrdb top.def fail "no markers"
expect inside.lyrdb rotated.def fail "orientation E is not handled"
expect missing.lyrdb top.def fail "cannot read"
expect turned.lyrdb top.def pass "drc in macros: PASS" engine_turned.def
expect unturned.lyrdb top.def fail "offgrid: 0 inside SRAMs, 1 outside" engine_turned.def
expect top_sram.lyrdb top_sram.def pass "drc in macros: PASS"
expect top_sram.lyrdb top.def fail "offgrid: 0 inside SRAMs, 1 outside"
echo "drc in macros tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
