# STAGE REPORT
set block [ord::get_db_block]
set report [open $results/$stage/report.txt w]
puts $report "stage $stage"

# CELLS AND AREA
# Cells are counted without taps and fill, and utilization takes cells, taps and SRAMs over the core.
set cells 0
set slvt 0
set hold_cells 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
set core [$block getCoreArea]
puts $report [format "cells %d, SLVT %.1f%% (limit %d%%), hold buffers %d, utilization %.1f%%" $cells \
    [expr {100.0 * $slvt / $cells}] $SLVT_SHARE_LIMIT $hold_cells [expr {100.0 * $used / [$core dx] / [$core dy]}]]
if {[info exists overflow]} {
    puts $report "global route overflow $overflow"
}
if {[info exists router_violations]} {
    puts $report "detailed route violations $router_violations"
}
if {[info exists wiring_faults]} {
    puts $report "wiring faults $wiring_faults"
}

# TIMING
puts $report "\nscene      setup WNS  setup TNS   hold WNS   hold TNS (ps)"
foreach scene {ss ff ss_shift ff_shift} {
    puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# CLOCK TREES
# Arrivals at register clock pins, midway between early and late, with the SRAMs left out.
puts $report "\nclock    scene  registers  insertion  earliest  skew (ps)"
foreach clock {clk axi_clk} {
    set pins [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        set pin
    }]
    foreach scene {ss ff} {
        set arrivals [lmap pin $pins { clock_arrival $pin $scene }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts $report [format "%-8s %-5s %10d %10.1f %9.1f %5.1f" $clock $scene [llength $pins] $latest $earliest \
            [expr {$latest - $earliest}]]
    }
}
set crossing [crossing_clock_pins]
foreach scene {ss ff} {
    puts $report [format "crossing registers at %s: clk %.1f ps, axi_clk %.1f ps" $scene \
        [mean_arrival [dict get $crossing clk] $scene] [mean_arrival [dict get $crossing axi_clk] $scene]]
}

# SRAM CLOCKS
# How far each SRAM's clock leads the mean of its read registers.
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set reads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $sram -filter "direction == output"]] \
        -filter "direction == input"]
    set read_clocks [get_pins -quiet -of_objects [get_cells -of_objects $reads] -filter "name == CLK"]
    set sram_clock [get_pins -of_objects $sram -filter "name == clk"]
    puts $report [format "SRAM clock lead at ff: %5.1f ps, at ss: %5.1f ps, %s" \
        [expr {[mean_arrival $read_clocks ff] - [clock_arrival $sram_clock ff]}] \
        [expr {[mean_arrival $read_clocks] - [clock_arrival $sram_clock]}] [get_full_name $sram]]
}

# PATHS
close $report
foreach scene {ss ff} {
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end -digits 1 >> $results/$stage/report.txt
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end -digits 1 >> $results/$stage/report.txt
}
report_checks -scene ss -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $results/$stage/report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/$stage/report.txt
