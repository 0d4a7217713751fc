#!/usr/bin/env bash
# Four-state check on a design with an unknown reset value
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tests/xcheck_bad}
mkdir -p "$work"

# Reset the engine's res_valid to an unknown value
sed "0,/res_valid <= 1'b0;/s//res_valid <= 1'bx;/" rtl/engine/tdec_out.sv > "$work/tdec_out.sv"
if cmp -s rtl/engine/tdec_out.sv "$work/tdec_out.sv"; then
    echo "xcheck test: WRONG, the reset of res_valid was not found"
    exit 1
fi
files=$(python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("designs/tdec_top.json"))["files"] for f in sorted(glob.glob(p))))' \
    | sed "s|rtl/engine/tdec_out.sv|$work/tdec_out.sv|")

# Expect the check to fail on it
echo "xcheck test: res_valid reset to x"
if make --no-print-directory xcheck XCHECK_RTL="$files" XCHECK_OUT="$work" > "$work/make.log" 2>&1; then
    echo "xcheck test: WRONG, the check passed"
    cat "$work/make.log"
    exit 1
fi
if ! grep -E "checks, [1-9][0-9]* errors" "$work/rtl.log"; then
    echo "xcheck test: WRONG, the check failed without counting an error"
    tail -n 20 "$work/make.log"
    exit 1
fi
echo "xcheck tests: 1 passed, 0 failed"
