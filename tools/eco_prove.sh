#!/bin/bash
# Usage: tools/eco_prove.sh OLD_NETLIST NEW_NETLIST WORK
set -euo pipefail
old=$1
new=$2
work=$3

# eqcheck refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/points.json"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

# LIBRARIES
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeram7_256x256.lib")

# JOB
# Registers are paired by name, so the sweep lists every register, clock gate, SRAM pin and output whose
# logic differs. The sweep (search: points) decides each compare point on its own. The default search stops at
# the first difference and leaves the other points to a diagnosis whose undecided count changes from run to run
# on the same two netlists (runs/r10_eco_drill.rst).
{
    echo "input_paths: ['in/old.v', 'in/new.v']"
    echo "verilog_design1_top: 'pnc'"
    echo "verilog_design2_top: 'pnc'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "mode: strict"
    echo "search: points"
    echo "max_reported_differences: 100000"
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# PROOF
# The sweep ends with exit 0 where no point differs, and with exit 2 and the one reason points-left where some
# differ or stay open. Anything else is no answer and fails.
cd "$work"
status=0
eqcheck --config job.yaml > log.txt 2>&1 || status=$?
grep -m 1 'Verdict:' log.txt | sed 's/.*Verdict: //' || tail -n 5 log.txt
[ "$status" -eq 0 ] || [ "$status" -eq 2 ]

# POINT LIST
# points.json names the differing and the undecided points for the cut, in no tool's format.
python3 - "$status" <<'LIST'
import json
import sys

report = json.load(open("report.json"))
status = int(sys.argv[1])
reasons = report.get("reasons") or []
if status == 0 and report.get("verdict") == "EQUIVALENT":
    objects = []
    total = 0
elif status == 2 and len(reasons) == 1 and reasons[0].get("code") == "points-left":
    objects = reasons[0].get("objects") or []
    total = reasons[0].get("objects_count", len(objects))
else:
    sys.exit(f"no point list: {report.get('verdict')}: {report.get('why')}")

# The report lists some thousands of points at most; the rest are counted as unlisted.
points = {"differ": [], "open": [], "unlisted": total - len(objects)}
for entry in objects:
    state, name = entry.split(" ", 1)
    if state == "differs":
        points["differ"].append(name)
    elif state == "open":
        points["open"].append(name)
    else:
        sys.exit(f"unknown point state in '{entry}'")
for design in report.get("designs", []):
    counts = design.get("compare_points", {})
    for key in ("one_sided", "open", "broken"):
        if counts.get(key):
            sys.exit(f"{design.get('role')} has {counts[key]} compare points {key.replace('_', ' ')}")
json.dump(points, open("points.json", "w"), indent=1)
print(f"{len(points['differ'])} points differ, {len(points['open'])} undecided, {points['unlisted']} not listed")
LIST
