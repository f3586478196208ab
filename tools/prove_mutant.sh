#!/bin/bash
# Usage: tools/prove_mutant.sh NAME RESET_INPUT
set -euo pipefail
name=$1
reset_input=$2
root=$(pwd)
work=build/mutants_work/$name
patch_file=$root/tests/proofs/$name.patch
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# VARIANT
mkdir -p "$work"
work=$(realpath "$work")
rtl_file=$(sed -n 's#^+++ b/\(rtl/[^[:space:]]*\).*#\1#p' "$patch_file" | head -1)
module=$(basename "$rtl_file" .sv)
rm -rf "$work/variant"
mkdir -p "$work/variant/rtl"
cp "$root"/build/source/rtl/*.sv "$work/variant/rtl/"
(cd "$work/variant" && patch -p1 -s < "$patch_file")

# EQCHECK
# First with registers paired, then with registers free from one cycle of the module's reset. eqcheck
# takes no assumptions on inputs, so a module whose inputs follow rules can only pass the induction below.
# It refuses a path through a symbolic link and inputs in its working folder.
libs=()
for vt in RVT LVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
rm -rf "$work/eqcheck"
mkdir -p "$work/eqcheck/in"
gatesyn ref --top "$module" $(printf -- '--lib %s ' "${libs[@]}") -o "$work/eqcheck/in/ref.v" \
    --findings "$work/eqcheck/in/findings.txt" "$root"/build/source/rtl/*.sv > "$work/eqcheck/ref.log" 2>&1
gatesyn --top "$module" $(printf -- '--lib %s ' "${libs[@]}") --threads 4 --same-polarity \
    --stages "$work/eqcheck/in/stages" -o "$work/eqcheck/in/variant.v" "$work"/variant/rtl/*.sv \
    > "$work/eqcheck/synth.log" 2>&1

proved=0
for claim in paired free; do
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/variant.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$module'"
        echo "verilog_design2_top: '$module'"
        echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
        if [ $claim = paired ]; then
            echo "mode: strict"
        else
            echo "mode: replace"
            echo "reset: {${reset_input%=*}: ${reset_input#*=}}"
            echo "reset_cycles: 1"
        fi
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "hints: ['in/stages']"
        echo "budget_wall_s: 300"
        echo "threads: 4"
        echo "report_json: 'report_$claim.json'"
    } > "$work/eqcheck/job_$claim.yaml"
    status=0
    (cd "$work/eqcheck" && eqcheck --config "job_$claim.yaml" > "eqcheck_$claim.log" 2>&1) || status=$?
    echo "eqcheck, registers $claim: exit $status"
    grep -h 'Verdict' "$work/eqcheck/eqcheck_$claim.log" | sed 's/^.*\[eqcheck\] //' || true
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['why'])" "$work/eqcheck/report_$claim.json" || true
    if [ $status = 0 ]; then
        proved=1
    fi
done

# INDUCTION ON THE MITER
# Both variants go in under their own names, the original module as it stands.
rm -rf "$work/sby"
mkdir -p "$work/sby"
cp "$root"/build/source/rtl/*.sv "$root"/tests/proofs/"$name".sv "$root"/tests/proofs/"$name".sby "$work/sby/"
cp "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$work/sby/"
sed "s/^module $module\b/module ${module}_mutant/" "$work/variant/$rtl_file" > "$work/sby/${module}_mutant.sv"
status=0
(cd "$work/sby" && sby -f "$name.sby" > sby.log 2>&1) || status=$?
echo "induction: exit $status"
grep -h 'summary:\|DONE' "$work/sby/sby.log" | grep -v 'Elapsed' | sed 's/^SBY *[0-9:]* //' || true
if [ $status = 0 ]; then
    proved=1
fi
[ $proved = 1 ]
