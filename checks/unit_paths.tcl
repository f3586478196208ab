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
