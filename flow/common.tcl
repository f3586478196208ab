source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_HOOKS)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set sram_master fakeram7_256x256

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# TIMING LIBRARIES
# Setup is closed at the SS corner. The SRAM has one typical view, which the constraints derate.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

# CLOCK OF EACH FLOP
# A clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
    global clock_port_of
    set start $net
    if {[info exists clock_port_of($start)]} {
        return $clock_port_of($start)
    }
    set port ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            set port [[lindex $terms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set clock_port_of($start) $port
    return $port
}
