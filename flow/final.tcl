source [file dirname [info script]]/corners.tcl
read_db $results/route/pnc.odb
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]
file mkdir $results/final

# FILL
filler_placement $FILL_CELLS
check_placement -verbose
global_connect

# CHECKS
set router_violations [count_route_violations $results/final/drc.rpt]
set wiring_faults [count_wiring_faults]
puts "final: $router_violations router violations, $wiring_faults wiring faults"

# VIEWS FOR SIGN-OFF
write_db $results/final/pnc.odb
write_def $results/final/pnc.def
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $results/final/pnc.v

# REPORTS
extract_for_timing $platform/rcx_patterns.rules
set stage final
source [file dirname [info script]]/report.tcl
