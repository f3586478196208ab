source [file dirname [info script]]/timing_session.tcl

# PATH GROUPS
# Setup at SS under the functional constraints, with their derates and uncertainty. Scan inputs (SI, SE) are left
# out as endpoints, because scan_en holds them unused in this mode.
proc ramp_clock_pins {subarray} {
    set pins {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[string match "g_sub\\\[$subarray\\\].u_ramp.theta\\\[*" $name]
            || [string match "g_sub\\\[$subarray\\\].u_ramp.slope\\\[*" $name]} {
            lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    if {[llength $pins] != 48} {
        error "found [llength $pins] theta and slope registers in ramp $subarray, expected 48"
    }
    return $pins
}

proc worst_path {description args} {
    set paths [find_timing_paths {*}$args -scenes ss -path_delay max -sort_by_slack -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[regexp {/(SI|SE)$} $endpoint]} continue
        set slack [get_property $path slack]
        puts [format "%-34s %8.1f ps  %s -> %s" $description $slack [get_full_name [get_property $path startpoint]] \
            $endpoint]
        return $slack
    }
    error "no timed path for $description"
}

# RAMPS AND DEMAPPER LINK
set dm_outputs [get_ports {dm_valid dm_start dm_i[*] dm_q[*]}]
set slacks {}
puts [format "%-34s %11s  %s" "path group" "slack" "worst path"]
for {set subarray 0} {$subarray < 4} {incr subarray} {
    set registers [ramp_clock_pins $subarray]
    set data_pins [lmap pin $registers { get_pins -of_objects [get_cells -of_objects $pin] -filter "name == D" }]
    dict set slacks ramp${subarray}_in [worst_path "ramp $subarray, into theta and slope" -to $data_pins]
    dict set slacks ramp${subarray}_out [worst_path "ramp $subarray, out of theta and slope" -from $registers]
}
dict set slacks dm_ready_in [worst_path "dm_ready to its registers" -from [get_ports dm_ready]]
dict set slacks dm_out [worst_path "output registers to dm_* ports" -to $dm_outputs]

set worst [tcl::mathfunc::min {*}[dict values $slacks]]
set failed [expr {$worst < 0}]
puts [format "CHECK exit_slack %s MHz: worst %.1f ps (%s) vs not negative: %s" $::env(SPEED_GRADE) $worst \
    [join [lmap {name slack} $slacks { format "%s %.1f" $name $slack }] ", "] [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
