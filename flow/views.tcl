# One session a corner, since a timing model written with both corners loaded mixes their delays.
set timing_corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
source [file dirname [info script]]/corners.tcl
read_db $results/final/pnc.odb
set ::clock_tree_built 1
source [file dirname [info script]]/rc.tcl
file mkdir $results/views

# TIMING MODEL
# The constraints carry no driving cell, because the model would count it into every arc of the clock port.
# The parasitics are sign-off's extraction, not the layout tool's own estimate: on the estimate the clock
# insertion read 9 ps later, and the models missed flat timing by up to 13 ps at the ports.
# Inputs of one gate that carry one signal are timed one by one, as sign-off times them.
read_sdc $::env(MODEL_SDC)
read_spef $::env(VIEW_SPEF)
time_inputs_one_by_one
# Each speed grade has its own models and constraints, named by VIEW_NAME.
set view $::env(VIEW_NAME)_$::env(VIEW_CORNER)
write_timing_model -corner $::env(VIEW_CORNER) -library_name $view -cell_name pnc $results/views/$view.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# The abstract and the netlist are the same at both grades and are written once, in the session that names them.
if {$::env(VIEW_CORNER) eq "ss"} {
    if {[info exists ::env(VIEW_ABSTRACT)]} {
        write_abstract_lef -bloat_occupied_layers $results/views/$::env(VIEW_ABSTRACT).lef
        write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $results/views/$::env(VIEW_ABSTRACT).v
    }
    read_sdc $::env(FUNC_SDC)
    write_sdc -map_hpins $results/views/$::env(VIEW_NAME).sdc
}
