// Shared angle, slope and start phase unit of the four subarrays.
module pnc_angle (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    group_valid,
  input  logic                    group_bank,
  input  logic [2:0]              group_index,
  input  logic                    group_last,
  input  logic signed [3:0][18:0] sum_x,
  input  logic signed [3:0][18:0] sum_y,

  input  logic [1:0][19:0]        reciprocal_first,
  input  logic [1:0][19:0]        reciprocal_middle,
  input  logic [1:0][19:0]        reciprocal_last,
  input  logic [1:0][3:0]         group_count,
  input  logic [1:0][12:0]        centre_twice,

  output logic                    table_write,
  output logic                    table_bank,
  output logic [2:0]              table_group,
  output logic [1:0]              table_subarray,
  output logic [15:0]             table_phase,
  output logic [23:0]             table_slope,

  output logic                    start_write,
  output logic                    start_bank,
  output logic [1:0]              start_subarray,
  output logic [23:0]             start_theta,

  output logic                    bank_done,
  output logic                    bank_done_bank
);

  localparam int ITERATIONS = 16;

  // atan(2^-i) in 20-bit binary angle, rounded half up
  localparam logic [ITERATIONS-1:0][19:0] ANGLE = {
    20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163, 20'd326, 20'd652,
    20'd1304, 20'd2607, 20'd5213, 20'd10417, 20'd20753, 20'd40884, 20'd77376, 20'd131072
  };

  // Minus 45 degrees, plus the rounding half of the final shift by four.
  // z only accumulates in vectoring mode, so the half can enter at the start.
  localparam logic [19:0] ANGLE_START = 20'hE0008;
  localparam logic [19:0] QUARTER = 20'h40000;

  localparam logic [1:0] TURN_NONE = 2'd0;
  localparam logic [1:0] TURN_LEFT = 2'd1;   // (X, Y) to (Y, -X), plus a quarter
  localparam logic [1:0] TURN_RIGHT = 2'd2;  // (X, Y) to (-Y, X), minus a quarter

  function automatic logic [19:0] early_angle(logic [1:0] turn, logic upper_first, logic upper_second);
    logic [19:0] angle;
    angle = ANGLE_START;
    if (turn == TURN_LEFT) begin
      angle = angle + QUARTER;
    end else if (turn == TURN_RIGHT) begin
      angle = angle - QUARTER;
    end
    angle = upper_first ? angle + ANGLE[0] : angle - ANGLE[0];
    angle = upper_second ? angle + ANGLE[1] : angle - ANGLE[1];
    return angle;
  endfunction

  typedef struct packed {
    logic       bank;
    logic [2:0] group;
    logic       last;
    logic [1:0] subarray;
  } tag_t;

  // SERIALISER
  // The correlators hold their sums until their next group, at least four
  // cycles on, so the subarrays are read from them one a cycle.
  logic       serial_busy;
  logic [1:0] serial_count;
  tag_t       serial_tag;
  logic       feed_valid;
  tag_t       feed_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_busy <= 1'b0;
    end else if (group_valid) begin
      serial_busy <= 1'b1;
    end else if (serial_count == 2'd3) begin
      serial_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      serial_count <= 2'd1;
      serial_tag <= '{bank: group_bank, group: group_index, last: group_last, subarray: 2'd0};
    end else if (serial_busy) begin
      serial_count <= serial_count + 2'd1;
    end
  end

  assign feed_valid = group_valid | serial_busy;

  always_comb begin
    if (group_valid) begin
      feed_tag = '{bank: group_bank, group: group_index, last: group_last, subarray: 2'd0};
    end else begin
      feed_tag = serial_tag;
      feed_tag.subarray = serial_count;
    end
  end

  // QUADRANT STEP
  // Every stage from here on is clocked only when its valid bit loads it.
  // Only the valid bits have a reset value, and they stay on the free clock.
  logic [ITERATIONS:0]       cordic_valid;
  tag_t                      cordic_tag [ITERATIONS+1];
  logic signed [19:0]        cordic_x [ITERATIONS];
  logic signed [19:0]        cordic_y [ITERATIONS];
  logic [19:0]               cordic_z [2:ITERATIONS];
  logic                      quadrant_clk;
  tag_t                      quadrant_tag;
  logic signed [19:0]        quadrant_x;
  logic signed [19:0]        quadrant_y;
  logic [1:0]                quadrant_turn;
  logic signed [19:0]        feed_x;
  logic signed [19:0]        feed_y;

  assign feed_x = 20'($signed(sum_x[feed_tag.subarray]));
  assign feed_y = 20'($signed(sum_y[feed_tag.subarray]));

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_valid <= '0;
    end else begin
      cordic_valid <= {cordic_valid[ITERATIONS-1:0], feed_valid};
    end
  end

  pnc_clock_gate u_quadrant_gate (
    .clk      (clk),
    .enable   (feed_valid),
    .scan_en  (scan_en),
    .gated_clk(quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    quadrant_tag <= feed_tag;
    if (feed_x[19] && !feed_y[19]) begin
      quadrant_x <= feed_y;
      quadrant_y <= -feed_x;
      quadrant_turn <= TURN_LEFT;
    end else if (feed_x[19]) begin
      quadrant_x <= -feed_y;
      quadrant_y <= feed_x;
      quadrant_turn <= TURN_RIGHT;
    end else begin
      quadrant_x <= feed_x;
      quadrant_y <= feed_y;
      quadrant_turn <= TURN_NONE;
    end
  end

  assign cordic_tag[0] = quadrant_tag;
  assign cordic_x[0] = quadrant_x;
  assign cordic_y[0] = quadrant_y;

  // VECTORING ITERATIONS
  // The quadrant step and the first two iterations only pick one of twelve
  // constant angles, so z is held from the third iteration on.
  logic [1:0] early_turn;
  logic       early_upper;

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic upper_half;
    logic stage_clk;
    tag_t stage_tag;

    assign upper_half = ~cordic_y[i][19];

    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (cordic_valid[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_tag <= cordic_tag[i];
    end

    assign cordic_tag[i + 1] = stage_tag;

    if (i == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        early_turn <= quadrant_turn;
        early_upper <= upper_half;
      end
    end else if (i == 1) begin : g_second
      logic [19:0] stage_z;

      always_ff @(posedge stage_clk) begin
        stage_z <= early_angle(early_turn, early_upper, upper_half);
      end

      assign cordic_z[i + 1] = stage_z;
    end else begin : g_later
      logic [19:0] stage_z;

      always_ff @(posedge stage_clk) begin
        stage_z <= upper_half ? cordic_z[i] + ANGLE[i] : cordic_z[i] - ANGLE[i];
      end

      assign cordic_z[i + 1] = stage_z;
    end

    if (i < ITERATIONS - 1) begin : g_vector
      logic signed [19:0] shifted_x;
      logic signed [19:0] shifted_y;
      logic signed [19:0] stage_x;
      logic signed [19:0] stage_y;

      assign shifted_x = cordic_x[i] >>> i;
      assign shifted_y = cordic_y[i] >>> i;

      always_ff @(posedge stage_clk) begin
        stage_x <= upper_half ? cordic_x[i] + shifted_y : cordic_x[i] - shifted_y;
        stage_y <= upper_half ? cordic_y[i] - shifted_x : cordic_y[i] + shifted_x;
      end

      assign cordic_x[i + 1] = stage_x;
      assign cordic_y[i + 1] = stage_y;
    end
  end

  // UNWRAP
  // Group 0 only leaves its phase here. Later groups go on with the step from
  // the group before and the reciprocal of their pair.
  logic [1:0][3:0][15:0] phase_kept;
  logic [15:0]           phase;
  tag_t                  angle_tag;
  logic                  angle_pair;
  logic                  unwrap_valid;
  tag_t                  unwrap_tag;
  logic signed [15:0]    unwrap_step;
  logic [19:0]           unwrap_reciprocal;
  logic [15:0]           unwrap_previous;

  assign phase = cordic_z[ITERATIONS][19:4];
  assign angle_tag = cordic_tag[ITERATIONS];

  assign angle_pair = cordic_valid[ITERATIONS] && angle_tag.group != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      unwrap_valid <= 1'b0;
    end else begin
      unwrap_valid <= angle_pair;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_kept_bank
    for (genvar s = 0; s < 4; s++) begin : g_kept_subarray
      logic kept_clk;

      pnc_clock_gate u_gate (
        .clk      (clk),
        .enable   (cordic_valid[ITERATIONS] && angle_tag.bank == 1'(b) && angle_tag.subarray == 2'(s)),
        .scan_en  (scan_en),
        .gated_clk(kept_clk)
      );

      logic [15:0] entry;

      always_ff @(posedge kept_clk) begin
        entry <= phase;
      end

      assign phase_kept[b][s] = entry;
    end
  end

  logic unwrap_clk;

  pnc_clock_gate u_unwrap_gate (
    .clk      (clk),
    .enable   (angle_pair),
    .scan_en  (scan_en),
    .gated_clk(unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    unwrap_tag <= angle_tag;
    unwrap_previous <= phase_kept[angle_tag.bank][angle_tag.subarray];
    unwrap_step <= phase - phase_kept[angle_tag.bank][angle_tag.subarray];
    if (angle_tag.group == 3'd1) begin
      unwrap_reciprocal <= reciprocal_first[angle_tag.bank];
    end else if (angle_tag.last) begin
      unwrap_reciprocal <= reciprocal_last[angle_tag.bank];
    end else begin
      unwrap_reciprocal <= reciprocal_middle[angle_tag.bank];
    end
  end

  // SLOPE PARTIAL PRODUCTS
  logic               partial_valid;
  tag_t               partial_tag;
  logic [15:0]        partial_previous;
  logic signed [20:0] partial_product [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= unwrap_valid;
    end
  end

  logic partial_clk;

  pnc_clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (unwrap_valid),
    .scan_en  (scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_tag <= unwrap_tag;
    partial_previous <= unwrap_previous;
  end

  for (genvar k = 0; k < 4; k++) begin : g_partial
    logic signed [20:0] step_wide;
    logic signed [20:0] slice;

    assign step_wide = 21'(unwrap_step);
    assign slice = 21'(unwrap_reciprocal[5*k +: 5]);

    always_ff @(posedge partial_clk) begin
      partial_product[k] <= step_wide * slice;
    end
  end

  // SLOPE HALVES
  // The rounding half of the final shift by twelve is added to the low half.
  logic               half_valid;
  tag_t               half_tag;
  logic [15:0]        half_previous;
  logic signed [26:0] half_low;
  logic signed [25:0] half_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= partial_valid;
    end
  end

  logic half_clk;

  pnc_clock_gate u_half_gate (
    .clk      (clk),
    .enable   (partial_valid),
    .scan_en  (scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_tag <= partial_tag;
    half_previous <= partial_previous;
    half_low <= 27'(partial_product[0]) + (27'(partial_product[1]) <<< 5) + 27'sd2048;
    half_high <= 26'(partial_product[2]) + (26'(partial_product[3]) <<< 5);
  end

  // TABLE WRITE
  // The last group writes twice, once for the pair it closes and once for
  // itself with the same slope. The second write follows four cycles later,
  // when the four direct writes are done, and takes the phase kept for it.
  logic [2:0]  delay_valid;
  tag_t        delay_tag [3];
  logic [23:0] delay_slope [3];
  logic [35:0] slope_sum;
  logic        table_repeat;
  logic        table_last;

  assign slope_sum = 36'(half_low) + (36'(half_high) <<< 10);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= half_valid | delay_valid[2];
    end
  end

  logic table_clk;

  pnc_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (delay_valid[2] | half_valid),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (delay_valid[2]) begin
      table_repeat <= 1'b1;
      table_last <= 1'b1;
      table_bank <= delay_tag[2].bank;
      table_group <= delay_tag[2].group;
      table_subarray <= delay_tag[2].subarray;
      table_phase <= phase_kept[delay_tag[2].bank][delay_tag[2].subarray];
      table_slope <= delay_slope[2];
    end else begin
      table_repeat <= 1'b0;
      table_last <= half_tag.last;
      table_bank <= half_tag.bank;
      table_group <= half_tag.group - 3'd1;
      table_subarray <= half_tag.subarray;
      table_phase <= half_previous;
      table_slope <= slope_sum[35:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], table_write & table_last & ~table_repeat};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_delay
    logic        stage_clk;
    tag_t        stage_tag;
    logic [23:0] stage_slope;

    if (k == 0) begin : g_first
      pnc_clock_gate u_gate (
        .clk      (clk),
        .enable   (table_write & table_last & ~table_repeat),
        .scan_en  (scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_tag <= '{bank: table_bank, group: table_group + 3'd1, last: 1'b1, subarray: table_subarray};
        stage_slope <= table_slope;
      end
    end else begin : g_later
      pnc_clock_gate u_gate (
        .clk      (clk),
        .enable   (delay_valid[k - 1]),
        .scan_en  (scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_tag <= delay_tag[k - 1];
        stage_slope <= delay_slope[k - 1];
      end
    end

    assign delay_tag[k] = stage_tag;
    assign delay_slope[k] = stage_slope;
  end

  // START PHASE PARTIAL PRODUCTS
  // Only the product modulo 2^25 reaches theta_0, so the slices are cut there.
  logic               theta_valid;
  logic               theta_bank;
  logic [1:0]         theta_subarray;
  logic [15:0]        theta_phase;
  logic [24:0]        theta_low;
  logic [19:0]        theta_middle;
  logic [14:0]        theta_high;
  logic [12:0]        centre;
  logic               first_pair;

  assign centre = centre_twice[table_bank];
  assign first_pair = table_write && !table_repeat && table_group == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      theta_valid <= 1'b0;
    end else begin
      theta_valid <= first_pair;
    end
  end

  logic theta_clk;

  pnc_clock_gate u_theta_gate (
    .clk      (clk),
    .enable   (first_pair),
    .scan_en  (scan_en),
    .gated_clk(theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    theta_bank <= table_bank;
    theta_subarray <= table_subarray;
    theta_phase <= table_phase;
    theta_low <= 25'($signed(table_slope)) * 25'(centre[4:0]);
    theta_middle <= 20'(table_slope) * 20'(centre[9:5]);
    theta_high <= 15'(table_slope) * 15'(centre[12:10]);
  end

  // START PHASE PRODUCT
  logic        product_valid;
  logic        product_bank;
  logic [1:0]  product_subarray;
  logic [15:0] product_phase;
  logic [24:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= theta_valid;
    end
  end

  logic product_clk;

  pnc_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (theta_valid),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_bank <= theta_bank;
    product_subarray <= theta_subarray;
    product_phase <= theta_phase;
    product <= theta_low + {theta_middle, 5'd0} + {theta_high, 10'd0};
  end

  // START PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      start_write <= 1'b0;
    end else begin
      start_write <= product_valid;
    end
  end

  logic start_clk;

  pnc_clock_gate u_start_gate (
    .clk      (clk),
    .enable   (product_valid),
    .scan_en  (scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_bank <= product_bank;
    start_subarray <= product_subarray;
    start_theta <= {product_phase, 8'd0} - product[24:1];
  end

  // BANK DONE
  // The repeated write of subarray 3 is the last table write of a bank, and
  // with two groups theta_0 of subarray 3 is written one cycle before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_done <= 1'b0;
    end else begin
      bank_done <= table_write & table_repeat & (table_subarray == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    bank_done_bank <= table_bank;
  end

  // ASSUMPTIONS
  no_group_overlap : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(group_valid && serial_busy));
  group_last_agrees : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !group_valid || group_last == (4'(group_index) == group_count[group_bank] - 4'd1));
  no_write_overlap : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(half_valid && delay_valid[2]));

endmodule
