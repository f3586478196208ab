source [file dirname [info script]]/corners.tcl
read_db $results/cts/pnc.odb
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
set_dont_use $REPAIR_DONT_USE_CELLS
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]
file mkdir $results/route

# The tree stays as the clock stage left it through every repair here.
set clock_cells [clock_tree_cells]
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}

# GLOBAL ROUTE
# Signals and clocks keep to M2 to M7 and leave M8 and M9 to the supply mesh. Overflow stops the flow here,
# before detailed routing.
proc route_globally {report} {
    tee -variable ::route_log [list global_route -allow_congestion -verbose -congestion_report_file $report]
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $::route_log -> overflow]} {
        error "global route printed no congestion table"
    }
    if {$overflow > 0} {
        error "global route overflows on $overflow gcell edges, listed in $report"
    }
    return $overflow
}
set overflow [route_globally $results/route/congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $HOLD_MARGIN
detailed_placement
check_placement -verbose
set overflow [route_globally $results/route/congestion.rpt]
estimate_parasitics -global_routing

# A floorplan is judged on its global routes, with repair done, before any detailed routing.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
    set stage groute
    file mkdir $results/$stage
    if {[file exists $results/route/congestion.rpt]} {
        file copy -force $results/route/congestion.rpt $results/$stage/congestion.rpt
    }
    source [file dirname [info script]]/report.tcl
    exit
}
write_guides $results/route/pnc.guide

# DETAILED ROUTE
detailed_route -output_drc $results/route/drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today. The router cures what it can
# itself, and metal bridges take the rest, since the kit has no diode cell.
set antennas [check_antennas -report_file $results/route/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results/route/drc.rpt -verbose 1
    set router_violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $results/route/antenna.rpt]
}
puts "detailed route: $router_violations violations, $antennas antenna violations"

# REPAIR ON EXTRACTED WIRES
repair_routed $SETUP_MARGIN $ROUTED_HOLD_MARGIN $platform/rcx_patterns.rules
set router_violations [detailed_route_num_drvs]
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
global_connect

write_db $results/route/pnc.odb
write_def $results/route/pnc.def
write_verilog -remove_cells $TAP_CELL_NAME $results/route/pnc.v

# REPORTS
extract_for_timing $platform/rcx_patterns.rules
set stage route
source [file dirname [info script]]/report.tcl
