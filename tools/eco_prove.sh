#!/bin/bash
# Usage: tools/eco_prove.sh OLD_NETLIST NEW_NETLIST WORK
set -euo pipefail
old=$1
new=$2
work=$3

# eqcheck refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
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
# Registers are paired by name, so the report lists every register, clock gate, SRAM pin and output whose
# logic differs. The report keeps 16 differences unless told otherwise.
{
    echo "input_paths: ['in/old.v', 'in/new.v']"
    echo "verilog_design1_top: 'pnc'"
    echo "verilog_design2_top: 'pnc'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "mode: strict"
    echo "max_reported_differences: 100000"
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# PROOF
# Exit 1 only says that some points differ; 2 and above are no answer and fail.
cd "$work"
status=0
eqcheck --config job.yaml > log.txt 2>&1 || status=$?
grep -m 1 'Verdict:' log.txt | sed 's/.*Verdict: //' || tail -n 5 log.txt
[ "$status" -le 1 ]
