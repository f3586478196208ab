// PTRS group correlator of one subarray.
module pnc_correlator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic               first,
  input  logic               last,
  input  logic               rotate,
  input  logic               negate,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic               done,
  output logic signed [18:0] sum_x,
  output logic signed [18:0] sum_y
);

  localparam int LATENCY = 2;

  // CONJUGATE REFERENCE
  logic signed [16:0] plain_i;
  logic signed [16:0] plain_q;
  logic signed [16:0] negated_i;
  logic signed [16:0] negated_q;
  logic signed [16:0] term_x;
  logic signed [16:0] term_y;
  logic               term_valid;
  logic               term_first;
  logic [LATENCY-1:0] closing;     // the last sample of a group, by stage

  assign plain_i = 17'(sample_i);
  assign plain_q = 17'(sample_q);
  assign negated_i = -plain_i;
  assign negated_q = -plain_q;

  always_ff @(posedge clk) begin
    term_valid <= sample_valid;
    closing <= {closing[LATENCY-2:0], sample_valid & last};
  end

  // CLOCK GATES
  // Each stage is clocked only when it loads. None of these registers has a reset value.
  logic term_clk;
  logic accumulator_clk;
  logic sum_clk;

  pnc_clock_gate u_term_gate (
    .clk      (clk),
    .enable   (sample_valid),
    .scan_en  (scan_en),
    .gated_clk(term_clk)
  );

  pnc_clock_gate u_accumulator_gate (
    .clk      (clk),
    .enable   (term_valid),
    .scan_en  (scan_en),
    .gated_clk(accumulator_clk)
  );

  pnc_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (closing[0]),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge term_clk) begin
    case ({rotate, negate})
      2'b00: begin
        term_x <= plain_i;
        term_y <= plain_q;
      end
      2'b01: begin
        term_x <= negated_i;
        term_y <= negated_q;
      end
      2'b10: begin
        term_x <= plain_q;
        term_y <= negated_i;
      end
      default: begin
        term_x <= negated_q;
        term_y <= plain_i;
      end
    endcase
    term_first <= first;
  end

  // GROUP SUM
  logic signed [18:0] accumulator_x;
  logic signed [18:0] accumulator_y;
  logic signed [18:0] next_x;
  logic signed [18:0] next_y;

  assign next_x = (term_first ? 19'sd0 : accumulator_x) + 19'(term_x);
  assign next_y = (term_first ? 19'sd0 : accumulator_y) + 19'(term_y);

  always_ff @(posedge accumulator_clk) begin
    accumulator_x <= next_x;
    accumulator_y <= next_y;
  end

  assign done = closing[LATENCY-1];

  always_ff @(posedge sum_clk) begin
    sum_x <= next_x;
    sum_y <= next_y;
  end

endmodule
