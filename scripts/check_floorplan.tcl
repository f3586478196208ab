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
set failures 0
proc verdict {passed text} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $text"
    if {!$passed} { incr ::failures }
}
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# UTILIZATION
# Cells, taps and macros over the core, held to the target within 3 points.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $CORE_UTILIZATION) <= 3}] \
    [format "utilization %.1f%% against %d%%" $utilization $CORE_UTILIZATION]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $CORE_ASPECT_RATIO) < 0.01}] [format "core aspect %.3f against %.1f" $aspect $CORE_ASPECT_RATIO]

# SRAMS
# The even SRAM of each ring is mirrored (MY) and the odd one is not, so that both pin edges face a channel of
# MACRO_CHANNEL um. Subarrays 0 and 1 stand flush with the north core edge, 2 and 3 with the south edge.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {g_sub\\?\[(\d+)\\?\].*u_sram_(even|odd)} [$inst getName] -> subarray side
    dict set srams $subarray $side $inst
}
verdict [expr {[dict size $srams] == 4}] "SRAMs found for [dict size $srams] of 4 subarrays"
dict for {subarray pair} $srams {
    if {![dict exists $pair even] || ![dict exists $pair odd]} {
        verdict 0 "subarray $subarray lacks an even or odd SRAM"
        continue
    }
    set even [dict get $pair even]
    set odd [dict get $pair odd]
    verdict [expr {[$even getOrient] eq "MY" && [$odd getOrient] eq "R0"}] \
        "subarray $subarray orientation: even [$even getOrient], odd [$odd getOrient]"
    set channel [expr {[[$odd getBBox] xMin] - [[$even getBBox] xMax]}]
    verdict [expr {abs($channel / double($dbu) - $MACRO_CHANNEL) < 0.1}] "subarray $subarray channel [microns $channel] um"
    foreach inst [list $even $odd] {
        set box [$inst getBBox]
        if {$subarray < 2} {
            set flush [expr {[$box yMax] == [$core yMax]}]
        } else {
            set flush [expr {[$box yMin] == [$core yMin]}]
        }
        verdict $flush "[$inst getName] flush with the [expr {$subarray < 2 ? {north} : {south}}] core edge"
    }
}

# KEEP-OUTS
# A placement blockage covers each SRAM and its halo, and no cell stands in the halo.
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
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
        verdict $covered "[$inst getName] keep-out of $MACRO_PLACE_HALO um"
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
verdict [expr {$intruders == 0}] "$intruders cells inside SRAM keep-outs"

# PINS
# Every signal port is on the edge and layer that the pin order file gives it.
set edge_layer {west M4 east M4 north M5 south M5}
set expected {}
set group_edge ""
set file [open $PIN_ORDER_FILE]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^\S} $line]} {
        set group_edge [lindex $line 0]
        set words [lrange $line 3 end]
    } else {
        set words $line
    }
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
                dict set expected "$bus\[$bit\]" $group_edge
            }
        } else {
            dict set expected $word $group_edge
        }
    }
}
close $file
set wrong {}
set ports 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$term getName]
    if {![dict exists $expected $name]} {
        lappend wrong "$name (not in the pin order file)"
        continue
    }
    set edge [dict get $expected $name]
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$on_edge || $layer ne [dict get $edge_layer $edge]} {
        lappend wrong "$name (wanted $edge on [dict get $edge_layer $edge], found $layer at [microns [$box xMin]] [microns [$box yMin]])"
    }
}
verdict [expr {![llength $wrong]}] "$ports ports on their edges and layers[expr {[llength $wrong] ? {: } : {}}][join [lrange $wrong 0 4] {, }]"

# ROUTING LAYERS
# Signals use MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, and only supply wires lie above.
set low [[[ord::get_db_tech] findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
verdict [expr {$MIN_ROUTING_LAYER eq "M2" && $MAX_ROUTING_LAYER eq "M7"}] "routing layers $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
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
verdict [expr {$outside == 0}] "$outside signal wire shapes outside $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"

# SCAN
# Every flop is a scan flop. Once a scan input drives a chain, SCAN_CHAINS chains must run from scan_in to
# scan_out, balanced to one flop.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { incr plain }
    if {[string match SDF* $master_name]} { lappend scan_flops $inst }
}
verdict [expr {$plain == 0}] "[llength $scan_flops] scan flops, $plain plain flops"
set stitched 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]]} {
        set stitched 1
    }
}
if {!$stitched} {
    puts "NOTE scan chains are not stitched yet, so their count is not judged"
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
            verdict 0 "chain $chain does not end at scan_out\[$chain\]"
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {$shortest > 0 && $longest - $shortest <= 1}] "$SCAN_CHAINS chains of $shortest to $longest flops"
}

puts "$failures checks failed"
if {$failures} {
    exit 1
}
