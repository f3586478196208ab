// Ring buffer of one subarray.
module pnc_ring (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic [2:0]      write_slot,
  input  logic [15:0]     write_i,
  input  logic [15:0]     write_q,
  input  logic [1:0]      sram_enable,    // index 0 even words, 1 odd words
  input  logic [1:0]      sram_write,
  input  logic [1:0][7:0] sram_address,
  input  logic [1:0]      capture,
  input  logic            issue,
  input  logic            read_odd,
  input  logic [2:0]      read_slot,
  output logic [15:0]     out_i,
  output logic [15:0]     out_q
);

  // ASSEMBLY REGISTER
  logic [7:0][31:0] assembly;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_sample;

    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_valid && write_slot == 3'(k)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_sample <= {write_q, write_i};
    end

    assign assembly[k] = slot_sample;
  end

  // SRAMS
  logic [1:0][255:0] read_data;

  pnc_sram u_sram_even (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (sram_enable[0]),
    .write     (sram_write[0]),
    .address   (sram_address[0]),
    .write_data(assembly),
    .read_data (read_data[0])
  );

  pnc_sram u_sram_odd (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (sram_enable[1]),
    .write     (sram_write[1]),
    .address   (sram_address[1]),
    .write_data(assembly),
    .read_data (read_data[1])
  );

  // READ REGISTERS
  // Loaded only in the cycle after a real read, because the macro output is
  // unknown after a cycle without one.
  logic [1:0][7:0][31:0] word;

  for (genvar p = 0; p < 2; p++) begin : g_read
    logic         read_clk;
    logic [255:0] read_word;

    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture[p]),
      .scan_en  (scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= read_data[p];
    end

    assign word[p] = read_word;
  end

  // SAMPLE SELECT
  logic [31:0] selected;
  logic        out_clk;

  assign selected = word[read_odd][read_slot];

  pnc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= selected[15:0];
    out_q <= selected[31:16];
  end

endmodule
