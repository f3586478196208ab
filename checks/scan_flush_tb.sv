// Scan shift of a random pattern through every chain of the final netlist.
module scan_flush_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 1400;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        sa_valid = 1'b0;
  logic        sa_start = 1'b0;
  logic [63:0] sa_i = '0;
  logic [63:0] sa_q = '0;
  logic        dm_valid;
  logic        dm_start;
  logic [15:0] dm_i;
  logic [15:0] dm_q;
  logic        dm_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Both clock ports take the same 100 MHz clock in shift.
  pnc dut (
    .axi_clk(clk),
    .*
  );

  always #5 clk = ~clk;

  // SHIFT
  // Each bit is driven at the falling edge and the output is read at the same edge, before the next rising edge.
  // After a chain of L flops, the output at edge t carries input bit t - L, inverted where the chain inverts.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int failed_chains;
  int shortest;
  int longest;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom());
      end
      errors[chain] = 0;
      if (CHAIN_LENGTH[chain] < 1 || CHAIN_LENGTH[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has an implausible length %0d", chain, CHAIN_LENGTH[chain]);
      end
    end

    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - CHAIN_LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][position] ^ CHAIN_INVERTS[chain])) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: first wrong bit %0d of the pattern at cycle %0d", chain, position, cycle);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULT
    failed_chains = 0;
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], errors[chain], PATTERN_BITS);
      if (errors[chain] != 0) begin
        failed_chains++;
      end
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    $display("CHECK scan_flush: %0d of %0d chains pass (%0d to %0d flops, %0d bits each) vs all %0d: %s",
             CHAINS - failed_chains, CHAINS, shortest, longest, PATTERN_BITS, CHAINS,
             failed_chains == 0 ? "PASS" : "FAIL");
    if (failed_chains != 0) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
