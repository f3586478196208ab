// Single-port 256x256 SRAM macro, disabled during scan shift.
module pnc_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro has no scan access, so its chip enable is held low in shift
  // to keep scan patterns from writing or reading it.
  fakeram7_256x256 u_ram (
    .clk   (clk),
    .ce_in (enable & ~scan_en),
    .we_in (write),
    .addr_in(address),
    .wd_in (write_data),
    .rd_out(read_data)
  );

endmodule
