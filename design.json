{
  "top": "pnc",
  "files": [
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sram.sv",
    "rtl/pnc_status.sv",
    "rtl/pnc_regs.sv",
    "rtl/pnc_gold.sv",
    "rtl/pnc_correlator.sv",
    "rtl/pnc_divider.sv",
    "rtl/pnc_angle.sv",
    "rtl/pnc_phase_table.sv",
    "rtl/pnc_input.sv",
    "rtl/pnc_ring.sv",
    "rtl/pnc_ring_ctrl.sv",
    "rtl/pnc_ramp.sv",
    "rtl/pnc_rotator.sv",
    "rtl/pnc_combiner.sv",
    "rtl/pnc_output.sv",
    "rtl/pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pnc_tb",
    "files": [
      "model/pnc_model_pkg.sv",
      "tb/pnc_stimulus_pkg.sv",
      "tb/pnc_axi_master.sv",
      "tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=backpressure",
      "+test=errors",
      "+test=resets",
      "+test=envelope",
      "+test=configs",
      "+test=commit",
      "+test=random",
      "+test=random +seed=2",
      "+test=crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pnc_model_pkg.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pnc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TS 38.211, clauses 5.2.1, 6.4.1.2.1.2 and 6.4.1.2.2.2"
    ]
  }
}