# One session a corner, since a timing model written with both corners loaded mixes their delays.
set timing_corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
source [file dirname [info script]]/corners.tcl
read_db $results/final/pnc.odb
set ::clock_tree_built 1
source [file dirname [info script]]/rc.tcl
file mkdir $results/views

# TIMING MODEL
# The constraints carry no driving cell, because the model would count it into every arc of the clock port.
read_sdc $::env(MODEL_SDC)
extract_for_timing $platform/rcx_patterns.rules
write_timing_model -corner $::env(VIEW_CORNER) -library_name pnc_$::env(VIEW_CORNER) -cell_name pnc \
    $results/views/pnc_$::env(VIEW_CORNER).lib

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/views/pnc.lef
    write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $results/views/pnc.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/views/pnc.spef
    read_sdc $::env(FUNC_SDC)
    write_sdc -map_hpins $results/views/pnc.sdc
}
