source [file dirname [info script]]/timing_session.tcl

set skew_limit 30.0
set insertion_limit 300.0

# CLOCK ARRIVALS
# Arrivals are taken midway between early and late at each register's clock pin, as the port budgets count them.
# SRAMs are tapped early on purpose and clock gates sit above the leaves, so both are left out.
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set failed 0
set figures {}
foreach clock {clk axi_clk} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error "no registers on $clock"
    }
    foreach scene {ss ff} {
        set arrivals [lmap pin $pins { arrival $pin $scene }]
        set insertion [tcl::mathfunc::max {*}$arrivals]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
        if {$skew >= $skew_limit || $insertion >= $insertion_limit} {
            set failed 1
        }
        lappend figures [format "%s %s skew %.1f insertion %.1f ps (%d registers)" $clock $scene $skew $insertion \
            [llength $pins]]
    }
}
puts [format "CHECK clock_trees %s MHz: %s vs skew under %.0f ps, insertion under %.0f ps: %s" $::env(SPEED_GRADE) \
    [join $figures ", "] \
    $skew_limit $insertion_limit [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
