source [file dirname [info script]]/timing_session.tcl
set mode $::env(CHECK_MODE)

# HOLD PATHS BY CLASS
# The worst paths at each corner, one to an endpoint. A path ending on an SRAM pin is an SRAM input, one between
# clk and axi_clk a crossing, one ending on a scan input or timed in shift mode a scan path.
proc path_class {mode path} {
    set endpoint [get_property $path endpoint]
    set end_name [get_full_name $endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set instance [get_cells -quiet -of_objects $endpoint]
    if {[llength $instance] && [get_property [get_lib_cells -of_objects $instance] name] eq "fakeram7_256x256"} {
        return "SRAM input"
    }
    if {$start_clock ne $end_clock} {
        return "clock crossing"
    }
    if {$mode eq "shift" || [regexp {/(SI|SE)$} $end_name]} {
        return "scan"
    }
    return "other"
}

foreach corner {ff ss} {
    set paths [find_timing_paths -scenes $corner -path_delay min -sort_by_slack -group_path_count 20 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        puts [format "HOLD %s %s %8.1f %-14s %s -> %s" $corner $mode [get_property $path slack] \
            [path_class $mode $path] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
