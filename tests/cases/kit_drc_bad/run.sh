#!/usr/bin/env bash
# Kit DRC wrapper on small streams
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/kit_drc_bad
work=${WORK:-build/tests/kit_drc_bad}
python=${PYTHON_EXE:-python3}
passed=0
failed=0
mkdir -p "$work"

# Run one case and compare its exit and its message with the expected ones
expect() {
    local status=$1 message=$2
    shift 2
    local output
    output=$("$@" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" <<< "$output"; then
            echo "kit drc test: ok ($(grep -m1 -- "$message" <<< "$output"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "kit drc test: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

# Write the streams
"$python" $here/make_gds.py "$work/clean.gds" clean clean || { echo "kit drc test: cannot write clean.gds"; exit 1; }
"$python" $here/make_gds.py "$work/bad.gds" bad bad || { echo "kit drc test: cannot write bad.gds"; exit 1; }

expect pass "kit_drc: PASS full on clean" bash scripts/kit_drc.sh "$work/clean.gds" clean "$work/clean" full 2
expect fail "M1.b 1" bash scripts/kit_drc.sh "$work/bad.gds" bad "$work/bad" full 2
expect fail "no stream" bash scripts/kit_drc.sh "$work/missing.gds" bad "$work/missing" full 2
expect fail "neither full nor density" bash scripts/kit_drc.sh "$work/bad.gds" bad "$work/mode" antenna 2
expect fail "unread" "$python" scripts/lyrdb_summary.py $here/cut.lyrdb

echo "kit drc tests: $passed passed, $failed failed"
test $failed -eq 0
