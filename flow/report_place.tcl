# PLACED TIMING
# The worst setup endpoints, then the worst path of each class, at the SS corner with derates, uncertainty
# and ideal clocks.
set report $results/place/timing.txt
set file [open $report w]
puts $file [format "worst setup slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
close $file
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report

set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
set ramps [get_cells -quiet -hierarchical *u_ramp*]
set classes [list \
    "ramp loops" [list -from $ramps -to $ramps] \
    "dm_ready" [list -from [get_ports dm_ready]] \
    "dm_* outputs" [list -to [get_ports {dm_valid dm_start dm_i[*] dm_q[*]}]] \
    "sa_* inputs" [list -from [get_ports {sa_valid sa_start sa_i[*] sa_q[*]}]] \
    "SRAM inputs" [list -to $srams] \
    "SRAM outputs" [list -from $srams] \
    "estimate chain" [list -through [get_cells -quiet -hierarchical *u_angle*]] \
]
foreach {name selection} $classes {
    set file [open $report a]
    puts $file "\n=== $name"
    if {0 in [lmap item $selection { llength $item }]} {
        puts $file "no such cells or ports in this netlist"
        close $file
        continue
    }
    close $file
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 {*}$selection >> $report
}
