source [file dirname [info script]]/common.tcl
read_db $results/floorplan/pnc.odb
read_sdc $::env(SDC_FILE)
set_dont_use $DONT_USE_CELLS
source [file dirname [info script]]/rc.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY
file mkdir $results/global_place $results/place
write_db $results/global_place/pnc.odb
write_def $results/global_place/pnc.def

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
write_db $results/place/pnc.odb
write_def $results/place/pnc.def
write_verilog -remove_cells $TAP_CELL_NAME $results/place/pnc.v

# TIMING
estimate_parasitics -placement
source [file dirname [info script]]/report_place.tcl
