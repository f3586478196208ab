source [file dirname [info script]]/common.tcl

# NETLIST
read_verilog $results/synth/pnc.v
link_design pnc
set_dont_use $DONT_USE_CELLS
source [file dirname [info script]]/scan_swap.tcl
read_sdc $::env(SDC_FILE)

# OUTLINE
# The core is fixed in CORE_AREA. Without it, the core holds the cells, scan flops included, and the SRAMs at
# CORE_UTILIZATION, in a rectangle of CORE_ASPECT_RATIO, width to height. Its height is a multiple of 2.16 um,
# which puts both the rows (0.27 um) and the pins (M4 tracks, 0.048 um) of an SRAM flush with the north edge
# on grid.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_step 2.16
set site_width 0.054
if {[llength $CORE_AREA]} {
    lassign $CORE_AREA core_llx core_lly core_urx core_ury
} else {
    set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
    set core_height [expr {round(sqrt($core_area / $CORE_ASPECT_RATIO) / $row_step) * $row_step}]
    set core_width [expr {round($CORE_ASPECT_RATIO * $core_height / $site_width) * $site_width}]
    set core_llx $CORE_MARGIN
    set core_lly $CORE_MARGIN
    set core_urx [expr {$CORE_MARGIN + $core_width}]
    set core_ury [expr {$CORE_MARGIN + $core_height}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (CORE_AREA %.3f %.3f %.3f %.3f), utilization %.1f%%" \
    $cell_area $macro_area [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] \
    $core_llx $core_lly $core_urx $core_ury $utilization]
if {$utilization > $CORE_UTILIZATION + $CORE_UTILIZATION_TOLERANCE} {
    error [format "the cells and SRAMs take %.1f%% of the frozen core, over the planned %.0f%% and its %.0f-point\
        tolerance: the netlist no longer fits the outline" $utilization $CORE_UTILIZATION $CORE_UTILIZATION_TOLERANCE]
}

# The core stands CORE_MARGIN inside the die on every side, room for the pins' first wires.
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
source [file dirname [info script]]/rc.tcl

# SRAMS
# Each ring's two SRAMs face each other across a 14 um channel, the even one mirrored (MY) so that both pin edges
# open onto it. The channel holds the ring's assembly, read registers and sample select. Two rings stand back to
# back, their keep-outs touching. The subarray comes from the instance name (g_sub[s]), the side from u_sram_even
# or _odd.
# Landscape: subarrays 0 and 1 form a row flush with the north core edge, 2 and 3 one flush with the south edge,
# from MACRO_WEST_STRIP east of the west core edge, which leaves the west strip to the input registers.
# Portrait: subarrays 0 and 1 form a column flush with the west core edge, 2 and 3 one flush with the east edge,
# the even subarray of each in the south tier, MACRO_SOUTH_STRIP above the south core edge, and the odd one
# MACRO_TIER_STEP above it. The band between the columns holds the angle unit, phase table and ring control.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set pair_step [expr {2 * $sram_width + $MACRO_CHANNEL + 2 * $MACRO_PLACE_HALO}]
set pair_width [expr {2 * $sram_width + $MACRO_CHANNEL}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {g_sub\\?\[(\d+)\\?\].*u_sram_(even|odd)} $name -> subarray side]} {
        error "SRAM $name has no subarray and side in its name"
    }
    if {$MACRO_ARRANGEMENT eq "rows"} {
        set pair_x [expr {$core_llx + $MACRO_WEST_STRIP + ($subarray % 2) * $pair_step}]
        set y [expr {$subarray < 2 ? $core_ury - $sram_height : $core_lly}]
    } else {
        set pair_x [expr {$subarray < 2 ? $core_llx : $core_urx - $pair_width}]
        set y [expr {$core_lly + $MACRO_SOUTH_STRIP + ($subarray % 2) * $MACRO_TIER_STEP}]
    }
    if {$side eq "even"} {
        set x $pair_x
        set orientation MY
    } else {
        set x [expr {$pair_x + $sram_width + $MACRO_CHANNEL}]
        set orientation R0
    }
    # In the portrait outline the SRAMs are also flipped north to south, so that the read data pins face the lanes
    # in the north and the write data pins the input stage in the south. The east column snaps inwards.
    # Flipped, the M4 pins fall half a track pitch off the tracks, which the router cannot reach (DRT-0073), so
    # the flipped SRAMs stand MACRO_FLIP_OFFSET higher.
    if {$MACRO_ARRANGEMENT eq "rows"} {
        set x [expr {round($x / $site_width) * $site_width}]
    } else {
        set orientation [dict get {MY R180 R0 MX} $orientation]
        set y [expr {$y + $MACRO_FLIP_OFFSET}]
        set x [expr {($subarray < 2 ? ceil($x / $site_width) : floor($x / $site_width)) * $site_width}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend srams $inst
}
if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs, expected 8"
}

# KEEP-OUTS
# Rows are cut 1.08 um around each SRAM, and a placement blockage covers the same margin for global placement.
foreach inst $srams {
    set box [$inst getBBox]
    set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, round($core_llx * $dbu))}] \
        [expr {max([$box yMin] - $halo, round($core_lly * $dbu))}] \
        [expr {min([$box xMax] + $halo, round($core_urx * $dbu))}] \
        [expr {min([$box yMax] + $halo, round($core_ury * $dbu))}]
}

# TAPS
# A tap every 25 um keeps every cell within the kit's 30 um of one.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# PINS
source [file dirname [info script]]/pins.tcl

# POWER GRID
source [file dirname [info script]]/power.tcl

file mkdir $results/floorplan
write_db $results/floorplan/pnc.odb
write_def $results/floorplan/pnc.def
