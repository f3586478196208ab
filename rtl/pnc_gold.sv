// Gold sequence c(0) to c(31) of one symbol.
module pnc_gold (
  input  logic        clk,
  input  logic        start,
  input  logic [6:0]  slot,
  input  logic [3:0]  symbol,
  input  logic [9:0]  nid,
  output logic [31:0] sequence_bits,
  output logic        ready
);

  localparam int LATENCY = 4;
  localparam int ADVANCE = 1600;

  // x2 rows after the advance: bit k of row m is the weight of c_init[k] in x2(ADVANCE + m)
  function automatic logic [31:0][30:0] x2_rows();
    logic [30:0][30:0] state;
    logic [31:0][30:0] rows;
    logic [30:0] feedback;
    for (int k = 0; k < 31; k++) begin
      state[k] = 31'(1) << k;
    end
    for (int n = 0; n < ADVANCE + 1; n++) begin
      if (n == ADVANCE) begin
        for (int k = 0; k < 31; k++) begin
          rows[k] = state[k];
        end
      end
      feedback = state[0] ^ state[1] ^ state[2] ^ state[3];
      for (int k = 0; k < 30; k++) begin
        state[k] = state[k + 1];
      end
      state[30] = feedback;
    end
    rows[31] = state[30];
    return rows;
  endfunction

  // x1 starts from x1(0) = 1 and zeros, so its part is a constant
  function automatic logic [31:0] x1_bits();
    logic [30:0] state;
    logic [31:0] bits;
    logic feedback;
    state = 31'd1;
    bits = '0;
    for (int n = 0; n < ADVANCE + 32; n++) begin
      if (n >= ADVANCE) begin
        bits[n - ADVANCE] = state[0];
      end
      feedback = state[0] ^ state[3];
      state = {feedback, state[30:1]};
    end
    return bits;
  endfunction

  localparam logic [31:0][30:0] X2_ROWS = x2_rows();
  localparam logic [31:0] X1_BITS = x1_bits();

  // VALID CHAIN
  logic [LATENCY-2:0] stage_valid;

  always_ff @(posedge clk) begin
    stage_valid <= {stage_valid[LATENCY-3:0], start};
  end

  always_ff @(posedge clk) begin
    ready <= (ready | stage_valid[LATENCY-2]) & ~start & ~|stage_valid[LATENCY-3:0];
  end

  // SYMBOL FACTOR AND IDENTITY
  logic [10:0] symbol_factor;   // 14 n_slot + l + 1
  logic [9:0]  stage1_nid;

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_factor <= 11'({slot, 4'd0}) - 11'({slot, 1'b0}) + 11'(symbol) + 11'd1;
      stage1_nid <= nid;
    end
  end

  // PRODUCT HALVES
  // Only the low 14 bits of the product reach c_init, so both halves are cut there.
  logic [10:0] identity_factor;
  logic [13:0] product_low;
  logic [7:0]  product_high;
  logic [9:0]  stage2_nid;

  assign identity_factor = {stage1_nid, 1'b1};

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      product_low <= 14'(symbol_factor) * 14'(identity_factor[5:0]);
      product_high <= 8'(symbol_factor) * 8'(identity_factor[10:6]);
      stage2_nid <= stage1_nid;
    end
  end

  // C_INIT
  // c_init is the product above bit 17 and 2 N_ID below it, so only the
  // variable fields are held.
  logic [13:0] product;
  logic [9:0]  stage3_nid;
  logic [30:0] c_init;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      product <= product_low + {product_high, 6'd0};
      stage3_nid <= stage2_nid;
    end
  end

  assign c_init = {product, 6'd0, stage3_nid, 1'b0};

  // ADVANCE AND OUTPUT
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int m = 0; m < 32; m++) begin
        sequence_bits[m] <= X1_BITS[m] ^ (^(c_init & X2_ROWS[m]));
      end
    end
  end

endmodule
