#!/usr/bin/env bash
# Top testbench runs over core_clk periods and time precisions
#
# Runs each named test of the top testbench at each period, with every unit's time precision forced
# to 1 ps, as the sign-off's bench build has it (its logged command line gives --timescale 1ns/1ps),
# and to 100 fs, at which every period below is exact. Left alone, the testbench takes the 10 ps
# precision of the cell models read before it, which rounds 7.142 to 7.145 ns to one period.
# With a revision, the RTL is taken from that commit through git archive, the testbench from the
# working tree. Each run lands in one row of OUT/periods_RTL.csv: rtl, precision, period, test,
# verdict, the core_clk edge at which clear_sweep's counter steps, and the first error line. A run
# whose log has neither BENCH PASS nor BENCH FAIL, or a passing clear_sweep without its step, is an
# error. Every run must pass, so a failing run also makes the script exit 1, after the whole table.
#
# Usage: bench_periods.sh OUT "PERIODS" "TESTS" [REVISION]
# The simulator command comes in BENCH_PERIODS_SIM, the kit's models in BENCH_PERIODS_MODELS, and
# BENCH_PERIODS_JOBS runs go side by side.
set -u
cd "$(dirname "$0")/.."
fail() { echo "bench periods: FAIL $*"; exit 1; }
[ $# -ge 3 ] || fail "usage: bench_periods.sh OUT PERIODS TESTS [REVISION]"
out=$1 periods=$2 tests=$3 revision=${4:-}
[ -n "${BENCH_PERIODS_SIM:-}" ] || fail "BENCH_PERIODS_SIM is not set"
[ -n "${BENCH_PERIODS_MODELS:-}" ] || fail "BENCH_PERIODS_MODELS is not set"
jobs=${BENCH_PERIODS_JOBS:-4}
mkdir -p "$out"

# Take the RTL from the working tree or from a commit
if [ -n "$revision" ]; then
    rtl_name=$(git rev-parse --short "$revision") || fail "no commit $revision"
    rtl_root=$out/rtl_$rtl_name
    rm -rf "$rtl_root"
    mkdir -p "$rtl_root"
    git archive "$revision" rtl | tar -x -C "$rtl_root" || fail "cannot read rtl/ of $revision"
else
    rtl_name=tree
    rtl_root=.
fi
sources=$(ls "$rtl_root"/rtl/common/*.sv "$rtl_root"/rtl/engine/*.sv "$rtl_root"/rtl/top/*.sv) \
    || fail "no RTL under $rtl_root/rtl"

# Run one test at one period and precision
run_one() {
    local precision=$1 period=$2 test=$3
    local log=$out/${rtl_name}_${precision}_${period}_${test}.log
    $BENCH_PERIODS_SIM --timescale-override "1ns/$precision" $BENCH_PERIODS_MODELS $sources tb/tdec_top_tb.sv \
        +test="$test" +period_ns="$period" > "$log" 2>&1
}

echo "bench periods: RTL $rtl_name, periods $periods, tests $tests"
for precision in 1ps 100fs; do
    for period in $periods; do
        for test in $tests; do
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
            run_one "$precision" "$period" "$test" &
        done
    done
done
wait

# Read every log into the table
table=$out/periods_$rtl_name.csv
echo "rtl,precision,period_ns,test,verdict,step_edge,first_error" > "$table"
status=0
for precision in 1ps 100fs; do
    for period in $periods; do
        for test in $tests; do
            log=$out/${rtl_name}_${precision}_${period}_${test}.log
            if grep -q "BENCH FAIL" "$log" || grep -q "Assertion failed\|ERROR" "$log"; then
                verdict=FAIL
                status=1
            elif grep -qx "BENCH PASS" "$log"; then
                verdict=PASS
            else
                verdict=UNREAD
                status=1
            fi

            # Take the edge at which the clearing accesses start to keep the failure
            step=$(sed -n 's/.*clearing write and read keep the failure from \([0-9]*\) edges.*/\1/p' "$log" | head -n 1)
            if [ "$test" = clear_sweep ] && [ "$verdict" = PASS ] && [ -z "$step" ]; then
                echo "bench periods: $log passes without the edge of its step"
                status=1
            fi
            first=$(grep -m 1 "ERROR (" "$log" | sed -e 's/^\[[0-9]*\] //' -e 's/"/'"'"'/g')
            echo "$rtl_name,$precision,$period,$test,$verdict,$step,\"$first\"" >> "$table"
            printf "bench periods: %-5s %-8s %-6s %-14s %-5s %s\n" "$rtl_name" "$precision" "$period" "$test" "$verdict" \
                "${step:+step at $step edges}"
        done
    done
done
[ $status -eq 0 ] || fail "a run failed or ended without a verdict or step, see $out"
echo "bench periods: wrote $table"
