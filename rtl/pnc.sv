// PTRS phase-noise corrector and subarray combiner.
module pnc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        sa_valid,
  input  logic        sa_start,
  input  logic [63:0] sa_i,
  input  logic [63:0] sa_q,
  output logic        dm_valid,
  output logic        dm_start,
  output logic [15:0] dm_i,
  output logic [15:0] dm_q,
  input  logic        dm_ready,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // With fewer lanes a full symbol drains too slowly for the short symbol
  // behind it to leave within 96 cycles, so elaboration stops on any other
  // value through a module that does not exist.
  if (LANES != 4) begin : g_lanes_check
    pnc_lanes_must_be_4_for_the_96_cycle_bound u_lanes_check ();
  end

  // PIPELINE DEPTHS
  // Issue to lane input is one cycle (ring output register and ramp), then
  // the rotation lanes and the combiner. The credit comes back two cycles
  // after the pop, through a register at the output stage.
  localparam int LANE_LATENCY = 13;
  localparam int COMBINER_LATENCY = 5;
  localparam int ISSUE_TO_FIFO = 1 + LANE_LATENCY + COMBINER_LATENCY;
  localparam int CREDIT_RETURN = 2;
  localparam int FIFO_DEPTH = ISSUE_TO_FIFO + CREDIT_RETURN + 1;

  // Scan insertion stitches the chains and rewires these.
  assign scan_out = '0;

  // CORE RESET
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // REGISTER BLOCK
  logic             enable;
  logic [11:0]      shadow_alloc;
  logic [1:0]       shadow_groups;
  logic             shadow_samples;
  logic [9:0]       shadow_nid;
  logic [1:0]       shadow_cover;
  logic [13:0]      shadow_map;
  logic [3:0][11:0] shadow_weight;
  logic             commit_request;
  logic             commit_taken;
  logic             symnum_write;
  logic [6:0]       symnum_slot;
  logic [3:0]       symnum_symbol;
  logic [4:0]       status_clear;
  logic [6:0]       core_slot;
  logic [3:0]       core_symbol;
  logic             core_number_valid;
  logic [4:0]       core_status;

  pnc_regs u_regs (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .enable           (enable),
    .shadow_alloc     (shadow_alloc),
    .shadow_groups    (shadow_groups),
    .shadow_samples   (shadow_samples),
    .shadow_nid       (shadow_nid),
    .shadow_cover     (shadow_cover),
    .shadow_map       (shadow_map),
    .shadow_weight    (shadow_weight),
    .commit_request   (commit_request),
    .symnum_write     (symnum_write),
    .symnum_slot      (symnum_slot),
    .symnum_symbol    (symnum_symbol),
    .status_clear     (status_clear),
    .commit_taken     (commit_taken),
    .core_in_reset    (rst),
    .core_slot        (core_slot),
    .core_symbol      (core_symbol),
    .core_number_valid(core_number_valid),
    .core_status      (core_status)
  );

  // INPUT STAGE
  logic              admit_ready;
  logic              admit_bank;
  logic              overflow;
  logic              write_valid;
  logic [2:0]        write_slot;
  logic              write_last;
  logic [3:0][15:0]  write_i;
  logic [3:0][15:0]  write_q;
  logic              symbol_admit;
  logic              symbol_bank;
  logic [11:0]       symbol_length;
  logic              symbol_drop;
  logic              symbol_drop_flush;
  logic              gold_start;
  logic [6:0]        gold_slot;
  logic [3:0]        gold_symbol;
  logic [9:0]        gold_nid;
  logic [31:0]       gold_sequence;
  logic              gold_ready;
  logic              correlator_valid;
  logic              correlator_first;
  logic              correlator_last;
  logic              correlator_rotate;
  logic              correlator_negate;
  logic [3:0][15:0]  correlator_i;
  logic [3:0][15:0]  correlator_q;
  logic              group_bank;
  logic [2:0]        group_index;
  logic              group_last;
  logic              descriptor_write;
  logic              descriptor_bank;
  logic [3:0]        descriptor_groups;
  logic [11:0]       descriptor_first_boundary;
  logic [12:0]       descriptor_centre_twice;
  logic [11:0]       descriptor_distance_first;
  logic [11:0]       descriptor_distance_middle;
  logic [11:0]       descriptor_distance_last;
  logic [3:0][11:0]  descriptor_weight;
  logic              event_overflow;
  logic              event_dropped;
  logic              event_refused;
  logic              event_length;

  pnc_input u_input (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .sa_valid                  (sa_valid),
    .sa_start                  (sa_start),
    .sa_i                      (sa_i),
    .sa_q                      (sa_q),
    .enable                    (enable),
    .shadow_alloc              (shadow_alloc),
    .shadow_groups             (shadow_groups),
    .shadow_samples            (shadow_samples),
    .shadow_nid                (shadow_nid),
    .shadow_cover              (shadow_cover),
    .shadow_map                (shadow_map),
    .shadow_weight             (shadow_weight),
    .commit_request            (commit_request),
    .commit_taken              (commit_taken),
    .symnum_write              (symnum_write),
    .symnum_slot               (symnum_slot),
    .symnum_symbol             (symnum_symbol),
    .core_slot                 (core_slot),
    .core_symbol               (core_symbol),
    .core_number_valid         (core_number_valid),
    .admit_ready               (admit_ready),
    .admit_bank                (admit_bank),
    .overflow                  (overflow),
    .write_valid               (write_valid),
    .write_slot                (write_slot),
    .write_last                (write_last),
    .write_i                   (write_i),
    .write_q                   (write_q),
    .symbol_admit              (symbol_admit),
    .symbol_bank               (symbol_bank),
    .symbol_length             (symbol_length),
    .symbol_drop               (symbol_drop),
    .symbol_drop_flush         (symbol_drop_flush),
    .gold_start                (gold_start),
    .gold_slot                 (gold_slot),
    .gold_symbol               (gold_symbol),
    .gold_nid                  (gold_nid),
    .gold_sequence             (gold_sequence),
    .gold_ready                (gold_ready),
    .correlator_valid          (correlator_valid),
    .correlator_first          (correlator_first),
    .correlator_last           (correlator_last),
    .correlator_rotate         (correlator_rotate),
    .correlator_negate         (correlator_negate),
    .correlator_i              (correlator_i),
    .correlator_q              (correlator_q),
    .group_bank                (group_bank),
    .group_index               (group_index),
    .group_last                (group_last),
    .descriptor_write          (descriptor_write),
    .descriptor_bank           (descriptor_bank),
    .descriptor_groups         (descriptor_groups),
    .descriptor_first_boundary (descriptor_first_boundary),
    .descriptor_centre_twice   (descriptor_centre_twice),
    .descriptor_distance_first (descriptor_distance_first),
    .descriptor_distance_middle(descriptor_distance_middle),
    .descriptor_distance_last  (descriptor_distance_last),
    .descriptor_weight         (descriptor_weight),
    .event_overflow            (event_overflow),
    .event_dropped             (event_dropped),
    .event_refused             (event_refused),
    .event_length              (event_length)
  );

  // REFERENCE
  pnc_gold u_gold (
    .clk          (clk),
    .start        (gold_start),
    .slot         (gold_slot),
    .symbol       (gold_symbol),
    .nid          (gold_nid),
    .sequence_bits(gold_sequence),
    .ready        (gold_ready)
  );

  // RECIPROCALS
  // All three start with the descriptor write of an admitted symbol.
  logic [2:0]       divider_done;
  logic [2:0][19:0] divider_reciprocal;

  pnc_divider u_divider_first (
    .clk       (clk),
    .start     (descriptor_write),
    .divisor   (descriptor_distance_first),
    .reciprocal(divider_reciprocal[0]),
    .done      (divider_done[0])
  );

  pnc_divider u_divider_middle (
    .clk       (clk),
    .start     (descriptor_write),
    .divisor   (descriptor_distance_middle),
    .reciprocal(divider_reciprocal[1]),
    .done      (divider_done[1])
  );

  pnc_divider u_divider_last (
    .clk       (clk),
    .start     (descriptor_write),
    .divisor   (descriptor_distance_last),
    .reciprocal(divider_reciprocal[2]),
    .done      (divider_done[2])
  );

  // CORRELATORS
  logic [3:0]       correlator_done;
  logic [3:0][18:0] sum_x;
  logic [3:0][18:0] sum_y;

  for (genvar s = 0; s < 4; s++) begin : g_correlator
    pnc_correlator u_correlator (
      .clk         (clk),
      .scan_en     (scan_en),
      .sample_valid(correlator_valid),
      .first       (correlator_first),
      .last        (correlator_last),
      .rotate      (correlator_rotate),
      .negate      (correlator_negate),
      .sample_i    (correlator_i[s]),
      .sample_q    (correlator_q[s]),
      .done        (correlator_done[s]),
      .sum_x       (sum_x[s]),
      .sum_y       (sum_y[s])
    );
  end

  // ANGLE AND SLOPE
  logic [1:0][19:0] reciprocal_first;
  logic [1:0][19:0] reciprocal_middle;
  logic [1:0][19:0] reciprocal_last;
  logic [1:0][3:0]  group_count;
  logic [1:0][12:0] centre_twice;
  logic             table_write;
  logic             table_bank;
  logic [2:0]       table_group;
  logic [1:0]       table_subarray;
  logic [15:0]      table_phase;
  logic [23:0]      table_slope;
  logic             start_write;
  logic             start_bank;
  logic [1:0]       start_subarray;
  logic [23:0]      start_theta;
  logic             bank_done;
  logic             bank_done_bank;

  // The four correlators run in step, so the first one's done marks the group.
  pnc_angle u_angle (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .group_valid      (correlator_done[0]),
    .group_bank       (group_bank),
    .group_index      (group_index),
    .group_last       (group_last),
    .sum_x            (sum_x),
    .sum_y            (sum_y),
    .reciprocal_first (reciprocal_first),
    .reciprocal_middle(reciprocal_middle),
    .reciprocal_last  (reciprocal_last),
    .group_count      (group_count),
    .centre_twice     (centre_twice),
    .table_write      (table_write),
    .table_bank       (table_bank),
    .table_group      (table_group),
    .table_subarray   (table_subarray),
    .table_phase      (table_phase),
    .table_slope      (table_slope),
    .start_write      (start_write),
    .start_bank       (start_bank),
    .start_subarray   (start_subarray),
    .start_theta      (start_theta),
    .bank_done        (bank_done),
    .bank_done_bank   (bank_done_bank)
  );

  // RING CONTROL
  logic             credit_available;
  logic             release_valid;
  logic             release_bank;
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0]       capture;
  logic             issue;
  logic             read_odd;
  logic [2:0]       read_slot;
  logic             prime;
  logic             drain_bank;
  logic             lane_valid;
  logic             lane_bank;
  logic             lane_first;
  logic             lane_last;

  pnc_ring_ctrl u_ring_ctrl (
    .clk              (clk),
    .rst              (rst),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_last       (write_last),
    .symbol_admit     (symbol_admit),
    .symbol_bank      (symbol_bank),
    .symbol_length    (symbol_length),
    .symbol_drop      (symbol_drop),
    .symbol_drop_flush(symbol_drop_flush),
    .admit_ready      (admit_ready),
    .admit_bank       (admit_bank),
    .overflow         (overflow),
    .bank_done        (bank_done),
    .bank_done_bank   (bank_done_bank),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .credit_available (credit_available),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .capture          (capture),
    .issue            (issue),
    .read_odd         (read_odd),
    .read_slot        (read_slot),
    .prime            (prime),
    .drain_bank       (drain_bank),
    .lane_valid       (lane_valid),
    .lane_bank        (lane_bank),
    .lane_first       (lane_first),
    .lane_last        (lane_last)
  );

  // PHASE TABLE
  logic             ramp_load;
  logic [3:0][23:0] ramp_theta;
  logic [3:0][23:0] ramp_slope;
  logic             combiner_bank;
  logic [3:0][11:0] combiner_weight;

  pnc_phase_table u_phase_table (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .descriptor_write          (descriptor_write),
    .descriptor_bank           (descriptor_bank),
    .descriptor_groups         (descriptor_groups),
    .descriptor_first_boundary (descriptor_first_boundary),
    .descriptor_centre_twice   (descriptor_centre_twice),
    .descriptor_distance_first (descriptor_distance_first),
    .descriptor_distance_middle(descriptor_distance_middle),
    .descriptor_distance_last  (descriptor_distance_last),
    .descriptor_weight         (descriptor_weight),
    .divider_done              (divider_done),
    .divider_reciprocal        (divider_reciprocal),
    .table_write               (table_write),
    .table_bank                (table_bank),
    .table_group               (table_group),
    .table_subarray            (table_subarray),
    .table_phase               (table_phase),
    .table_slope               (table_slope),
    .start_write               (start_write),
    .start_bank                (start_bank),
    .start_subarray            (start_subarray),
    .start_theta               (start_theta),
    .reciprocal_first          (reciprocal_first),
    .reciprocal_middle         (reciprocal_middle),
    .reciprocal_last           (reciprocal_last),
    .group_count               (group_count),
    .centre_twice              (centre_twice),
    .prime                     (prime),
    .drain_bank                (drain_bank),
    .issue                     (issue),
    .ramp_load                 (ramp_load),
    .ramp_theta                (ramp_theta),
    .ramp_slope                (ramp_slope),
    .combiner_bank             (combiner_bank),
    .combiner_weight           (combiner_weight)
  );

  // SUBARRAYS: RING, RAMP AND ROTATION LANE
  localparam int TAG_WIDTH = 3;  // last, first, bank

  logic [3:0][15:0] lane_i;
  logic [3:0][15:0] lane_q;
  logic [3:0][23:0] theta;
  logic [3:0]       rotated_valid;
  logic [3:0][TAG_WIDTH-1:0] rotated_tag;
  logic [3:0][19:0] rotated_x;
  logic [3:0][19:0] rotated_y;

  for (genvar s = 0; s < 4; s++) begin : g_sub
    pnc_ring u_ring (
      .clk         (clk),
      .scan_en     (scan_en),
      .write_valid (write_valid),
      .write_slot  (write_slot),
      .write_i     (write_i[s]),
      .write_q     (write_q[s]),
      .sram_enable (sram_enable),
      .sram_write  (sram_write),
      .sram_address(sram_address),
      .capture     (capture),
      .issue       (issue),
      .read_odd    (read_odd),
      .read_slot   (read_slot),
      .out_i       (lane_i[s]),
      .out_q       (lane_q[s])
    );

    // Every ramp steps with the issue, because all four subarrays issue together.
    pnc_ramp u_ramp (
      .clk       (clk),
      .step      (issue),
      .load      (ramp_load),
      .load_theta(ramp_theta[s]),
      .load_slope(ramp_slope[s]),
      .scan_en   (scan_en),
      .theta     (theta[s])
    );

    pnc_rotator #(
      .TAG_WIDTH(TAG_WIDTH)
    ) u_rotator (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (lane_valid),
      .in_tag   ({lane_last, lane_first, lane_bank}),
      .in_i     (lane_i[s]),
      .in_q     (lane_q[s]),
      .theta    (theta[s]),
      .out_valid(rotated_valid[s]),
      .out_tag  (rotated_tag[s]),
      .out_x    (rotated_x[s]),
      .out_y    (rotated_y[s])
    );
  end

  // COMBINER
  // The weights are taken in the cycle that the lane outputs enter the
  // combiner, so the bank is released as the last sample of a symbol enters.
  logic        combined_valid;
  logic        combined_start;
  logic [15:0] combined_i;
  logic [15:0] combined_q;
  logic        combined_saturated;

  assign combiner_bank = rotated_tag[0][0];
  assign release_valid = rotated_valid[0] & rotated_tag[0][2];
  assign release_bank = rotated_tag[0][0];

  pnc_combiner #(
    .TAG_WIDTH(1)
  ) u_combiner (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (rotated_valid[0]),
    .in_tag       (rotated_tag[0][1]),
    .in_x         (rotated_x),
    .in_y         (rotated_y),
    .weight       (combiner_weight),
    .out_valid    (combined_valid),
    .out_tag      (combined_start),
    .out_i        (combined_i),
    .out_q        (combined_q),
    .out_saturated(combined_saturated)
  );

  // OUTPUT STAGE
  pnc_output #(
    .DEPTH(FIFO_DEPTH)
  ) u_output (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (combined_valid),
    .push_start      (combined_start),
    .push_i          (combined_i),
    .push_q          (combined_q),
    .issue           (issue),
    .credit_available(credit_available),
    .dm_valid        (dm_valid),
    .dm_start        (dm_start),
    .dm_i            (dm_i),
    .dm_q            (dm_q),
    .dm_ready        (dm_ready)
  );

  // STATUS
  logic [4:0] status_event;

  assign status_event[0] = event_overflow;
  assign status_event[1] = event_dropped;
  assign status_event[2] = event_refused;
  assign status_event[3] = combined_valid & combined_saturated;
  assign status_event[4] = event_length;

  pnc_status u_status (
    .clk   (clk),
    .rst   (rst),
    .events(status_event),
    .clear (status_clear),
    .status(core_status)
  );

endmodule
