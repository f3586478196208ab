# SPARE CELLS
# SPARE_CLUSTERS clusters go where the placed registers are, so that none of them is far from one. Detailed
# placement legalizes them later with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# REGISTERS BY PLACE AND CLOCK
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clock [[$inst findITerm SE] getNet]]
}

# REGISTER BINS
# Registers are counted in bins of SPARE_BIN um, each at the mean place of its registers, to keep the search quick.
set bins {}
foreach register $registers {
    lassign $register x y
    set key [list [expr {int($x / $SPARE_BIN)}] [expr {int($y / $SPARE_BIN)}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] sum_x sum_y count
        dict set bins $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    } else {
        dict set bins $key [list $x $y 1]
    }
}
set points [lmap {key bin} $bins {
    lassign $bin sum_x sum_y count
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}]

# SEARCH
# A k-means split puts the clusters where registers are dense, but leaves thin strips far from any. Weighting each
# register by the fourth power of its distance then pulls the centres toward the far ones, and each further step
# moves one of the two closest clusters to the register farthest from all. The best of those steps, by the
# largest distance from a register to its nearest cluster, is kept.
proc nearest_centre {x y centres} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

proc weighted_centre {points power} {
    set sum_x 0.0
    set sum_y 0.0
    set sum 0.0
    foreach point $points {
        lassign $point x y count distance
        set weight [expr {$count * (($power == 2) ? 1.0 : pow(max($distance, 1.0), $power - 2))}]
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum [expr {$sum + $weight}]
    }
    return [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
}

proc split_points {points centres} {
    set members [lrepeat [llength $centres] {}]
    foreach point $points {
        lassign [nearest_centre [lindex $point 0] [lindex $point 1] $centres] index distance
        lset members $index [concat [lindex $members $index] [list [concat $point $distance]]]
    }
    return $members
}

proc improve {points centres rounds power} {
    for {set round 0} {$round < $rounds} {incr round} {
        set centres [lmap centre $centres group [split_points $points $centres] {
            expr {[llength $group] ? [weighted_centre $group $power] : $centre}
        }]
    }
    return $centres
}

# Each cluster stands on the point nearest its centre, so that it lands among registers and never on an SRAM.
proc anchors {points centres} {
    return [lmap centre $centres group [split_points $points $centres] {
        set best $centre
        set best_distance Inf
        foreach point $group {
            set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
            if {$distance < $best_distance} {
                set best [lrange $point 0 1]
                set best_distance $distance
            }
        }
        set best
    }]
}

proc farthest_point {points centres} {
    set worst {0.0 0.0 0.0}
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y]
        }
    }
    return $worst
}

# FIRST CENTRES
# The points are cut into SPARE_COLUMNS strips of equal count by x, each strip into equal parts by y, and the
# centroid of each part starts the search.
set rows [expr {$SPARE_CLUSTERS / $SPARE_COLUMNS}]
set by_x [lsort -real -index 0 $points]
set count [llength $by_x]
set centres {}
for {set column 0} {$column < $SPARE_COLUMNS} {incr column} {
    set strip [lrange $by_x [expr {$column * $count / $SPARE_COLUMNS}] [expr {($column + 1) * $count / $SPARE_COLUMNS - 1}]]
    set strip [lsort -real -index 1 $strip]
    set strip_count [llength $strip]
    for {set row 0} {$row < $rows} {incr row} {
        set part [lrange $strip [expr {$row * $strip_count / $rows}] [expr {($row + 1) * $strip_count / $rows - 1}]]
        lappend centres [weighted_centre $part 2]
    }
}

set centres [improve $points $centres $SPARE_ROUNDS 2]
set centres [improve $points $centres $SPARE_ROUNDS 4]
set best {}
for {set step 0} {$step <= $SPARE_STEPS} {incr step} {
    set placed [anchors $points $centres]
    lassign [farthest_point $points $placed] reach far_x far_y
    if {![llength $best] || $reach < [lindex $best 0]} {
        set best [list $reach $placed]
    }
    set closest {Inf 0 1}
    for {set first 0} {$first < [llength $centres]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $centres]} {incr second} {
            lassign [lindex $centres $first] x1 y1
            lassign [lindex $centres $second] x2 y2
            set distance [expr {hypot($x1 - $x2, $y1 - $y2)}]
            if {$distance < [lindex $closest 0]} {
                set closest [list $distance $first $second]
            }
        }
    }
    lassign $closest distance first second
    lassign [lindex $centres $first] x1 y1
    lassign [lindex $centres $second] x2 y2
    lset centres $first [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    lset centres $second [list $far_x $far_y]
    set centres [improve $points $centres $SPARE_STEP_ROUNDS 4]
}
lassign $best reach centres
puts [format "spares: every register within %.1f um of a cluster, along the axes" $reach]
set members [split_points $registers $centres]

# CLUSTERS
# Every logic spare's inputs and each spare flop's D are tied low by the cluster's own tie cell, and the logic
# outputs stay open. Spare flops are scan flops on the core clock, so the tree builder balances them like any
# register and the chains take them in. Their scan enable comes from the nearest register's branch of the
# scan-enable tree, which placement has built by now. A cluster with SPARE_BUS_REGISTERS or more register-block
# flops among its registers has its second spare flop on axi_clk.
set core_clock [[$block findBTerm clk] getNet]
set bus_clock [[$block findBTerm axi_clk] getNet]
set row_height [expr {[[$db findMaster $SPARE_FLOP] getHeight] / double($dbu)}]

proc place_spare {inst x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
}

set cluster 0
set spare_count 0
foreach centre $centres group $members {
    set name [format "spare_%02d" $cluster]
    lassign $centre x y

    set bus_registers 0
    set farthest 0.0
    set nearest Inf
    foreach register $group {
        set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set enable_net [lindex $register 3]
        }
        if {[lindex $register 2] eq "axi_clk"} {
            incr bus_registers
        }
        set farthest [expr {max($farthest, abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y))}]
    }

    set tie [odb::dbInst_create $block [$db findMaster $SPARE_TIE] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    place_spare $tie $x $y

    # Two rows of cells, left to right, about the anchor.
    set held [list $tie]
    set offset 0.0
    set row 0
    foreach {kind cell number} $SPARE_CELLS {
        for {set index 0} {$index < $number} {incr index} {
            set master [$db findMaster $cell]
            set spare [odb::dbInst_create $block $master ${name}_${kind}_$index]
            tie_inputs $spare $tie_net
            lappend held $spare
            place_spare $spare [expr {$x + $offset}] [expr {$y + $row * $row_height}]
            set row [expr {1 - $row}]
            if {$row == 0} {
                set offset [expr {$offset + [$master getWidth] / double($dbu)}]
            }
            incr spare_count
        }
    }

    # SI takes the flop's own QN until the chains are stitched.
    for {set index 0} {$index < $SPARE_FLOPS} {incr index} {
        set flop [odb::dbInst_create $block [$db findMaster $SPARE_FLOP] ${name}_flop_$index]
        set output [odb::dbNet_create $block ${name}_flop_${index}_qn]
        [$flop findITerm D] connect $tie_net
        [$flop findITerm QN] connect $output
        [$flop findITerm SI] connect $output
        [$flop findITerm SE] connect $enable_net
        if {$index == 1 && $bus_registers >= $SPARE_BUS_REGISTERS} {
            [$flop findITerm CLK] connect $bus_clock
        } else {
            [$flop findITerm CLK] connect $core_clock
        }
        place_spare $flop [expr {$x - ($index + 1) * [[$flop getMaster] getWidth] / double($dbu)}] $y
        incr spare_count
    }

    foreach inst $held {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1

    puts [format "spares: %s at (%.1f, %.1f), %d registers within %.1f um, %d on axi_clk" $name $x $y \
        [llength $group] $farthest $bus_registers]
    incr cluster
}
puts "spares: $spare_count spare cells in $cluster clusters"
