module ring_ctrl_admit_head_miter (
  input logic        clk,
  input logic        rst,
  input logic        write_valid,
  input logic [2:0]  write_slot,
  input logic        write_last,
  input logic        symbol_admit,
  input logic        symbol_bank,
  input logic [11:0] symbol_length,
  input logic        symbol_drop,
  input logic        symbol_drop_flush,
  input logic        bank_done,
  input logic        bank_done_bank,
  input logic        credit_available
);

  // OUTPUTS OF BOTH VARIANTS
  typedef struct packed {
    logic            admit_ready;
    logic            admit_bank;
    logic            overflow;
    logic [1:0]      sram_enable;
    logic [1:0]      sram_write;
    logic [1:0][7:0] sram_address;
    logic [1:0]      capture;
    logic            issue;
    logic            read_odd;
    logic [2:0]      read_slot;
    logic            prime;
    logic            drain_bank;
    logic            lane_valid;
    logic            lane_bank;
    logic            lane_first;
    logic            lane_last;
  } ring_outputs_t;

  ring_outputs_t expected;
  ring_outputs_t mutated;

  // RELEASE FROM THE ROTATION LANES
  // The bank comes back when the last sample of a symbol enters the combiner,
  // 13 stages after the lane registers, as pnc.sv wires it. The stages clear
  // on the core reset, the tags do not.
  localparam int LANE_STAGES = 13;

  logic [LANE_STAGES-1:0] stage_valid;
  logic [LANE_STAGES-1:0] stage_last;
  logic [LANE_STAGES-1:0] stage_bank;
  logic                   release_valid;
  logic                   release_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LANE_STAGES-2:0], expected.lane_valid};
    end
    stage_last <= {stage_last[LANE_STAGES-2:0], expected.lane_last};
    stage_bank <= {stage_bank[LANE_STAGES-2:0], expected.lane_bank};
  end

  assign release_valid = stage_valid[LANE_STAGES-1] && stage_last[LANE_STAGES-1];
  assign release_bank = stage_bank[LANE_STAGES-1];

  // VARIANTS
  pnc_ring_ctrl reference (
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
    .admit_ready      (expected.admit_ready),
    .admit_bank       (expected.admit_bank),
    .overflow         (expected.overflow),
    .bank_done        (bank_done),
    .bank_done_bank   (bank_done_bank),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .credit_available (credit_available),
    .sram_enable      (expected.sram_enable),
    .sram_write       (expected.sram_write),
    .sram_address     (expected.sram_address),
    .capture          (expected.capture),
    .issue            (expected.issue),
    .read_odd         (expected.read_odd),
    .read_slot        (expected.read_slot),
    .prime            (expected.prime),
    .drain_bank       (expected.drain_bank),
    .lane_valid       (expected.lane_valid),
    .lane_bank        (expected.lane_bank),
    .lane_first       (expected.lane_first),
    .lane_last        (expected.lane_last)
  );

  pnc_ring_ctrl_mutant mutant (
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
    .admit_ready      (mutated.admit_ready),
    .admit_bank       (mutated.admit_bank),
    .overflow         (mutated.overflow),
    .bank_done        (bank_done),
    .bank_done_bank   (bank_done_bank),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .credit_available (credit_available),
    .sram_enable      (mutated.sram_enable),
    .sram_write       (mutated.sram_write),
    .sram_address     (mutated.sram_address),
    .capture          (mutated.capture),
    .issue            (mutated.issue),
    .read_odd         (mutated.read_odd),
    .read_slot        (mutated.read_slot),
    .prime            (mutated.prime),
    .drain_bank       (mutated.drain_bank),
    .lane_valid       (mutated.lane_valid),
    .lane_bank        (mutated.lane_bank),
    .lane_first       (mutated.lane_first),
    .lane_last        (mutated.lane_last)
  );

  // CLAIM
  always_comb begin
    outputs_equal: assert (mutated == expected);
  end

  // REGISTERS PAIRED
  // The mutation changes no next-state logic, so every register pair is equal.
  // Registers that drive outputs are covered by the claim.
  always_comb begin
    paired_queued: assert (mutant.queued == reference.queued);
    paired_busy: assert (mutant.busy == reference.busy);
    paired_complete: assert (mutant.complete == reference.complete);
    paired_estimated: assert (mutant.estimated == reference.estimated);
    paired_flush: assert (mutant.flush == reference.flush);
    paired_base_word: assert (mutant.base_word == reference.base_word);
    paired_last_address: assert (mutant.last_address == reference.last_address);
    paired_head: assert (mutant.head == reference.head);
    paired_write_word: assert (mutant.write_word == reference.write_word);
    paired_open_valid: assert (mutant.open_valid == reference.open_valid);
    paired_open_bank: assert (mutant.open_bank == reference.open_bank);
    paired_overflowed: assert (mutant.overflowed == reference.overflowed);
    paired_read_address: assert (mutant.read_address == reference.read_address);
    paired_buffer_valid: assert (mutant.buffer_valid == reference.buffer_valid);
    paired_read_access: assert (mutant.read_access == reference.read_access);
    paired_read_capture: assert (mutant.read_capture == reference.read_capture);
    paired_first_pending: assert (mutant.first_pending == reference.first_pending);
    paired_state: assert (mutant.state == reference.state);
  end

  // INVARIANTS
  // queued[head] and queued[0] differ only with head = 1. A queued bank is
  // busy and the head leads the queue, so both reads then give the same
  // outputs. The rest keeps that true: a release is owed by exactly one
  // last sample in flight, for a bank that is busy and no longer queued.
  logic [1:0][4:0] lasts_in_flight;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lasts_in_flight[b] = 5'(expected.lane_valid && expected.lane_last && expected.lane_bank == 1'(b));
      for (int k = 0; k < LANE_STAGES; k++) begin
        lasts_in_flight[b] += 5'(stage_valid[k] && stage_last[k] && stage_bank[k] == 1'(b));
      end
    end
  end

  always_comb begin
    queued_is_busy: assert ((reference.queued & ~reference.busy) == 2'b00);
    flushed_not_queued: assert ((reference.flush & reference.queued) == 2'b00);
    drain_of_head: assert (reference.state == 2'd0
                           || (reference.queued[reference.head] && reference.complete[reference.head]));
    open_not_complete: assert (!reference.open_valid || !reference.complete[reference.open_bank]);
    open_is_newest: assert (!reference.open_valid || !reference.queued[!reference.head]
                            || reference.open_bank != reference.head);
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      one_release_owed: assert (lasts_in_flight[b] <= 5'd1);
      owed_by_idle_bank: assert (lasts_in_flight[b] == 5'd0 || (reference.busy[b] && !reference.queued[b]));
    end
  end

  // REACHED
  // The assumptions leave the window where the two reads differ reachable.
  always_comb begin
    head_one_alone: cover (reference.head && reference.queued == 2'b10 && symbol_admit);
    head_one_release: cover (reference.head && reference.queued == 2'b10 && release_valid);
  end

endmodule
