source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_HOOKS)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set sram_master fakeram7_256x256

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF, so both corners stay loaded. A session
# that writes the timing model of one corner names that corner alone.
if {![info exists timing_corners]} {
    set timing_corners {ss SS ff FF}
}
define_corners {*}[dict keys $timing_corners]

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# TIMING LIBRARIES
# The kit ships two SIMPLE views at FF. The dates pick the same files as at SS, which sign-off reads too.
# The SRAM has one typical view at both corners, which the constraints derate.
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set corner_libraries {}
foreach {corner tag} $timing_corners {
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
            read_liberty -corner $corner $file
            dict lappend corner_libraries $corner $file
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
    dict lappend corner_libraries $corner $platform/lib/NLDM/$sram_master.lib
}

# CLOCK ARRIVAL
# Midway between early and late at the rising edge, as the port budgets count it.
proc clock_arrival {pin {scene ss}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrives at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins {scene ss}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers at either end of the paths between clk and axi_clk, by clock.
proc crossing_clock_pins {} {
    set found {clk {} axi_clk {}}
    foreach {from to} {clk axi_clk axi_clk clk} {
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach {clock point} [list $from [get_property $end startpoint] $to [get_property $end endpoint]] {
                set cell [get_cells -of_objects $point]
                set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
                if {[llength $clock_pin] && ![get_property $cell is_memory]} {
                    dict lappend found $clock [get_full_name $clock_pin]
                }
            }
        }
    }
    dict for {clock pins} $found {
        dict set found $clock [get_pins [lsort -unique $pins]]
    }
    return $found
}

# CLOCK NETWORK
# The nets reached from a root net through cells whose names match passes.
proc tree_nets {root {passes {BUF*}}} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set passes_through 0
            foreach pass $passes {
                if {[string match $pass $master]} {
                    set passes_through 1
                }
            }
            if {![$iterm isInputSignal] || !$passes_through} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The cells that drive the nets of both clock networks, clock gates included.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach port {clk axi_clk} {
        foreach net [tree_nets [[$block findBTerm $port] getNet] {BUF* ICG*}] {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend cells [$driver getInst]
            }
        }
    }
    return $cells
}
