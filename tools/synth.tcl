set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# SS corner, RVT and LVT only; the SRAM view comes last because the first file sets the units.
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

# CELLS
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) are barred, so that every register can be
# swapped for an SDFH or SDFL cell after the floorplan. Scan flops and clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top pnc {*}$::env(DESIGN_FILES)
link_design pnc
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
# Clock gates that the RTL holds enabled would otherwise go.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
# A 5% late margin over the layout's own derates, at high effort, turned a 41 ps miss after placement into
# 22 ps of slack, with 1% fewer cells.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist $out/pnc.v
