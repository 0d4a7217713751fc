#!/usr/bin/env bash
# Top testbench on faulty register and ring RTL
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tests/top_bench_bad}
sim=${BENCH_PERIODS_SIM:-}
models=${BENCH_PERIODS_MODELS:-}
passed=0
failed=0
started=$(date +%s)

if [ -z "$sim" ] || [ -z "$models" ]; then
    echo "top bench test: WRONG, BENCH_PERIODS_SIM and BENCH_PERIODS_MODELS must be set (make checks-test sets them)"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/real"

# Make one faulty copy of rtl/ from a sed line, and fail the case unless exactly one line changed
make_copy() {
    local name=$1 file=$2 edit=$3
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    sed "$edit" "$file" > "$work/$name/$file"
    local difference changed
    difference=$(diff "$file" "$work/$name/$file")
    changed=$(grep -c '^>' <<< "$difference")
    if [ "$changed" -ne 1 ]; then
        echo "top bench test $name: WRONG, the edit changed $changed lines of $file instead of 1"
        failed=$((failed + 1))
        return
    fi
    echo "top bench test $name: $file line $(sed -n '1s/c.*//p' <<< "$difference") changed to '$(sed -n 's/^> *//p' <<< "$difference")'"
}

make_copy crc_clear_drops_failure rtl/top/tdec_regs.sv \
    "s/crc_failures <= 32'(crc_fail_event);/crc_failures <= 32'd0;/"
make_copy discarded_clear_drops_beat rtl/top/tdec_regs.sv \
    "s/discarded <= 32'(discard_event);/discarded <= 32'd0;/"
make_copy ring_up_on_ring_reset rtl/common/tdec_ring_node.sv \
    '/u_ring_reset_sync (/,/);/s/\.rst_n (core_rst_n)/.rst_n (ring_rst_n)/'
make_copy ready_without_idle rtl/common/tdec_ring_node.sv \
    's/core_ready <= ring_up_core \&\& (core_ready || (!request_core \&\& !ack \&\& !reg_valid));/core_ready <= ring_up_core;/'
make_copy ready_ignores_request rtl/common/tdec_ring_node.sv \
    's/(core_ready || (!request_core \&\& !ack \&\& !reg_valid))/(core_ready || (!ack \&\& !reg_valid))/'
make_copy serve_ignores_ready rtl/common/tdec_ring_node.sv \
    's/assign serve = request_core \&\& !ack \&\& !reg_valid \&\& core_ready \&\& ring_up_core;/assign serve = request_core \&\& !ack \&\& !reg_valid \&\& ring_up_core;/'

# Run one test at one period on one copy, four at a time
# A run cut off by the time limit leaves a log without a verdict, which fails its row.
queue() {
    local name=$1 test=$2 period=$3
    local root=$work/$name
    [ "$name" = real ] && root=.
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
    echo "top bench test $name: running $test at $period ns"
    local sources
    sources=$(ls "$root"/rtl/common/*.sv "$root"/rtl/engine/*.sv "$root"/rtl/top/*.sv)
    timeout 300 $sim --timescale-override 1ns/1ps $models $sources tb/tdec_top_tb.sv +test="$test" \
        +period_ns="$period" > "$work/$name/${test}_$period.log" 2>&1 &
}

periods="7.81 7.143"
for period in $periods; do
    for test in reset_commit clear_on_read clear_sweep; do
        queue real $test "$period"
    done
    queue crc_clear_drops_failure clear_sweep "$period"
    queue discarded_clear_drops_beat clear_on_read "$period"
    for name in ring_up_on_ring_reset ready_without_idle ready_ignores_request serve_ignores_ready; do
        queue $name reset_commit "$period"
    done
done
wait

# Judge one log
#   pass                 BENCH PASS with no error
#   catch TEXT [OTHER]   BENCH FAIL with an error holding TEXT, and every error holding TEXT or an OTHER
#   miss TEXT            listed miss: BENCH PASS, and no error holds TEXT
judge() {
    local name=$1 test=$2 period=$3 kind=$4 text=$5
    shift 5
    local log=$work/$name/${test}_$period.log
    local label="top bench test $name $test $period ns"
    local verdict errors first other assertion pattern
    if [ ! -f "$log" ]; then
        verdict=none
    elif grep -q "BENCH FAIL" "$log"; then
        verdict=FAIL
    elif grep -qx "BENCH PASS" "$log"; then
        verdict=PASS
    else
        verdict=none
    fi
    errors=$(grep -F "ERROR ($test):" "$log" 2>/dev/null | sed 's/^\[[0-9]*\] //')
    first=$(head -n 1 <<< "$errors")
    assertion=$(grep -E "ERROR:|Assertion failed" "$log" 2>/dev/null | grep -v "mismatches in" | head -n 1)
    pattern=$(printf '%s\n' "$text" "$@" | grep -v '^$')
    other=$(grep -v -F -- "$pattern" <<< "$errors" | grep -v '^$' | head -n 1)

    local wrong=""
    if [ "$verdict" = none ]; then
        wrong="the run ended with neither BENCH PASS nor BENCH FAIL"
    elif [ -n "$assertion" ]; then
        wrong="a design assertion failed: $assertion"
    else
        case "$kind" in
            pass)
                [ "$verdict" = PASS ] && [ -z "$errors" ] || wrong="BENCH $verdict, $first"
                ;;
            catch)
                if [ "$verdict" != FAIL ]; then
                    wrong="BENCH PASS, so the fault was not caught"
                elif ! grep -q -F -- "$text" <<< "$errors"; then
                    wrong="no error holds '$text' (first error: $first)"
                elif [ -n "$other" ]; then
                    wrong="an error of another check: $other"
                fi
                ;;
            miss)
                if [ -n "$text" ] && grep -q -F -- "$text" <<< "$errors"; then
                    wrong="listed as a miss, but the intended check caught it, so the listing is out of date"
                elif [ "$verdict" != PASS ]; then
                    wrong="listed as a miss that passes, but BENCH FAIL, $first"
                fi
                ;;
        esac
    fi
    if [ -z "$wrong" ]; then
        [ "$kind" = catch ] && first=$(grep -m 1 -F -- "$text" <<< "$errors")
        echo "$label: ok, $kind, BENCH $verdict${first:+ ($first)}"
        passed=$((passed + 1))
    else
        echo "$label: WRONG, expected $kind, $wrong"
        tail -n 5 "$log" 2>/dev/null
        failed=$((failed + 1))
    fi
}

# Errors that the testbench prints
failure_lost="edges after the first byte: 0x00000000 then 0x00000000, expected 1 in all"
beat_lost="clearing read with the event 0 cycles from its access"
stream_short="clearing reads of DISCARDED amid 120 dropped beats"
commit_through="core resets from 42 to 58 edges never came before the commit"

# Check the real RTL
for period in $periods; do
    for test in reset_commit clear_on_read clear_sweep; do
        judge real $test "$period" pass ""
    done
done

# Check each fault
for period in $periods; do
    judge crc_clear_drops_failure clear_sweep "$period" catch "$failure_lost"
done
for period in $periods; do
    judge discarded_clear_drops_beat clear_on_read "$period" catch "$beat_lost" "$stream_short"
done
for period in $periods; do
    judge ring_up_on_ring_reset reset_commit "$period" catch "$commit_through"
done

# Check the faults that the testbench misses
# Each lets a waiting COMMIT through after a core reset for some offsets, and the core reset sweep
# accepts that as long as one offset before its step is refused.
for name in ready_without_idle ready_ignores_request serve_ignores_ready; do
    for period in $periods; do
        judge $name reset_commit "$period" miss "$commit_through"
    done
done

echo "top bench tests: $passed passed, $failed failed in $(( $(date +%s) - started )) s"
test $failed -eq 0
