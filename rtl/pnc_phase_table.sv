// Phase table, symbol descriptors and the ramp reload schedule.
module pnc_phase_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // DESCRIPTORS
  input  logic             descriptor_write,
  input  logic             descriptor_bank,
  input  logic [3:0]       descriptor_groups,
  input  logic [11:0]      descriptor_first_boundary,
  input  logic [12:0]      descriptor_centre_twice,
  input  logic [11:0]      descriptor_distance_first,
  input  logic [11:0]      descriptor_distance_middle,
  input  logic [11:0]      descriptor_distance_last,
  input  logic [3:0][11:0] descriptor_weight,
  input  logic [2:0]       divider_done,
  input  logic [2:0][19:0] divider_reciprocal,
  // ANGLE UNIT WRITES
  input  logic             table_write,
  input  logic             table_bank,
  input  logic [2:0]       table_group,
  input  logic [1:0]       table_subarray,
  input  logic [15:0]      table_phase,
  input  logic [23:0]      table_slope,
  input  logic             start_write,
  input  logic             start_bank,
  input  logic [1:0]       start_subarray,
  input  logic [23:0]      start_theta,
  // ANGLE UNIT READS
  output logic [1:0][19:0] reciprocal_first,
  output logic [1:0][19:0] reciprocal_middle,
  output logic [1:0][19:0] reciprocal_last,
  output logic [1:0][3:0]  group_count,
  output logic [1:0][12:0] centre_twice,
  // RAMPS
  input  logic             prime,
  input  logic             drain_bank,
  input  logic             issue,
  output logic             ramp_load,
  output logic [3:0][23:0] ramp_theta,
  output logic [3:0][23:0] ramp_slope,
  // COMBINER
  input  logic             combiner_bank,
  output logic [3:0][11:0] combiner_weight   // from registers, not registered
);

  // DESCRIPTORS
  logic [1:0][11:0]      first_boundary;
  logic [1:0][11:0]      distance_first;
  logic [1:0][11:0]      distance_middle;
  logic [1:0][11:0]      distance_last;
  logic [1:0][3:0][11:0] weight;

  for (genvar b = 0; b < 2; b++) begin : g_descriptor
    logic             descriptor_clk;
    logic [3:0]       bank_groups;
    logic [11:0]      bank_first_boundary;
    logic [12:0]      bank_centre_twice;
    logic [11:0]      bank_distance_first;
    logic [11:0]      bank_distance_middle;
    logic [11:0]      bank_distance_last;
    logic [3:0][11:0] bank_weight;

    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (descriptor_write && descriptor_bank == 1'(b)),
      .scan_en  (scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      bank_groups <= descriptor_groups;
      bank_first_boundary <= descriptor_first_boundary;
      bank_centre_twice <= descriptor_centre_twice;
      bank_distance_first <= descriptor_distance_first;
      bank_distance_middle <= descriptor_distance_middle;
      bank_distance_last <= descriptor_distance_last;
      bank_weight <= descriptor_weight;
    end

    assign group_count[b] = bank_groups;
    assign first_boundary[b] = bank_first_boundary;
    assign centre_twice[b] = bank_centre_twice;
    assign distance_first[b] = bank_distance_first;
    assign distance_middle[b] = bank_distance_middle;
    assign distance_last[b] = bank_distance_last;
    assign weight[b] = bank_weight;
  end

  assign combiner_weight = weight[combiner_bank];

  // RECIPROCALS
  // The dividers start with the descriptor write and drop done at once, so
  // done is awaited from the next cycle on.
  logic waiting;
  logic reciprocal_bank;
  logic reciprocal_store;

  assign reciprocal_store = waiting && &divider_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (descriptor_write) begin
      waiting <= 1'b1;
    end else if (reciprocal_store) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_write) begin
      reciprocal_bank <= descriptor_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_reciprocal
    logic             reciprocal_clk;
    logic [2:0][19:0] bank_reciprocal;

    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (reciprocal_store && reciprocal_bank == 1'(b)),
      .scan_en  (scan_en),
      .gated_clk(reciprocal_clk)
    );

    always_ff @(posedge reciprocal_clk) begin
      bank_reciprocal <= divider_reciprocal;
    end

    assign reciprocal_first[b] = bank_reciprocal[0];
    assign reciprocal_middle[b] = bank_reciprocal[1];
    assign reciprocal_last[b] = bank_reciprocal[2];
  end

  // PHASES AND SLOPES
  logic [1:0][7:0][3:0][15:0] phase;
  logic [1:0][7:0][3:0][23:0] slope;
  logic [1:0][3:0][23:0]      start_phase;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar g = 0; g < 8; g++) begin : g_group
      for (genvar s = 0; s < 4; s++) begin : g_sub
        logic        entry_clk;
        logic [15:0] entry_phase;
        logic [23:0] entry_slope;

        pnc_clock_gate u_gate (
          .clk      (clk),
          .enable   (table_write && table_bank == 1'(b) && table_group == 3'(g) && table_subarray == 2'(s)),
          .scan_en  (scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_phase <= table_phase;
          entry_slope <= table_slope;
        end

        assign phase[b][g][s] = entry_phase;
        assign slope[b][g][s] = entry_slope;
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_start
      logic        start_clk;
      logic [23:0] entry_start;

      pnc_clock_gate u_gate (
        .clk      (clk),
        .enable   (start_write && start_bank == 1'(b) && start_subarray == 2'(s)),
        .scan_en  (scan_en),
        .gated_clk(start_clk)
      );

      always_ff @(posedge start_clk) begin
        entry_start <= start_theta;
      end

      assign start_phase[b][s] = entry_start;
    end
  end

  // RELOAD SCHEDULE
  // The ramps load theta_0 at sample 0 and L_g at each r_g. The countdown
  // holds the issues left up to and including the next boundary, so the
  // load flag is a register. The next reload value sits one boundary ahead
  // in the reload registers and the table entry after it in the staging
  // registers, because two boundaries can come in consecutive issues.
  logic             bank;
  logic [2:0]       table_pointer;
  logic [3:0]       boundary_count;
  logic [11:0]      countdown;
  logic [11:0]      distance;
  logic             consume;
  logic             read_bank;
  logic [2:0]       read_group;
  logic [3:0][15:0] staged_phase;
  logic [3:0][23:0] staged_slope;
  logic             reload_clk;

  assign consume = issue && ramp_load;
  assign read_bank = prime ? drain_bank : bank;
  assign read_group = prime ? 3'd0 : table_pointer;

  // Distance from the boundary being consumed to the next one: r_0 after
  // sample 0, then D_g after r_g, and none after the last group.
  always_comb begin
    logic [2:0] group;
    logic [2:0] final_group;
    group = 3'(boundary_count - 4'd1);
    final_group = 3'(group_count[bank] - 4'd1);
    if (boundary_count == 4'd0) begin
      distance = first_boundary[bank];
    end else if (group == final_group) begin
      distance = 12'd0;
    end else if (group == 3'd0) begin
      distance = distance_first[bank];
    end else if (group == final_group - 3'd1) begin
      distance = distance_last[bank];
    end else begin
      distance = distance_middle[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_load <= 1'b0;
    end else if (prime) begin
      ramp_load <= 1'b1;
    end else if (issue) begin
      ramp_load <= ramp_load ? distance == 12'd1 : countdown == 12'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      bank <= drain_bank;
      table_pointer <= 3'd1;
      boundary_count <= 4'd0;
      countdown <= 12'd1;
    end else if (issue) begin
      if (ramp_load) begin
        table_pointer <= table_pointer + 3'd1;
        boundary_count <= boundary_count + 4'd1;
        countdown <= distance;
      end else begin
        countdown <= countdown - 12'd1;
      end
    end
  end

  pnc_clock_gate u_reload_gate (
    .clk      (clk),
    .enable   (prime || consume),
    .scan_en  (scan_en),
    .gated_clk(reload_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_reload
    logic [23:0] reload_theta;

    // L_g = U_g + (slope_g >>> 1), with U_g = phi_g * 2^8
    assign reload_theta = {staged_phase[s], 8'd0} + {staged_slope[s][23], staged_slope[s][23:1]};

    always_ff @(posedge reload_clk) begin
      staged_phase[s] <= phase[read_bank][read_group][s];
      staged_slope[s] <= slope[read_bank][read_group][s];
    end

    always_ff @(posedge reload_clk) begin
      if (prime) begin
        ramp_theta[s] <= start_phase[drain_bank][s];
        ramp_slope[s] <= slope[drain_bank][0][s];
      end else begin
        ramp_theta[s] <= reload_theta;
        ramp_slope[s] <= staged_slope[s];
      end
    end
  end

endmodule
