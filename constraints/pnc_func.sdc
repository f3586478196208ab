# SPEED GRADE
# One layout is timed at both grades, named by SPEED_GRADE in MHz. The port budgets keep the specification's
# shares of each period (45% at the subarray and core ports, 65% on the demapper link, 45% of the AXI clock).
switch -exact -- $::env(SPEED_GRADE) {
    1125 {
        set core_period 888.9
        set core_budget 400
        set link_budget 578
        set bus_budget 800
    }
    1250 {
        set core_period 800
        set core_budget 360
        set link_budget 520
        set bus_budget 720
    }
    default {
        error "SPEED_GRADE $::env(SPEED_GRADE) is neither 1125 nor 1250"
    }
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs carry a 10% derate either way, and its setup requirement
# grows by 10%. Its hold requirement grows by 30%, the spread of the kit's flop timing from TT to FF, because a
# hold miss at an SRAM input is the one SRAM exposure that the layout's slack does not cover many times over.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_check -early 1.30 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_256x256]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dm_valid dm_start dm_i[*] dm_q[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival axi_clk]

# SUBARRAY INPUT
set subarray_inputs [get_ports {sa_valid sa_start sa_i[*] sa_q[*]}]
set_input_delay {*}$core_clock -max $core_budget $subarray_inputs
set_input_delay {*}$core_clock -min 0 $subarray_inputs

# DEMAPPER LINK
set demapper_outputs [get_ports {dm_valid dm_start dm_i[*] dm_q[*]}]
set_output_delay {*}$core_clock -max $link_budget $demapper_outputs
set_output_delay {*}$core_clock -min 0 $demapper_outputs
set_input_delay {*}$core_clock -max $link_budget [get_ports dm_ready]
set_input_delay {*}$core_clock -min 0 [get_ports dm_ready]

# REGISTER BUS
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready axi_rst_n}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$bus_clock -max $bus_budget $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max $bus_budget $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# RESET AND SCAN PORTS
set core_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]
