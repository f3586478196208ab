# SCAN CHAINS
# The scan flops are cut into SCAN_CHAINS chains balanced to one flop, in horizontal bands from north to south,
# the first chain in the northern band. Each band is walked as a serpentine of an odd number of sub-rows, so
# that a chain starts at the west, near the scan inputs, and ends at the east, near the scan outputs. Inside a
# chain the flops of each clock stay together, and a lockup latch on the launching flop's clock joins two clocks.
# With SCAN_BANDS vertical the same walk runs on swapped coordinates: bands from east to west, the first chain in
# the eastern band, each walked from south to north.
source [file dirname [info script]]/scan_bands.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set die [$block getDieArea]
set die_span [expr {[lindex [band_point [$die dx] [$die dy]] 0] / double($dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has a clock from no port"
    }
    lappend flops [list $inst {*}[band_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] $clock]
}
set flop_count [llength $flops]
set shortest [expr {$flop_count / $SCAN_CHAINS}]
set longer [expr {$flop_count % $SCAN_CHAINS}]

# ORDER
# A band of height H and n flops, cut into m sub-rows across the die width W, costs about H/3m of vertical and
# mW/n of horizontal wire a flop. That is least at m = sqrt(n H / 3 W), taken to the nearest odd number. In
# vertical bands W is the die height.
set flops [lsort -real -decreasing -index 2 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set length [expr {$shortest + ($chain < $longer)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set height [expr {[lindex $band 0 2] - [lindex $band end 2]}]
    set rows [expr {max(1, 2 * int(round((sqrt($length * $height / 3.0 / $die_span) - 1) / 2.0)) + 1)}]

    set walk {}
    for {set row 0} {$row < $rows} {incr row} {
        set part [lrange $band [expr {$row * $length / $rows}] [expr {($row + 1) * $length / $rows - 1}]]
        if {$row % 2} {
            lappend walk {*}[lsort -real -decreasing -index 1 $part]
        } else {
            lappend walk {*}[lsort -real -increasing -index 1 $part]
        }
    }

    set clocks {}
    foreach flop $walk {
        dict lappend clocks [lindex $flop 3] $flop
    }
    lappend chains [concat {*}[dict values $clocks]]
}

# STITCHING
# SDFH cells have only QN, so each flop inverts the shifted data. Until here each flop's scan input is tied to
# its own QN, and it now moves to the net of the element before it.
proc place_near {inst x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [band_point $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc shift_into {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc drop_dead_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} return
    set tie [[lindex $iterms 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} return
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

set order_file [open $results/place/scan_chains.txt w]
puts $order_file "# chain position kind instance clock"
puts $order_file "# Chain N runs from scan_in\[N\] to scan_out\[N\]. Every flop inverts (SI to QN), lockup latches do not."
set lockups 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    set previous {}
    set position 0
    foreach flop [lindex $chains $chain] {
        lassign $flop inst x y clock
        if {[llength $previous] && [lindex $previous 3] ne $clock} {
            lassign $previous last_inst last_x last_y last_clock
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            place_near $latch [expr {($x + $last_x) / 2}] [expr {($y + $last_y) / 2}]
            puts $order_file "$chain $position lockup [string map {\\ {}} [$latch getName]] $last_clock"
            incr position
            incr lockups
        }
        shift_into [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        puts $order_file "$chain $position flop [string map {\\ {}} [$inst getName]] $clock"
        incr position
        set previous $flop
    }

    # The port buffer that synthesis left on the tied-off output takes the chain's last net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        set driver [$port_net getFirstOutput]
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        shift_into $input $net
        drop_dead_tie $old_net
    } else {
        if {$port_net ne "NULL"} {
            $port disconnect
            drop_dead_tie $port_net
        }
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $port_net
        set buffer [odb::dbInst_create $block [$db findMaster $SCAN_PORT_BUFFER] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        lassign [lrange $previous 1 2] x y
        place_near $buffer $x $y
    }
}
close $order_file

set lengths [lmap chain $chains { llength $chain }]
puts "scan chains: $SCAN_CHAINS chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $lockups lockup latches"
