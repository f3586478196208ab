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
# SRAM CLOCK LEADS
# Each SRAM's clock pin must lead the mean arrival at its read registers, the registers that its outputs load, by
# 40 to 75 ps at FF. The SRAMs and their registers are found from the netlist alone.
set lead_low 40.0
set lead_high 75.0
set leads {}
foreach sram [get_cells -hierarchical -filter "is_memory == 1"] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $sram \
        -filter "direction == output"]] -filter "direction == input"]
    set read_clocks [get_pins -quiet -of_objects [get_cells -quiet -of_objects $loads] -filter "name == CLK"]
    set sram_clock [get_pins -of_objects $sram -filter "name == clk"]
    if {[llength $read_clocks] == 0 || [llength $sram_clock] != 1} {
        error "no read registers or no clock pin found for [get_full_name $sram]"
    }
    set sum 0.0
    foreach pin $read_clocks {
        set sum [expr {$sum + [arrival $pin ff]}]
    }
    set lead [expr {$sum / [llength $read_clocks] - [arrival $sram_clock ff]}]
    set verdict [expr {$lead < $lead_low || $lead > $lead_high ? "outside" : "inside"}]
    if {$verdict eq "outside"} {
        set failed 1
    }
    puts [format "SRAM clock lead at ff: %5.1f ps ahead of %d read registers, %s the window, %s" $lead \
        [llength $read_clocks] $verdict [get_full_name $sram]]
    lappend leads $lead
}
if {[llength $leads] == 0} {
    error "no SRAMs found"
}
lappend figures [format "SRAM leads ff %.1f to %.1f ps (%d SRAMs)" [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads] [llength $leads]]

set limits [format "skew under %.0f ps, insertion under %.0f ps, SRAM lead %.0f to %.0f ps" $skew_limit \
    $insertion_limit $lead_low $lead_high]
puts [format "CHECK clock_trees %s MHz: %s vs %s: %s" $::env(SPEED_GRADE) [join $figures ", "] $limits \
    [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
