// Input stage: port registers, symbols, PTRS decode and admission.
module pnc_input (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // SUBARRAY PORTS
  input  logic             sa_valid,
  input  logic             sa_start,
  input  logic [63:0]      sa_i,
  input  logic [63:0]      sa_q,
  // REGISTER BLOCK
  input  logic             enable,
  input  logic [11:0]      shadow_alloc,
  input  logic [1:0]       shadow_groups,
  input  logic             shadow_samples,
  input  logic [9:0]       shadow_nid,
  input  logic [1:0]       shadow_cover,
  input  logic [13:0]      shadow_map,
  input  logic [3:0][11:0] shadow_weight,
  input  logic             commit_request,
  output logic             commit_taken,
  input  logic             symnum_write,
  input  logic [6:0]       symnum_slot,
  input  logic [3:0]       symnum_symbol,
  output logic [6:0]       core_slot,
  output logic [3:0]       core_symbol,
  output logic             core_number_valid,
  // RING CONTROL
  input  logic             admit_ready,
  input  logic             admit_bank,
  input  logic             overflow,
  output logic             write_valid,
  output logic [2:0]       write_slot,
  output logic             write_last,
  output logic [3:0][15:0] write_i,
  output logic [3:0][15:0] write_q,
  output logic             symbol_admit,
  output logic             symbol_bank,
  output logic [11:0]      symbol_length,
  output logic             symbol_drop,
  output logic             symbol_drop_flush,
  // REFERENCE
  output logic             gold_start,         // from registers, not registered
  output logic [6:0]       gold_slot,
  output logic [3:0]       gold_symbol,
  output logic [9:0]       gold_nid,           // from registers, not registered
  input  logic [31:0]      gold_sequence,
  input  logic             gold_ready,
  // CORRELATORS
  output logic             correlator_valid,
  output logic             correlator_first,
  output logic             correlator_last,
  output logic             correlator_rotate,
  output logic             correlator_negate,
  output logic [3:0][15:0] correlator_i,
  output logic [3:0][15:0] correlator_q,
  output logic             group_bank,
  output logic [2:0]       group_index,
  output logic             group_last,
  // DESCRIPTOR
  output logic             descriptor_write,
  output logic             descriptor_bank,
  output logic [3:0]       descriptor_groups,
  output logic [11:0]      descriptor_first_boundary,
  output logic [12:0]      descriptor_centre_twice,
  output logic [11:0]      descriptor_distance_first,
  output logic [11:0]      descriptor_distance_middle,
  output logic [11:0]      descriptor_distance_last,
  output logic [3:0][11:0] descriptor_weight,
  // STATUS EVENTS
  output logic             event_overflow,
  output logic             event_dropped,
  output logic             event_refused,
  output logic             event_length
);

  // PORT REGISTERS
  // No reset and no clock gate, so that these stay the first flops on the
  // port paths. The valid bit is qualified by the core reset below.
  logic        port_valid;
  logic        port_start;
  logic [63:0] port_i;
  logic [63:0] port_q;

  always_ff @(posedge clk) begin
    port_valid <= sa_valid;
    port_start <= sa_start;
    port_i <= sa_i;
    port_q <= sa_q;
  end

  // SAMPLE CLASSES
  typedef enum logic [1:0] {
    IDLE,
    RECEIVING,
    COMPLETE
  } symbol_state_t;

  symbol_state_t state;
  logic          previous_valid;
  logic          accepted;
  logic          consecutive;
  logic          start;
  logic          sample;
  logic          receiving;
  logic          drop_for_length;
  logic          drop_for_consecutive;
  logic          drop_for_overflow;
  logic          drop_open;

  assign accepted = port_valid && !previous_valid && !rst;
  assign consecutive = port_valid && previous_valid && !rst;
  assign start = accepted && port_start;
  assign sample = accepted && !port_start;
  assign receiving = state == RECEIVING;
  assign drop_for_length = start && receiving;
  assign drop_for_consecutive = consecutive && receiving;
  assign drop_for_overflow = overflow && receiving;
  assign drop_open = drop_for_length || drop_for_consecutive || drop_for_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= port_valid;
    end
  end

  // ACTIVE SET
  // Copied from the shadow set at a symbol start while a commit is pending.
  // It resets to zero, which is an illegal set.
  logic             copy;
  logic [11:0]      active_alloc;
  logic [1:0]       active_groups;
  logic             active_samples;
  logic [9:0]       active_nid;
  logic [1:0]       active_cover;
  logic [13:0]      active_map;
  logic [3:0][11:0] active_weight;
  logic             active_clk;

  assign copy = start && commit_request;

  pnc_clock_gate u_active_gate (
    .clk      (clk),
    .enable   (copy || rst),
    .scan_en  (scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_alloc <= '0;
      active_groups <= '0;
      active_samples <= 1'b0;
      active_nid <= '0;
      active_cover <= '0;
      active_map <= '0;
      active_weight <= '0;
    end else begin
      active_alloc <= shadow_alloc;
      active_groups <= shadow_groups;
      active_samples <= shadow_samples;
      active_nid <= shadow_nid;
      active_cover <= shadow_cover;
      active_map <= shadow_map;
      active_weight <= shadow_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_taken <= 1'b0;
    end else if (copy) begin
      commit_taken <= 1'b1;
    end else if (!commit_request) begin
      commit_taken <= 1'b0;
    end
  end

  // LEGALITY
  // M must be a multiple of 12 from 12 to 3,072, and the pattern one of the
  // five with M at least its minimum. M / 4 is a multiple of 3 when the sum
  // of its base-4 digits is.
  function automatic logic set_legal(logic [11:0] alloc, logic [1:0] groups, logic samples,
                                     logic [13:0] map);
    logic [3:0]  digit_sum;
    logic        multiple;
    logic [11:0] minimum;
    logic        pattern;
    digit_sum = 4'(alloc[3:2]) + 4'(alloc[5:4]) + 4'(alloc[7:6]) + 4'(alloc[9:8]) + 4'(alloc[11:10]);
    multiple = alloc[1:0] == 2'd0 && (digit_sum == 4'd0 || digit_sum == 4'd3 || digit_sum == 4'd6
                                      || digit_sum == 4'd9 || digit_sum == 4'd12 || digit_sum == 4'd15);
    pattern = groups != 2'd3 && !(groups == 2'd2 && !samples);
    if (groups == 2'd2) begin
      minimum = 12'd36;
    end else if (groups == 2'd1 && samples) begin
      minimum = 12'd24;
    end else begin
      minimum = 12'd12;
    end
    return multiple && alloc >= minimum && alloc <= 12'd3072 && pattern && map != 14'd0;
  endfunction

  logic shadow_legal;
  logic active_legal;
  logic legal_now;

  // Shadow writes are refused while a commit is pending, so the registered
  // check is current by the time the commit request is seen. Both checks
  // follow their sets through a core reset, because the shadow set outlives
  // it and a start in the first cycle after the reset reads the shadow check.
  always_ff @(posedge clk) begin
    shadow_legal <= set_legal(shadow_alloc, shadow_groups, shadow_samples, shadow_map);
    active_legal <= set_legal(active_alloc, active_groups, active_samples, active_map);
  end

  assign legal_now = commit_request ? shadow_legal : active_legal;

  // ADMISSION
  // A symbol dropped at this start gives its bank to the new one, unless its
  // last group has reached the angle unit, whose bank_done is then awaited.
  logic open_bank;
  logic last_group_sent;
  logic number_valid;
  logic reuse_bank;
  logic chosen_bank;
  logic admit;

  assign reuse_bank = drop_open && !last_group_sent;
  assign chosen_bank = reuse_bank ? open_bank : admit_bank;
  assign admit = start && enable && number_valid && legal_now && (reuse_bank || admit_ready);

  // SAMPLE INDEX
  logic [11:0] sample_index;
  logic [11:0] length_minus_one;
  logic        last_of_symbol;

  assign last_of_symbol = receiving && sample_index == length_minus_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= admit ? RECEIVING : IDLE;
    end else if (drop_open) begin
      state <= IDLE;
    end else if (sample && last_of_symbol) begin
      state <= COMPLETE;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      sample_index <= 12'd1;
      open_bank <= chosen_bank;
    end else if (sample && receiving) begin
      sample_index <= sample_index + 1'b1;
    end
  end

  // RING WRITES AND SYMBOL EVENTS
  logic store;
  logic data_clk;

  assign store = admit || (sample && receiving && !drop_for_overflow);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      symbol_admit <= 1'b0;
      symbol_drop <= 1'b0;
      event_overflow <= 1'b0;
      event_dropped <= 1'b0;
      event_refused <= 1'b0;
      event_length <= 1'b0;
    end else begin
      write_valid <= store;
      symbol_admit <= admit;
      symbol_drop <= drop_open;
      event_overflow <= drop_for_overflow;
      event_dropped <= drop_open || (start && !admit);
      event_refused <= start && !legal_now;
      event_length <= drop_for_length || drop_for_consecutive
                      || (state == COMPLETE && (sample || consecutive));
    end
  end

  logic [11:0] write_index;

  assign write_slot = write_index[2:0];

  always_ff @(posedge clk) begin
    if (store) begin
      write_index <= start ? 12'd0 : sample_index;
      write_last <= !start && last_of_symbol;
    end
    if (admit) begin
      symbol_bank <= chosen_bank;
      symbol_length <= commit_request ? shadow_alloc : active_alloc;
    end
    if (drop_open) begin
      symbol_drop_flush <= last_group_sent;
    end
  end

  pnc_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (accepted),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_i <= port_i;
    write_q <= port_q;
  end

  // SYMBOL NUMBER
  // A write in the cycle of a start leaves that symbol the old number and
  // replaces the advanced one, so the advance waits a cycle and yields.
  logic [6:0] number_slot;
  logic [3:0] number_symbol;
  logic       symnum_previous;
  logic       number_write;
  logic       advance_pending;
  logic [6:0] advanced_slot;
  logic [3:0] advanced_symbol;

  assign number_write = symnum_write && !symnum_previous;

  always_comb begin
    logic found;
    logic [3:0] lowest;
    found = 1'b0;
    lowest = 4'd0;
    advanced_symbol = number_symbol;
    for (int l = 13; l >= 0; l--) begin
      if (active_map[l]) begin
        lowest = 4'(l);
      end
      if (active_map[l] && 4'(l) > number_symbol) begin
        advanced_symbol = 4'(l);
        found = 1'b1;
      end
    end
    if (active_map == 14'd0) begin
      advanced_slot = number_slot;
    end else if (found) begin
      advanced_slot = number_slot;
    end else begin
      advanced_symbol = lowest;
      advanced_slot = number_slot >= 7'd79 ? number_slot - 7'd79 : number_slot + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symnum_previous <= 1'b0;
      advance_pending <= 1'b0;
      number_valid <= 1'b0;
      number_slot <= '0;
      number_symbol <= '0;
    end else begin
      symnum_previous <= symnum_write;
      advance_pending <= start && number_valid && !number_write;
      if (number_write) begin
        number_valid <= 1'b1;
        number_slot <= symnum_slot;
        number_symbol <= symnum_symbol;
      end else if (advance_pending) begin
        number_slot <= advanced_slot;
        number_symbol <= advanced_symbol;
      end
    end
  end

  assign core_slot = number_slot;
  assign core_symbol = number_symbol;
  assign core_number_valid = number_valid;

  // REFERENCE START
  // The Gold sequence starts with every symbol start and is ready four cycles
  // later, when sample 0 reaches the sign stage.
  logic [3:0]  start_delay;
  logic [31:0] sequence_held;

  assign gold_start = start;
  assign gold_slot = number_slot;
  assign gold_symbol = number_symbol;
  assign gold_nid = commit_request ? shadow_nid : active_nid;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[3]) begin
      sequence_held <= gold_sequence;
    end
  end

  // DERIVED SET
  // Positions and distances of the active set, two stages after a copy. The
  // decode stage reads them from the cycle that sample 0 reaches it, and the
  // last samples of the previous symbol have passed it by then.
  logic [1:0]  copy_delay;
  logic        derived_clk_1;
  logic        derived_clk_2;
  logic [9:0]  quarter;
  logic [8:0]  eighth;
  logic [10:0] sum_44;         // M/4 + M/8, four groups of four
  logic [9:0]  sum_84;         // M/8 + M/16, eight groups of four
  logic [10:0] difference_44;  // 2 (M/4) - M/8
  logic [9:0]  difference_84;  // 2 (M/8) - M/16
  logic [11:0] tail_24;        // M - 4, two groups of four
  logic [1:0]  pattern_groups;
  logic        pattern_samples;
  logic [1:0]  pattern_cover;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_delay <= '0;
    end else begin
      copy_delay <= {copy_delay[0], copy};
    end
  end

  pnc_clock_gate u_derived_gate_1 (
    .clk      (clk),
    .enable   (copy_delay[0] || rst),
    .scan_en  (scan_en),
    .gated_clk(derived_clk_1)
  );

  always_ff @(posedge derived_clk_1) begin
    length_minus_one <= active_alloc - 12'd1;
    quarter <= active_alloc[11:2];
    eighth <= active_alloc[11:3];
    sum_44 <= 11'(active_alloc[11:2]) + 11'(active_alloc[11:3]);
    sum_84 <= 10'(active_alloc[11:3]) + 10'(active_alloc[11:4]);
    difference_44 <= {active_alloc[11:2], 1'b0} - 11'(active_alloc[11:3]);
    difference_84 <= {active_alloc[11:3], 1'b0} - 10'(active_alloc[11:4]);
    tail_24 <= active_alloc - 12'd4;
    pattern_groups <= active_groups;
    pattern_samples <= active_samples;
    pattern_cover <= active_cover;
  end

  logic [11:0] first_position;
  logic [11:0] first_boundary;
  logic [12:0] centre_twice;
  logic [11:0] distance_first;
  logic [11:0] distance_middle;
  logic [11:0] distance_last;
  logic [3:0]  group_count;
  logic [2:0]  final_group;
  logic        samples_four;
  logic [1:0]  cover_code;

  pnc_clock_gate u_derived_gate_2 (
    .clk      (clk),
    .enable   (copy_delay[1] || rst),
    .scan_en  (scan_en),
    .gated_clk(derived_clk_2)
  );

  always_ff @(posedge derived_clk_2) begin
    samples_four <= pattern_samples;
    cover_code <= pattern_cover;
    case (pattern_groups)
      2'd1: begin
        group_count <= 4'd4;
        final_group <= 3'd3;
      end
      2'd2: begin
        group_count <= 4'd8;
        final_group <= 3'd7;
      end
      default: begin
        group_count <= 4'd2;
        final_group <= 3'd1;
      end
    endcase
    case ({pattern_groups, pattern_samples})
      {2'd0, 1'b1}: begin
        first_position <= 12'd0;
        first_boundary <= 12'd2;
        centre_twice <= 13'd3;
        distance_first <= tail_24;
        distance_middle <= tail_24;
        distance_last <= tail_24;
      end
      {2'd1, 1'b0}: begin
        first_position <= 12'(eighth) - 12'd1;
        first_boundary <= 12'(eighth);
        centre_twice <= {3'd0, eighth, 1'b0} - 13'd1;
        distance_first <= {2'd0, eighth, 1'b0};
        distance_middle <= {2'd0, eighth, 1'b0};
        distance_last <= {2'd0, eighth, 1'b0};
      end
      {2'd1, 1'b1}: begin
        first_position <= 12'd0;
        first_boundary <= 12'd2;
        centre_twice <= 13'd3;
        distance_first <= 12'(sum_44) - 12'd2;
        distance_middle <= 12'(quarter);
        distance_last <= 12'(difference_44) - 12'd2;
      end
      {2'd2, 1'b1}: begin
        first_position <= 12'd0;
        first_boundary <= 12'd2;
        centre_twice <= 13'd3;
        distance_first <= 12'(sum_84) - 12'd2;
        distance_middle <= 12'(eighth);
        distance_last <= 12'(difference_84) - 12'd2;
      end
      default: begin
        first_position <= 12'(quarter) - 12'd1;
        first_boundary <= 12'(quarter);
        centre_twice <= {2'd0, quarter, 1'b0} - 13'd1;
        distance_first <= {1'b0, quarter, 1'b0};
        distance_middle <= {1'b0, quarter, 1'b0};
        distance_last <= {1'b0, quarter, 1'b0};
      end
    endcase
  end

  // DESCRIPTOR
  // Written three cycles after admission, when the derived set is the new one.
  logic [2:0] admit_delay;
  logic [2:0] bank_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_delay <= '0;
    end else begin
      admit_delay <= {admit_delay[1:0], admit};
    end
    bank_delay <= {bank_delay[1:0], chosen_bank};
  end

  assign descriptor_write = admit_delay[2];
  assign descriptor_bank = bank_delay[2];
  assign descriptor_groups = group_count;
  assign descriptor_first_boundary = first_boundary;
  assign descriptor_centre_twice = centre_twice;
  assign descriptor_distance_first = distance_first;
  assign descriptor_distance_middle = distance_middle;
  assign descriptor_distance_last = distance_last;
  assign descriptor_weight = active_weight;

  // DECODE PIPELINE
  // Stage B is the ring write, C a delay, D the position match, E the sign
  // and F the correlator inputs. Samples are at least two cycles apart, so
  // each data register holds its sample for two cycles and the data needs
  // registers only at B, D and F. A drop clears the valid bits of the
  // dropped symbol's samples still in flight.
  logic        squash_c;
  logic        squash_d;
  logic        squash_e;
  logic        squash_f;
  logic        c_valid;
  logic        c_first;
  logic [11:0] c_index;
  logic        c_bank;
  logic        d_valid;
  logic        d_first;
  logic [11:0] d_index;
  logic        d_bank;
  logic        e_valid;
  logic        e_first;
  logic        e_last;
  logic [4:0]  e_index;         // m'
  logic        e_cover_negative;
  logic [2:0]  e_group;
  logic        e_group_last;
  logic        e_bank;

  assign squash_c = drop_open && symbol_bank == open_bank;
  assign squash_d = drop_open && c_bank == open_bank;
  assign squash_e = drop_open && d_bank == open_bank;
  assign squash_f = drop_open && e_bank == open_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      c_valid <= write_valid && !squash_c;
      d_valid <= c_valid && !squash_d;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      c_first <= symbol_admit;
      c_index <= write_index;
      c_bank <= symbol_bank;
    end
    if (c_valid) begin
      d_first <= c_first;
      d_index <= c_index;
      d_bank <= c_bank;
    end
  end

  // POSITION MATCH
  logic [11:0] next_position;
  logic [11:0] upcoming_distance;
  logic [2:0]  next_group;
  logic [2:0]  current_group;
  logic [2:0]  starting_group;
  logic        groups_left;
  logic        in_group;
  logic [1:0]  group_sample;    // k'
  logic [11:0] position;
  logic [2:0]  group_now;
  logic        match;
  logic        continuing;
  logic [1:0]  sample_now;
  logic        last_in_group;

  assign position = d_first ? first_position : next_position;
  assign starting_group = d_first ? 3'd0 : next_group;
  assign match = d_valid && (d_first || groups_left) && d_index == position;
  assign group_now = match ? starting_group : current_group;
  assign continuing = d_valid && !d_first && in_group;
  assign sample_now = match ? 2'd0 : group_sample + 2'd1;
  assign last_in_group = samples_four ? sample_now == 2'd3 : sample_now[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_group <= 1'b0;
      groups_left <= 1'b0;
    end else if (match) begin
      in_group <= 1'b1;
      groups_left <= starting_group != final_group;
    end else if (continuing) begin
      in_group <= !last_in_group;
    end else if (d_valid && d_first) begin
      in_group <= 1'b0;
      groups_left <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (match) begin
      next_position <= position + (d_first ? distance_first : upcoming_distance);
      upcoming_distance <= starting_group + 3'd1 == final_group - 3'd1 ? distance_last : distance_middle;
      current_group <= starting_group;
      next_group <= starting_group + 3'd1;
      group_sample <= 2'd0;
    end else if (continuing) begin
      group_sample <= sample_now;
    end else if (d_valid && d_first) begin
      next_position <= first_position;
      upcoming_distance <= distance_first;
      next_group <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= (match || continuing) && !squash_e;
    end
  end

  always_ff @(posedge clk) begin
    if (match || continuing) begin
      e_first <= match;
      e_last <= last_in_group;
      e_index <= samples_four ? {group_now, sample_now} : {1'b0, group_now, sample_now[0]};
      e_cover_negative <= (cover_code[0] & sample_now[0]) ^ (samples_four & cover_code[1] & sample_now[1]);
      e_group <= group_now;
      e_group_last <= group_now == final_group;
      e_bank <= d_bank;
    end
  end

  // SIGN AND CORRELATOR INPUTS
  // Sample 0 reaches this stage in the cycle that the sequence becomes
  // ready, and takes it straight from the generator.
  logic [31:0] sequence_now;
  logic        send;

  assign sequence_now = start_delay[3] ? gold_sequence : sequence_held;
  assign send = e_valid && !squash_f;

  always_ff @(posedge clk) begin
    if (rst) begin
      correlator_valid <= 1'b0;
    end else begin
      correlator_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      correlator_first <= e_first;
      correlator_last <= e_last;
      correlator_rotate <= e_index[0];
      correlator_negate <= sequence_now[e_index] ^ e_cover_negative;
    end
    if (send && e_last) begin
      group_bank <= e_bank;
      group_index <= e_group;
      group_last <= e_group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || admit) begin
      last_group_sent <= 1'b0;
    end else if (send && e_last && e_group_last && e_bank == open_bank) begin
      last_group_sent <= 1'b1;
    end
  end

  // SAMPLE DATA
  logic          middle_clk;
  logic          final_clk;
  logic [3:0][15:0] middle_i;
  logic [3:0][15:0] middle_q;

  pnc_clock_gate u_middle_gate (
    .clk      (clk),
    .enable   (c_valid),
    .scan_en  (scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_i <= write_i;
    middle_q <= write_q;
  end

  pnc_clock_gate u_final_gate (
    .clk      (clk),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    correlator_i <= middle_i;
    correlator_q <= middle_q;
  end

  // PROPERTIES
  // A later start drops the symbol before its sample 0 is signed.
  sequence_ready_for_sample_0: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !start_delay[3] || start_delay[2:0] != 3'd0 || gold_ready);

endmodule
