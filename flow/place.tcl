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

# SPARE CELLS
source [file dirname [info script]]/spares.tcl

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches meets a buffer. The constraints hold scan_en constant in the functional mode, which
# buffer_ports leaves out, so its buffer is put in by hand; repair then builds the tree below it.
buffer_ports
insert_buffer -net scan_en -buffer_cell $SCAN_ENABLE_BUFFER -buffer_name scan_en_buffer -net_name scan_en_tree

# DESIGN REPAIR
# Under the functional mode's case analysis scan_en is constant, and its tree has no slew to repair. The case is
# lifted while repair builds that tree: with it in place, the 80 spare flops were left on one net across the die.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_with_case_ports $SLEW_MARGIN
set_case_analysis 0 [get_ports scan_en]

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
