// Sticky status bits with write-one-to-clear from the register block.
module pnc_status (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] events,      // "event" is a keyword
  input  logic [4:0] clear,
  output logic [4:0] status
);

  logic [4:0] clear_previous;
  logic [4:0] clear_first;

  // CLEAR EDGE
  // The clear arrives as a two-cycle level from the slower clock. Acting on
  // its first cycle only lets an event in the second cycle set the bit again.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_previous <= '0;
    end else begin
      clear_previous <= clear;
    end
  end

  assign clear_first = clear & ~clear_previous;

  // STICKY BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~clear_first) | events;
    end
  end

endmodule
