#!/usr/bin/env bash
# Counter proof on changed register blocks
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tests/counter_proof_bad}
changed=rtl/top/tdec_regs.sv
props=tests/formal/tdec_regs_props.sv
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

make_block no_control_bit $changed 's/clear_on_read/clear_after_read/g'
make_block clear_drops_event $changed 's/bursts_in <= 32'"'"'(burst_in_event);/bursts_in <= 32'"'"'d0;/'
make_block clear_blocked_at_maximum $changed \
    's/if (clear_crc_failures) begin/if (clear_crc_failures \&\& !crc_failures_full) begin/'
make_block bursts_out_stops $changed \
    's/end else if (burst_out_event) begin/end else if (burst_out_event \&\& !(\&bursts_out)) begin/'
make_block read_keeps_discarded $changed \
    's/ADDR_DISCARDED \&\& (reg_write || clear_on_read)/ADDR_DISCARDED \&\& reg_write/'

# Run the proof on one block in the background, and keep its output and exit
prove() {
    local name=$1 block=$2 limit=${3:-900}
    echo "counter proof test $name: proving $block"
    { PROVE_TIMEOUT_S=$limit bash scripts/prove_counters.sh "$block" "$work/$name" "$props"; echo "exit $?"; } \
        > "$work/$name.out" 2>&1 &
}

# Start the proofs four at a time, since each bad block is taken one property at a time
prove real $changed
prove no_control_bit "$work/no_control_bit.sv"
prove clear_drops_event "$work/clear_drops_event.sv"
prove clear_blocked_at_maximum "$work/clear_blocked_at_maximum.sv"
wait
prove bursts_out_stops "$work/bursts_out_stops.sv"
prove read_keeps_discarded "$work/read_keeps_discarded.sv"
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

# Check that the block passes
expect real pass "counter proof: PASS, 53 properties proved"

# Check each bad block
expect no_control_bit fail "counter proof: FAIL, Yosys exit 1 in all.ys"
expect clear_drops_event fail "counter proof: FAIL, 1 of 53 properties not proved.*BURSTS_IN write_and_event (counterexample from reset"
expect clear_blocked_at_maximum fail "counter proof: FAIL, 4 of 53 properties not proved.*CRC_FAILURES write_alone (induction step fails.*CRC_FAILURES write_and_event (induction step fails.*CRC_FAILURES clearing_read_at_maximum (induction step fails.*CRC_FAILURES clearing_read_and_event_at_maximum (induction step fails"
expect bursts_out_stops fail "counter proof: FAIL, 3 of 53 properties not proved.*BURSTS_OUT event_at_maximum (induction step fails.*BURSTS_OUT clearing_read_and_event_at_maximum (induction step fails.*BURSTS_OUT plain_read (induction step fails"
expect read_keeps_discarded fail "counter proof: FAIL, 4 of 53 properties not proved.*DISCARDED clearing_read_below_maximum (counterexample from reset.*DISCARDED clearing_read_at_maximum (induction step fails.*DISCARDED clearing_read_and_event_below_maximum (counterexample from reset.*DISCARDED clearing_read_and_event_at_maximum (induction step fails"
expect absent fail "counter proof: FAIL, cannot read"
expect time_out fail "counter proof: FAIL, time-out after 1 s"

echo "counter proof tests: $passed passed, $failed failed"
test $failed -eq 0
