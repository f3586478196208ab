source [file dirname [info script]]/../flow/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [expr {round(0.054 * $dbu)}]
set failures 0

# Each part of the floorplan gives one CHECK line, with its first faults. The log lists every fault.
proc verdict {text faults} {
    if {![llength $faults]} {
        puts "CHECK floorplan $::OUTLINE: $text: PASS"
        return
    }
    foreach fault $faults {
        puts "  $fault"
    }
    set shown [join [lrange $faults 0 1] {, }]
    if {[llength $faults] > 2} {
        append shown " and [expr {[llength $faults] - 2}] more"
    }
    puts "CHECK floorplan $::OUTLINE: $text, [llength $faults] faults: $shown: FAIL"
    incr ::failures
}
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# OUTLINE
# The core is CORE_AREA, with the long side that the outline names, and the die stands CORE_MARGIN outside it.
set faults {}
lassign $CORE_AREA core_llx core_lly core_urx core_ury
set found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set wanted [list [dbu $core_llx] [dbu $core_lly] [dbu $core_urx] [dbu $core_ury]]
if {$found ne $wanted} {
    lappend faults "core [join [lmap value $found {microns $value}]] against CORE_AREA $CORE_AREA"
}
set margin [dbu $CORE_MARGIN]
set wanted_die [list [expr {[lindex $wanted 0] - $margin}] [expr {[lindex $wanted 1] - $margin}] \
    [expr {[lindex $wanted 2] + $margin}] [expr {[lindex $wanted 3] + $margin}]]
set found_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$found_die ne $wanted_die} {
    lappend faults "die [join [lmap value $found_die {microns $value}]] against\
        [join [lmap value $wanted_die {microns $value}]]"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $CORE_ASPECT_RATIO) >= 0.01} {
    lappend faults [format "aspect %.3f against %.3f" $aspect $CORE_ASPECT_RATIO]
}
set long_side [expr {$CORE_ASPECT_RATIO > 1 ? "horizontal" : "vertical"}]
if {([$core dx] > [$core dy]) != ($long_side eq "horizontal")} {
    lappend faults "long side not $long_side"
}
verdict [format "core %s x %s um, aspect %.3f against %.3f with the long side %s" [microns [$core dx]] \
    [microns [$core dy]] $aspect $CORE_ASPECT_RATIO $long_side] $faults

# UTILIZATION
# Cells, taps and macros over the core, held to the target within 3 points.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set faults {}
if {abs($utilization - $CORE_UTILIZATION) > 3} {
    lappend faults [format "utilization %.1f%%" $utilization]
}
verdict [format "utilization %.1f%% against %d +- 3%%" $utilization $CORE_UTILIZATION] $faults

# SRAMS
# Both pin edges of a ring face a channel of MACRO_CHANNEL um. Each SRAM's place follows from its subarray and
# the arrangement.
# Rows: the even SRAM in MY and the odd one in R0, subarrays 0 and 1 flush with the north core edge, 2 and 3 with
# the south edge, the pairs from MACRO_WEST_STRIP east of the west core edge, their keep-outs touching.
# Columns: flipped north to south as well, the even SRAM in R180 and the odd one in MX, subarrays 0 and 1 flush
# with the west core edge, 2 and 3 with the east edge, the even subarray of each MACRO_SOUTH_STRIP above the south
# core edge and the odd one MACRO_TIER_STEP higher.
# The floorplan puts each x on a site, so x is held within a site and y exactly.
set faults {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_sub\\?\[(\d+)\\?\].*u_sram_(even|odd)} [$inst getName] -> subarray side]} {
        lappend faults "macro [$inst getName] has no subarray and side"
        continue
    }
    dict set srams $subarray $side $inst
}
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $MACRO_CHANNEL}]
set pair_step [expr {$pair_width + 2 * $MACRO_PLACE_HALO}]
set orientations [expr {$MACRO_ARRANGEMENT eq "rows" ? {even MY odd R0} : {even R180 odd MX}}]
set count 0
for {set subarray 0} {$subarray < 4} {incr subarray} {
    if {$MACRO_ARRANGEMENT eq "rows"} {
        set pair_x [expr {$core_llx + $MACRO_WEST_STRIP + ($subarray % 2) * $pair_step}]
        set y [expr {$subarray < 2 ? $core_ury - $sram_height : $core_lly}]
        set place [expr {$subarray < 2 ? "north row" : "south row"}]
    } else {
        set pair_x [expr {$subarray < 2 ? $core_llx : $core_urx - $pair_width}]
        set y [expr {$core_lly + $MACRO_SOUTH_STRIP + ($subarray % 2) * $MACRO_TIER_STEP + $MACRO_FLIP_OFFSET}]
        set place [expr {$subarray < 2 ? "west column" : "east column"}]
        append place [expr {$subarray % 2 ? ", north tier" : ", south tier"}]
    }
    set wanted [dict create \
        even [list $pair_x $y [dict get $orientations even]] \
        odd [list [expr {$pair_x + $sram_width + $MACRO_CHANNEL}] $y [dict get $orientations odd]]]
    foreach side {even odd} {
        if {![dict exists $srams $subarray $side]} {
            lappend faults "subarray $subarray has no $side SRAM"
            continue
        }
        incr count
        set inst [dict get $srams $subarray $side]
        set box [$inst getBBox]
        lassign [dict get $wanted $side] x y orientation
        if {[$inst getOrient] ne $orientation} {
            lappend faults "subarray $subarray $side in [$inst getOrient], not $orientation"
        }
        if {abs([$box xMin] - [dbu $x]) >= $site_width || [$box yMin] != [dbu $y]} {
            lappend faults "subarray $subarray $side at [microns [$box xMin]] [microns [$box yMin]],\
                not [format {%.3f %.3f} $x $y] ($place)"
        }
    }
    if {[dict exists $srams $subarray even] && [dict exists $srams $subarray odd]} {
        set odd_box [[dict get $srams $subarray odd] getBBox]
        set even_box [[dict get $srams $subarray even] getBBox]
        set channel [expr {[$odd_box xMin] - [$even_box xMax]}]
        if {abs($channel / double($dbu) - $MACRO_CHANNEL) >= 0.1} {
            lappend faults "subarray $subarray channel [microns $channel] um"
        }
    }
}
verdict "$count SRAMs in $MACRO_ARRANGEMENT, even [dict get $orientations even] and odd [dict get $orientations odd]\
    across $MACRO_CHANNEL um channels" $faults

# KEEP-OUTS
# A placement blockage covers each SRAM and its halo, and no cell stands in the halo.
set faults {}
set halo [dbu $MACRO_PLACE_HALO]
set keep_outs {}
dict for {subarray pair} $srams {
    dict for {side inst} $pair {
        set box [$inst getBBox]
        set area [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
        set covered 0
        foreach blockage [$block getBlockages] {
            set blocked [$blockage getBBox]
            if {[$blocked xMin] <= [lindex $area 0] && [$blocked yMin] <= [lindex $area 1]
                && [$blocked xMax] >= [lindex $area 2] && [$blocked yMax] >= [lindex $area 3]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend faults "subarray $subarray $side has no blockage over its halo"
        }
        lappend keep_outs $area
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keep_outs {
        if {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0]
            && [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    lappend faults "$intruders cells inside SRAM keep-outs"
}
verdict "[llength $keep_outs] SRAM keep-outs of $MACRO_PLACE_HALO um, $intruders cells inside" $faults

# PINS
# Every signal port is on the edge and layer that the outline's pin order file gives it, with its centre inside
# its group's share of that edge, measured from the west or south end of the die. The share is measured along
# the edge that the file names, also for a port found elsewhere.
set edge_layer {west M4 east M4 north M5 south M5}
set expected {}
set file [open $PIN_ORDER_FILE]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^\s} $line]} {
        set words $line
    } else {
        lassign $line edge start end
        set words [lrange $line 3 end]
    }
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
                dict set expected "$bus\[$bit\]" [list $edge $start $end]
            }
        } else {
            dict set expected $word [list $edge $start $end]
        }
    }
}
close $file
set order_file [file tail $PIN_ORDER_FILE]
set off_edge {}
set off_share {}
set ports 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$term getName]
    if {![dict exists $expected $name]} {
        lappend off_edge "$name not in $order_file"
        continue
    }
    lassign [dict get $expected $name] edge start end
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$on_edge || $layer ne [dict get $edge_layer $edge]} {
        lappend off_edge "$name on $layer at [microns [$box xMin]] [microns [$box yMin]], not $edge on\
            [dict get $edge_layer $edge]"
    }
    if {$edge in {west east}} {
        set share [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy]}]
    } else {
        set share [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
    }
    if {$share < $start || $share > $end} {
        lappend off_share [format "%s at %.3f of the %s edge, not %s to %s" $name $share $edge $start $end]
    }
}
verdict "$ports ports on the edges and layers of $order_file" $off_edge
verdict "$ports ports within their groups' shares of the edge" $off_share

# ROUTING LAYERS
# Signals use MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, and only supply wires lie above.
set faults {}
set low [[[ord::get_db_tech] findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
if {$MIN_ROUTING_LAYER ne "M2" || $MAX_ROUTING_LAYER ne "M7"} {
    lappend faults "routing layers set to $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
}
set outside 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
            incr outside
        }
    }
}
if {$outside} {
    lappend faults "$outside signal wire shapes outside $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
}
verdict "signal routing on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, $outside shapes outside" $faults

# SCAN
# Every flop is a scan flop. Once a scan input drives a chain, SCAN_CHAINS chains must run from scan_in to
# scan_out, balanced to one flop.
set faults {}
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { incr plain }
    if {[string match SDF* $master_name]} { lappend scan_flops $inst }
}
if {$plain} {
    lappend faults "$plain plain flops"
}
set stitched 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]]} {
        set stitched 1
    }
}
if {!$stitched} {
    verdict "[llength $scan_flops] scan flops, $plain plain flops, chains not stitched yet" $faults
} else {
    # From a net, the next scan input or scan output port, through buffers, inverters and lockup latches.
    proc next_link {net} {
        set frontier [list $net]
        for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
            set further {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                        return [list flop [$iterm getInst]]
                    }
                }
                foreach term [$net getBTerms] {
                    if {[string match scan_out* [$term getName]]} {
                        return [list port [$term getName]]
                    }
                }
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|DLL|DHL)} [[$inst getMaster] getName]]} continue
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                    }
                }
            }
            set frontier $further
        }
        return {}
    }
    set lengths {}
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        set link [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? {} : [next_link [$term getNet]]}]
        set length 0
        while {[lindex $link 0] eq "flop" && $length <= [llength $scan_flops]} {
            incr length
            set link [next_link [[[lindex $link 1] findITerm QN] getNet]]
        }
        lappend lengths $length
        if {$link ne [list port "scan_out\[$chain\]"]} {
            lappend faults "chain $chain does not end at scan_out\[$chain\]"
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || $longest - $shortest > 1} {
        lappend faults "chains of $shortest to $longest flops"
    }
    verdict "[llength $scan_flops] scan flops, $plain plain flops, $SCAN_CHAINS chains of $shortest to $longest flops" \
        $faults
}

if {$failures} {
    exit 1
}
