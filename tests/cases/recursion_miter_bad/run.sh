#!/usr/bin/env bash
# Recursion proof on changed recursions
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tests/recursion_miter_bad}
recursion=rtl/engine/tdec_recursion.sv
acs=rtl/engine/tdec_acs.sv
reference=tests/formal/tdec_recursion_1_2.sv
miter=tests/formal/tdec_recursion_miter.sv
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# Make one bad copy from a sed line, and fail the case when the line changes nothing
make_copy() {
    local name=$1 source=$2 edit=$3
    sed "$edit" "$source" > "$work/$name.sv"
    if cmp -s "$source" "$work/$name.sv"; then
        echo "recursion proof test $name: WRONG, the edit did not apply to $source"
        failed=$((failed + 1))
    fi
}

make_copy reference_off_by_one $reference \
    's/assign next_metrics\[s\] = start_metrics\[s\] - start_metrics\[0\];/assign next_metrics[s] = start_metrics[s] - start_metrics[0] - 11'"'"'(s == 5);/'
make_copy crossed_input $recursion \
    's/assign option_metric\[p\]\[u\] = state\[LINK\];/assign option_metric[p][u] = state[(STATE == 5 \&\& u == 2) ? LINK ^ 1 : LINK];/'
make_copy signed_compare $acs 's/return 1'"'"'((p - q) >> 10);/return $signed(p) < $signed(q);/'
make_copy no_lane_link $miter 's/: assume (/: cover (/'

# Run the proof on one case and keep its output and exit
prove() {
    local name=$1
    shift
    echo "recursion proof test $name: proving"
    { env "$@" bash scripts/prove_recursion.sh "$work/$name/recursion.sv" "$work/$name/acs.sv" "$work/$name"
      echo "exit $?"; } > "$work/$name.out" 2>&1
}

# Lay out the sources of one case
case_sources() {
    local name=$1 case_recursion=$2 case_acs=$3
    mkdir -p "$work/$name"
    [ -f "$case_recursion" ] && cp "$case_recursion" "$work/$name/recursion.sv"
    [ -f "$case_acs" ] && cp "$case_acs" "$work/$name/acs.sv"
}

case_sources real $recursion $acs
case_sources reference_off_by_one $recursion $acs
case_sources crossed_input "$work/crossed_input.sv" $acs
case_sources signed_compare $recursion "$work/signed_compare.sv"
case_sources no_lane_link $recursion $acs
case_sources absent "$work/absent.sv" $acs
case_sources time_out $recursion $acs

prove real PROVE_SOLVERS="yices z3"
prove reference_off_by_one PROVE_REFERENCE_SV="$work/reference_off_by_one.sv"
prove crossed_input PROVE_SOLVERS=yices
prove signed_compare PROVE_SOLVERS=yices
prove no_lane_link PROVE_MITER_SV="$work/no_lane_link.sv"
prove absent PROVE_SOLVERS=yices
prove time_out PROVE_SOLVERS=yices PROVE_TIMEOUT_S=5

# Compare the exit and the message of one case with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    local got
    got=$(sed -n 's/^exit //p' "$work/$name.out")
    if { [ "$status" = pass ] && [ "$got" = 0 ]; } || { [ "$status" = fail ] && [ -n "$got" ] && [ "$got" != 0 ]; }; then
        if grep -q -- "$message" "$work/$name.out"; then
            echo "recursion proof test $name: ok, exit $got ($(grep -m1 -- "$message" "$work/$name.out"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "recursion proof test $name: WRONG, exit ${got:-none}, expected $status with '$message'"
    cat "$work/$name.out"
    failed=$((failed + 1))
}

expect real pass "recursion proof: PASS, forward, backward and prologue equal to release 1.2"
expect reference_off_by_one fail "failed assertion tdec_recursion_miter.metrics_equal at .* step [0-9]"
expect crossed_input fail "failed assertion tdec_recursion_miter.*g_state\[5\].acs_offset at .* step [0-9]"
expect signed_compare fail "recursion proof: failed assertion tdec_acs_link.*lane_offset"
expect no_lane_link fail "failed assertion tdec_recursion_miter.*acs_offset at .* step [0-9]"
expect absent fail "recursion proof: FAIL, cannot read"
expect time_out fail "recursion proof: FAIL, TIMEOUT (exit 8) in forward"

echo "recursion proof tests: $passed passed, $failed failed"
test $failed -eq 0
