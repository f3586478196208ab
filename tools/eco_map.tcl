set platform $::env(PLATFORM_DIR)
set patch [lindex $argv 0]
set mapped [lindex $argv 1]

# LIBRARIES
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

# SPARE TYPES
# Only the logic types that every spare cluster holds. The tie cells stay free because a constant has no other
# cell: the stage reads TIELO as the cluster's tie net and TIEHI as an inverter on it.
set_dont_use *
unset_dont_use {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none

# BUILD
# The patch has no clock of its own, so it is built for area, which here means the fewest spares.
read_rtl -top eco_patch $patch
synthesize -effort high -goal area
report_cell_usage
write_netlist $mapped
