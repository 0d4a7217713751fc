#!/usr/bin/env bash
# DEF comparison of an ECO on small DEFs
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/def_compare_bad
python=${PYTHON:-python3}
if [ -n "${WORK:-}" ]; then
    work=$WORK
    mkdir -p "$work"
else
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
fi
passed=0
failed=0

# Run one case and compare its exit and its message with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output
    output=$($python scripts/def_compare.py "$@" 2>&1)
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -eq 1 ]; }; then
        if grep -q -F -- "$message" <<< "$output"; then
            echo "def compare test $name: ok ($(grep -m1 -F -- "$message" <<< "$output"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "def compare test $name: WRONG, exit $got, expected $status with '$message'"
    echo "$output"
    failed=$((failed + 1))
}

base=$here/base.def

# Check that an unchanged layout and a good ECO pass
expect identical pass "with 0 changes listed" $base $base
expect good pass "def compare: PASS" $base $here/good.def --json "$work/good.json"
expect removed_allowed pass "removed as allowed 1" $base $here/removed.def --allow-removed 'u_core.data_q*'

# Check the counts written for the documents
output=$($python - "$work/good.json" 2>&1 <<'EOF'
import json
import sys

counts = json.load(open(sys.argv[1]))["counts"]
expected = {"logic_cells_added": 1, "fill_cells_added": 1, "fill_cells_removed": 1, "nets_added": 1,
            "nets_reconnected": 1, "nets_rerouted": 1, "nets_rerouted_untouched": 0, "logic_cells_moved": 0,
            "special_nets_connections_changed": 1, "special_nets_wiring_changed": 0}
wrong = {key: counts.get(key) for key, value in expected.items() if counts.get(key) != value}
print(f"counts differ: {wrong}" if wrong else "counts as expected")
sys.exit(1 if wrong else 0)
EOF
)
if [ $? -eq 0 ]; then
    echo "def compare test json: ok ($output)"
    passed=$((passed + 1))
else
    echo "def compare test json: WRONG, $output"
    failed=$((failed + 1))
fi

# Check that a metal-only ECO passes as one, and that cells added, resized or moved, fill included, fail it
expect metal pass "reconnected 2" $base $here/metal.def --metal-only
expect metal_added fail "FAIL 1 cell added in a metal-only change: u_eco.dout_buf" $base $here/good.def --metal-only
expect metal_resized fail "FAIL 1 base cell resized: u_core._13_" $base $here/metal_resized.def --metal-only
expect metal_fill_moved fail "FAIL 1 fill cell moved: FILLER_2_20" $base $here/metal_fill_moved.def --metal-only

# Check each bad input
expect moved fail "FAIL 1 base cell moved: u_core._13_" $base $here/moved.def
expect removed fail "FAIL 1 base cell removed: u_core.data_q" $base $here/removed.def
expect rerouted fail "FAIL 1 net rerouted without a connection change: din" $base $here/rerouted.def
expect extension fail "FAIL 1 net rerouted without a connection change: held_q" $base $here/extension.def
expect special fail "FAIL 1 special net with changed wiring: VSS" $base $here/special.def
expect pin_moved fail "FAIL 1 pin changed: dout" $base $here/pin_moved.def
expect die_area fail "FAIL die area changed: ( 0 0 ) ( 24000 18900 ) to ( 0 0 ) ( 24480 18900 )" $base $here/die_area.def
expect unparsed_net fail "net din: unparsed point" $base $here/unparsed_net.def
expect unparsed_number fail "net din: unparsed point '( 12720 42O0 )'" $base $here/unparsed_number.def
expect unparsed_component fail "unparsed component 'u_ring.u_sync" $base $here/unparsed_component.def
expect count fail "count.def:111: NETS declares 8, holds 7" $base $here/count.def
expect no_specialnets fail "no_specialnets.def: no SPECIALNETS" $base $here/no_specialnets.def
expect truncated fail "truncated.def: ends inside NETS" $base $here/truncated.def
expect absent fail "FAIL cannot read $here/absent.def" $base $here/absent.def

echo "def compare tests: $passed passed, $failed failed"
test $failed -eq 0
