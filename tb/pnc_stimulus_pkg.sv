package pnc_stimulus_pkg;

  import pnc_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  function automatic shortint clip16(real value);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return shortint'(rounded);
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * ($urandom() / 4294967296.0);
  endfunction

  // Index of the PTRS sample at n, or -1 for a data sample.
  function automatic int ptrs_index(pnc_config_t cfg, int position [8], int n);
    for (int g = 0; g < cfg.groups; g++)
      if (n >= position[g] && n < position[g] + cfg.group_size)
        return cfg.group_size * g + n - position[g];
    return -1;
  endfunction

  // QPSK data with the pi/2-BPSK reference at the PTRS positions. Subarray s
  // sees the symbol turned by phase[s] + step[s] * n radians.
  function automatic void synthetic_symbol(pnc_config_t cfg, pnc_number_t number,
                                           real amplitude, real phase [4], real step [4],
                                           real noise, output pnc_input_t samples [],
                                           output real data_i [], output real data_q []);
    bit c [32];
    int position [8];
    int index;
    int k;
    real sign;
    real turn_i;
    real turn_q;
    real angle;

    group_positions(cfg.alloc, cfg.groups, cfg.group_size, position);
    gold_sequence(scrambling_init(number, cfg.nid), 32, c);
    samples = new[cfg.alloc];
    data_i  = new[cfg.alloc];
    data_q  = new[cfg.alloc];

    for (int n = 0; n < cfg.alloc; n++) begin
      index = (cfg.groups > 0) ? ptrs_index(cfg, position, n) : -1;
      if (index >= 0) begin
        k      = index % cfg.group_size;
        sign   = cover_sign(cfg.cover_code, cfg.group_size, k) * (c[index] ? -1.0 : 1.0);
        turn_i = sign * amplitude / $sqrt(2.0);
        turn_q = turn_i;
        if (index & 1) begin
          turn_q = turn_i;
          turn_i = -turn_i;
        end
        data_i[n] = turn_i;
        data_q[n] = turn_q;
      end else begin
        data_i[n] = (($urandom() & 1) ? 1.0 : -1.0) * amplitude / $sqrt(2.0);
        data_q[n] = (($urandom() & 1) ? 1.0 : -1.0) * amplitude / $sqrt(2.0);
      end
      for (int s = 0; s < 4; s++) begin
        angle = phase[s] + step[s] * n;
        samples[n].i[s] = clip16(data_i[n] * $cos(angle) - data_q[n] * $sin(angle)
                                 + noise * uniform(-1.0, 1.0));
        samples[n].q[s] = clip16(data_i[n] * $sin(angle) + data_q[n] * $cos(angle)
                                 + noise * uniform(-1.0, 1.0));
      end
    end
  endfunction

  // Full-scale random samples, for saturation and toggle activity.
  function automatic void random_symbol(int alloc, output pnc_input_t samples []);
    samples = new[alloc];
    for (int n = 0; n < alloc; n++)
      for (int s = 0; s < 4; s++) begin
        samples[n].i[s] = shortint'($urandom());
        samples[n].q[s] = shortint'($urandom());
      end
  endfunction

  // Largest distance between neighbouring groups.
  function automatic int widest_distance(pnc_config_t cfg);
    int position [8];
    int widest;
    group_positions(cfg.alloc, cfg.groups, cfg.group_size, position);
    widest = 1;
    for (int g = 0; g + 1 < cfg.groups; g++)
      if (position[g + 1] - position[g] > widest)
        widest = position[g + 1] - position[g];
    return widest;
  endfunction

  // Ramps whose step between groups stays inside the unwrap range.
  function automatic void random_ramps(pnc_config_t cfg, real fraction,
                                       output real phase [4], output real step [4]);
    int widest;
    widest = widest_distance(cfg);
    for (int s = 0; s < 4; s++) begin
      phase[s] = uniform(0.0, 2.0 * PI);
      step[s]  = uniform(-fraction, fraction) * PI / widest;
    end
  endfunction

endpackage
