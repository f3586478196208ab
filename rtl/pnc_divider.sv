// Reciprocal of a PTRS group distance, two quotient bits a cycle.
module pnc_divider (
  input  logic        clk,
  input  logic        start,
  input  logic [11:0] divisor,
  output logic [19:0] reciprocal,
  output logic        done
);

  // The dividend 2^21 + D has binary 10 in its top two bits, which is below
  // every legal 2D, so it seeds the remainder and the low twenty bits give
  // the twenty quotient bits.

  // STATE
  logic [11:0] divisor_held;    // D
  logic [13:0] divisor_triple;  // 3D
  logic [12:0] remainder;
  logic [3:0]  step;
  logic        busy;

  // QUOTIENT DIGIT
  logic [14:0] partial;
  logic [15:0] less_once;
  logic [15:0] less_twice;
  logic [15:0] less_thrice;
  logic [1:0]  digit;
  logic [14:0] next_remainder;

  assign partial = {remainder, reciprocal[19:18]};
  assign less_once = {1'b0, partial} - 16'({divisor_held, 1'b0});
  assign less_twice = {1'b0, partial} - 16'({divisor_held, 2'b00});
  assign less_thrice = {1'b0, partial} - 16'({divisor_triple, 1'b0});

  always_comb begin
    if (!less_thrice[15]) begin
      digit = 2'd3;
      next_remainder = less_thrice[14:0];
    end else if (!less_twice[15]) begin
      digit = 2'd2;
      next_remainder = less_twice[14:0];
    end else if (!less_once[15]) begin
      digit = 2'd1;
      next_remainder = less_once[14:0];
    end else begin
      digit = 2'd0;
      next_remainder = partial;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (start) begin
      step <= 4'd0;
      busy <= 1'b1;
    end else if (busy) begin
      step <= step + 4'd1;
      busy <= step != 4'd9;
    end
  end

  assign done = ~busy;

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      divisor_triple <= 14'({divisor, 1'b0}) + 14'(divisor);
    end
  end

  // The quotient shifts in at the bottom of the register that still holds
  // the unused dividend bits.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 13'd2;
      reciprocal <= 20'(divisor);
    end else if (busy) begin
      remainder <= next_remainder[12:0];
      reciprocal <= {reciprocal[17:0], digit};
    end
  end

endmodule
