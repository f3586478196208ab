// AXI4-Lite register block with the shadow set, commit and status access.
module pnc_regs (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             scan_en,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic [2:0]       s_axi_awprot,       // ignored
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  input  logic [2:0]       s_axi_arprot,       // ignored
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic             enable,
  output logic [11:0]      shadow_alloc,
  output logic [1:0]       shadow_groups,
  output logic             shadow_samples,
  output logic [9:0]       shadow_nid,
  output logic [1:0]       shadow_cover,
  output logic [13:0]      shadow_map,
  output logic [3:0][11:0] shadow_weight,
  output logic             commit_request,
  output logic             symnum_write,
  output logic [6:0]       symnum_slot,
  output logic [3:0]       symnum_symbol,
  output logic [4:0]       status_clear,

  input  logic             commit_taken,
  input  logic             core_in_reset,
  input  logic [6:0]       core_slot,
  input  logic [3:0]       core_symbol,
  input  logic             core_number_valid,
  input  logic [4:0]       core_status
);

  localparam logic [9:0] WORD_CTRL    = 10'h000;
  localparam logic [9:0] WORD_COMMIT  = 10'h001;
  localparam logic [9:0] WORD_ALLOC   = 10'h002;
  localparam logic [9:0] WORD_PTRS    = 10'h003;
  localparam logic [9:0] WORD_SCRAM   = 10'h004;
  localparam logic [9:0] WORD_SYMMAP  = 10'h005;
  localparam logic [9:0] WORD_SYMNUM  = 10'h006;
  localparam logic [9:0] WORD_WEIGHT0 = 10'h008;
  localparam logic [9:0] WORD_WEIGHT1 = 10'h009;
  localparam logic [9:0] WORD_WEIGHT2 = 10'h00A;
  localparam logic [9:0] WORD_WEIGHT3 = 10'h00B;
  localparam logic [9:0] WORD_STATUS  = 10'h00C;

  logic        axi_rst;
  logic        write_address_valid;
  logic [9:0]  write_word;
  logic        write_data_valid;
  logic [17:0] write_data;                 // no register has a field above bit 17
  logic [2:0]  write_strobe;
  logic        read_address_valid;
  logic [9:0]  read_word;

  logic        busy;                       // one access at a time
  logic        pending;
  logic        start_write;
  logic        start_read;
  logic [13:0] write_mask;
  logic        write_to_shadow;
  logic        write_refused;
  logic        shadow_load;
  logic        shadow_clk;
  logic [31:0] read_value;
  logic        read_refused;
  logic        read_clk;
  logic [17:0] read_bits;                  // bits 31, 17:16 and 14:0
  logic        write_error;                // SLVERR when set, else OKAY
  logic        read_error;

  // RESET AND PORT REGISTERS
  always_ff @(posedge axi_clk) begin
    axi_rst <= ~axi_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    write_address_valid <= s_axi_awvalid;
    write_word <= s_axi_awaddr[11:2];
    write_data_valid <= s_axi_wvalid;
    write_data <= s_axi_wdata[17:0];
    write_strobe <= s_axi_wstrb[2:0];
    read_address_valid <= s_axi_arvalid;
    read_word <= s_axi_araddr[11:2];
  end

  // ACCESS SELECTION
  // A request is decoded from the port registers one cycle before its
  // handshake. The master must hold valid and payload until then, and the
  // copies taken in the handshake cycle are stale, which the response phase
  // covers before the block is idle again.
  assign start_write = ~axi_rst & ~busy & write_address_valid & write_data_valid;
  assign start_read = ~axi_rst & ~busy & read_address_valid & ~(write_address_valid & write_data_valid);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      busy <= 1'b0;
    end else if (start_write | start_read) begin
      busy <= 1'b1;
    end else if (~s_axi_awready & ~s_axi_arready & ~s_axi_bvalid & ~s_axi_rvalid) begin
      busy <= 1'b0;
    end
  end

  // HANDSHAKES
  // bvalid and rvalid must fall in the cycle of their handshake, so bready
  // and rready reach these two flops through one gate and have no port
  // register of their own.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= start_write;
      s_axi_wready <= start_write;
      s_axi_arready <= start_read;
      s_axi_bvalid <= (s_axi_bvalid & ~s_axi_bready) | s_axi_awready;
      s_axi_rvalid <= (s_axi_rvalid & ~s_axi_rready) | s_axi_arready;
    end
  end

  // WRITE DECODE
  assign write_mask = {{6{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    write_to_shadow = 1'b0;
    write_refused = 1'b0;
    case (write_word)
      WORD_CTRL: begin
      end
      WORD_COMMIT: begin
        write_refused = pending;
      end
      WORD_ALLOC, WORD_PTRS, WORD_SCRAM, WORD_SYMMAP, WORD_WEIGHT0, WORD_WEIGHT1, WORD_WEIGHT2, WORD_WEIGHT3: begin
        write_to_shadow = 1'b1;
        write_refused = pending;
      end
      WORD_SYMNUM, WORD_STATUS: begin
        write_refused = core_in_reset;
      end
      default: begin
        write_refused = 1'b1;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (start_write) begin
      write_error <= write_refused;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // DIRECT REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      enable <= 1'b0;
    end else if (start_write & write_word == WORD_CTRL & write_strobe[0]) begin
      enable <= write_data[0];
    end
  end

  // PENDING is the commit request. A refused write never reaches it, so
  // setting and clearing cannot meet in one cycle.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      pending <= 1'b0;
    end else if (pending & commit_taken) begin
      pending <= 1'b0;
    end else if (start_write & ~write_refused & write_word == WORD_COMMIT & write_strobe[0] & write_data[0]) begin
      pending <= 1'b1;
    end
  end

  assign commit_request = pending;

  // SHADOW SET
  assign shadow_load = start_write & write_to_shadow & ~write_refused;

  pnc_clock_gate u_shadow_gate (
    .clk      (axi_clk),
    .enable   (shadow_load | axi_rst),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (axi_rst) begin
      shadow_alloc <= '0;
      shadow_groups <= '0;
      shadow_samples <= 1'b0;
      shadow_nid <= '0;
      shadow_cover <= '0;
      shadow_map <= '0;
      shadow_weight <= '0;
    end else begin
      case (write_word)
        WORD_ALLOC: begin
          shadow_alloc <= (shadow_alloc & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
        end
        WORD_PTRS: begin
          if (write_strobe[0]) begin
            shadow_groups <= write_data[1:0];
            shadow_samples <= write_data[4];
          end
        end
        WORD_SCRAM: begin
          shadow_nid <= (shadow_nid & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
          if (write_strobe[2]) begin
            shadow_cover <= write_data[17:16];
          end
        end
        WORD_SYMMAP: begin
          shadow_map <= (shadow_map & ~write_mask[13:0]) | (write_data[13:0] & write_mask[13:0]);
        end
        WORD_WEIGHT0, WORD_WEIGHT1, WORD_WEIGHT2, WORD_WEIGHT3: begin
          shadow_weight[write_word[1:0]] <= (shadow_weight[write_word[1:0]] & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // CORE REQUESTS
  // Both are levels of exactly one axi_clk cycle, which the core sees in two
  // clk cycles and acts on in the first.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      symnum_write <= 1'b0;
      status_clear <= '0;
    end else begin
      symnum_write <= start_write & ~write_refused & write_word == WORD_SYMNUM & (write_strobe[0] | write_strobe[1]);
      status_clear <= (start_write & ~write_refused & write_word == WORD_STATUS & write_strobe[0]) ? write_data[4:0] : '0;
    end
  end

  // A byte whose strobe is low keeps the core's current number.
  always_ff @(posedge axi_clk) begin
    if (start_write & write_word == WORD_SYMNUM) begin
      symnum_slot <= write_strobe[1] ? write_data[14:8] : core_slot;
      symnum_symbol <= write_strobe[0] ? write_data[3:0] : core_symbol;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    read_refused = 1'b0;
    case (read_word)
      WORD_CTRL: begin
        read_value[0] = enable;
      end
      WORD_COMMIT: begin
        read_value[0] = pending;
      end
      WORD_ALLOC: begin
        read_value[11:0] = shadow_alloc;
      end
      WORD_PTRS: begin
        read_value[1:0] = shadow_groups;
        read_value[4] = shadow_samples;
      end
      WORD_SCRAM: begin
        read_value[9:0] = shadow_nid;
        read_value[17:16] = shadow_cover;
      end
      WORD_SYMMAP: begin
        read_value[13:0] = shadow_map;
      end
      WORD_SYMNUM: begin
        if (~core_in_reset) begin
          read_value[3:0] = core_symbol;
          read_value[14:8] = core_slot;
          read_value[31] = core_number_valid;
        end
      end
      WORD_WEIGHT0, WORD_WEIGHT1, WORD_WEIGHT2, WORD_WEIGHT3: begin
        read_value[11:0] = shadow_weight[read_word[1:0]];
      end
      WORD_STATUS: begin
        if (~core_in_reset) begin
          read_value[4:0] = core_status;
        end
      end
      default: begin
        read_refused = 1'b1;
      end
    endcase
  end

  pnc_clock_gate u_read_gate (
    .clk      (axi_clk),
    .enable   (start_read),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  // Bits 30:18 and 15 read as zero at every address, so they have no flop.
  always_ff @(posedge read_clk) begin
    read_bits <= {read_value[31], read_value[17:16], read_value[14:0]};
    read_error <= read_refused;
  end

  assign s_axi_rdata = {read_bits[17], 13'b0, read_bits[16:15], 1'b0, read_bits[14:0]};

  assign s_axi_rresp = {read_error, 1'b0};

  // MASTER RULES RELIED ON
  // Valid and payload must hold from the cycle the request was decoded
  // until its handshake.
  assert property (@(posedge axi_clk) disable iff (axi_rst || !axi_rst_n) !s_axi_awready || (s_axi_awvalid && s_axi_wvalid));
  assert property (@(posedge axi_clk) disable iff (axi_rst || !axi_rst_n) !s_axi_awready || (s_axi_awaddr == $past(s_axi_awaddr, 2) && s_axi_wdata == $past(s_axi_wdata, 2) && s_axi_wstrb == $past(s_axi_wstrb, 2)));
  assert property (@(posedge axi_clk) disable iff (axi_rst || !axi_rst_n) !s_axi_arready || (s_axi_arvalid && s_axi_araddr == $past(s_axi_araddr, 2)));

endmodule
