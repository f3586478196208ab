// Rotation lane: one sample turned by minus its ramp phase.
module pnc_rotator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [15:0]   in_i,
  input  logic signed [15:0]   in_q,
  input  logic [23:0]          theta,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [19:0]   out_x,
  output logic signed [19:0]   out_y
);

  localparam int ITERATIONS = 12;
  localparam int LATENCY = ITERATIONS + 1;

  // atan(2^-i) in 24-bit binary angle, rounded half up
  localparam logic [ITERATIONS-1:0][21:0] ANGLE = {
    22'd1304, 22'd2608, 22'd5215, 22'd10430, 22'd20860, 22'd41718,
    22'd83416, 22'd166669, 22'd332050, 22'd654136, 22'd1238021, 22'd2097152
  };

  // STAGE REGISTERS
  logic [LATENCY-1:0]        stage_valid;
  logic [LATENCY-1:0]        stage_enable;
  logic [LATENCY-1:0]        stage_clk;
  logic [TAG_WIDTH-1:0]      stage_tag [LATENCY];
  logic signed [19:0]        stage_x [LATENCY];
  logic signed [19:0]        stage_y [LATENCY];
  logic signed [21:0]        stage_z [LATENCY-1];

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

  // QUADRANT STEP
  // Adding an eighth of a turn to alpha makes the top two bits the quarter
  // turn and leaves a residual angle between -45 and +45 degrees.
  logic [23:0]          offset_angle;
  logic signed [16:0]   plain_i;
  logic signed [16:0]   plain_q;
  logic [TAG_WIDTH-1:0] quadrant_tag;
  logic signed [16:0]   quadrant_i;
  logic signed [16:0]   quadrant_q;
  logic signed [21:0]   quadrant_z;

  assign offset_angle = 24'h200000 - theta;
  assign plain_i = 17'(in_i);
  assign plain_q = 17'(in_q);

  always_ff @(posedge stage_clk[0]) begin
    quadrant_tag <= in_tag;
    quadrant_z <= {~offset_angle[21], offset_angle[20:0]};
    case (offset_angle[23:22])
      2'd0: begin
        quadrant_i <= plain_i;
        quadrant_q <= plain_q;
      end
      2'd1: begin
        quadrant_i <= -plain_q;
        quadrant_q <= plain_i;
      end
      2'd2: begin
        quadrant_i <= -plain_i;
        quadrant_q <= -plain_q;
      end
      default: begin
        quadrant_i <= plain_q;
        quadrant_q <= -plain_i;
      end
    endcase
  end

  // The two fraction bits are appended after the quadrant step.
  assign stage_tag[0] = quadrant_tag;
  assign stage_x[0] = {quadrant_i[16], quadrant_i, 2'b00};
  assign stage_y[0] = {quadrant_q[16], quadrant_q, 2'b00};
  assign stage_z[0] = quadrant_z;

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [19:0]   shifted_x;
    logic signed [19:0]   shifted_y;
    logic                 turn_up;
    logic [TAG_WIDTH-1:0] tag;
    logic signed [19:0]   x;
    logic signed [19:0]   y;

    assign shifted_x = stage_x[i] >>> i;
    assign shifted_y = stage_y[i] >>> i;
    assign turn_up = ~stage_z[i][21];

    always_ff @(posedge stage_clk[i + 1]) begin
      tag <= stage_tag[i];
      x <= turn_up ? stage_x[i] - shifted_y : stage_x[i] + shifted_y;
      y <= turn_up ? stage_y[i] + shifted_x : stage_y[i] - shifted_x;
    end

    assign stage_tag[i + 1] = tag;
    assign stage_x[i + 1] = x;
    assign stage_y[i + 1] = y;

    if (i < ITERATIONS - 1) begin : g_angle
      logic signed [21:0] z;

      always_ff @(posedge stage_clk[i + 1]) begin
        z <= turn_up ? stage_z[i] - $signed(ANGLE[i]) : stage_z[i] + $signed(ANGLE[i]);
      end

      assign stage_z[i + 1] = z;
    end
  end

  // OUTPUT
  assign out_valid = stage_valid[LATENCY-1];
  assign out_tag = stage_tag[LATENCY-1];
  assign out_x = stage_x[LATENCY-1];
  assign out_y = stage_y[LATENCY-1];

endmodule
