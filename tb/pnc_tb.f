tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x256.sv
rtl/pnc_clock_gate.sv
rtl/pnc_sram.sv
rtl/pnc_status.sv
rtl/pnc_regs.sv
rtl/pnc_gold.sv
rtl/pnc_correlator.sv
rtl/pnc_divider.sv
rtl/pnc_angle.sv
rtl/pnc_phase_table.sv
rtl/pnc_input.sv
rtl/pnc_ring.sv
rtl/pnc_ring_ctrl.sv
rtl/pnc_ramp.sv
rtl/pnc_rotator.sv
rtl/pnc_combiner.sv
rtl/pnc_output.sv
rtl/pnc.sv
model/pnc_model_pkg.sv
tb/pnc_stimulus_pkg.sv
tb/pnc_axi_master.sv
tb/pnc_tb.sv
