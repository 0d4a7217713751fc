#!/bin/bash
# The kit's DRC deck on one level's stream, in the parts that the sign-off leaves out
#
# The sign-off runs the kit's main rules (extra_rules = false). This script runs the kit's own
# run_drc.py on a stream with either every rule but density (the extra rules included) or the
# density rules alone, and then counts the markers of the report by rule with lyrdb_summary.py.
# It fails when the kit's script or python is missing, when the run writes no report, and on any
# marker. A marker is counted, never waived, here.
#
# Usage: kit_drc.sh GDS TOPCELL OUTDIR MODE PARTS
#   MODE   full (every rule but density) or density
#   PARTS  parts of the deck run side by side (--mp); the density run takes as many threads

set -u
fail() { echo "kit_drc: FAIL $*"; exit 1; }
[ $# -eq 5 ] || fail "usage: kit_drc.sh GDS TOPCELL OUTDIR MODE PARTS"
gds=$1 topcell=$2 out=$3 mode=$4 parts=$5
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
[ -f "$deck_dir/run_drc.py" ] || fail "no run_drc.py in $deck_dir"
[ -f "$gds" ] || fail "no stream $gds"
command -v klayout > /dev/null || fail "no klayout on PATH"

case "$mode" in
    full) switches=(--no_density --mp="$parts") ;;
    density) switches=(--density_only --density_thr="$parts") ;;
    *) fail "mode '$mode' is neither full nor density" ;;
esac

rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
start=$(date +%s)
"$PYTHON_EXE" "$deck_dir/run_drc.py" --path="$(readlink -f "$gds")" --topcell="$topcell" \
    --run_dir="$(readlink -f "$out")" --run_mode=deep "${switches[@]}" > "$out/run_drc.log" 2>&1
status=$?
end=$(date +%s)
echo "kit_drc: run_drc.py $mode on $gds ended with $status after $((end - start)) s"

# Count the markers of every report the run wrote
# The kit's script merges the parts into one report ending in _full.lyrdb when it has more than one.
shopt -s nullglob
reports=("$out"/*_full.lyrdb)
[ ${#reports[@]} -gt 0 ] || reports=("$out"/*.lyrdb)
[ ${#reports[@]} -gt 0 ] || fail "run_drc.py wrote no report (exit $status); see $out/run_drc.log"
"$PYTHON_EXE" "$(dirname "$0")/lyrdb_summary.py" "${reports[@]}" > "$out/summary.txt"
summary=$?
cat "$out/summary.txt"
[ $summary -eq 0 ] || fail "markers or an unread report, see $out/summary.txt"
echo "kit_drc: PASS $mode on $topcell, 0 markers"
