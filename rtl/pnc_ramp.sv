// Phase ramp accumulator of one subarray.
module pnc_ramp (
  input  logic        clk,
  input  logic        step,
  input  logic        load,
  input  logic [23:0] load_theta,
  input  logic [23:0] load_slope,
  input  logic        scan_en,
  output logic [23:0] theta
);

  // CLOCK GATE
  // The slope and the phase share one gate, so that the loop launches and
  // captures on one clock branch. The slope holds through its own
  // multiplexer, outside the loop.
  logic step_clk;

  pnc_clock_gate u_step_gate (
    .clk      (clk),
    .enable   (step),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  // ACCUMULATOR
  // The loop is one adder and one multiplexer between registers, and it sets
  // the clock, so nothing else may be added to it.
  logic [23:0] slope;

  always_ff @(posedge step_clk) begin
    slope <= load ? load_slope : slope;
  end

  always_ff @(posedge step_clk) begin
    theta <= load ? load_theta : theta + slope;
  end

endmodule
