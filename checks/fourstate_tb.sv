// Control outputs known after each reset of minimum length, alone and together, from an all-X start.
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

  // SHARED INPUTS
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        sa_valid = 1'b0;
  logic        sa_start = 1'b0;
  logic [63:0] sa_i = '0;
  logic [63:0] sa_q = '0;
  logic        dm_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;

  // RESETS
  // Each copy of the block starts from X. The first has both resets, the
  // second only rst_n and the third only axi_rst_n, while the clock of the
  // other domain runs with its reset high.
  logic [2:0] rst_n = 3'b100;
  logic [2:0] axi_rst_n = 3'b010;

  // OUTPUTS OF EACH COPY
  logic [2:0]        dm_valid;
  logic [2:0]        dm_start;
  logic [2:0][15:0]  dm_i;
  logic [2:0][15:0]  dm_q;
  logic [2:0]        s_axi_awready;
  logic [2:0]        s_axi_wready;
  logic [2:0]        s_axi_bvalid;
  logic [2:0][1:0]   s_axi_bresp;
  logic [2:0]        s_axi_arready;
  logic [2:0]        s_axi_rvalid;
  logic [2:0][31:0]  s_axi_rdata;
  logic [2:0][1:0]   s_axi_rresp;
  logic [2:0][11:0]  scan_out;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    pnc dut (
      .clk           (clk),
      .axi_clk       (axi_clk),
      .rst_n         (rst_n[k]),
      .axi_rst_n     (axi_rst_n[k]),
      .sa_valid      (sa_valid),
      .sa_start      (sa_start),
      .sa_i          (sa_i),
      .sa_q          (sa_q),
      .dm_valid      (dm_valid[k]),
      .dm_start      (dm_start[k]),
      .dm_i          (dm_i[k]),
      .dm_q          (dm_q[k]),
      .dm_ready      (dm_ready),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (s_axi_awready[k]),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_awprot  (s_axi_awprot),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (s_axi_wready[k]),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_bvalid  (s_axi_bvalid[k]),
      .s_axi_bready  (s_axi_bready),
      .s_axi_bresp   (s_axi_bresp[k]),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (s_axi_arready[k]),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_arprot  (s_axi_arprot),
      .s_axi_rvalid  (s_axi_rvalid[k]),
      .s_axi_rready  (s_axi_rready),
      .s_axi_rdata   (s_axi_rdata[k]),
      .s_axi_rresp   (s_axi_rresp[k]),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out[k])
    );
  end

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

  // CONTROL OUTPUTS BY DOMAIN
  // A copy is judged only on the outputs of the domains that it resets,
  // because the other domain keeps its unknown start state.
  function automatic bit core_unknown(int k);
    return $isunknown({dm_valid[k], dm_start[k]});
  endfunction

  function automatic bit register_unknown(int k);
    return $isunknown({s_axi_awready[k], s_axi_wready[k], s_axi_arready[k], s_axi_bvalid[k], s_axi_rvalid[k]});
  endfunction

  function automatic bit copy_unknown(int k);
    bit unknown;
    unknown = (k != 2 && core_unknown(k)) || (k != 1 && register_unknown(k));
`ifndef NETLIST
    unknown = unknown || $isunknown(scan_out[k]);
`endif
    return unknown;
  endfunction

  // RESET AND CHECK
  // Every reset that a copy applies is low from the start and released after four clk edges, which is also two
  // axi_clk edges, the minimum of each. dm_ready stays low through the reset, the harder case for the output registers.
  string copy_name [3] = '{"both resets", "rst_n alone", "axi_rst_n alone"};
  int    unknown_cycles [3];
  int    total_unknown;

  // The design's assertions are qualified by its registered resets, which are still unknown in the first cycles,
  // so they are held off until the resets are released. A copy's domain that is never reset keeps them off.
  initial begin
    $assertoff(0, g_copy[0].dut);
    $assertoff(0, g_copy[1].dut);
    $assertoff(0, g_copy[2].dut);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 3'b111;
    axi_rst_n = 3'b111;
    $asserton(0, g_copy[0].dut);
`ifndef NETLIST
    $asserton(0, g_copy[1].dut);
    $assertoff(0, g_copy[1].dut.u_regs);
    $asserton(0, g_copy[2].dut.u_regs);
`endif

    // dm_ready is raised halfway, so that both settings of the output stage are seen.
    unknown_cycles = '{0, 0, 0};
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if (cycle == CHECK_CYCLES / 2) begin
        dm_ready = 1'b1;
      end
      for (int k = 0; k < 3; k++) begin
        if (copy_unknown(k)) begin
          if (unknown_cycles[k] == 0) begin
            $write("%s, cycle %0d after reset: dm_valid %b dm_start %b awready %b wready %b arready %b",
                   copy_name[k], cycle, dm_valid[k], dm_start[k], s_axi_awready[k], s_axi_wready[k],
                   s_axi_arready[k]);
            $display(" bvalid %b rvalid %b scan_out %b", s_axi_bvalid[k], s_axi_rvalid[k], scan_out[k]);
          end
          unknown_cycles[k]++;
        end
      end
      @(negedge clk);
    end

    total_unknown = 0;
    for (int k = 0; k < 3; k++) begin
      $display("%s: %0d of %0d cycles after reset with an unknown control output", copy_name[k], unknown_cycles[k],
               CHECK_CYCLES);
      total_unknown += unknown_cycles[k];
    end
    $display("CHECK %s: %0d cycles with an unknown control output after both resets, rst_n alone and %s: %s",
             CHECK_NAME, total_unknown, "axi_rst_n alone vs none", total_unknown == 0 ? "PASS" : "FAIL");
    if (total_unknown != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
