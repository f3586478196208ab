source [file dirname [info script]]/timing_session.tcl

# UNIT PATHS
# Worst setup slack at SS between the units that the floorplan places apart: each ring's read registers to its
# lane, the lane to the combiner, and the estimate chain from the correlators to the ramps.
set all_registers [all_registers -cells]
proc registers {pattern} {
    set cells {}
    foreach cell $::all_registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no registers match $pattern"
    }
    return $cells
}

proc worst {label from to} {
    set paths [find_timing_paths -scenes ss -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
        error "no path for $label"
    }
    set path [lindex $paths 0]
    puts [format "UNIT %-32s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

for {set subarray 0} {$subarray < 4} {incr subarray} {
    set ring [registers "g_sub\\\[$subarray\\\].u_ring.*"]
    set lane [registers "g_sub\\\[$subarray\\\].u_rotator.*"]
    worst "ring $subarray read to lane $subarray" $ring $lane
    worst "lane $subarray to combiner" $lane [registers "u_combiner.*"]
}
worst "correlators to angle unit" [registers "g_correlator*"] [registers "u_angle.*"]
worst "angle unit to phase table" [registers "u_angle.*"] [registers "u_phase_table.*"]
worst "phase table to ramps" [registers "u_phase_table.*"] [registers "g_sub*.u_ramp.*"]
worst "input registers to correlators" [registers "u_input.*"] [registers "g_correlator*"]

# CLOCK CROSSING
# Skew between the block's two clock pins adds to these paths one for one, so their slack is what the top may
# spend on it.
proc worst_crossing {label from_clock to_clock delay scene} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -from [get_clocks $from_clock] \
        -to [get_clocks $to_clock] -group_path_count 1]
    if {![llength $paths]} {
        error "no path for $label"
    }
    set path [lindex $paths 0]
    puts [format "CROSSING %-24s %-3s %-5s %8.1f ps  %s -> %s" $label $scene $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {from_clock to_clock} {clk axi_clk axi_clk clk} {
    worst_crossing "$from_clock to $to_clock" $from_clock $to_clock max ss
    worst_crossing "$from_clock to $to_clock" $from_clock $to_clock min ss
    worst_crossing "$from_clock to $to_clock" $from_clock $to_clock min ff
}
