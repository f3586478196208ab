// Weighted sum of the four rotation lanes with rounding and saturation.
module pnc_combiner #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [TAG_WIDTH-1:0]      in_tag,
  input  logic signed [3:0][19:0]   in_x,
  input  logic signed [3:0][19:0]   in_y,
  input  logic [3:0][11:0]          weight,
  output logic                      out_valid,
  output logic [TAG_WIDTH-1:0]      out_tag,
  output logic signed [15:0]        out_i,
  output logic signed [15:0]        out_q,
  output logic                      out_saturated
);

  localparam int LATENCY = 5;

  // VALID CHAIN AND CLOCK GATES
  logic [LATENCY-1:0]   stage_valid;
  logic [LATENCY-1:0]   stage_enable;
  logic [LATENCY-1:0]   stage_clk;
  logic [TAG_WIDTH-1:0] tag_chain [LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  assign stage_enable = {stage_valid[LATENCY-2:0], in_valid};

  for (genvar k = 0; k < LATENCY; k++) begin : g_gate
    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_enable[k]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  assign tag_chain[0] = in_tag;

  for (genvar k = 0; k < LATENCY; k++) begin : g_tag
    logic [TAG_WIDTH-1:0] tag;

    always_ff @(posedge stage_clk[k]) begin
      tag <= tag_chain[k];
    end

    assign tag_chain[k + 1] = tag;
  end

  // WEIGHT HALVES
  // Each product is split at weight bit 6 so that a stage holds a 20 x 6
  // multiply, and the halves are joined in the next stage.
  logic signed [25:0] low_x [4];
  logic signed [25:0] low_y [4];
  logic signed [25:0] high_x [4];
  logic signed [25:0] high_y [4];

  for (genvar s = 0; s < 4; s++) begin : g_half
    logic signed [25:0] lane_x;
    logic signed [25:0] lane_y;
    logic signed [25:0] weight_low;
    logic signed [25:0] weight_high;

    assign lane_x = 26'($signed(in_x[s]));
    assign lane_y = 26'($signed(in_y[s]));
    assign weight_low = 26'(weight[s][5:0]);
    assign weight_high = 26'(weight[s][11:6]);

    always_ff @(posedge stage_clk[0]) begin
      low_x[s] <= lane_x * weight_low;
      low_y[s] <= lane_y * weight_low;
      high_x[s] <= lane_x * weight_high;
      high_y[s] <= lane_y * weight_high;
    end
  end

  // PRODUCTS
  logic signed [31:0] product_x [4];
  logic signed [31:0] product_y [4];

  for (genvar s = 0; s < 4; s++) begin : g_product
    always_ff @(posedge stage_clk[1]) begin
      product_x[s] <= 32'(low_x[s]) + (32'(high_x[s]) <<< 6);
      product_y[s] <= 32'(low_y[s]) + (32'(high_y[s]) <<< 6);
    end
  end

  // PAIR SUMS
  // The rounding half is added with the second pair.
  logic signed [32:0] pair_low_x;
  logic signed [32:0] pair_low_y;
  logic signed [32:0] pair_high_x;
  logic signed [32:0] pair_high_y;

  always_ff @(posedge stage_clk[2]) begin
    pair_low_x <= 33'(product_x[0]) + 33'(product_x[1]);
    pair_low_y <= 33'(product_y[0]) + 33'(product_y[1]);
    pair_high_x <= 33'(product_x[2]) + 33'(product_x[3]) + 33'sd8192;
    pair_high_y <= 33'(product_y[2]) + 33'(product_y[3]) + 33'sd8192;
  end

  // TOTAL AND SHIFT
  logic signed [33:0] total_x;
  logic signed [33:0] total_y;
  logic signed [19:0] scaled_x;
  logic signed [19:0] scaled_y;

  assign total_x = 34'(pair_low_x) + 34'(pair_high_x);
  assign total_y = 34'(pair_low_y) + 34'(pair_high_y);

  always_ff @(posedge stage_clk[3]) begin
    scaled_x <= total_x[33:14];
    scaled_y <= total_y[33:14];
  end

  // SATURATION
  logic clip_x;
  logic clip_y;

  assign clip_x = (scaled_x > 20'sd32767) || (scaled_x < -20'sd32768);
  assign clip_y = (scaled_y > 20'sd32767) || (scaled_y < -20'sd32768);

  always_ff @(posedge stage_clk[4]) begin
    out_i <= clip_x ? {scaled_x[19], {15{~scaled_x[19]}}} : scaled_x[15:0];
    out_q <= clip_y ? {scaled_y[19], {15{~scaled_y[19]}}} : scaled_y[15:0];
    out_saturated <= clip_x | clip_y;
  end

  // OUTPUT
  assign out_valid = stage_valid[LATENCY-1];
  assign out_tag = tag_chain[LATENCY];

endmodule
