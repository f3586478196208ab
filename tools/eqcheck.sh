#!/bin/bash
# Usage: tools/eqcheck.sh NETLIST STAGES WORK RTL_FILE..
set -euo pipefail
netlist=$1
stages=$2
work=$3
shift 3

# eqcheck refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# SCAN OUTPUTS
# The chains drive scan_out only in the netlist, and the RTL ties it low, so the port is taken off both sides.
# In the netlist copy it stays as a wire.
perl -0777 -pe 's/(module pnc\s*\([^;]*?)\s*,\s*scan_out\s*\)/$1)/; s/(module pnc\s*\([^;]*?)\bscan_out\s*,\s*/$1/;
    s/^(\s*)output \[11:0\] scan_out;/$1wire [11:0] scan_out;/m' "$netlist" > "$work/in/netlist.v"

# LIBRARIES
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeram7_256x256.lib")

# REFERENCE
gatesyn ref --top pnc $(printf -- '--lib %s ' "${libs[@]}") --findings "$work/in/findings.txt" \
    --remove-port scan_out -o "$work/in/ref.v" "$@"

# JOB
# Both clocks are listed, so glitch and crossing checks are off (control_rule). Scan shift is held off,
# since the scan flops and their enable exist only in the netlist.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'pnc'"
    echo "verilog_design2_top: 'pnc'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'axi_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1200"
    echo "threads: 4"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
