#!/usr/bin/env bash
# GDS comparison of base layers on small layouts
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/gds_compare_bad
python=${PYTHON:-${PYTHON_EXE:-python3}}
if [ -n "${WORK:-}" ]; then
    work=$WORK
    mkdir -p "$work"
else
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
fi
passed=0
failed=0

# Write the layouts and layer tables of every case
if ! $python $here/gen_cases.py "$work"; then
    echo "gds compare tests: cannot write the cases in $work"
    exit 1
fi

# Run one case and compare its exit and its message with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output
    output=$($python scripts/gds_compare.py "$@" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -eq 1 ]; }; then
        if grep -q -F -- "$message" <<< "$output"; then
            echo "gds compare test $name: ok ($(grep -m1 -F -- "$message" <<< "$output" | sed 's/^ *//'))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "gds compare test $name: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

base=$work/base.gds
top="--top tdec_top"

# Check that an unchanged layout and a metal-only change pass
expect identical pass "gds compare: PASS 4 base layers unchanged over 7 cells" $base $base $top
expect good pass "Metal2.drawing 10/0: changed in 1 cell (tdec_top), 3 to 4 own shapes" $base $work/good.gds $top \
    --json "$work/good.json"
expect split pass "gds compare: PASS" $base $work/split.gds $top
expect good_xor pass "flat xor GatPoly.drawing 5/0: 0 pieces" $base $work/good.gds $top --xor GatPoly.drawing
expect same_bytes pass "identical engine: PASS, sha256" $base $base $top --identical "engine=$base,$work/base_copy.gds"

# Check the figures written for the record
output=$($python - "$work/good.json" 2>&1 <<'PYTHON'
import json
import sys

summary = json.load(open(sys.argv[1]))
wrong = []
if summary["result"] != "PASS":
    wrong.append(f"result {summary['result']}")
for layer, entry in summary["base_layers"].items():
    if entry["differences"]:
        wrong.append(f"{layer} has {entry['differences']} differences")
base_layers = ["Activ.drawing 1/0", "Cont.drawing 6/0", "GatPoly.drawing 5/0", "NWell.drawing 31/0"]
if sorted(summary["base_layers"]) != base_layers:
    wrong.append(f"base layers {sorted(summary['base_layers'])}")
for layer in ("Metal1.drawing 8/0", "Metal2.drawing 10/0"):
    if summary["left_out_layers"][layer]["changed_cells"] != ["tdec_top"]:
        wrong.append(f"{layer} changed in {summary['left_out_layers'][layer]['changed_cells']}")
if summary["left_out_layers"]["Via1.drawing 19/0"]["changed_cells"]:
    wrong.append("Via1.drawing changed")
print(f"figures differ: {wrong}" if wrong else "figures as expected")
sys.exit(1 if wrong else 0)
PYTHON
)
if [ $? -eq 0 ]; then
    echo "gds compare test json: ok ($output)"
    passed=$((passed + 1))
else
    echo "gds compare test json: WRONG, $output"
    failed=$((failed + 1))
fi

# Check each bad input
expect moved fail "instance u2 (nand) moved from r0 0.96,0 to r0 0.965,0" $base $work/moved.gds $top
expect mirrored fail "instance u1 (inv) moved from r0 0,0 to m0 0,0" $base $work/mirrored.gds $top
expect poly fail "nand: own shapes differ, 2 to 2 shapes, 1 xor pieces" $base $work/poly.gds $top
expect poly_layers fail "FAIL 1 base layer changed (GatPoly.drawing 5/0)" $base $work/poly.gds $top
expect poly_xor fail "flat xor differs on GatPoly.drawing 5/0" $base $work/poly.gds $top --xor GatPoly.drawing
expect removed fail "instance fill_3 (fill) removed from r0 4.32,0" $base $work/removed.gds $top
expect extra fail "instance spare_0 (spare_inv) added at r0 4.8,0" $base $work/extra.gds $top
expect extra_cell fail "cell spare_inv: in the new file only with base shapes on 4 layers" $base $work/extra.gds $top
expect array fail "(bit) added at r0 0,0 array 4x8 step 0,0.7 1.25,0" $base $work/array.gds $top
expect unknown fail "FAIL 1 layer in no table (255/0)" $base $work/unknown.gds $top
expect dbu fail "FAIL database units differ: 0.001 old, 0.0005 new" $base $work/dbu.gds $top
expect bytes_differ fail "FAIL engine differs" $base $base $top --identical "engine=$base,$work/good.gds"
expect bytes_absent fail "identical engine: cannot read $work/absent.gds" $base $base $top \
    --identical "engine=$base,$work/absent.gds"
expect bytes_syntax fail "is not NAME=OLD,NEW" $base $base $top --identical "engine=$base"
expect no_top fail "FAIL top cell tdec_engine missing in $base" $base $base --top tdec_engine
expect absent fail "FAIL cannot read $work/absent.gds: no such file" $base $work/absent.gds $top
expect broken_table fail "FAIL cannot read the layer table $work/broken.lyp" $base $base $top --layers $work/broken.lyp
expect metal_table fail "the layer table $work/metal_only.lyp yields no base layer" $base $base $top \
    --layers $work/metal_only.lyp

echo "gds compare tests: $passed passed, $failed failed"
test $failed -eq 0
