#!/usr/bin/env bash
# Counter proof on changed register blocks
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tests/counter_proof_bad}
changed=rtl/top/tdec_regs.sv
release=rtl/release_1_0/tdec_regs.sv
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# Make one bad block from a sed line, and fail the case when the line changes nothing
make_block() {
    local name=$1 source=$2 edit=$3
    sed "$edit" "$source" > "$work/$name.sv"
    if cmp -s "$source" "$work/$name.sv"; then
        echo "counter proof test $name: WRONG, the edit did not apply to $source"
        failed=$((failed + 1))
    fi
}

make_block clear_drops_event $changed 's/bursts_in <= 32'"'"'(burst_in_event);/bursts_in <= 32'"'"'d0;/'
make_block clear_blocked_at_maximum $changed \
    's/if (write_strobe \&\& reg_addr == ADDR_CRC_FAILURES) begin/if (write_strobe \&\& reg_addr == ADDR_CRC_FAILURES \&\& !crc_failures_full) begin/'
make_block bursts_out_stops $changed \
    's/end else if (burst_out_event) begin/end else if (burst_out_event \&\& !(\&bursts_out)) begin/'

# Run the proof on one block in the background, and keep its output and exit
prove() {
    local name=$1 block=$2 limit=${3:-900}
    echo "counter proof test $name: proving $block"
    { PROVE_TIMEOUT_S=$limit bash scripts/prove_counters.sh "$block" "$work/$name"; echo "exit $?"; } \
        > "$work/$name.out" 2>&1 &
}

# Start the proofs four at a time, since each bad block is taken one property at a time
prove real $changed
prove release_1_0 $release
prove clear_drops_event "$work/clear_drops_event.sv"
prove clear_blocked_at_maximum "$work/clear_blocked_at_maximum.sv"
wait
prove bursts_out_stops "$work/bursts_out_stops.sv"
prove absent "$work/absent.sv"
prove time_out $changed 1
wait

# Compare the exit and the message of one case with the expected ones
expect() {
    local name=$1 status=$2 message=$3
    local got
    got=$(sed -n 's/^exit //p' "$work/$name.out")
    if { [ "$status" = pass ] && [ "$got" = 0 ]; } || { [ "$status" = fail ] && [ -n "$got" ] && [ "$got" != 0 ]; }; then
        if grep -q -- "$message" "$work/$name.out"; then
            echo "counter proof test $name: ok, exit $got ($(grep -m1 -- "$message" "$work/$name.out"))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "counter proof test $name: WRONG, exit ${got:-none}, expected $status with '$message'"
    cat "$work/$name.out"
    failed=$((failed + 1))
}

# Check that the changed block passes
expect real pass "counter proof: PASS, 29 properties proved"

# Check each bad block
expect release_1_0 fail "counter proof: FAIL, 3 of 29 properties not proved.*ID id_value (counterexample from reset.*CRC_FAILURES event_at_maximum (induction step fails.*DISCARDED event_at_maximum (induction step fails"
expect clear_drops_event fail "counter proof: FAIL, 1 of 29 properties not proved.*BURSTS_IN write_and_event (counterexample from reset"
expect clear_blocked_at_maximum fail "counter proof: FAIL, 2 of 29 properties not proved.*CRC_FAILURES write_alone (induction step fails.*CRC_FAILURES write_and_event (induction step fails"
expect bursts_out_stops fail "counter proof: FAIL, 1 of 29 properties not proved.*BURSTS_OUT event_at_maximum (induction step fails"
expect absent fail "counter proof: FAIL, cannot read"
expect time_out fail "counter proof: FAIL, time-out after 1 s"

echo "counter proof tests: $passed passed, $failed failed"
test $failed -eq 0
