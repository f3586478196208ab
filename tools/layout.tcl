# LAYOUT HOOKS
# The layout scripts keep to OpenROAD's commands. What they need beyond those comes from laypnr, through these
# procedures, which another tool set replaces.

# ESTIMATES
# With the extraction rules read, laypnr's estimates foretell extraction. The routed clock tree then came out
# within a few picoseconds of the skew that the clock stage saw, where set_wire_rc alone missed by 10 ps.
proc follow_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# CLOCK TREE
proc build_clock_trees {buffers max_skew max_slew max_sink_slew buffer_distance} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -max_slew $max_slew -max_sink_slew $max_sink_slew \
        -distance_between_buffers $buffer_distance
}

# REPAIR
# repair_design leaves the nets of ports under case analysis whole unless -case_ports is given (RSZ-9702).
proc repair_design_with_case_ports {slew_margin} {
    repair_design -case_ports -slew_margin $slew_margin
}

# Without -hold_missed_only, hold repair also pads ends that meet the margin already: 1,690 hold buffers against
# 1,040 on one placement.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair on extracted wires, with detailed routing and extraction again after each round.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $rules]
}

# TIMING MODELS
# laypnr times the inputs of a gate that carry one signal as switching together, where sign-off's timer takes
# them one by one. The models are written with that off, or they read the rise of dm_ready through the AO32
# cells on its stall net 6 ps later than flat timing does.
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}

# CHECKS
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report
    return [detailed_route_num_drvs]
}

proc count_wiring_faults {} {
    return [check_wiring]
}
