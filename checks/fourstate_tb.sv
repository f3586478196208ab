// Control outputs known after both resets of minimum length, from an all-X start.
`timescale 1ps/1ps
module fourstate_tb;

  localparam int HALF_PERIOD = 444;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
`ifdef NETLIST
  localparam string CHECK_NAME = "fourstate_netlist";
`else
  localparam string CHECK_NAME = "fourstate_rtl";
`endif

  // PORTS
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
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
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pnc dut (.*);

  // CLOCKS
  // axi_clk toggles on every rising edge of clk, in the same time step, so both rise together.
  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // RESETS
  // Both resets are low from the start and released together after four clk edges, which is also two axi_clk
  // edges, the minimum of each. dm_ready stays low through the reset, the harder case for the output registers.
  int unknown_cycles;

  // The design's assertions are qualified by its registered resets, which are still unknown in the first cycles,
  // so they are held off until the resets are released.
  initial begin
    $assertoff(0, dut);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton(0, dut);

    // CHECK
    // dm_ready is raised halfway, so that both settings of the output stage are seen.
    unknown_cycles = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if (cycle == CHECK_CYCLES / 2) begin
        dm_ready = 1'b1;
      end
      if ($isunknown({dm_valid, dm_start, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})
`ifndef NETLIST
          || $isunknown(scan_out)
`endif
      ) begin
        if (unknown_cycles == 0) begin
          $display("cycle %0d after reset: dm_valid %b dm_start %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b",
                   cycle, dm_valid, dm_start, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                   scan_out);
        end
        unknown_cycles++;
      end
      @(negedge clk);
    end

    $display("CHECK %s: %0d of %0d cycles after reset with an unknown control output vs none: %s",
             CHECK_NAME, unknown_cycles, CHECK_CYCLES, unknown_cycles == 0 ? "PASS" : "FAIL");
    if (unknown_cycles != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
