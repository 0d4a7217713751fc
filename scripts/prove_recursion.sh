#!/usr/bin/env bash
# Recursion against release 1.2
set -u

recursion=${1:-}
acs=${2:-}
work=${3:-build/prove_recursion}
timeout_s=${PROVE_TIMEOUT_S:-240}
depth=${PROVE_DEPTH:-1}
lane_solvers=${PROVE_SOLVERS:-yices z3}
solver=${PROVE_MITER_SOLVER:-yices}
formal=$(realpath -m "$(dirname "$0")/../tests/formal")
reference=${PROVE_REFERENCE_SV:-$formal/tdec_recursion_1_2.sv}
miter=${PROVE_MITER_SV:-$formal/tdec_recursion_miter.sv}
reference_acs=$formal/tdec_acs_1_2.sv
link=$formal/tdec_acs_link.sv
gate=$formal/sg13g2_slgcp_1.sv
clock_gate=$(realpath -m "$(dirname "$0")/../rtl/common/tdec_clock_gate.sv")

fail() {
    echo "recursion proof: FAIL, $*"
    exit 1
}

[ -n "$recursion" ] && [ -n "$acs" ] || fail "usage: scripts/prove_recursion.sh TDEC_RECURSION_SV TDEC_ACS_SV [WORK_DIR]"
for file in "$recursion" "$acs" "$reference" "$reference_acs" "$miter" "$link" "$gate" "$clock_gate"; do
    [ -f "$file" ] || fail "cannot read $file"
done
source "$(dirname "$0")/formal_env.sh"
require_tools sby yosys yosys-smtbmc

mkdir -p "$work"
work_path=$(realpath "$work")
rm -rf "$work"/lane_link* "$work"/forward* "$work"/backward* "$work"/prologue* "$work"/*.properties.txt

# Judge one sby run from its exit status and log, taking only a full PASS
judge() {
    local what=$1 log=$3
    local trace
    status=$2
    [ $status -eq 124 ] && fail "time-out after $((timeout_s + 60)) s in $what"
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
    grep -E "summary: +failed (assertion|cover)" "$log" | sed 's/.*summary: */recursion proof: /' | sort -u
    trace=$(sed -n 's/.*counterexample trace \[basecase\]: *//p; s/.*counterexample trace: *//p' "$log" | head -n 1)
    [ -n "$trace" ] && echo "recursion proof: counterexample from reset in $trace"
    trace=$(sed -n 's/.*counterexample trace \[induction\]: *//p' "$log" | head -n 1)
    [ -n "$trace" ] && echo "recursion proof: induction step fails in $trace"
    grep -q "Assumptions are unsatisfiable" "$log" && fail "assumptions unsatisfiable in $what (see $log)"
    [ "$result" = PASS ] && [ $status -eq 0 ]
}

# Count the named properties that Yosys read
expect_count() {
    local what=$1 name=$2 expected=$3 list=$4
    local count
    count=$(grep -c "$name" "$list" 2>/dev/null)
    [ "${count:-0}" -eq "$expected" ] || fail "${count:-no} $name properties read in $what, not $expected (see $list)"
}

start=$SECONDS

# Prove the lane facts that the miter assumes
{
    echo "[tasks]"
    for lane_solver in $lane_solvers; do
        echo "$lane_solver"
    done
    echo
    echo "[options]"
    echo "mode prove"
    echo "depth 1"
    echo "timeout $timeout_s"
    echo
    echo "[engines]"
    for lane_solver in $lane_solvers; do
        echo "$lane_solver: smtbmc $lane_solver"
    done
    echo
    echo "[script]"
    echo "read_slang tdec_acs.sv tdec_acs_1_2.sv tdec_acs_link.sv --top tdec_acs_link"
    echo "prep -top tdec_acs_link"
    echo "tee -q -o $work_path/lane_link.properties.txt select -list t:\$check t:\$assert"
    echo
    echo "[files]"
    echo "tdec_acs.sv $(realpath "$acs")"
    echo "tdec_acs_1_2.sv $reference_acs"
    echo "tdec_acs_link.sv $link"
} > "$work/lane_link.sby"

for lane_solver in $lane_solvers; do
    echo "recursion proof: lane link on $acs, smtbmc $lane_solver, limit ${timeout_s} s"
    log=$work/lane_link_$lane_solver.log
    timeout $((timeout_s + 60)) sby -f "$work/lane_link.sby" $lane_solver > "$log" 2>&1
    judge "the lane link with $lane_solver" $? "$log" || fail "$result (exit $status) in the lane link with $lane_solver (see $log)"
    expect_count "the lane link" lane_offset 2 "$work/lane_link.properties.txt"
    expect_count "the lane link" lane_spread 1 "$work/lane_link.properties.txt"
    echo "recursion proof: lane link $lane_solver PASS"
done

# Prove each instance of the engine against release 1.2, then cover a lane step.
# The lanes' outputs are cut in both recursions, so the proved lane facts stand in for them. The
# registers sit on gated clocks, which needs multiclock, so each clock edge takes two steps.
for instance in forward:1:1 backward:0:1 prologue:0:0; do
    IFS=: read -r name forward normalize <<< "$instance"
    {
        echo "[tasks]"
        echo "prove"
        echo "cover"
        echo "bmc"
        echo
        echo "[options]"
        echo "prove: mode prove"
        echo "prove: depth $depth"
        echo "cover: mode cover"
        echo "cover: depth 8"
        echo "bmc: mode bmc"
        echo "bmc: depth 8"
        echo "multiclock on"
        echo "timeout $timeout_s"
        echo
        echo "[engines]"
        echo "smtbmc $solver"
        echo
        echo "[script]"
        echo "read_slang tdec_acs.sv tdec_recursion.sv tdec_clock_gate.sv sg13g2_slgcp_1.sv tdec_acs_1_2.sv" \
            "tdec_recursion_1_2.sv tdec_recursion_miter.sv --top tdec_recursion_miter" \
            "-G LANES=16 -G FORWARD=$forward -G NORMALIZE=$normalize"
        echo "prep -top tdec_recursion_miter"
        echo "cutpoint w:u_recursion.lane_best"
        echo "cutpoint w:u_reference.lane_best"
        echo "select -assert-count 32 t:\$anyseq"
        echo "tee -q -o $work_path/$name.properties.txt select -list t:\$check t:\$assert t:\$assume t:\$cover"
        echo
        echo "[files]"
        echo "tdec_acs.sv $(realpath "$acs")"
        echo "tdec_recursion.sv $(realpath "$recursion")"
        echo "tdec_clock_gate.sv $clock_gate"
        echo "sg13g2_slgcp_1.sv $gate"
        echo "tdec_acs_1_2.sv $reference_acs"
        echo "tdec_recursion_1_2.sv $(realpath "$reference")"
        echo "tdec_recursion_miter.sv $(realpath "$miter")"
    } > "$work/$name.sby"

    echo "recursion proof: $name (FORWARD $forward, NORMALIZE $normalize), smtbmc $solver, depth $depth, limit ${timeout_s} s"
    instance_start=$SECONDS
    log=$work/${name}_prove.log
    timeout $((timeout_s + 60)) sby -f "$work/$name.sby" prove > "$log" 2>&1
    if ! judge "$name" $? "$log"; then
        message="$result (exit $status) in $name (see $log)"

        # Look for a trace from reset where only the induction step failed
        if grep -q "counterexample trace \[induction\]" "$log" && ! grep -q "counterexample trace \[basecase\]" "$log"; then
            echo "recursion proof: $name not proved, searching 8 steps from reset"
            timeout $((timeout_s + 60)) sby -f "$work/$name.sby" bmc > "$work/${name}_bmc.log" 2>&1
            judge "the search of $name" $? "$work/${name}_bmc.log"
        fi
        fail "$message"
    fi
    list=$work/$name.properties.txt
    expect_count "$name" metrics_equal 1 "$list"
    expect_count "$name" acs_offset 16 "$list"
    expect_count "$name" lane_offset 16 "$list"
    expect_count "$name" lane_spread 16 "$list"
    expect_count "$name" lanes_stepped 1 "$list"
    grep -q "successful proof by k-induction" "$log" || fail "no induction proof in $name (see $log)"
    echo "recursion proof: $name PASS by induction of depth $depth in $((SECONDS - instance_start)) s"

    log=$work/${name}_cover.log
    timeout $((timeout_s + 60)) sby -f "$work/$name.sby" cover > "$log" 2>&1
    judge "the cover of $name" $? "$log" || fail "$result (exit $status) in the cover of $name (see $log)"
    step=$(sed -n 's/.*reached cover statement .*lanes_stepped .* step \([0-9]*\).*/\1/p' "$log" | head -n 1)
    [ -n "$step" ] || fail "no lane step reached in $name (see $log)"
    echo "recursion proof: $name reaches a lane step after a start in step $step"
done

echo "recursion proof: PASS, forward, backward and prologue equal to release 1.2 in $((SECONDS - start)) s"
