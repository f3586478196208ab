module phase_table_entry_enable_miter (
  input logic             clk,
  input logic             rst,
  input logic             descriptor_write,
  input logic             descriptor_bank,
  input logic [3:0]       descriptor_groups,
  input logic [11:0]      descriptor_first_boundary,
  input logic [12:0]      descriptor_centre_twice,
  input logic [11:0]      descriptor_distance_first,
  input logic [11:0]      descriptor_distance_middle,
  input logic [11:0]      descriptor_distance_last,
  input logic [3:0][11:0] descriptor_weight,
  input logic [2:0]       divider_done,
  input logic [2:0][19:0] divider_reciprocal,
  input logic             table_write,
  input logic             table_bank,
  input logic [2:0]       table_group,
  input logic [1:0]       table_subarray,
  input logic [15:0]      table_phase,
  input logic [23:0]      table_slope,
  input logic             start_write,
  input logic             start_bank,
  input logic [1:0]       start_subarray,
  input logic [23:0]      start_theta,
  input logic             prime,
  input logic             drain_bank,
  input logic             issue,
  input logic             combiner_bank
);

  // OUTPUTS OF BOTH VARIANTS
  typedef struct packed {
    logic [1:0][19:0] reciprocal_first;
    logic [1:0][19:0] reciprocal_middle;
    logic [1:0][19:0] reciprocal_last;
    logic [1:0][3:0]  group_count;
    logic [1:0][12:0] centre_twice;
    logic             ramp_load;
    logic [3:0][23:0] ramp_theta;
    logic [3:0][23:0] ramp_slope;
    logic [3:0][11:0] combiner_weight;
  } table_outputs_t;

  table_outputs_t expected;
  table_outputs_t mutated;

  // VARIANTS
  pnc_phase_table reference (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (1'b0),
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
    .reciprocal_first          (expected.reciprocal_first),
    .reciprocal_middle         (expected.reciprocal_middle),
    .reciprocal_last           (expected.reciprocal_last),
    .group_count               (expected.group_count),
    .centre_twice              (expected.centre_twice),
    .prime                     (prime),
    .drain_bank                (drain_bank),
    .issue                     (issue),
    .ramp_load                 (expected.ramp_load),
    .ramp_theta                (expected.ramp_theta),
    .ramp_slope                (expected.ramp_slope),
    .combiner_bank             (combiner_bank),
    .combiner_weight           (expected.combiner_weight)
  );

  pnc_phase_table_mutant mutant (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (1'b0),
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
    .reciprocal_first          (mutated.reciprocal_first),
    .reciprocal_middle         (mutated.reciprocal_middle),
    .reciprocal_last           (mutated.reciprocal_last),
    .group_count               (mutated.group_count),
    .centre_twice              (mutated.centre_twice),
    .prime                     (prime),
    .drain_bank                (drain_bank),
    .issue                     (issue),
    .ramp_load                 (mutated.ramp_load),
    .ramp_theta                (mutated.ramp_theta),
    .ramp_slope                (mutated.ramp_slope),
    .combiner_bank             (combiner_bank),
    .combiner_weight           (mutated.combiner_weight)
  );

  // WRITE PORT OF THE ANGLE UNIT
  // The angle unit loads its table registers and raises table_write for
  // them in the next cycle, so the port only changes together with a write.
  // A core reset in the cycle of such a load clears the write and breaks this
  // rule. That case is left out here.
  typedef struct packed {
    logic        bank;
    logic [2:0]  group;
    logic [1:0]  subarray;
    logic [15:0] phase;
    logic [23:0] slope;
  } table_port_t;

  table_port_t port;
  table_port_t port_before;

  assign port = '{bank: table_bank, group: table_group, subarray: table_subarray, phase: table_phase,
                  slope: table_slope};

  always_ff @(posedge clk) begin
    port_before <= port;
  end

  always_comb begin
    port_moves_with_write: assume (port == port_before || table_write);
  end

  // CLAIM
  always_comb begin
    outputs_equal: assert (mutated == expected);
  end

  // REGISTERS PAIRED
  // Entry (0, 7, 3) is the one the mutant loads without a write. While the
  // port points at it, the port holds what the last write put there.
  always_comb begin
    port_holds_entry: assert (port_before.bank || port_before.group != 3'd7 || port_before.subarray != 2'd3
                              || (port_before.phase == reference.g_bank[0].g_group[7].g_sub[3].entry_phase
                                  && port_before.slope == reference.g_bank[0].g_group[7].g_sub[3].entry_slope));
    paired_staged_phase: assert (mutant.staged_phase == reference.staged_phase);
    paired_staged_slope: assert (mutant.staged_slope == reference.staged_slope);
    paired_ramp_load: assert (mutant.ramp_load == reference.ramp_load);
    paired_bank: assert (mutant.bank == reference.bank);
    paired_table_pointer: assert (mutant.table_pointer == reference.table_pointer);
    paired_boundary_count: assert (mutant.boundary_count == reference.boundary_count);
    paired_countdown: assert (mutant.countdown == reference.countdown);
    paired_waiting: assert (mutant.waiting == reference.waiting);
    paired_reciprocal_bank: assert (mutant.reciprocal_bank == reference.reciprocal_bank);
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      paired_groups: assert (mutant.g_descriptor[b].bank_groups == reference.g_descriptor[b].bank_groups);
      paired_first_boundary: assert (mutant.g_descriptor[b].bank_first_boundary
                                     == reference.g_descriptor[b].bank_first_boundary);
      paired_centre_twice: assert (mutant.g_descriptor[b].bank_centre_twice
                                   == reference.g_descriptor[b].bank_centre_twice);
      paired_distance_first: assert (mutant.g_descriptor[b].bank_distance_first
                                     == reference.g_descriptor[b].bank_distance_first);
      paired_distance_middle: assert (mutant.g_descriptor[b].bank_distance_middle
                                      == reference.g_descriptor[b].bank_distance_middle);
      paired_distance_last: assert (mutant.g_descriptor[b].bank_distance_last
                                    == reference.g_descriptor[b].bank_distance_last);
      paired_weight: assert (mutant.g_descriptor[b].bank_weight == reference.g_descriptor[b].bank_weight);
      paired_reciprocal: assert (mutant.g_reciprocal[b].bank_reciprocal == reference.g_reciprocal[b].bank_reciprocal);
    end

    for (genvar s = 0; s < 4; s++) begin : g_sub
      always_comb begin
        paired_start: assert (mutant.g_bank[b].g_start[s].entry_start == reference.g_bank[b].g_start[s].entry_start);
      end

      for (genvar g = 0; g < 8; g++) begin : g_group
        always_comb begin
          paired_phase: assert (mutant.g_bank[b].g_group[g].g_sub[s].entry_phase
                                == reference.g_bank[b].g_group[g].g_sub[s].entry_phase);
          paired_slope: assert (mutant.g_bank[b].g_group[g].g_sub[s].entry_slope
                                == reference.g_bank[b].g_group[g].g_sub[s].entry_slope);
        end
      end
    end
  end

  // REACHED
  always_comb begin
    entry_read: cover (issue && reference.ramp_load && reference.bank == 1'b0 && reference.table_pointer == 3'd7
                       && port.group == 3'd7 && port.subarray == 2'd3 && !port.bank && !table_write);
  end

endmodule
