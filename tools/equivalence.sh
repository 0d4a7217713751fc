#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corner=slow_1p08V_125C
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_$corner.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# The checker refuses links and inputs in its own folder, so work in the real folder with inputs below it.
root=$PWD
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist"
work=$(realpath "$work")

boxes=()
if [ "$level" = tdec_top ]; then
    boxes=(--blackbox tdec_engine)
fi

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $level"
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/reference/findings.txt" -o "$work/reference/$level.v" "$@" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Copy the netlist without the scan outputs, which the chains now drive
python3 "$root/tools/drop_port.py" "$netlist" "$work/netlist/$level.v" "$level" scan_out
cp -r "$stages" "$work/stages"

# Take the wall budget from EQUIVALENCE_BUDGET_S where it is set, so that a short run can be seen to fail
budget=${EQUIVALENCE_BUDGET_S:-3600}
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|^budget_wall_s: .*|budget_wall_s: $budget|" \
    "$root/tools/equivalence.yaml.in" > "$work/job.yaml"

echo "equivalence: $netlist against the RTL, wall budget $budget s"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|Found difference|suspect" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true

# Pass only a full proof: exit 0, verdict EQUIVALENT, and every compare point compared
# The checker exits 1 on a difference and 2 with no answer, such as a budget that ran out.
reason=$(python3 - report.json "$status" <<'EOF'
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
found = []
if status != 0:
    found.append(f"checker exit {status}")
try:
    with open(path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    report = None
    found.append(f"no readable report ({error})")
if report is not None:
    comparison = report.get("comparison") or {}
    comparable = comparison.get("compare_points_comparable")
    compared = comparison.get("compare_points_compared")
    if report.get("verdict") != "EQUIVALENT":
        found.append(f"verdict {report.get('verdict')}")
    if report.get("why"):
        found.append(f"why: {report['why']}")
    if not isinstance(comparable, int) or comparable == 0 or compared != comparable:
        found.append(f"{compared} of {comparable} compare points compared")
    if comparison.get("differences_found") != 0:
        found.append(f"differences found: {comparison.get('differences_found')}")
    for design in report.get("designs") or []:
        points = design.get("compare_points") or {}
        if points.get("open") or points.get("broken"):
            found.append(f"{design.get('role')}: {points.get('open')} open and {points.get('broken')} broken compare points")
print("; ".join(found))
EOF
)
if [ -n "$reason" ]; then
    echo "equivalence: FAIL for $level: $reason"
    exit $((status == 0 ? 1 : status))
fi
echo "equivalence: PASS for $level, every compare point proved"
