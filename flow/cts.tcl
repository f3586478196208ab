source [file dirname [info script]]/corners.tcl
read_db $results/place/pnc.odb
source [file dirname [info script]]/modes.tcl
set_dont_use $REPAIR_DONT_USE_CELLS
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK GATES
# Each SRAM's clock comes through a clock gate of its own. The tree builder would put the gates and SRAMs on a tree
# of their own, so each gate's clock input comes off here and is hung on the register tree once it stands. The gate
# moves beside its SRAM's clock pin, so that the long wire from the tree ends on the gate's small input and not on
# the macro pin, and a buffer beside the pin drives the macro. On the first layout with the gates, the gate alone
# drove the macro's 25 fF with 223 ps of delay and 381 ps of slew at SS. Each SRAM's read registers are the loads
# of its outputs.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "the clock of [$inst getName] comes from [$gate getName], not from a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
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
    dict set srams [$inst getName] [list $inst [[$gate_clock getNet] getName] $registers $gate]
    $gate_clock disconnect
    lassign [$pin getAvgXY] found pin_x pin_y
    $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED

    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER] "[$inst getName]_clock_driver"]
    set macro_net [odb::dbNet_create $block "[$inst getName]_gated_clock"]
    $macro_net setSigType CLOCK
    [$driver findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $macro_net
    [$driver findITerm Y] connect $macro_net
    $driver setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $driver setPlacementStatus PLACED
}

# CLOCK TREES
build_clock_trees $CTS_BUFFERS $CTS_MAX_SKEW $CTS_MAX_SLEW $CTS_MAX_SINK_SLEW $CTS_BUFFER_DISTANCE
estimate_parasitics -placement
source [file dirname [info script]]/scan_reorder.tcl

# The tree builder stops on a flop that may not be touched, so spare flops are held only from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# TRUNK SIZING
# The tree builder sizes its upper levels by their own load, and on one portrait placement it drove the whole core
# clock through two BUFx4 in a row from the east pins, for 320 ps of latency against 280 ps on the placement
# before. Every buffer that carries nine tenths of its clock's registers or more, which is the root's chain down
# to the first split, takes the size among CLOCK_TRUNK_BUFFERS that gives its registers the earliest mean arrival
# at SS. The whole clock moves with it, so skew is unchanged.
proc tree_sinks {net} {
    global tree_children
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set below [tree_sinks [$output getNet]]
            if {[string match BUF* $master]} {
                dict set tree_children [$inst getName] $below
            }
            lappend sinks {*}$below
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

set trunk_resized 0
foreach port {clk axi_clk} {
    set tree_children {}
    set registers [llength [tree_sinks [[$block findBTerm $port] getNet]]]
    set trunk {}
    dict for {name sinks} $tree_children {
        if {[llength $sinks] >= 0.9 * $registers} {
            lappend trunk [list $name [llength $sinks] $sinks]
        }
    }
    foreach entry [lsort -integer -decreasing -index 1 $trunk] {
        lassign $entry name count sinks
        set names {}
        for {set index 0} {$index < $count} {incr index [expr {max(1, $count / 200)}]} {
            lappend names [lindex $sinks $index]
        }
        set sample [get_pins $names]
        set cell [get_cells $name]
        set best [get_property $cell ref_name]
        set best_mean [mean_arrival $sample]
        set original $best
        foreach candidate $CLOCK_TRUNK_BUFFERS {
            replace_cell $cell $candidate
            set mean [mean_arrival $sample]
            if {$mean < $best_mean - 0.1} {
                set best $candidate
                set best_mean $mean
            }
        }
        replace_cell $cell $best
        if {$best ne $original} {
            incr trunk_resized
        }
    }
}
puts "trunk sizing: $trunk_resized buffers resized"
detailed_placement
estimate_parasitics -placement

# SKEW TRIM
# The tree builder balances gated and free branches coarsely. On the portrait outline the free leaves of the dividers
# came 6 to 8 ps ahead of the bulk and some gated branches of the angle unit 10 ps behind it, for 26.5 ps of skew
# at SS against the builder's 15 ps. A leaf whose registers fall outside CLOCK_TRIM_WINDOW of the mean, at SS or
# FF, gets the buffer size and threshold flavour that brings them closest inside it, within the sink slew limit.
proc leaf_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [clock_arrival $pin ss] [clock_arrival $pin ff]
    }
    return $arrivals
}

proc trim_cost {arrivals means window} {
    set cost 0.0
    foreach {ss ff} $arrivals {
        foreach arrival [list $ss $ff] mean $means {
            set cost [expr {$cost + max(0.0, $mean - $window - $arrival, $arrival - $mean - $window)}]
        }
    }
    return $cost
}

set leaves {}
set sums {0.0 0.0}
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match BUF* [get_property $driver ref_name]]} continue
    set arrival [list [clock_arrival $pin ss] [clock_arrival $pin ff]]
    dict lappend leaves [get_full_name $driver] [list $pin {*}$arrival]
    lset sums 0 [expr {[lindex $sums 0] + [lindex $arrival 0]}]
    lset sums 1 [expr {[lindex $sums 1] + [lindex $arrival 1]}]
    incr count
}
set means [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]]
set trimmed 0
dict for {name sinks} $leaves {
    set arrivals [concat {*}[lmap sink $sinks { lrange $sink 1 2 }]]
    set cost [trim_cost $arrivals $means $CLOCK_TRIM_WINDOW]
    if {$cost == 0} continue
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    set pins [lmap sink $sinks { lindex $sink 0 }]
    set best $original
    foreach candidate $CLOCK_TRIM_BUFFERS {
        replace_cell $cell $candidate
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if {$slew > $CTS_MAX_SINK_SLEW} continue
        set trial [trim_cost [leaf_arrivals $pins] $means $CLOCK_TRIM_WINDOW]
        if {$trial < $cost - 0.1} {
            set cost $trial
            set best $candidate
        }
    }
    replace_cell $cell $best
    if {$best ne $original} {
        incr trimmed
    }
}
puts [format "skew trim: %d of %d leaves resized, mean arrival %.1f ps at SS and %.1f ps at FF" $trimmed \
    [dict size $leaves] {*}$means]
detailed_placement
estimate_parasitics -placement

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM's clock gate gets a buffer of its own, fed from a net of its old clock's tree that makes the SRAM's
# clock pin arrive SRAM_CLOCK_LEAD ahead of its read registers at FF. Only nets reached through buffers alone
# qualify, since the read registers sit behind a clock gate. The early clock gives every SRAM input that much more
# hold slack, which its setup paths afford. The lead is set at FF, where it serves hold, because it is smaller there
# than at SS wherever wire delay, which does not scale with the corner, makes up part of the SRAM's branch.
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] ff]
}

# A lead under the target costs hold buffers at the SRAM inputs, and one over it costs nothing up to
# SRAM_CLOCK_LEAD_MAX, where the read registers' hold would start to shrink. A lead inside that window, less what
# routing and extraction add, is therefore preferred to any outside it.
proc lead_cost {lead} {
    global SRAM_CLOCK_LEAD SRAM_CLOCK_TOLERANCE SRAM_CLOCK_LEAD_MAX SRAM_CLOCK_ROUTING_ALLOWANCE
    set cost [expr {abs($lead - $SRAM_CLOCK_LEAD)}]
    set highest [expr {$SRAM_CLOCK_LEAD_MAX - $SRAM_CLOCK_ROUTING_ALLOWANCE}]
    if {$lead < $SRAM_CLOCK_LEAD - $SRAM_CLOCK_TOLERANCE || $lead > $highest} {
        set cost [expr {$cost + 1000.0}]
    }
    return $cost
}

# Each try is legalized before it is timed. On r11 the taps were timed on top of their drivers, and legalizing them
# afterwards moved the leads at FF by -4.5 to +1.5 ps.
proc place_at_driver {buffer net} {
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    detailed_placement
}

proc sram_lead {name register_clocks} {
    return [expr {[mean_arrival $register_clocks ff] - [clock_arrival [get_pins $name/clk] ff]}]
}

# Every tap loads a net of the tree above other SRAMs' read registers, which moved the lead of the first SRAM on r11
# by 4.2 ps after it was set. The taps are therefore chosen twice, the second time with all the others in place.
foreach pass {1 2} {
    dict for {name entry} $srams {
        lassign $entry inst clock_net registers gate
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set register_clocks [lmap register $registers { get_pins [$register getName]/CLK }]
        set wanted [expr {[mean_arrival $register_clocks ff] - $SRAM_CLOCK_LEAD}]

        # Nets driven within SRAM_CLOCK_REACH of the pin are taken, and nearer ones are preferred. The buffer stands
        # beside the net's driver, so that the long wire to the SRAM hangs on the buffer and not on the tree, whose
        # registers it would slow. With the buffer at the SRAM pin, two taps on nets that fed whole branches added
        # 16 ps of skew on the first layout with spares.
        set candidates {}
        # Another SRAM's clock net is no candidate, since a tap there would move that SRAM's arrival after it was set.
        foreach net [lrange [tree_nets [$block findNet $clock_net]] 1 end] {
            if {[string match *_clock_buffer [[[$net getFirstOutput] getInst] getName]]
                || [string match *_clock_delay [[[$net getFirstOutput] getInst] getName]]} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance <= $SRAM_CLOCK_REACH} {
                lappend candidates [list $net [driver_arrival $net] $distance]
            }
        }
        if {![llength $candidates]} {
            error "no net of the $clock_net tree is driven within $SRAM_CLOCK_REACH um of $name"
        }
        set buffer [$block findInst "${name}_clock_buffer"]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER] "${name}_clock_buffer"]
            set sram_net [odb::dbNet_create $block "${name}_clock"]
            $sram_net setSigType CLOCK
            [$buffer findITerm Y] connect $sram_net
            $clock_pin connect $sram_net
        } else {
            $buffer swapMaster [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
        }
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED

        # Each try takes the untried net whose arrival, with what the buffer and its wires add, comes nearest the
        # wanted arrival, each micron of distance counting SRAM_CLOCK_WIRE_COST ps against it. What the buffer and
        # wires add is first guessed and then measured.
        set added [expr {$SRAM_CLOCK_LEAD / 3.0}]
        set best {}
        set tried {}
        set input [$buffer findITerm A]
        for {set try 0} {$try < 16 && [llength $candidates]} {incr try} {
            set ranked [lsort -real -index 3 [lmap candidate $candidates {
                lassign $candidate net arrival distance
                list $net $arrival $distance \
                    [expr {abs($arrival + $added - $wanted) + $SRAM_CLOCK_WIRE_COST * $distance}]
            }]]
            lassign [lindex $ranked 0] source source_arrival
            set candidates [lmap candidate [lrange $ranked 1 end] { lrange $candidate 0 2 }]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $source
            place_at_driver $buffer $source
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins $name/clk] ff]
            set lead [sram_lead $name $register_clocks]
            puts [format "SRAM clock try %d: %s from %s (%.1f ps at FF, %.0f um), %.1f ps ahead" $pass $name \
                [$source getName] $source_arrival [lindex [lindex $ranked 0] 2] $lead]
            if {![llength $best] || [lead_cost $lead] < [lead_cost [lindex $best 1]]} {
                set best [list $source $lead $SRAM_CLOCK_BUFFER]
            }
            lappend tried [list $source $lead]
            if {abs($lead - $SRAM_CLOCK_LEAD) <= $SRAM_CLOCK_TOLERANCE} break
            set added [expr {$arrival - $source_arrival}]
        }

        # The tree's levels lie 35 to 40 ps apart at FF, so a lead can fall between two nets. The net that gives the
        # smallest lead above the target is then tried with weaker buffers, which take longer to drive the wire.
        set above [lsort -real -index 1 [lmap entry $tried {
            if {[lindex $entry 1] - $SRAM_CLOCK_LEAD > $SRAM_CLOCK_TOLERANCE} { set entry } else { continue }
        }]]
        if {[lead_cost [lindex $best 1]] > $SRAM_CLOCK_TOLERANCE && [llength $above]} {
            set source [lindex $above 0 0]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $source
            place_at_driver $buffer $source
            foreach master $SRAM_CLOCK_WEAKER_BUFFERS {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                place_at_driver $buffer $source
                estimate_parasitics -placement
                set lead [sram_lead $name $register_clocks]
                puts [format "SRAM clock try %d: %s from %s through %s, %.1f ps ahead" $pass $name \
                    [$source getName] $master $lead]
                if {[lead_cost $lead] < [lead_cost [lindex $best 1]]} {
                    set best [list $source $lead $master]
                }
            }
        }
        # On r20 one SRAM's lead fell between two levels of the tree, 38.8 ps from the nearer one and 83 ps or more
        # from the one above, with every weaker buffer. Where the second pass still leaves a lead under the
        # Specification's window, the tap takes the net above through a delay buffer of its own, and the pair of
        # buffer sizes with the best lead is kept. Both stand beside the net's driver.
        if {$pass == 2 && [lindex $best 1] < $SRAM_CLOCK_LEAD_MIN && [llength $above]} {
            set source [lindex $above 0 0]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $SRAM_CLOCK_CHAIN_BUFFERS 0]] \
                "${name}_clock_delay"]
            set delayed [odb::dbNet_create $block "${name}_clock_delayed"]
            $delayed setSigType CLOCK
            [$delay findITerm A] connect $source
            [$delay findITerm Y] connect $delayed
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $delayed
            set chain {}
            foreach delay_master $SRAM_CLOCK_CHAIN_BUFFERS {
                foreach tap_master $SRAM_CLOCK_CHAIN_BUFFERS {
                    $delay swapMaster [[ord::get_db] findMaster $delay_master]
                    $buffer swapMaster [[ord::get_db] findMaster $tap_master]
                    place_at_driver $delay $source
                    place_at_driver $buffer $delayed
                    estimate_parasitics -placement
                    set lead [sram_lead $name $register_clocks]
                    puts [format "SRAM clock try %d: %s from %s through %s and %s, %.1f ps ahead" $pass $name \
                        [$source getName] $delay_master $tap_master $lead]
                    if {![llength $chain] || [lead_cost $lead] < [lead_cost [lindex $chain 0]]} {
                        set chain [list $lead $delay_master $tap_master]
                    }
                }
            }
            if {[lead_cost [lindex $chain 0]] < [lead_cost [lindex $best 1]]} {
                $delay swapMaster [[ord::get_db] findMaster [lindex $chain 1]]
                place_at_driver $delay $source
                set best [list $delayed [lindex $chain 0] [lindex $chain 2]]
            } else {
                $input disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delayed
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
        $input disconnect
        $input connect [lindex $best 0]
        place_at_driver $buffer [lindex $best 0]
        estimate_parasitics -placement
        set lead_ss [expr {[mean_arrival $register_clocks] - [clock_arrival [get_pins $name/clk]]}]
        puts [format "SRAM clock %d: %s from %s through %s, %.1f ps ahead of %d read registers at FF, %.1f ps at SS" \
            $pass $name [[lindex $best 0] getName] [lindex $best 2] [sram_lead $name $register_clocks] \
            [llength $registers] $lead_ss]
    }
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
            set last_buffer ""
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

# A balance buffer that takes the later tree's last register past CLOCK_INSERTION_LIMIT, less what routing adds, is
# taken back. On r20 the sixth buffer moved axi_clk at the crossing from 278.4 to 298.9 ps against 290.4 ps for
# clk, and its insertion to 304.6 ps after routing. The gap of one buffer or less that is left is timed like any
# skew, and hold repair follows.
if {$balance_buffers > 0 && $last_buffer ne ""} {
    set side_registers [lmap pin [all_registers -rise_clock $side -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        set pin
    }]
    set latest [tcl::mathfunc::max {*}[lmap pin $side_registers { clock_arrival $pin }]]
    if {$latest > $CLOCK_INSERTION_LIMIT - $CLOCK_INSERTION_ALLOWANCE} {
        remove_buffers $last_buffer
        incr balance_buffers -1
        estimate_parasitics -placement
        puts [format "crossing: the last buffer taken back, %s reached %.1f ps, the gap is %.1f ps" $side $latest \
            [expr {[mean_arrival [dict get $crossing clk]] - [mean_arrival [dict get $crossing axi_clk]]}]]
    }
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
