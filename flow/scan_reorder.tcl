# SCAN CHAINS BY CLOCK LEAF
# Placement stitched the chains by location before the tree stood, so that many links joined flops on different
# leaf nets, and hold repair padded those links. Here the chains are taken apart and stitched again leaf by leaf.
# This must run before the spare flops are marked dont-touch, since they are on the chains and odb refuses to
# move a pin of a dont-touch instance.
source [file dirname [info script]]/scan_bands.tcl

# CLOCK OF EACH LEAF
set leaf_clock {}
foreach port {clk axi_clk} {
    foreach net [tree_nets [[$block findBTerm $port] getNet] {BUF* ICG*}] {
        dict set leaf_clock [$net getName] $port
    }
}

# SCAN FLOPS
# Each link is measured from its driver to the scan input, for the length before and after.
proc pin_distance {first second} {
    lassign [$first getAvgXY] found first_x first_y
    lassign [$second getAvgXY] found second_x second_y
    return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

set flops {}
set length_before 0.0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} continue
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_clock $leaf]} {
        error "scan flop [$inst getName] is on $leaf, which no clock tree reaches"
    }
    set box [$inst getBBox]
    lappend flops [list $inst {*}[band_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] [dict get $leaf_clock $leaf] $leaf]
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        set length_before [expr {$length_before + [pin_distance $driver $scan_input] / $dbu}]
    }
}
set flop_count [llength $flops]
set shortest [expr {$flop_count / $SCAN_CHAINS}]
set longer [expr {$flop_count % $SCAN_CHAINS}]

# CHAIN ENDS
# A chain keeps the net that its input port's buffers lead to. At the output it keeps the run of buffers that
# serve scan_out alone, synthesis's port buffer among them, and the first buffer of that run takes the new last net.
proc input_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[llength [set loads [input_loads $net]]] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A" \
               && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend heads [$net getName]

    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail NULL
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set tail [$driver getInst]
        set net [[$tail findITerm A] getNet]
        if {[llength [input_loads $net]] != 1} break
    }
    if {$tail eq "NULL"} {
        error "scan_out\[$chain\] has no port buffer"
    }
    lappend tails $tail
}

# TAKE THE CHAINS APART
# Every scan input and every tail buffer comes off its net, and the lockup latches go. A buffer left driving
# nothing goes too, back to the first net that still has a load or is driven by a flop. That takes the leaf
# buffers that the tree builder gave to the old lockup latches alone. The input nets are kept, since their port
# buffers would otherwise go with them.
set freed {}
foreach flop $flops {
    set scan_input [[lindex $flop 0] findITerm SI]
    lappend freed [[$scan_input getNet] getName]
    $scan_input disconnect
}
foreach tail $tails {
    set input [$tail findITerm A]
    lappend freed [[$input getNet] getName]
    $input disconnect
}
set old_lockups 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $SCAN_LOCKUP_CELL || ![string match scan_lockup_* [$inst getName]]} continue
    foreach pin {D Q CLK} {
        lappend freed [[[$inst findITerm $pin] getNet] getName]
    }
    odb::dbInst_destroy $inst
    incr old_lockups
}

set removed_buffers 0
while {[llength $freed]} {
    set net [$block findNet [lindex $freed end]]
    set freed [lrange $freed 0 end-1]
    if {$net eq "NULL" || [$net getName] in $heads || [llength [$net getBTerms]] || [llength [input_loads $net]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
    lappend freed [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
}

# LEAVES
proc leaf_group {leaf members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    return [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
}

set by_leaf {}
foreach flop $flops {
    dict lappend by_leaf [lindex $flop 4] $flop
}
set groups [lmap {leaf members} $by_leaf { leaf_group $leaf $members }]

# BANDS
# Locations are read through band_point, as at placement, so north and west below stand for east and south in
# vertical bands. The leaves fill the chains from north to south by the y of their centres. A leaf that overfills
# a chain gives its southern flops to the next one, so that the chains stay balanced to one flop.
set groups [lsort -real -decreasing -index 2 $groups]
set bands {}
set chain 0
set room [expr {$shortest + ($chain < $longer)}]
foreach group $groups {
    lassign $group leaf x y members
    set members [lsort -real -decreasing -index 2 $members]
    while {[llength $members]} {
        dict lappend bands $chain [leaf_group $leaf [lrange $members 0 [expr {$room - 1}]]]
        set taken [expr {min($room, [llength $members])}]
        set members [lrange $members $taken end]
        incr room -$taken
        if {$room == 0 && $chain < $SCAN_CHAINS - 1} {
            incr chain
            set room [expr {$shortest + ($chain < $longer)}]
        }
    }
}

# ORDER
# The leaves of a band are taken from west to east by the x of their centres, and that order is then shortened
# between the chain's two ports. A leaf's walk starts at the flop nearest to where the walk stands, ends at the one
# nearest to the next leaf, and is shortened in the same way.
proc distance {first second} {
    return [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
}

proc nearest {points from} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        set gap [distance $point $from]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    return $best
}

# A walk with fixed ends is shortened by reversing any stretch of it that saves length.
proc shorten {walk} {
    set count [llength $walk]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set before [lindex $walk [expr {$i - 1}]]
                set after [lindex $walk [expr {$j + 1}]]
                set gain [expr {[distance $before [lindex $walk $i]] + [distance [lindex $walk $j] $after] \
                    - [distance $before [lindex $walk $j]] - [distance [lindex $walk $i] $after]}]
                if {$gain > 1e-6} {
                    set walk [lreplace $walk $i $j {*}[lreverse [lrange $walk $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return $walk
}

proc leaf_walk {members from to} {
    if {[llength $members] < 3} {
        if {[llength $members] == 2 && [distance [lindex $members 1] $from] < [distance [lindex $members 0] $from]} {
            return [lreverse $members]
        }
        return $members
    }
    set index [nearest $members $from]
    set first [lindex $members $index]
    set members [lreplace $members $index $index]
    set index [nearest $members $to]
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    set walk [list $first]
    while {[llength $members]} {
        set index [nearest $members [lindex $walk end]]
        lappend walk [lindex $members $index]
        set members [lreplace $members $index $index]
    }
    lappend walk $last
    return [shorten $walk]
}

proc port_point {block name} {
    set box [[$block findBTerm $name] getBBox]
    set dbu [$block getDefUnits]
    return [list $name {*}[band_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set ends [list [port_point $block "scan_in\[$chain\]"] [port_point $block "scan_out\[$chain\]"]]
    set sequence [shorten [concat [lrange $ends 0 0] [lsort -real -index 1 [dict get $bands $chain]] [lrange $ends 1 1]]]
    set at [lindex $sequence 0]
    set walk {}
    foreach group [lrange $sequence 1 end-1] next [lrange $sequence 2 end] {
        foreach flop [leaf_walk [lindex $group 3] $at $next] {
            lappend walk $flop
        }
        set at [lindex $walk end]
    }

    set by_clock {}
    foreach flop $walk {
        dict lappend by_clock [lindex $flop 3] $flop
    }
    lappend chains [concat {*}[dict values $by_clock]]
}

# STITCHING
# The first flop takes the chain's input net, each element the net of the one before it, and a lockup latch on
# the launching flop's leaf joins two clocks.
set lockup_master [[ord::get_db] findMaster $SCAN_LOCKUP_CELL]
file mkdir $results/cts
set order_file [open $results/cts/scan_chains.txt w]
puts $order_file "# chain position kind instance clock"
puts $order_file "# Chain N runs from scan_in\[N\] to scan_out\[N\]. Every flop inverts (SI to QN), lockup latches do not."
set lockups 0
set leaf_changes 0
set length_after 0.0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [$block findNet [lindex $heads $chain]]
    set previous {}
    set position 0
    foreach flop [lindex $chains $chain] {
        lassign $flop inst x y clock leaf
        if {[llength $previous] && [lindex $previous 4] ne $leaf} {
            incr leaf_changes
        }
        if {[llength $previous] && [lindex $previous 3] ne $clock} {
            lassign $previous last_inst last_x last_y last_clock
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            lassign [band_point [expr {($x + $last_x) / 2}] [expr {($y + $last_y) / 2}]] latch_x latch_y
            $latch setLocation [expr {round($latch_x * $dbu)}] [expr {round($latch_y * $dbu)}]
            $latch setPlacementStatus PLACED
            puts $order_file "$chain $position lockup [string map {\\ {}} [$latch getName]] $last_clock"
            incr position
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input connect $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set length_after [expr {$length_after + [pin_distance $driver $scan_input] / $dbu}]
        }
        set net [[$inst findITerm QN] getNet]
        puts $order_file "$chain $position flop [string map {\\ {}} [$inst getName]] $clock"
        incr position
        set previous $flop
    }
    [[lindex $tails $chain] findITerm A] connect $net
}
close $order_file
estimate_parasitics -placement

set lengths [lmap chain $chains { llength $chain }]
puts [format "scan reorder: %d chains of %d to %d flops, %d lockup latches (%d before), %d buffers removed,\
    %d changes of leaf, links %.0f um before and %.0f um after" $SCAN_CHAINS [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] $lockups $old_lockups $removed_buffers $leaf_changes $length_before $length_after]
