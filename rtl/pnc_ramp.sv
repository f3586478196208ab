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

  // CLOCK GATES
  logic step_clk;
  logic load_clk;

  pnc_clock_gate u_step_gate (
    .clk      (clk),
    .enable   (step),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  pnc_clock_gate u_load_gate (
    .clk      (clk),
    .enable   (step & load),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  // ACCUMULATOR
  // The loop is one adder and one multiplexer between registers, and it sets
  // the clock, so nothing else may be added to it.
  logic [23:0] slope;

  always_ff @(posedge load_clk) begin
    slope <= load_slope;
  end

  always_ff @(posedge step_clk) begin
    theta <= load ? load_theta : theta + slope;
  end

endmodule
