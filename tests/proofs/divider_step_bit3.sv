module divider_step_bit3_miter (
  input logic        clk,
  input logic        start,
  input logic [11:0] divisor
);

  // VARIANTS
  logic [19:0] expected_reciprocal;
  logic [19:0] mutated_reciprocal;
  logic        expected_done;
  logic        mutated_done;

  pnc_divider reference (
    .clk       (clk),
    .start     (start),
    .divisor   (divisor),
    .reciprocal(expected_reciprocal),
    .done      (expected_done)
  );

  pnc_divider_mutant mutant (
    .clk       (clk),
    .start     (start),
    .divisor   (divisor),
    .reciprocal(mutated_reciprocal),
    .done      (mutated_done)
  );

  // CLAIM
  always_comb begin
    reciprocal_equal: assert (mutated_reciprocal == expected_reciprocal);
    done_equal: assert (mutated_done == expected_done);
  end

  // REGISTERS PAIRED
  always_comb begin
    paired_busy: assert (mutant.busy == reference.busy);
    paired_remainder: assert (mutant.remainder == reference.remainder);
    paired_divisor_held: assert (mutant.divisor_held == reference.divisor_held);
    paired_divisor_triple: assert (mutant.divisor_triple == reference.divisor_triple);
  end

  // STEP COUNTERS
  // While busy, the mutant's count is the reference's with bit 3 flipped on
  // even values (8, 1, 10, 3, 12, 5, 14, 7, 0, 9 against 0 to 9), so both end
  // on 9 after ten steps. While idle, the count is not read.
  always_comb begin
    step_in_range: assert (!reference.busy || reference.step <= 4'd9);
    step_mapped: assert (!reference.busy
                         || mutant.step == (reference.step ^ {!reference.step[0], 3'b000}));
  end

  // REACHED
  always_comb begin
    division_ends: cover (reference.busy && reference.step == 4'd9 && !start);
  end

endmodule
