module pnc_axi_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  longint      cycle,               // clk edge count of the testbench
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic        bready_at_port,      // bready as the block samples it
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic        rready_at_port,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STUCK_CYCLES = 400;

  bit     jitter = 1;                      // random delays on every channel
  int     errors = 0;
  longint write_cycle;                     // clk edge of the last write's later handshake
  bit     write_taken;                     // the last write's address and data were both taken
  bit     cut;                             // axi_rst_n ended the last access before its response
  longint read_cycle;
  bit     write_busy = 0;
  bit     read_busy = 0;

  initial begin
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
    arvalid = 0;
    rready  = 0;
    awaddr  = 0;
    awprot  = 0;
    wdata   = 0;
    wstrb   = 0;
    araddr  = 0;
    arprot  = 0;
  end

  function automatic int pause();
    return jitter ? $urandom_range(0, 2) : 0;
  endfunction

  task automatic complain(string message);
    errors++;
    $display("BENCH ERROR axi: %s at cycle %0d", message, cycle);
  endtask

  // WRITE

  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input logic [3:0] strb, output logic [1:0] resp);
    int waited;
    longint address_cycle;
    longint data_cycle;
    bit address_taken;
    bit data_taken;
    while (write_busy)
      @(posedge axi_clk);
    write_busy = 1;
    cut = 0;

    fork
      begin : address_channel
        repeat (pause()) @(posedge axi_clk);
        awaddr  <= addr;
        awprot  <= 3'($urandom());
        awvalid <= 1;
        waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (awready !== 1'b1 && axi_rst_n !== 1'b0 && waited < STUCK_CYCLES);
        address_taken = awready === 1'b1;
        address_cycle = cycle;
        awvalid <= 0;
        awaddr  <= 12'($urandom());
      end
      begin : data_channel
        int data_waited;
        repeat (pause()) @(posedge axi_clk);
        wdata  <= data;
        wstrb  <= strb;
        wvalid <= 1;
        data_waited = 0;
        do begin
          @(posedge axi_clk);
          data_waited++;
        end while (wready !== 1'b1 && axi_rst_n !== 1'b0 && data_waited < STUCK_CYCLES);
        data_taken = wready === 1'b1;
        data_cycle = cycle;
        wvalid <= 0;
        wdata  <= $urandom();
      end
    join
    write_cycle = (address_cycle > data_cycle) ? address_cycle : data_cycle;
    write_taken = address_taken && data_taken;

    // A master in reset drops its requests and waits for no response
    if (!write_taken && axi_rst_n === 1'b0) begin
      cut = 1;
      resp = 2'bxx;
      write_busy = 0;
      return;
    end

    repeat (pause()) @(posedge axi_clk);
    bready <= 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (bvalid !== 1'b1 && axi_rst_n !== 1'b0 && waited < STUCK_CYCLES);
    resp = bresp;
    bready <= 0;
    if (bvalid !== 1'b1 && axi_rst_n === 1'b0) begin
      cut = 1;
      resp = 2'bxx;
    end else if (waited >= STUCK_CYCLES) begin
      complain($sformatf("write to %h got no response", addr));
    end
    write_busy = 0;
  endtask

  // READ

  task automatic read(input logic [11:0] addr, output logic [31:0] data,
                      output logic [1:0] resp);
    int waited;
    while (read_busy)
      @(posedge axi_clk);
    read_busy = 1;

    repeat (pause()) @(posedge axi_clk);
    araddr  <= addr;
    arprot  <= 3'($urandom());
    arvalid <= 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (arready !== 1'b1 && waited < STUCK_CYCLES);
    read_cycle = cycle;
    arvalid <= 0;
    araddr  <= 12'($urandom());

    repeat (pause()) @(posedge axi_clk);
    rready <= 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (rvalid !== 1'b1 && waited < STUCK_CYCLES);
    if (waited >= STUCK_CYCLES)
      complain($sformatf("read of %h got no data", addr));
    data = rdata;
    resp = rresp;
    rready <= 0;
    read_busy = 0;
  endtask

  // PROTOCOL MONITOR

  int   reset_edges = 0;
  logic held_bvalid;
  logic held_rvalid;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  always @(posedge axi_clk) begin
    // Outputs must be low from the second edge of the reset on
    if (reset_edges >= 2 && {awready, wready, bvalid, arready, rvalid} !== 5'b0)
      complain("ready or valid high in reset");

    if (reset_edges == 0 && axi_rst_n === 1'b1) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        complain("unknown ready or valid");
      if (held_bvalid === 1'b1 && (bvalid !== 1'b1 || bresp !== held_bresp))
        complain("write response changed before bready");
      if (held_rvalid === 1'b1 && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata))
        complain("read data changed before rready");
      if (bvalid === 1'b1 && $isunknown(bresp))
        complain("unknown bresp");
      if (rvalid === 1'b1 && $isunknown({rresp, rdata}))
        complain("unknown read data");
    end

    held_bvalid = (reset_edges == 0) && bvalid === 1'b1 && bready_at_port !== 1'b1;
    held_rvalid = (reset_edges == 0) && rvalid === 1'b1 && rready_at_port !== 1'b1;
    held_bresp  = bresp;
    held_rresp  = rresp;
    held_rdata  = rdata;
    reset_edges = (axi_rst_n === 1'b1) ? 0 : reset_edges + 1;
  end

endmodule
