// Single-port 256x256 SRAM macro behind its own clock gate, disabled during scan shift.
module pnc_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  // The macro's view charges its clock pin on every edge, access or not, so the clock reaches it only in cycles
  // with an access. In shift the test enable opens the gate like every other, and the chip enable below keeps the
  // macro idle.
  logic ram_clk;

  pnc_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(ram_clk)
  );

  // MACRO
  // The macro has no scan access, so its chip enable is held low in shift
  // to keep scan patterns from writing or reading it.
  fakeram7_256x256 u_ram (
    .clk   (ram_clk),
    .ce_in (enable & ~scan_en),
    .we_in (write),
    .addr_in(address),
    .wd_in (write_data),
    .rd_out(read_data)
  );

endmodule
