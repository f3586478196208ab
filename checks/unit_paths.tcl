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

# ENDPOINT GROUPS
# Setup slack at SS of every endpoint, grouped by the unit that holds it (ports by interface), with the count
# that misses, the worst and a histogram in 25 ps bins.
proc endpoint_group {name} {
    if {[regexp {^(g_sub\[\d\]\.u_[a-z_]+|g_correlator\[\d\]\.u_[a-z_]+|u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(sa|dm|s_axi|scan)_} $name -> interface]} {
        return "ports $interface"
    }
    return "other"
}

set paths [find_timing_paths -scenes ss -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e6]
set counted {}
set missing {}
set worst_in {}
set bins {}
foreach path $paths {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    set group [endpoint_group $name]
    dict incr counted $group
    if {![dict exists $missing $group]} {
        dict set missing $group 0
    }
    if {$slack < 0} {
        dict incr missing $group
    }
    if {![dict exists $worst_in $group] || $slack < [lindex [dict get $worst_in $group] 0]} {
        dict set worst_in $group [list $slack [get_full_name [get_property $path startpoint]] $name]
    }
    dict incr bins [expr {int(floor($slack / 25.0)) * 25}]
}
foreach group [lsort [dict keys $counted]] {
    lassign [dict get $worst_in $group] slack start end
    puts [format "ENDPOINTS %-22s %6d endpoints %5d miss  worst %8.1f ps  %s -> %s" $group \
        [dict get $counted $group] [dict get $missing $group] $slack $start $end]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "HISTOGRAM %6d to %6d ps %6d" $bin [expr {$bin + 25}] [dict get $bins $bin]]
}

# RAMP LOOP
# The worst path that starts and ends in a ramp accumulator, cell by cell.
report_checks -scenes ss -path_delay max -from [registers "g_sub*.u_ramp.*"] -to [registers "g_sub*.u_ramp.*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
