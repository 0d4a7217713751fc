#!/usr/bin/env bash
# Floorplan check on bad copies of the routed top
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/floorplan_bad
build=${BUILD:-build}
def=${DEF:-$build/tdec_top/eco/tdec_top.def}
abstract=${ENGINE_ABSTRACT:-$build/tdec_engine/abstract}
work=${WORK:-$build/tests/floorplan_top}
staged="chains through the engines staged"
passed=0
failed=0

# Stop with a failure when the tool, the routed top or the engine abstract is missing
# The copies come from the build's own top, so a build without one cannot test the check.
if [ -z "${PNR_RUN:-}" ]; then
    echo "floorplan top tests: FAIL, PNR_RUN names no layout tool"
    exit 1
fi
for file in "$def" "$abstract/tdec_engine.lef"; do
    if [ ! -f "$file" ]; then
        echo "floorplan top tests: FAIL, no $file, so no case can run (make pnr-eco builds it)"
        exit 1
    fi
done
mkdir -p "$work"
rm -f "$work"/*.def "$work/expected.tsv"

# Write the bad copies
echo "floorplan top tests: bad copies of $def"
if ! DEF=$def ENGINE_ABSTRACT=$abstract WORK=$work $PNR_RUN $here/make_top_cases.tcl \
    < /dev/null > "$work/make_cases.log" 2>&1; then
    tail -n 20 "$work/make_cases.log"
    echo "floorplan top tests: FAIL, the bad copies could not be written"
    exit 1
fi
grep "^cases:" "$work/make_cases.log"

# Check one layout as the final set is checked, then compare its exit, failing items and message
# The message must stand on the line that begins with the given result.
expect() {
    local name=$1 layout=$2 status=$3 items=$4 result=$5 message=$6
    LEVEL=tdec_top DEF=$layout ENGINE_ABSTRACT=$abstract $PNR_RUN scripts/check_floorplan.tcl \
        < /dev/null > "$work/$name.log" 2>&1
    local got=$?
    local failing line
    failing=$(sed -n 's/^check: \(.*\): FAIL .*/\1/p' "$work/$name.log" | paste -sd ',' -)
    line=$(grep -m1 -F -- "check: $result" "$work/$name.log" | grep -F -- "$message")
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -eq 1 ]; }; then
        if [ "$failing" = "$items" ] && [ -n "$line" ]; then
            echo "floorplan top test $name: ok ($line)"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "floorplan top test $name: WRONG, exit $got, failing '$failing', expected $status with '$result ... $message'"
    failed=$((failed + 1))
}

# Check that the routed top itself passes, with its ring pair on the ring_clk chain
expect good "$def" pass "" "$staged: pass (" "core_clk 16 ring_clk 4, 32 pin stages)"
line=$(grep -m1 -F "check: spare flops on chains: pass (" "$work/good.log")
if [[ "$line" == *"ring_clk 2,"* ]]; then
    echo "floorplan top test good: ok ($line)"
else
    echo "floorplan top test good: WRONG, no pass with 2 spare flops on ring_clk ('$line')"
    failed=$((failed + 1))
fi

# Check each bad copy
count=0
while IFS=$'\t' read -r name item message; do
    expect "$name" "$work/$name.def" fail "$item" "$item: FAIL (" "$message"
    count=$((count + 1))
done < "$work/expected.tsv"
if [ $count -ne 4 ]; then
    echo "floorplan top tests: $count bad copies written, not 4"
    failed=$((failed + 1))
fi

# Drop the copies once they have served, and keep them for a failure
if [ $failed -eq 0 ]; then
    rm -f "$work"/*.def
fi
echo "floorplan top tests: $passed passed, $failed failed"
test $failed -eq 0
