package pnc_model_pkg;

  // TYPES

  typedef struct {
    shortint i [4];
    shortint q [4];
  } pnc_input_t;

  typedef struct {
    shortint i;
    shortint q;
  } pnc_output_t;

  typedef struct {
    int alloc;                   // M
    int groups;                  // G, 0 for an illegal code
    int group_size;              // N
    int nid;                     // scrambling identity, 10 bits
    int cover_code;              // q, 2 bits
    int symbol_map;              // 14 bits
    int weight [4];              // 12 bits unsigned
  } pnc_config_t;

  typedef struct {
    int slot;
    int symbol;
  } pnc_number_t;

  typedef struct {
    int position [8];            // p_g
    int distance [8];            // D_g
    int angle [4][8];            // phi_g, 16-bit binary angle
    int slope [4][8];            // slope_g, 24-bit signed
    int start [4];               // theta_0
  } pnc_estimate_t;

  // STATUS BITS

  localparam int STATUS_OVERFLOW  = 0;
  localparam int STATUS_DROPPED   = 1;
  localparam int STATUS_REFUSED   = 2;
  localparam int STATUS_SATURATED = 3;
  localparam int STATUS_LENGTH    = 4;

  // CORDIC ANGLE TABLES

  localparam int VECTOR_ANGLE [16] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  localparam int ROTATE_ANGLE [12] = '{
    2097152, 1238021, 654136, 332050, 166669, 83416,
    41718, 20860, 10430, 5215, 2608, 1304
  };

  // FIXED WIDTHS

  function automatic longint sign_extend_long(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1)))
      field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic int sign_extend(longint value, int bits);
    return int'(sign_extend_long(value, bits));
  endfunction

  function automatic int wrap_unsigned(longint value, int bits);
    return int'(value & ((64'sd1 <<< bits) - 1));
  endfunction

  // REGISTER FIELDS

  function automatic pnc_config_t config_from_registers(
      int alloc_reg, int ptrs_reg, int scram_reg, int map_reg,
      int weight0_reg, int weight1_reg, int weight2_reg, int weight3_reg);
    pnc_config_t cfg;
    cfg.alloc      = alloc_reg & 12'hfff;
    cfg.group_size = ptrs_reg[4] ? 4 : 2;
    case (ptrs_reg & 3)
      0: cfg.groups = 2;
      1: cfg.groups = 4;
      2: cfg.groups = 8;
      default: cfg.groups = 0;
    endcase
    cfg.nid        = scram_reg & 10'h3ff;
    cfg.cover_code = (scram_reg >> 16) & 3;
    cfg.symbol_map = map_reg & 14'h3fff;
    cfg.weight[0]  = weight0_reg & 12'hfff;
    cfg.weight[1]  = weight1_reg & 12'hfff;
    cfg.weight[2]  = weight2_reg & 12'hfff;
    cfg.weight[3]  = weight3_reg & 12'hfff;
    return cfg;
  endfunction

  function automatic int ptrs_register(int groups, int group_size);
    int code;
    case (groups)
      2: code = 0;
      4: code = 1;
      8: code = 2;
      default: code = 3;
    endcase
    return code | ((group_size == 4) ? 32'h10 : 0);
  endfunction

  // PTRS POSITIONS

  function automatic bit pattern_known(int groups, int group_size);
    return (groups == 2 && group_size == 2) || (groups == 2 && group_size == 4) ||
           (groups == 4 && group_size == 2) || (groups == 4 && group_size == 4) ||
           (groups == 8 && group_size == 4);
  endfunction

  function automatic void group_positions(int alloc, int groups, int group_size,
                                          output int position [8]);
    position = '{default: 0};
    for (int g = 0; g < groups; g++) begin
      if (groups == 2 && group_size == 2)
        position[g] = (2 * g + 1) * (alloc / 4) - 1;
      else if (groups == 2 && group_size == 4)
        position[g] = (g == 0) ? 0 : alloc - 4;
      else if (groups == 4 && group_size == 2)
        position[g] = (2 * g + 1) * (alloc / 8) - 1;
      else if (groups == 4 && group_size == 4)
        position[g] = (g == 0) ? 0 :
                      (g == 3) ? 4 * (alloc / 4) - 4 :
                                 g * (alloc / 4) + alloc / 8 - 2;
      else if (groups == 8 && group_size == 4)
        position[g] = (g == 0) ? 0 :
                      (g == 7) ? 8 * (alloc / 8) - 4 :
                                 g * (alloc / 8) + alloc / 16 - 2;
    end
  endfunction

  // Groups must lie inside the allocation, in order and without overlap.
  function automatic bit pattern_fits(int alloc, int groups, int group_size);
    int position [8];
    if (!pattern_known(groups, group_size))
      return 0;
    group_positions(alloc, groups, group_size, position);
    if (position[0] < 0 || position[groups - 1] + group_size > alloc)
      return 0;
    for (int g = 0; g + 1 < groups; g++)
      if (position[g + 1] < position[g] + group_size)
        return 0;
    return 1;
  endfunction

  function automatic bit set_legal(pnc_config_t cfg);
    if (cfg.alloc < 12 || cfg.alloc > 3072 || cfg.alloc % 12 != 0)
      return 0;
    if (cfg.symbol_map == 0)
      return 0;
    return pattern_fits(cfg.alloc, cfg.groups, cfg.group_size);
  endfunction

  function automatic int minimum_alloc(int groups, int group_size);
    for (int alloc = 12; alloc <= 3072; alloc += 12)
      if (pattern_fits(alloc, groups, group_size))
        return alloc;
    return 0;
  endfunction

  // GOLD SEQUENCE

  function automatic int scrambling_init(pnc_number_t number, int nid);
    longint value;
    value = (64'sd1 << 17) * (14 * number.slot + number.symbol + 1) * (2 * nid + 1) + 2 * nid;
    return int'(value % (64'sd1 << 31));
  endfunction

  // Both registers run Nc = 1600 steps before c(0) is taken.
  function automatic void gold_sequence(int c_init, int length, output bit c [32]);
    bit [30:0] x1;
    bit [30:0] x2;
    bit feedback1;
    bit feedback2;
    x1 = 31'd1;
    x2 = 31'(c_init);
    c = '{default: 0};
    for (int n = 0; n < 1600 + length; n++) begin
      if (n >= 1600)
        c[n - 1600] = x1[0] ^ x2[0];
      feedback1 = x1[3] ^ x1[0];
      feedback2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
      x1 = {feedback1, x1[30:1]};
      x2 = {feedback2, x2[30:1]};
    end
  endfunction

  // REFERENCE SIGNS

  function automatic int cover_sign(int cover_code, int group_size, int index);
    int sign;
    sign = 1;
    if ((cover_code & 1) && (index & 1))
      sign = -sign;
    if (group_size == 4 && (cover_code & 2) && (index & 2))
      sign = -sign;
    return sign;
  endfunction

  // CORRELATION

  function automatic void correlate_group(pnc_input_t samples [], pnc_config_t cfg,
                                          int position [8], bit c [32], int g, int s,
                                          output int sum_x, output int sum_y);
    int i_part;
    int q_part;
    int swap;
    int index;
    sum_x = 0;
    sum_y = 0;
    for (int k = 0; k < cfg.group_size; k++) begin
      index  = cfg.group_size * g + k;
      i_part = samples[position[g] + k].i[s];
      q_part = samples[position[g] + k].q[s];
      if (index & 1) begin
        swap   = i_part;
        i_part = q_part;
        q_part = -swap;
      end
      if (cover_sign(cfg.cover_code, cfg.group_size, k) * (c[index] ? -1 : 1) < 0) begin
        i_part = -i_part;
        q_part = -q_part;
      end
      sum_x += i_part;
      sum_y += q_part;
    end
    sum_x = sign_extend(sum_x, 19);
    sum_y = sign_extend(sum_y, 19);
  endfunction

  // VECTORING CORDIC

  function automatic int vector_angle(int sum_x, int sum_y);
    int x;
    int y;
    int z;
    int x_next;
    x = sign_extend(sum_x, 20);
    y = sign_extend(sum_y, 20);
    z = -(1 << 17);

    if (x < 0 && y >= 0) begin
      x_next = y;
      y      = -x;
      x      = x_next;
      z      = z + (1 << 18);
    end else if (x < 0 && y < 0) begin
      x_next = -y;
      y      = x;
      x      = x_next;
      z      = z - (1 << 18);
    end

    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + VECTOR_ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - VECTOR_ANGLE[i];
      end
      x = sign_extend(x_next, 20);
      y = sign_extend(y, 20);
      z = sign_extend(z, 20);
    end

    return wrap_unsigned((z + 8) >>> 4, 16);
  endfunction

  // RECIPROCAL AND SLOPE

  function automatic int reciprocal(int distance);
    return ((1 << 21) + distance) / (2 * distance);
  endfunction

  function automatic int segment_slope(int angle, int next_angle, int distance);
    longint step;
    longint product;
    step    = sign_extend(next_angle - angle, 16);
    product = step * reciprocal(distance);
    return sign_extend((product + (1 << 11)) >>> 12, 24);
  endfunction

  function automatic int start_phase(int angle, int slope, int position, int group_size);
    longint offset;
    offset = (longint'(slope) * (2 * position + group_size - 1)) >>> 1;
    return wrap_unsigned(longint'(angle) * 256 - offset, 24);
  endfunction

  function automatic int reload_phase(int angle, int slope);
    return wrap_unsigned(longint'(angle) * 256 + (slope >>> 1), 24);
  endfunction

  // ESTIMATES OF ONE SUBARRAY

  function automatic void estimate_subarray(pnc_input_t samples [], pnc_config_t cfg,
                                            int position [8], bit c [32], int s,
                                            output int angle [8], output int slope [8]);
    int sum_x;
    int sum_y;
    angle = '{default: 0};
    slope = '{default: 0};
    for (int g = 0; g < cfg.groups; g++) begin
      correlate_group(samples, cfg, position, c, g, s, sum_x, sum_y);
      angle[g] = vector_angle(sum_x, sum_y);
    end
    for (int g = 0; g + 1 < cfg.groups; g++)
      slope[g] = segment_slope(angle[g], angle[g + 1], position[g + 1] - position[g]);
    slope[cfg.groups - 1] = slope[cfg.groups - 2];
  endfunction

  // RAMP

  function automatic void ramp_phases(pnc_config_t cfg, int position [8], int angle [8],
                                      int slope [8], output int theta []);
    int in_use;
    int reload;
    theta  = new[cfg.alloc];
    in_use = slope[0];
    theta[0] = start_phase(angle[0], slope[0], position[0], cfg.group_size);
    for (int n = 1; n < cfg.alloc; n++) begin
      reload = -1;
      for (int g = 0; g < cfg.groups; g++)
        if (n == position[g] + cfg.group_size / 2)
          reload = g;
      if (reload >= 0) begin
        theta[n] = reload_phase(angle[reload], slope[reload]);
        in_use   = slope[reload];
      end else begin
        theta[n] = wrap_unsigned(longint'(theta[n - 1]) + in_use, 24);
      end
    end
  endfunction

  // ROTATION CORDIC

  function automatic void rotate_sample(shortint i_in, shortint q_in, int theta,
                                        output int x, output int y);
    int alpha;
    int turn;
    int quadrant;
    int z;
    int x_next;
    alpha    = wrap_unsigned(-longint'(theta), 24);
    turn     = wrap_unsigned(longint'(alpha) + (1 << 21), 24);
    quadrant = turn >> 22;
    z        = (turn & ((1 << 22) - 1)) - (1 << 21);
    x        = sign_extend(int'(i_in) * 4, 20);
    y        = sign_extend(int'(q_in) * 4, 20);

    case (quadrant)
      1: begin x_next = -y; y = x;  x = x_next; end
      2: begin x = -x;      y = -y;             end
      3: begin x_next = y;  y = -x; x = x_next; end
      default: ;
    endcase
    x = sign_extend(x, 20);
    y = sign_extend(y, 20);

    for (int i = 0; i < 12; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - ROTATE_ANGLE[i];
      end else begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + ROTATE_ANGLE[i];
      end
      x = sign_extend(x_next, 20);
      y = sign_extend(y, 20);
    end
  endfunction

  // COMBINING AND ROUNDING

  function automatic shortint round_saturate(longint sum, output bit saturated);
    longint rounded;
    rounded   = (sign_extend_long(sum, 34) + (64'sd1 <<< 13)) >>> 14;
    saturated = 0;
    if (rounded > 32767) begin
      rounded   = 32767;
      saturated = 1;
    end else if (rounded < -32768) begin
      rounded   = -32768;
      saturated = 1;
    end
    return shortint'(rounded);
  endfunction

  function automatic pnc_output_t combine(int x [4], int y [4], int weight [4],
                                          output bit saturated);
    pnc_output_t result;
    longint sum_i;
    longint sum_q;
    bit clip_i;
    bit clip_q;
    sum_i = 0;
    sum_q = 0;
    for (int s = 0; s < 4; s++) begin
      sum_i += longint'(x[s]) * weight[s];
      sum_q += longint'(y[s]) * weight[s];
    end
    result.i  = round_saturate(sum_i, clip_i);
    result.q  = round_saturate(sum_q, clip_q);
    saturated = clip_i | clip_q;
    return result;
  endfunction

  // SYMBOL NUMBERING

  function automatic pnc_number_t next_number(pnc_number_t number, int symbol_map);
    pnc_number_t next;
    next = number;
    if (symbol_map == 0)
      return next;
    for (int l = number.symbol + 1; l < 14; l++)
      if (symbol_map[l]) begin
        next.symbol = l;
        return next;
      end
    next.slot = (number.slot + 1) % 80;
    for (int l = 0; l < 14; l++)
      if (symbol_map[l]) begin
        next.symbol = l;
        break;
      end
    return next;
  endfunction

  // WHOLE SYMBOL

  function automatic void estimate_symbol(pnc_input_t samples [], pnc_config_t cfg,
                                          pnc_number_t number, output pnc_estimate_t est);
    bit c [32];
    int angle [8];
    int slope [8];
    int position [8];
    group_positions(cfg.alloc, cfg.groups, cfg.group_size, position);
    gold_sequence(scrambling_init(number, cfg.nid), 32, c);
    est.position = position;
    est.distance = '{default: 0};
    for (int g = 0; g + 1 < cfg.groups; g++)
      est.distance[g] = position[g + 1] - position[g];
    for (int s = 0; s < 4; s++) begin
      estimate_subarray(samples, cfg, position, c, s, angle, slope);
      est.angle[s] = angle;
      est.slope[s] = slope;
      est.start[s] = start_phase(angle[0], slope[0], position[0], cfg.group_size);
    end
  endfunction

  // Samples must hold exactly M entries, and the set must be legal.
  function automatic void process_symbol(pnc_input_t samples [], pnc_config_t cfg,
                                         pnc_number_t number, output pnc_output_t result [],
                                         output bit saturated);
    pnc_estimate_t est;
    int theta [4][];
    int x [4];
    int y [4];
    bit clip;

    estimate_symbol(samples, cfg, number, est);
    for (int s = 0; s < 4; s++)
      ramp_phases(cfg, est.position, est.angle[s], est.slope[s], theta[s]);

    result    = new[cfg.alloc];
    saturated = 0;
    for (int n = 0; n < cfg.alloc; n++) begin
      for (int s = 0; s < 4; s++)
        rotate_sample(samples[n].i[s], samples[n].q[s], theta[s][n], x[s], y[s]);
      result[n] = combine(x, y, cfg.weight, clip);
      saturated |= clip;
    end
  endfunction

endpackage
