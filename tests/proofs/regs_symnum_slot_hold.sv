module regs_symnum_slot_hold_miter (
  input logic        axi_clk,
  input logic        axi_rst_n,
  input logic        scan_en,
  input logic        s_axi_awvalid,
  input logic [11:0] s_axi_awaddr,
  input logic [2:0]  s_axi_awprot,
  input logic        s_axi_wvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bready,
  input logic        s_axi_arvalid,
  input logic [11:0] s_axi_araddr,
  input logic [2:0]  s_axi_arprot,
  input logic        s_axi_rready,
  input logic        commit_taken,
  input logic        core_in_reset,
  input logic [6:0]  core_slot,
  input logic [3:0]  core_symbol,
  input logic        core_number_valid,
  input logic [4:0]  core_status
);

  // OUTPUTS OF BOTH VARIANTS
  // symnum_slot is left out and compared on its own below.
  typedef struct packed {
    logic             s_axi_awready;
    logic             s_axi_wready;
    logic             s_axi_bvalid;
    logic [1:0]       s_axi_bresp;
    logic             s_axi_arready;
    logic             s_axi_rvalid;
    logic [31:0]      s_axi_rdata;
    logic [1:0]       s_axi_rresp;
    logic             enable;
    logic             halt_on_overflow;
    logic [11:0]      shadow_alloc;
    logic [1:0]       shadow_groups;
    logic             shadow_samples;
    logic [9:0]       shadow_nid;
    logic [1:0]       shadow_cover;
    logic [13:0]      shadow_map;
    logic [3:0][11:0] shadow_weight;
    logic             commit_request;
    logic             symnum_write;
    logic [3:0]       symnum_symbol;
    logic [1:0]       symnum_bytes;
    logic [4:0]       status_clear;
  } regs_outputs_t;

  regs_outputs_t expected;
  regs_outputs_t mutated;
  logic [6:0]    expected_slot;
  logic [6:0]    mutated_slot;

  // VARIANTS
  pnc_regs reference (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (expected.s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (expected.s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (expected.s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (expected.s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (expected.s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (expected.s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (expected.s_axi_rdata),
    .s_axi_rresp      (expected.s_axi_rresp),
    .enable           (expected.enable),
    .halt_on_overflow (expected.halt_on_overflow),
    .shadow_alloc     (expected.shadow_alloc),
    .shadow_groups    (expected.shadow_groups),
    .shadow_samples   (expected.shadow_samples),
    .shadow_nid       (expected.shadow_nid),
    .shadow_cover     (expected.shadow_cover),
    .shadow_map       (expected.shadow_map),
    .shadow_weight    (expected.shadow_weight),
    .commit_request   (expected.commit_request),
    .symnum_write     (expected.symnum_write),
    .symnum_slot      (expected_slot),
    .symnum_symbol    (expected.symnum_symbol),
    .symnum_bytes     (expected.symnum_bytes),
    .status_clear     (expected.status_clear),
    .commit_taken     (commit_taken),
    .core_in_reset    (core_in_reset),
    .core_slot        (core_slot),
    .core_symbol      (core_symbol),
    .core_number_valid(core_number_valid),
    .core_status      (core_status)
  );

  pnc_regs_mutant mutant (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (mutated.s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (mutated.s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (mutated.s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (mutated.s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (mutated.s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (mutated.s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (mutated.s_axi_rdata),
    .s_axi_rresp      (mutated.s_axi_rresp),
    .enable           (mutated.enable),
    .halt_on_overflow (mutated.halt_on_overflow),
    .shadow_alloc     (mutated.shadow_alloc),
    .shadow_groups    (mutated.shadow_groups),
    .shadow_samples   (mutated.shadow_samples),
    .shadow_nid       (mutated.shadow_nid),
    .shadow_cover     (mutated.shadow_cover),
    .shadow_map       (mutated.shadow_map),
    .shadow_weight    (mutated.shadow_weight),
    .commit_request   (mutated.commit_request),
    .symnum_write     (mutated.symnum_write),
    .symnum_slot      (mutated_slot),
    .symnum_symbol    (mutated.symnum_symbol),
    .symnum_bytes     (mutated.symnum_bytes),
    .status_clear     (mutated.status_clear),
    .commit_taken     (commit_taken),
    .core_in_reset    (core_in_reset),
    .core_slot        (core_slot),
    .core_symbol      (core_symbol),
    .core_number_valid(core_number_valid),
    .core_status      (core_status)
  );

  // CLAIM
  // The core reads the slot only while symnum_write is high, so the value
  // held after that cycle need not match.
  always_comb begin
    outputs_equal: assert (mutated == expected);
    slot_equal_when_written: assert (!expected.symnum_write || mutated_slot == expected_slot);
  end

  // REGISTERS PAIRED
  // The mutation touches only bit 4 of the slot, so every other register
  // and the other slot bits pair up.
  always_comb begin
    paired_slot_other_bits: assert ({mutated_slot[6:5], mutated_slot[3:0]} == {expected_slot[6:5], expected_slot[3:0]});
    paired_axi_rst: assert (mutant.axi_rst == reference.axi_rst);
    paired_write_address_valid: assert (mutant.write_address_valid == reference.write_address_valid);
    paired_write_word: assert (mutant.write_word == reference.write_word);
    paired_write_data_valid: assert (mutant.write_data_valid == reference.write_data_valid);
    paired_write_data: assert (mutant.write_data == reference.write_data);
    paired_write_strobe: assert (mutant.write_strobe == reference.write_strobe);
    paired_read_address_valid: assert (mutant.read_address_valid == reference.read_address_valid);
    paired_read_word: assert (mutant.read_word == reference.read_word);
    paired_busy: assert (mutant.busy == reference.busy);
    paired_pending: assert (mutant.pending == reference.pending);
    paired_write_ready_seen: assert (mutant.write_ready_seen == reference.write_ready_seen);
    paired_core_reset_seen: assert (mutant.core_reset_seen == reference.core_reset_seen);
    paired_write_error: assert (mutant.write_error == reference.write_error);
    paired_read_bits: assert (mutant.read_bits == reference.read_bits);
    paired_read_error: assert (mutant.read_error == reference.read_error);
  end

  // ONE-CYCLE LEVEL
  // symnum_write lasts exactly one axi_clk cycle, as the edge detection in
  // the core expects. Writes act at most every other cycle because busy
  // blocks the next decode.
  logic written_before;

  always_ff @(posedge axi_clk) begin
    written_before <= expected.symnum_write;
  end

  always_comb begin
    level_one_cycle: assert (!(written_before && expected.symnum_write));
    written_not_seen: assert (!expected.symnum_write || !reference.write_ready_seen);
    seen_not_ready: assert (!reference.write_ready_seen || !reference.s_axi_awready);
    ready_while_busy: assert (!reference.s_axi_awready || reference.busy);
  end

  // REACHED
  // A write of slot bit 4, and the cycle after it where the mutant has
  // already cleared the bit.
  always_comb begin
    slot_bit_written: cover (expected.symnum_write && expected_slot[4]);
    slot_bit_cleared: cover (written_before && !expected.symnum_write && expected_slot[4] && !mutated_slot[4]);
  end

endmodule
