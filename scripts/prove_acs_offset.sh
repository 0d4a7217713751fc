#!/usr/bin/env bash
# Offset lemma of the add-compare-select lane
set -u

acs=${1:-}
work=${2:-build/prove_recursion}
timeout_s=${PROVE_TIMEOUT_S:-300}
solvers=${PROVE_SOLVERS:-yices z3}
wrapper=$(realpath -m "$(dirname "$0")/../tests/formal/tdec_acs_offset.sv")

fail() {
    echo "offset lemma: FAIL, $*"
    exit 1
}

[ -n "$acs" ] || fail "usage: scripts/prove_acs_offset.sh TDEC_ACS_SV [WORK_DIR]"
[ -f "$acs" ] || fail "cannot read $acs"
[ -f "$wrapper" ] || fail "cannot read $wrapper"
source "$(dirname "$0")/formal_env.sh"
require_tools sby yosys yosys-smtbmc

mkdir -p "$work"
work_path=$(realpath "$work")
acs_path=$(realpath "$acs")
rm -rf "$work"/acs_offset "$work"/acs_offset_* "$work"/properties.txt

# Write the job, one task per solver
# The wrapper holds no state, so induction of depth 1 decides it and PASS means proved for every input.
{
    echo "[tasks]"
    for solver in $solvers; do
        echo "$solver"
    done
    echo
    echo "[options]"
    echo "mode prove"
    echo "depth 1"
    echo "timeout $timeout_s"
    echo
    echo "[engines]"
    for solver in $solvers; do
        echo "$solver: smtbmc $solver"
    done
    echo
    echo "[script]"
    echo "read_slang tdec_acs.sv tdec_acs_offset.sv --top tdec_acs_offset"
    echo "prep -top tdec_acs_offset"
    echo "tee -q -o $work_path/properties.txt select -list t:\$check t:\$assert"
    echo
    echo "[files]"
    echo "tdec_acs.sv $acs_path"
    echo "tdec_acs_offset.sv $wrapper"
} > "$work/acs_offset.sby"

echo "offset lemma: proving $(basename "$wrapper") on $acs"
start=$SECONDS

for solver in $solvers; do
    echo "offset lemma: smtbmc $solver, limit ${timeout_s} s"
    log=$work/acs_offset_$solver.log
    timeout $((timeout_s + 60)) sby -f "$work/acs_offset.sby" $solver > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "time-out after $((timeout_s + 60)) s with $solver on $acs"

    # Check that the one assertion was read
    count=$(grep -c "best_shifted" "$work/properties.txt" 2>/dev/null)
    [ "${count:-0}" -eq 1 ] || fail "${count:-no} best_shifted assertions read with $solver (see $log)"

    # Take only a full PASS
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
    grep -E "summary: +failed assertion" "$log" | sed 's/.*summary: */offset lemma: /' | sort -u
    trace=$(sed -n 's/.*counterexample trace \[basecase\]: *//p' "$log" | head -n 1)
    [ -n "$trace" ] && echo "offset lemma: counterexample in $trace"
    [ "$result" = PASS ] && [ $status -eq 0 ] || fail "${result:-no result} (exit $status) with $solver on $acs (see $log)"
    echo "offset lemma: $solver PASS"
done

echo "offset lemma: PASS with $(echo $solvers | sed 's/ /, /g') on $acs in $((SECONDS - start)) s"
