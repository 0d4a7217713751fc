#!/usr/bin/env bash
# Engine port budgets on small inputs
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/budgets_bad
# The engine pins are timed only where the design is linked with its hierarchy, as the layout tool links it
timing_run=${TIMING_RUN:?set TIMING_RUN to the layout tool command line}
work=${WORK:-build/tests/budgets}
mkdir -p "$work"
# Clear the functional parts of earlier runs
rm -rf "$work/good" "$work/no_functional_part"
passed=0
failed=0

# Run one session and compare its exit and its message with the expected ones
# Cases that share a name share a report folder, so a scan shift session finds the functional part of its case.
expect() {
    local name=$1 mode=$2 status=$3 message=$4
    shift 4
    mkdir -p "$work/$name"
    env "$@" MODE=$mode HANDOFF_DIR="$work/$name" REPORT_DIR="$work/$name" $timing_run flow/handoff/budgets.tcl \
        > "$work/$name.$mode.log" 2>&1
    local got=$?
    if { [ "$status" = pass ] && [ $got -eq 0 ]; } || { [ "$status" = fail ] && [ $got -ne 0 ]; }; then
        if grep -q -- "$message" "$work/$name.$mode.log"; then
            echo "budgets test $name $mode: ok ($(grep -m1 -- "$message" "$work/$name.$mode.log" | tr -s ' '))"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "budgets test $name $mode: WRONG, exit $got, expected $status with '$message'"
    failed=$((failed + 1))
}

design="TOP_NETLIST=$here/top.v ENGINE_NETLIST=$here/engine.v TOP_SPEF=$here/top.spef ENGINE_SPEF=$here/engine.spef CORNER=slow"
func="$design SDC=$here/top_func.sdc ENGINE_SDC=$here/engine_func.sdc"
shift_mode="$design SDC=$here/top_scan_shift.sdc"

# Check that both modes together write the table, every port judged in each mode
expect good func pass "budgets: wrote the functional part .* 16 groups, 0 untimed" $func
expect good scan_shift pass "budgets: wrote .*port_budgets_slow.txt, 32 groups, 0 untimed" $shift_mode \
    ENGINE_SDC=$here/engine_scan_shift.sdc
expect good scan_shift pass "u_engine3 *scan_shift *scan_out *out *core_clk *1 *22.400 *19.753 *-2.647" $shift_mode \
    ENGINE_SDC=$here/engine_scan_shift.sdc
expect good scan_shift pass "u_engine0 *func *res_valid *out *core_clk *1 *2.843" $shift_mode \
    ENGINE_SDC=$here/engine_scan_shift.sdc

# Check each bad input
expect no_functional_part scan_shift fail "missing file .*port_budgets_slow_func.part" $shift_mode \
    ENGINE_SDC=$here/engine_scan_shift.sdc
expect period scan_shift fail "core_clk period 7.1430 ns .* limit 25.0 ns in scan_shift" $shift_mode \
    ENGINE_SDC=$here/engine_shift_period.sdc
expect scan_budget scan_shift fail "scan_in input delays -0.0500 to 1.0000 ns .* inside the budget -0.05 to 2.4 ns for scan_in\*" \
    $shift_mode ENGINE_SDC=$here/engine_shift_budget.sdc
expect no_scan_ports scan_shift fail "scan_in has a scan_shift input budget under scan_in\* .* but no input delay" $shift_mode \
    ENGINE_SDC=$here/engine_shift_no_scan.sdc
expect unparsed scan_shift fail "read 1 clocks and 7 of 8 port delays" $shift_mode \
    ENGINE_SDC=$here/engine_shift_unparsed.sdc
expect two_references scan_shift fail "core_clk delays count from more than one register" $shift_mode \
    ENGINE_SDC=$here/engine_shift_two_references.sdc
expect constant_chain scan_shift fail "port groups untimed in scan_shift, first u_engine0 scan_in core_clk" $design \
    SDC=$here/top_scan_constant.sdc ENGINE_SDC=$here/engine_scan_shift.sdc
expect goal_period func fail "core_clk period 7.8100 ns .* goal 7.143 ns in func" $func \
    ENGINE_SDC=$here/engine_func_period.sdc
expect missing_sdc func fail "missing file" $func ENGINE_SDC=$here/absent.sdc

echo "budgets tests: $passed passed, $failed failed"
test $failed -eq 0
