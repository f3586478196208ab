module pnc_model_selftest;

  import pnc_model_pkg::*;
  import pnc_stimulus_pkg::*;

  int failures = 0;
  real worst_error = 0.0;
  real worst_uncorrected = 0.0;

  task automatic fail(string message);
    failures++;
    $display("SELFTEST MISMATCH %s", message);
  endtask

  // CORDIC TABLES

  task automatic check_tables();
    int expected;
    for (int i = 0; i < 16; i++) begin
      expected = int'($floor($atan(2.0 ** (-i)) * (2.0 ** 20) / (2.0 * PI) + 0.5));
      if (VECTOR_ANGLE[i] != expected)
        fail($sformatf("A_%0d is %0d, atan gives %0d", i, VECTOR_ANGLE[i], expected));
    end
    for (int i = 0; i < 12; i++) begin
      expected = int'($floor($atan(2.0 ** (-i)) * (2.0 ** 24) / (2.0 * PI) + 0.5));
      if (ROTATE_ANGLE[i] != expected)
        fail($sformatf("B_%0d is %0d, atan gives %0d", i, ROTATE_ANGLE[i], expected));
    end
  endtask

  // PATTERN LEGALITY

  task automatic check_patterns();
    int groups [5] = '{2, 2, 4, 4, 8};
    int size [5] = '{2, 4, 2, 4, 4};
    int minimum [5] = '{12, 12, 12, 24, 36};
    int position [8];

    for (int p = 0; p < 5; p++) begin
      if (minimum_alloc(groups[p], size[p]) != minimum[p])
        fail($sformatf("pattern %0dx%0d minimum M %0d", groups[p], size[p],
                       minimum_alloc(groups[p], size[p])));
      for (int alloc = minimum[p]; alloc <= 3072; alloc += 12) begin
        if (!pattern_fits(alloc, groups[p], size[p]))
          fail($sformatf("pattern %0dx%0d refused at M %0d", groups[p], size[p], alloc));
        group_positions(alloc, groups[p], size[p], position);
        if (position[0] + size[p] / 2 < 1)
          fail($sformatf("pattern %0dx%0d at M %0d reloads at sample 0", groups[p], size[p], alloc));
        for (int g = 0; g + 1 < groups[p]; g++)
          if (position[g + 1] - position[g] < 2)
            fail($sformatf("pattern %0dx%0d at M %0d distance below 2", groups[p], size[p], alloc));
      end
    end
    if (pattern_fits(12, 4, 4) || pattern_fits(24, 8, 4) || pattern_fits(3072, 8, 2))
      fail("an overlapping or unknown pattern was accepted");
  endtask

  // GOLD SEQUENCE

  // Plain form of the two recurrences, run from x(0) with Nc = 1600.
  function automatic void gold_by_recurrence(int c_init, output bit c [32]);
    bit x1 [1700];
    bit x2 [1700];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n + 31 < 1700; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < 32; n++)
      c[n] = x1[n + 1600] ^ x2[n + 1600];
  endfunction

  task automatic check_gold();
    int seeds [4] = '{32'h0, 32'h1, 32'h12345678, 32'h7fa003fe};
    string known [4] = '{"00000010000110100001001001111010",
                         "00000010100000110000001101110100",
                         "11010010111000011101111001111001",
                         "10110110101101100101000000011001"};
    bit fast [32];
    bit plain [32];
    pnc_number_t number;

    number.slot   = 3;
    number.symbol = 5;
    if (scrambling_init(number, 511) != 32'h7fa003fe)
      fail($sformatf("c_init %h", scrambling_init(number, 511)));

    for (int t = 0; t < 4; t++) begin
      gold_sequence(seeds[t], 32, fast);
      for (int n = 0; n < 32; n++)
        if (fast[n] != (known[t][n] == "1"))
          fail($sformatf("c(%0d) for c_init %h", n, seeds[t]));
    end
    for (int t = 0; t < 200; t++) begin
      seeds[0] = $urandom() & 32'h7fffffff;
      gold_sequence(seeds[0], 32, fast);
      gold_by_recurrence(seeds[0], plain);
      if (fast != plain)
        fail($sformatf("Gold sequence differs from the recurrence for c_init %h", seeds[0]));
    end
  endtask

  // VECTORING AND ROTATION

  task automatic check_cordics();
    real angle;
    real magnitude;
    real turned_i;
    real turned_q;
    real gain;
    int phi;
    int expected;
    int limit;
    int x;
    int y;

    gain = 1.0;
    for (int i = 0; i < 12; i++)
      gain = gain * $sqrt(1.0 + 2.0 ** (-2 * i));

    for (int t = 0; t < 2000; t++) begin
      angle     = uniform(-PI, PI);
      magnitude = uniform(8192.0, 262000.0);
      phi = vector_angle(int'(magnitude * $cos(angle)), int'(magnitude * $sin(angle)));
      expected = int'($floor((angle - PI / 4.0) / (2.0 * PI) * 65536.0 + 0.5)) & 16'hffff;
      // Truncated shifts cost a few units at small magnitudes
      limit = 3 + int'(32768.0 / magnitude);
      if (sign_extend(phi - expected, 16) > limit || sign_extend(phi - expected, 16) < -limit)
        fail($sformatf("vectoring angle %0d against %0d", phi, expected));

      turned_i = uniform(-32768.0, 32767.0);
      turned_q = uniform(-32768.0, 32767.0);
      phi      = $urandom() & 24'hffffff;
      rotate_sample(shortint'(int'(turned_i)), shortint'(int'(turned_q)), phi, x, y);
      angle    = -phi * 2.0 * PI / 16777216.0;
      turned_i = int'(turned_i);
      turned_q = int'(turned_q);
      if ((x - 4.0 * gain * (turned_i * $cos(angle) - turned_q * $sin(angle))) ** 2 +
          (y - 4.0 * gain * (turned_i * $sin(angle) + turned_q * $cos(angle))) ** 2 > 150.0 ** 2)
        fail($sformatf("rotation by %0d gives %0d %0d", phi, x, y));
    end
  endtask

  // NUMBERING

  task automatic check_numbering();
    pnc_number_t number;
    number.slot   = 79;
    number.symbol = 12;
    number = next_number(number, 14'b01_0000_0000_0101);
    if (number.slot != 0 || number.symbol != 0)
      fail($sformatf("after slot 79 symbol 12: %0d %0d", number.slot, number.symbol));
    number = next_number(number, 14'b01_0000_0000_0101);
    if (number.slot != 0 || number.symbol != 2)
      fail($sformatf("after slot 0 symbol 0: %0d %0d", number.slot, number.symbol));
    number = next_number(number, 14'b01_0000_0000_0101);
    if (number.slot != 0 || number.symbol != 12)
      fail($sformatf("after slot 0 symbol 2: %0d %0d", number.slot, number.symbol));
  endtask

  // RAMP REMOVAL

  // The four subarrays carry the same data under their own phase ramps. With
  // weights of 622 the output is their average, which must match the data.
  task automatic check_ramp_removal(int groups, int group_size, int alloc, real fraction);
    pnc_config_t cfg;
    pnc_number_t number;
    pnc_input_t samples [];
    pnc_output_t result [];
    pnc_estimate_t est;
    real data_i [];
    real data_q [];
    real phase [4];
    real step [4];
    real error;
    real drift;
    real centre;
    real truth;
    int phase_error;
    int slope_error;
    int slope_limit;
    bit saturated;
    string label;

    cfg.alloc      = alloc;
    cfg.groups     = groups;
    cfg.group_size = group_size;
    cfg.nid        = $urandom() & 10'h3ff;
    cfg.cover_code      = $urandom() & 3;
    cfg.symbol_map = 14'h3fff;
    cfg.weight     = '{622, 622, 622, 622};
    number.slot    = $urandom() % 80;
    number.symbol  = $urandom() % 14;
    label = $sformatf("%0dx%0d M %0d", groups, group_size, alloc);

    random_ramps(cfg, fraction, phase, step);
    synthetic_symbol(cfg, number, 8000.0, phase, step, 0.0, samples, data_i, data_q);
    process_symbol(samples, cfg, number, result, saturated);
    estimate_symbol(samples, cfg, number, est);

    if (saturated)
      fail({label, " saturated"});

    for (int n = 0; n < alloc; n++) begin
      error = $sqrt((result[n].i - data_i[n]) ** 2 + (result[n].q - data_q[n]) ** 2);
      if (error > worst_error)
        worst_error = error;
      if (error > 32.0)
        fail($sformatf("%s sample %0d off by %f", label, n, error));
    end

    // Phase and slope of every group against the ramp
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < groups; g++) begin
        centre = est.position[g] + (group_size - 1) / 2.0;
        truth  = (phase[s] + step[s] * centre) / (2.0 * PI) * 65536.0;
        phase_error = sign_extend(est.angle[s][g] - int'($floor(truth + 0.5)), 16);
        if (phase_error > 4 || phase_error < -4)
          fail($sformatf("%s subarray %0d group %0d phase off by %0d", label, s, g, phase_error));
        // Four units of phi over the distance, as a 24-bit slope
        slope_limit = 64 + 4 * 256 / ((g + 1 < groups) ? est.distance[g] : est.distance[g - 1]);
        slope_error = est.slope[s][g] - int'(step[s] / (2.0 * PI) * 16777216.0);
        if (slope_error > slope_limit || slope_error < -slope_limit)
          fail($sformatf("%s subarray %0d group %0d slope off by %0d", label, s, g, slope_error));
      end

    // The same data without correction must be far off, or the test shows nothing
    drift = 0.0;
    for (int n = 0; n < alloc; n++) begin
      error = 0.0;
      truth = 0.0;
      for (int s = 0; s < 4; s++) begin
        error += samples[n].i[s] / 4.0;
        truth += samples[n].q[s] / 4.0;
      end
      error = $sqrt((error - data_i[n]) ** 2 + (truth - data_q[n]) ** 2);
      if (error > drift)
        drift = error;
    end
    if (drift > worst_uncorrected)
      worst_uncorrected = drift;
  endtask

  // SATURATION

  task automatic check_saturation();
    int x [4] = '{300000, 300000, 300000, 300000};
    int y [4] = '{-300000, -300000, -300000, -300000};
    int weight [4] = '{4095, 4095, 4095, 4095};
    pnc_output_t result;
    bit saturated;
    result = combine(x, y, weight, saturated);
    if (!saturated || result.i != 32767 || result.q != -32768)
      fail($sformatf("saturation gives %0d %0d %0d", result.i, result.q, saturated));
    x = '{8191, 0, 0, 0};
    y = '{-8193, 0, 0, 0};
    weight = '{1, 0, 0, 0};
    result = combine(x, y, weight, saturated);
    if (saturated || result.i != 0 || result.q != -1)
      fail($sformatf("rounding gives %0d %0d", result.i, result.q));
    x = '{8192, 0, 0, 0};
    y = '{-8192, 0, 0, 0};
    result = combine(x, y, weight, saturated);
    if (result.i != 1 || result.q != 0)
      fail($sformatf("half up gives %0d %0d", result.i, result.q));
  endtask

  // RUN

  initial begin : run
    automatic int groups [5] = '{2, 2, 4, 4, 8};
    automatic int size [5] = '{2, 4, 2, 4, 4};
    automatic int minimum [5] = '{12, 12, 12, 24, 36};
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    check_tables();
    check_patterns();
    check_gold();
    check_cordics();
    check_numbering();
    check_saturation();
    for (int p = 0; p < 5; p++) begin
      check_ramp_removal(groups[p], size[p], minimum[p], 0.8);
      check_ramp_removal(groups[p], size[p], 3072, 0.8);
      for (int t = 0; t < 4; t++)
        check_ramp_removal(groups[p], size[p], 12 * (1 + $urandom() % 256), 0.9);
    end

    $display("worst combined error %0.2f LSB at amplitude 8000", worst_error);
    $display("worst error without correction %0.2f LSB", worst_uncorrected);
    if (worst_uncorrected < 1000.0)
      fail("no ramp was large enough to matter");
    if (failures == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL %0d mismatches", failures);
    $finish;
  end

endmodule
