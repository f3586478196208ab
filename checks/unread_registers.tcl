set platform $::env(PLATFORM_DIR)
set netlist $::env(CHECK_NETLIST)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_verilog $netlist
link_design pnc
set block [ord::get_db_block]

# OBSERVED NETS
# A cell is live when one of its outputs drives a live net, and then each net at its inputs (data, enable, reset
# and clock alike) is live too. Output ports and the SRAM inputs are live from the start. A register that feeds
# only registers which are themselves unread therefore stays unread.
set live_nets [dict create]
set live_cells [dict create]
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend pending [$bterm getNet]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "INPUT"} {
            lappend pending $net
        }
    }
}

while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $live_nets [$net getId]]} continue
    dict set live_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ni {OUTPUT INOUT}} continue
        set inst [$iterm getInst]
        if {[dict exists $live_cells [$inst getId]]} continue
        dict set live_cells [$inst getId] 1
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}

# REGISTERS
set registers [all_registers -cells]
if {[llength $registers] == 0} {
    error "no registers found in $netlist"
}
set unread {}
foreach cell $registers {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        error "register $name is not in the database"
    }
    if {[dict exists $live_cells [$inst getId]]} continue
    lappend unread $name
    puts "UNREAD $name ([[$inst getMaster] getName])"
}

set total [llength $registers]
set verdict [expr {[llength $unread] == 0 ? "PASS" : "FAIL"}]
puts "CHECK unread_registers: [llength $unread] of $total registers reach no register, port or SRAM: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
