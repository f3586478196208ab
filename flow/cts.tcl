source [file dirname [info script]]/corners.tcl
read_db $results/place/pnc.odb
source [file dirname [info script]]/modes.tcl
set_dont_use $REPAIR_DONT_USE_CELLS
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, so their clock pins come off here and are
# hung on the register tree once it stands. Each SRAM's read registers are the loads of its outputs.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    set registers {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {[$load isInputSignal] && $clock ne "NULL"} {
                lappend registers [$load getInst]
            }
        }
    }
    dict set srams [$inst getName] [list $inst [[$pin getNet] getName] $registers]
    $pin disconnect
}

# CLOCK TREES
build_clock_trees $CTS_BUFFERS $CTS_MAX_SKEW $CTS_MAX_SLEW $CTS_MAX_SINK_SLEW $CTS_BUFFER_DISTANCE
estimate_parasitics -placement

# The tree builder stops on a flop that may not be touched, so spare flops are held only from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM's clock pin gets a buffer of its own, fed from a net of its old clock's tree that makes it arrive
# SRAM_CLOCK_LEAD ahead of its read registers. Only nets reached through buffers alone qualify, since the read
# registers sit behind a clock gate. The early clock gives every SRAM input that much more hold slack, which
# its setup paths afford.
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

proc place_at_driver {buffer net} {
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

dict for {name entry} $srams {
    lassign $entry inst clock_net registers
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set register_clocks [lmap register $registers { get_pins [$register getName]/CLK }]
    set wanted [expr {[mean_arrival $register_clocks] - $SRAM_CLOCK_LEAD}]

    # Nets driven within SRAM_CLOCK_REACH of the pin are taken, and nearer ones are preferred. The buffer stands
    # beside the net's driver, so that the long wire to the SRAM hangs on the buffer and not on the tree, whose
    # registers it would slow. With the buffer at the SRAM pin, two taps on nets that fed whole branches added
    # 16 ps of skew on the first layout with spares.
    set candidates {}
    foreach net [lrange [tree_nets [$block findNet $clock_net]] 1 end] {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance <= $SRAM_CLOCK_REACH} {
            lappend candidates [list $net [driver_arrival $net] $distance]
        }
    }
    if {![llength $candidates]} {
        error "no net of the $clock_net tree is driven within $SRAM_CLOCK_REACH um of $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER] "${name}_clock_buffer"]
    set sram_net [odb::dbNet_create $block "${name}_clock"]
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED

    # Each try takes the untried net whose arrival, with what the buffer and its wires add, comes nearest the
    # wanted arrival, each micron of distance counting SRAM_CLOCK_WIRE_COST ps against it. What the buffer and
    # wires add is first guessed and then measured.
    set added [expr {$SRAM_CLOCK_LEAD / 3.0}]
    set best {}
    set input [$buffer findITerm A]
    for {set try 0} {$try < 16 && [llength $candidates]} {incr try} {
        set ranked [lsort -real -index 3 [lmap candidate $candidates {
            lassign $candidate net arrival distance
            list $net $arrival $distance [expr {abs($arrival + $added - $wanted) + $SRAM_CLOCK_WIRE_COST * $distance}]
        }]]
        lassign [lindex $ranked 0] source source_arrival
        set candidates [lmap candidate [lrange $ranked 1 end] { lrange $candidate 0 2 }]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $source
        place_at_driver $buffer $source
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $name/clk]]
        set lead [expr {$wanted + $SRAM_CLOCK_LEAD - $arrival}]
        if {![llength $best] || abs($lead - $SRAM_CLOCK_LEAD) < abs([lindex $best 1] - $SRAM_CLOCK_LEAD)} {
            set best [list $source $lead]
        }
        if {abs($lead - $SRAM_CLOCK_LEAD) <= $SRAM_CLOCK_TOLERANCE} break
        set added [expr {$arrival - $source_arrival}]
    }
    $input disconnect
    $input connect [lindex $best 0]
    place_at_driver $buffer [lindex $best 0]
    puts [format "SRAM clock: %s from %s, %.1f ps ahead of %d read registers" $name [[lindex $best 0] getName] \
        [lindex $best 1] [llength $registers]]
}
estimate_parasitics -placement

# BALANCE AT THE CROSSING
# The clk and axi_clk paths are timed in one clk period both ways, so the registers at either end of them should
# see the same arrival. Buffers at the root of the earlier tree make up the difference.
set crossing [crossing_clock_pins]
set balance_buffers 0
set side {}
for {set round 0} {$round < 8} {incr round} {
    set core_mean [mean_arrival [dict get $crossing clk]]
    set bus_mean [mean_arrival [dict get $crossing axi_clk]]
    set gap [expr {$core_mean - $bus_mean}]
    puts [format "crossing: clk %.1f ps, axi_clk %.1f ps at %d and %d registers" $core_mean $bus_mean \
        [llength [dict get $crossing clk]] [llength [dict get $crossing axi_clk]]]
    if {$side ne "" && ($gap > 0) != ($side eq "axi_clk")} {
        if {abs($gap) > abs($last_gap)} {
            remove_buffers $last_buffer
            incr balance_buffers -1
            estimate_parasitics -placement
        }
        break
    }
    if {abs($gap) <= $CLOCK_BALANCE_TOLERANCE} break
    if {$side eq ""} {
        set side [expr {$gap > 0 ? "axi_clk" : "clk"}]
    }
    set root [[$block findBTerm $side] getNet]
    set last_buffer [insert_buffer -net [$root getName] -buffer_cell $CLOCK_BALANCE_BUFFER \
        -buffer_name ${side}_balance_$round -net_name ${side}_balance_$round]
    set last_gap $gap
    incr balance_buffers
    estimate_parasitics -placement
}
puts "crossing: $balance_buffers balance buffers"

detailed_placement
estimate_parasitics -placement

# PORT BUDGETS FROM THE TREE
# Port delays count from the mean clock arrival at the registers, which the constraints read once the tree stands.
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at SS and hold at SS and FF, in both modes, so that the shift paths of the chains get their
# hold buffers too. The tree's cells are held as they stand, since repair may change a tree that was built with a
# skew limit, and with it the balance at the crossing and the SRAM clock taps.
set clock_cells [clock_tree_cells]
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $SETUP_MARGIN
set cells_before_hold [llength [$block getInsts]]
repair_hold $HOLD_MARGIN
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "hold repair: $hold_buffers cells added"
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

# SCAN-ENABLE NETS
# The tree builder moves each clock gate to its registers, which leaves the gate's enable and test-enable nets
# where placement buffered them. The input stage's gate moved 180 um west, and its test-enable pin then read 337 ps
# of slew against a limit of 320 ps. Both modes hold scan_en constant, so their scenes give its nets no slew, and
# repair sees them only in a scene of the functional constraints without that case.
set free_sdc $results/cts/scan_enable_free.sdc
file mkdir $results/cts
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
set stream [open $free_sdc w]
puts $stream [regsub -all -line {^set_case_analysis .*scan_en.*$} $constraints {}]
close $stream
read_sdc -mode scan_enable_free $free_sdc
define_scene ss_scan_enable_free -mode scan_enable_free -liberty [dict get $corner_libraries ss]
set_mode scan_enable_free
estimate_parasitics -placement
repair_design_with_case_ports $SLEW_MARGIN
set_mode func
detailed_placement
check_placement -verbose
global_connect

write_db $results/cts/pnc.odb
write_def $results/cts/pnc.def
write_verilog -remove_cells $TAP_CELL_NAME $results/cts/pnc.v

# REPORTS
estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/report.tcl
