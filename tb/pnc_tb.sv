module pnc_tb;

  import pnc_model_pkg::*;
  import pnc_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTERS AND LIMITS

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] COMMIT  = 12'h004;
  localparam logic [11:0] ALLOC   = 12'h008;
  localparam logic [11:0] PTRS    = 12'h00c;
  localparam logic [11:0] SCRAM   = 12'h010;
  localparam logic [11:0] SYMMAP  = 12'h014;
  localparam logic [11:0] SYMNUM  = 12'h018;
  localparam logic [11:0] WEIGHT0 = 12'h020;
  localparam logic [11:0] STATUS  = 12'h030;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam bit [4:0] OVERFLOW  = 5'b00001;
  localparam bit [4:0] DROPPED   = 5'b00010;
  localparam bit [4:0] REFUSED   = 5'b00100;
  localparam bit [4:0] SATURATED = 5'b01000;
  localparam bit [4:0] LENGTH    = 5'b10000;

  localparam int LATENCY_BOUND    = 96;
  localparam int START_SPACING    = 10034;
  localparam int SYMBOL_TIME      = 10045;
  localparam int CORE_RESET       = 4;     // minimum rst_n length in clk cycles
  localparam int REGISTER_RESET   = 2;     // minimum axi_rst_n length in axi_clk cycles
  localparam int RING_SAMPLES     = 4096;
  localparam int MAX_ERRORS       = 20;
  localparam int CLEAR_KEPT_FROM  = -3;    // status clear: starts from this offset on keep their flag

  // PORTS

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        sa_valid;
  logic        sa_start;
  logic [63:0] sa_i;
  logic [63:0] sa_q;
  logic        dm_valid;
  logic        dm_start;
  logic [15:0] dm_i;
  logic [15:0] dm_q;
  logic        dm_ready = 1;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  longint cycle = 0;                       // index of the latest clk rising edge

  // PORT DELAY
  // The bench drives and samples every port at a clock edge. The block and
  // the bench exchange port values only a short delay after each clk edge,
  // so that an input changes after the block has sampled it and an output
  // after the bench has, whatever order a simulator gives the events of one
  // edge in RTL or in a netlist. Clocks go straight to the block.

  localparam realtime PORT_DELAY = 0.1;    // ns

  logic        port_rst_n;
  logic        port_axi_rst_n;
  logic        port_sa_valid;
  logic        port_sa_start;
  logic [63:0] port_sa_i;
  logic [63:0] port_sa_q;
  logic        port_dm_valid;
  logic        port_dm_start;
  logic [15:0] port_dm_i;
  logic [15:0] port_dm_q;
  logic        port_dm_ready;
  logic        port_awvalid;
  logic        port_awready;
  logic [11:0] port_awaddr;
  logic [2:0]  port_awprot;
  logic        port_wvalid;
  logic        port_wready;
  logic [31:0] port_wdata;
  logic [3:0]  port_wstrb;
  logic        port_bvalid;
  logic        port_bready;
  logic [1:0]  port_bresp;
  logic        port_arvalid;
  logic        port_arready;
  logic [11:0] port_araddr;
  logic [2:0]  port_arprot;
  logic        port_rvalid;
  logic        port_rready;
  logic [31:0] port_rdata;
  logic [1:0]  port_rresp;
  logic        port_scan_en;
  logic [11:0] port_scan_in;
  logic [11:0] port_scan_out;

  // Both clock edges, because dm_ready is driven on the falling one
  initial forever begin
    #PORT_DELAY;
    port_rst_n     = rst_n;
    port_axi_rst_n = axi_rst_n;
    port_sa_valid  = sa_valid;
    port_sa_start  = sa_start;
    port_sa_i      = sa_i;
    port_sa_q      = sa_q;
    port_dm_ready  = dm_ready;
    port_awvalid   = s_axi_awvalid;
    port_awaddr    = s_axi_awaddr;
    port_awprot    = s_axi_awprot;
    port_wvalid    = s_axi_wvalid;
    port_wdata     = s_axi_wdata;
    port_wstrb     = s_axi_wstrb;
    port_bready    = s_axi_bready;
    port_arvalid   = s_axi_arvalid;
    port_araddr    = s_axi_araddr;
    port_arprot    = s_axi_arprot;
    port_rready    = s_axi_rready;
    port_scan_en   = scan_en;
    port_scan_in   = scan_in;

    dm_valid       = port_dm_valid;
    dm_start       = port_dm_start;
    dm_i           = port_dm_i;
    dm_q           = port_dm_q;
    s_axi_awready  = port_awready;
    s_axi_wready   = port_wready;
    s_axi_bvalid   = port_bvalid;
    s_axi_bresp    = port_bresp;
    s_axi_arready  = port_arready;
    s_axi_rvalid   = port_rvalid;
    s_axi_rdata    = port_rdata;
    s_axi_rresp    = port_rresp;
    scan_out       = port_scan_out;
    @(clk);
  end

  pnc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (port_rst_n),
    .axi_rst_n     (port_axi_rst_n),
    .sa_valid      (port_sa_valid),
    .sa_start      (port_sa_start),
    .sa_i          (port_sa_i),
    .sa_q          (port_sa_q),
    .dm_valid      (port_dm_valid),
    .dm_start      (port_dm_start),
    .dm_i          (port_dm_i),
    .dm_q          (port_dm_q),
    .dm_ready      (port_dm_ready),
    .s_axi_awvalid (port_awvalid),
    .s_axi_awready (port_awready),
    .s_axi_awaddr  (port_awaddr),
    .s_axi_awprot  (port_awprot),
    .s_axi_wvalid  (port_wvalid),
    .s_axi_wready  (port_wready),
    .s_axi_wdata   (port_wdata),
    .s_axi_wstrb   (port_wstrb),
    .s_axi_bvalid  (port_bvalid),
    .s_axi_bready  (port_bready),
    .s_axi_bresp   (port_bresp),
    .s_axi_arvalid (port_arvalid),
    .s_axi_arready (port_arready),
    .s_axi_araddr  (port_araddr),
    .s_axi_arprot  (port_arprot),
    .s_axi_rvalid  (port_rvalid),
    .s_axi_rready  (port_rready),
    .s_axi_rdata   (port_rdata),
    .s_axi_rresp   (port_rresp),
    .scan_en       (port_scan_en),
    .scan_in       (port_scan_in),
    .scan_out      (port_scan_out)
  );

  pnc_axi_master u_axi (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .cycle          (cycle),
    .awvalid        (s_axi_awvalid),
    .awready        (s_axi_awready),
    .awaddr         (s_axi_awaddr),
    .awprot         (s_axi_awprot),
    .wvalid         (s_axi_wvalid),
    .wready         (s_axi_wready),
    .wdata          (s_axi_wdata),
    .wstrb          (s_axi_wstrb),
    .bvalid         (s_axi_bvalid),
    .bready         (s_axi_bready),
    .bready_at_port (port_bready),
    .bresp          (s_axi_bresp),
    .arvalid        (s_axi_arvalid),
    .arready        (s_axi_arready),
    .araddr         (s_axi_araddr),
    .arprot         (s_axi_arprot),
    .rvalid         (s_axi_rvalid),
    .rready         (s_axi_rready),
    .rready_at_port (port_rready),
    .rdata          (s_axi_rdata),
    .rresp          (s_axi_rresp)
  );

  // TYPES

  typedef struct {
    int alloc;
    int ptrs;
    int scram;
    int symbol_map;
    int weight [4];
  } register_set_t;

  class expected_symbol;
    string        label;
    int           alloc;
    pnc_output_t  expected [];
    pnc_output_t  alternative [];
    bit           saturates [2];
    bit           alive [2];
    bit           optional;
    int           chosen = -1;
    int           produced = 0;
    bit           done = 0;
    bit           skipped = 0;
    bit           in_envelope = 0;        // arrived inside the envelope
    longint       start_cycle;
    longint       last_cycle = -1;
    longint       ready_from;          // dm_ready must stay high from here for the bound
    longint       first_output = -1;
    longint       last_output = -1;
    int           latency = -1;
  endclass

  class symbol_plan;
    string         label;
    pnc_input_t    samples [];
    int            gap [];             // cycles from the previous sample
    int            count;              // samples sent
    int            double_at = -1;     // this sample follows the previous one at once
    bit            wait_room = 1;
    bit            bank_busy = 0;
    bit            optional = 0;
    bit            race = 0;           // the alternative set or number may be taken
    register_set_t alt_set;
    pnc_number_t   alt_number;
    bit            admitted;
    expected_symbol entry;
    longint        start_cycle;
    longint        last_cycle;
  endclass

  // BENCH STATE

  string  test_name;
  int     seed;
  real    period_ns;
  longint watchdog_cycles = 400000;
  int     errors = 0;
  bit     started = 0;
  bit     finished = 0;

  register_set_t shadow_set;
  register_set_t active_set;
  bit            commit_pending;
  bit            enabled;
  bit            number_valid;
  pnc_number_t   number;
  bit [4:0]      status_expected;
  bit            open_short;               // an admitted symbol is open with fewer than M samples

  expected_symbol waiting [$];             // admitted symbols in output order
  longint last_completion = 0;

  bit     have_previous;
  longint previous_start;
  longint previous_last;
  int     previous_alloc;

  int     worst_latency = -1;
  int     worst_outside = -1;
  longint worst_drain = 0;
  int     symbols_checked = 0;

  typedef enum {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_PULSE} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          pulse_period = 7;
  bit          ready_ever_low = 0;
  longint      last_ready_low = -1;

  int          core_reset_edges = 0;
  bit          held_valid = 0;
  logic [32:0] held_word;
  longint      presented = 0;            // edge at which the current output sample appeared

  pnc_input_t  spare_samples [];
  logic [31:0] spare_word;
  logic [1:0]  spare_resp;

  int          offsets_low  = -6;         // race sweeps, in clk cycles from the arrival
  int          window_ready_rise = 132;   // dm_ready rises this many cycles after the flushed start
  int          offsets_high = 10;

  // BENCH ROUTINES

  // Static methods of a class keep the simulator from copying every task
  // into each place that calls it.
  class bench;

    // REPORTING

    static function automatic void stop_bench(string reason);
      if (!finished)
        $display("BENCH FAIL %s: %s", test_name, reason);
      finished = 1;
      $finish;
    endfunction

    static function automatic void error(string message);
      if (finished)
        return;
      errors++;
      $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, message);
      if (errors >= MAX_ERRORS)
        stop_bench($sformatf("%0d errors", errors));
    endfunction

    static function automatic void watch_output();
      if ($isunknown(dm_valid)) begin
        error("dm_valid unknown");
        return;
      end
      if (dm_valid && $isunknown({dm_start, dm_i, dm_q}))
        error("dm_start or data unknown with dm_valid");

      // Held while not ready
      if (held_valid && (!dm_valid || {dm_start, dm_i, dm_q} !== held_word))
        error($sformatf("output changed while dm_ready was low: held %h, now valid %b %h",
                        held_word, dm_valid, {dm_start, dm_i, dm_q}));
      if (dm_valid && !held_valid)
        presented = cycle;

      if (dm_valid && dm_ready)
        take_sample(dm_start, dm_i, dm_q);

      held_valid = dm_valid && !dm_ready;
      held_word  = {dm_start, dm_i, dm_q};
    endfunction

    // OUTPUT CHECK

    static function automatic bit first_matches(expected_symbol entry, shortint i, shortint q);
      return (entry.expected[0].i == i && entry.expected[0].q == q) ||
             (entry.alternative.size() > 0 && entry.alternative[0].i == i && entry.alternative[0].q == q);
    endfunction

    static function automatic void take_sample(logic start, logic [15:0] i, logic [15:0] q);
      expected_symbol entry;
      int n;
      bit match [2];

      if (start) begin
        if (waiting.size() > 0 && waiting[0].produced > 0) begin
          error($sformatf("dm_start at sample %0d of %0d in %s", waiting[0].produced,
                          waiting[0].alloc, waiting[0].label));
          void'(waiting.pop_front());
        end
        while (waiting.size() > 0 && waiting[0].optional &&
               !first_matches(waiting[0], shortint'(i), shortint'(q))) begin
          waiting[0].skipped = 1;
          $display("note: %s was not output", waiting[0].label);
          void'(waiting.pop_front());
        end
      end
      if (waiting.size() == 0) begin
        error($sformatf("output %h %h (start %b) with no symbol expected", i, q, start));
        return;
      end

      entry = waiting[0];
      n = entry.produced;
      if (n == 0 && !start) begin
        error($sformatf("first sample of %s without dm_start", entry.label));
        return;
      end

      if (n == 0) begin
        entry.first_output = presented;
        entry.latency = int'(presented - entry.last_cycle);
        if (entry.last_cycle < 0)
          error($sformatf("%s output before its last input", entry.label));
        else if (entry.in_envelope && last_ready_low < entry.ready_from) begin
          if (entry.latency > worst_latency)
            worst_latency = entry.latency;
          if (entry.latency > LATENCY_BOUND)
            error($sformatf("%s latency %0d cycles over the bound of %0d", entry.label,
                            entry.latency, LATENCY_BOUND));
        end else if (entry.latency > worst_outside) begin
          worst_outside = entry.latency;
        end
      end

      match[0] = entry.alive[0] && entry.expected[n].i == shortint'(i) && entry.expected[n].q == shortint'(q);
      match[1] = entry.alive[1] && entry.alternative[n].i == shortint'(i) &&
                 entry.alternative[n].q == shortint'(q);
      if (!match[0] && !match[1]) begin
        error($sformatf("%s sample %0d of %0d: got %0d %0d, expected %0d %0d%s", entry.label, n,
                        entry.alloc, shortint'(i), shortint'(q), entry.expected[n].i, entry.expected[n].q,
                        entry.alive[1] ? $sformatf(" or %0d %0d", entry.alternative[n].i,
                                                   entry.alternative[n].q) : ""));
        // Resynchronise on the candidate that was closest
        match[0] = entry.alive[0];
        match[1] = !entry.alive[0];
      end
      entry.alive[0] = match[0];
      entry.alive[1] = match[1];
      entry.produced++;

      if (entry.produced == entry.alloc) begin
        entry.chosen      = entry.alive[0] ? 0 : 1;
        entry.last_output = cycle;
        entry.done        = 1;
        if (entry.saturates[entry.chosen])
          status_expected |= SATURATED;
        if (entry.alloc == 3072 && entry.last_output - entry.first_output + 1 > worst_drain)
          worst_drain = entry.last_output - entry.first_output + 1;
        symbols_checked++;
        last_completion = cycle;
        void'(waiting.pop_front());
      end
    endfunction

    // SUBARRAY INPUT

    static function automatic logic [63:0] pack_lanes(shortint lane [4]);
      return {lane[3], lane[2], lane[1], lane[0]};
    endfunction

    static task automatic idle_cycle();
      @(posedge clk);
      sa_valid <= 0;
      sa_start <= 1'($urandom());                 // ignored without sa_valid
      sa_i     <= {$urandom(), $urandom()};
      sa_q     <= {$urandom(), $urandom()};
    endtask

    static task automatic input_cycle(pnc_input_t sample, bit start);
      @(posedge clk);
      sa_valid <= 1;
      sa_start <= start;
      sa_i     <= pack_lanes(sample.i);
      sa_q     <= pack_lanes(sample.q);
    endtask

    static task automatic idle(int cycles);
      repeat (cycles) idle_cycle();
    endtask

    // Leaves the bench at the edge two before the target, so that a symbol
    // sent next has its first sample at the target edge.
    static task automatic wait_for_edge(longint target);
      while (cycle < target - 2)
        idle_cycle();
      if (cycle != target - 2)
        error($sformatf("bench late for edge %0d", target));
    endtask

    // GAPS

    static function automatic void full_rate(symbol_plan plan);
      plan.gap = new[plan.count];
      foreach (plan.gap[n])
        plan.gap[n] = (n == 0) ? 1 : 2;
    endfunction

    static function automatic void every(symbol_plan plan, int spacing);
      plan.gap = new[plan.count];
      foreach (plan.gap[n])
        plan.gap[n] = (n == 0) ? 1 : spacing;
    endfunction

    // Last sample exactly span cycles after the first, gaps of 2 first and 3 last
    static function automatic void spread(symbol_plan plan, int span);
      int slow;
      plan.gap = new[plan.count];
      slow = span - 2 * (plan.count - 1);
      foreach (plan.gap[n])
        plan.gap[n] = (n == 0) ? 1 : (n >= plan.count - slow) ? 3 : 2;
    endfunction

    static function automatic void random_gaps(symbol_plan plan, int widest);
      plan.gap = new[plan.count];
      foreach (plan.gap[n])
        plan.gap[n] = (n == 0) ? 1 : $urandom_range(2, widest);
    endfunction

    // REGISTER SETS

    static function automatic register_set_t make_set(int alloc, int groups, int group_size, int nid,
                                                      int cover_code, int symbol_map, int weight);
      register_set_t set;
      set.alloc      = alloc;
      set.ptrs       = ptrs_register(groups, group_size);
      set.scram      = (nid & 10'h3ff) | ((cover_code & 3) << 16);
      set.symbol_map = symbol_map;
      set.weight     = '{weight, weight, weight, weight};
      return set;
    endfunction

    static function automatic pnc_config_t decode(register_set_t set);
      return config_from_registers(set.alloc, set.ptrs, set.scram, set.symbol_map,
                                   set.weight[0], set.weight[1], set.weight[2], set.weight[3]);
    endfunction

    static function automatic register_set_t random_weights(register_set_t set, int low, int high);
      foreach (set.weight[s])
        set.weight[s] = $urandom_range(low, high);
      return set;
    endfunction

    // The set and number that the next sa_start will use
    static function automatic register_set_t next_set();
      return commit_pending ? shadow_set : active_set;
    endfunction

    // REGISTER ACCESS

    static task automatic write_register(logic [11:0] addr, logic [31:0] data,
                                         logic [1:0] expect_resp = OKAY, logic [3:0] strb = 4'hf);
      logic [1:0] resp;
      u_axi.write(addr, data, strb, resp);
      if (resp !== expect_resp)
        error($sformatf("write %h to %h: response %0d, expected %0d", data, addr, resp, expect_resp));
    endtask

    static task automatic read_register(logic [11:0] addr, output logic [31:0] data,
                                        input logic [1:0] expect_resp = OKAY);
      logic [1:0] resp;
      u_axi.read(addr, data, resp);
      if (resp !== expect_resp)
        error($sformatf("read of %h: response %0d, expected %0d", addr, resp, expect_resp));
    endtask

    static task automatic check_register(logic [11:0] addr, logic [31:0] expected,
                                         logic [31:0] mask = '1, logic [1:0] expect_resp = OKAY);
      logic [31:0] data;
      read_register(addr, data, expect_resp);
      if ((data & mask) !== (expected & mask))
        error($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    static task automatic settle();
      repeat (4) @(posedge clk);
    endtask

    static task automatic wait_commit_taken();
      logic [31:0] data;
      int tries = 0;
      do begin
        read_register(COMMIT, data);
        tries++;
      end while (data[0] && tries < 50);
      if (data[0])
        error("PENDING stays set after the symbol start that should take it");
    endtask

    static task automatic write_shadow(register_set_t set, logic [1:0] expect_resp = OKAY);
      write_register(ALLOC, set.alloc, expect_resp);
      write_register(PTRS, set.ptrs, expect_resp);
      write_register(SCRAM, set.scram, expect_resp);
      write_register(SYMMAP, set.symbol_map, expect_resp);
      for (int s = 0; s < 4; s++)
        write_register(WEIGHT0 + 12'(4 * s), set.weight[s], expect_resp);
      if (expect_resp == OKAY)
        shadow_set = set;
    endtask

    // Writes only the shadow registers whose value changes.
    static task automatic update_shadow(register_set_t set);
      if (set.alloc != shadow_set.alloc)
        write_register(ALLOC, set.alloc);
      if (set.ptrs != shadow_set.ptrs)
        write_register(PTRS, set.ptrs);
      if (set.scram != shadow_set.scram)
        write_register(SCRAM, set.scram);
      if (set.symbol_map != shadow_set.symbol_map)
        write_register(SYMMAP, set.symbol_map);
      for (int s = 0; s < 4; s++)
        if (set.weight[s] != shadow_set.weight[s])
          write_register(WEIGHT0 + 12'(4 * s), set.weight[s]);
      shadow_set = set;
    endtask

    static task automatic check_shadow(register_set_t set);
      check_register(ALLOC, set.alloc & 12'hfff);
      check_register(PTRS, set.ptrs & 32'h13);
      check_register(SCRAM, set.scram & 32'h303ff);
      check_register(SYMMAP, set.symbol_map & 14'h3fff);
      for (int s = 0; s < 4; s++)
        check_register(WEIGHT0 + 12'(4 * s), set.weight[s] & 12'hfff);
    endtask

    static task automatic load_set(register_set_t set);
      // Software waits for the pending set to be taken
      for (int k = 0; k < 20000 && commit_pending; k++)
        @(posedge clk);
      if (commit_pending)
        stop_bench("bench loads a set while one is pending");
      wait_commit_taken();
      update_shadow(set);
      write_register(COMMIT, 1);
      shadow_set     = set;
      commit_pending = 1;
      settle();
    endtask

    static task automatic set_number(int slot, int symbol);
      write_register(SYMNUM, (slot << 8) | symbol);
      number.slot   = slot;
      number.symbol = symbol;
      number_valid  = 1;
      settle();
    endtask

    static task automatic set_enable(bit on);
      write_register(CTRL, on);
      enabled = on;
      settle();
    endtask

    static task automatic check_number();
      if (number_valid)
        check_register(SYMNUM, 32'h8000_0000 | (number.slot << 8) | number.symbol);
      else
        check_register(SYMNUM, 0, 32'h8000_0000);
    endtask

    // Compares STATUS with what the bench expects, then clears it.
    static task automatic check_status(string where, bit [4:0] ignore = 0);
      logic [31:0] data;
      read_register(STATUS, data);
      if ((data[4:0] & ~ignore) !== (status_expected & ~ignore) || data[31:5] !== 0)
        error($sformatf("%s: STATUS %b, expected %b (ignoring %b)", where, data[4:0],
                        status_expected, ignore));
      if (data[4:0] != 0)
        write_register(STATUS, data);
      check_register(STATUS, 0, 32'h1f & ~ignore);
      status_expected = 0;
    endtask

    // SYMBOL START

    // Applies what the core does at sa_start: commit, numbering, admission.
    static function automatic void begin_symbol(symbol_plan plan);
      register_set_t set;
      pnc_config_t cfg;
      pnc_number_t used;
      pnc_input_t samples [];
      expected_symbol entry;
      bit legal;
      bit saturated;

      if (open_short) begin
        status_expected |= LENGTH | DROPPED;
        open_short = 0;
      end
      if (commit_pending) begin
        active_set     = shadow_set;
        commit_pending = 0;
      end
      set   = active_set;
      cfg   = decode(set);
      legal = set_legal(cfg);
      used  = number;
      if (number_valid)
        number = next_number(number, cfg.symbol_map);

      plan.admitted = enabled && number_valid && legal && !plan.bank_busy;
      if (!plan.admitted)
        status_expected |= DROPPED;
      if (!legal)
        status_expected |= REFUSED;
      if (!plan.admitted)
        return;

      if (plan.double_at >= 0 && plan.double_at < cfg.alloc) begin
        status_expected |= LENGTH | DROPPED;
        return;
      end
      if (plan.count < cfg.alloc) begin
        open_short = 1;
        return;
      end
      if (plan.count > cfg.alloc)
        status_expected |= LENGTH;

      samples = new[cfg.alloc];
      foreach (samples[n])
        samples[n] = plan.samples[n];
      entry = new();
      entry.label       = plan.label;
      entry.alloc       = cfg.alloc;
      entry.optional    = plan.optional;
      entry.alive       = '{1, 0};
      process_symbol(samples, cfg, used, entry.expected, saturated);
      entry.saturates[0] = saturated;
      if (plan.race) begin
        if (decode(plan.alt_set).alloc != cfg.alloc)
          stop_bench("a race between sets of different M");
        process_symbol(samples, decode(plan.alt_set), plan.alt_number, entry.alternative, saturated);
        entry.saturates[1] = saturated;
        entry.alive[1] = 1;
      end
      plan.entry = entry;
      waiting.push_back(entry);
    endfunction

    // Waits until at most one earlier symbol holds a bank and the ring can take this one.
    static task automatic wait_for_room(int alloc);
      int holding;
      int backlog;
      forever begin
        holding = 0;
        backlog = 0;
        foreach (waiting[k])
          if (!waiting[k].optional) begin
            holding++;
            backlog += waiting[k].alloc - waiting[k].produced + 8;
          end
        if (holding <= 1 && backlog + alloc + 8 <= RING_SAMPLES - 256 &&
            (holding == 0 || cycle > last_completion + 4))
          break;
        idle_cycle();
      end
    endtask

    static task automatic send(symbol_plan plan);
      int gap;
      if (plan.wait_room)
        wait_for_room(plan.count);
      begin_symbol(plan);

      for (int n = 0; n < plan.count; n++) begin
        gap = (n == plan.double_at) ? 1 : plan.gap[n];
        repeat (gap - 1) idle_cycle();
        input_cycle(plan.samples[n], n == 0);
        if (n == 0)
          plan.start_cycle = cycle + 1;
      end
      plan.last_cycle = cycle + 1;
      idle_cycle();

      // Envelope: start spacing and the previous symbol's drain time
      if (plan.entry != null) begin
        plan.entry.start_cycle = plan.start_cycle;
        plan.entry.last_cycle  = plan.last_cycle;
        plan.entry.in_envelope = !have_previous ||
                                 (plan.start_cycle - previous_start >= START_SPACING &&
                                  plan.last_cycle - previous_last >= previous_alloc + 64);
        plan.entry.ready_from  = have_previous ? previous_start : plan.start_cycle;
      end
      have_previous  = 1;
      previous_start = plan.start_cycle;
      previous_last  = plan.last_cycle;
      previous_alloc = plan.samples.size();
    endtask

    // A plan for the set and number that the next start will use.
    static function automatic symbol_plan make_plan(string label, bit synthetic = 1, int extra = 0);
      symbol_plan plan;
      pnc_config_t cfg;
      real phase [4];
      real step [4];
      real data_i [];
      real data_q [];
      pnc_input_t extra_samples [];
      int alloc;

      plan  = new();
      cfg   = decode(next_set());
      alloc = (cfg.alloc >= 12 && cfg.alloc <= 3072) ? cfg.alloc : 12;
      cfg.alloc = alloc;
      if (synthetic && pattern_fits(alloc, cfg.groups, cfg.group_size)) begin
        random_ramps(cfg, 0.8, phase, step);
        synthetic_symbol(cfg, number, $urandom_range(2000, 12000), phase, step, 40.0,
                         plan.samples, data_i, data_q);
      end else begin
        random_symbol(alloc, plan.samples);
      end
      if (extra > 0) begin
        random_symbol(alloc + extra, extra_samples);
        foreach (plan.samples[n])
          extra_samples[n] = plan.samples[n];
        plan.samples = extra_samples;
      end
      plan.label = $sformatf("%s (M %0d, %0dx%0d, slot %0d symbol %0d)", label, alloc,
                             cfg.groups, cfg.group_size, number.slot, number.symbol);
      plan.count = alloc + extra;
      full_rate(plan);
      return plan;
    endfunction

    static task automatic send_symbol(string label, bit synthetic = 1);
      symbol_plan plan;
      plan = make_plan(label, synthetic);
      send(plan);
    endtask

    static task automatic wait_for(symbol_plan plan, int limit = 20000);
      longint deadline;
      deadline = cycle + limit;
      if (plan.entry == null)
        return;
      while (!plan.entry.done && !plan.entry.skipped && cycle < deadline)
        idle_cycle();
      if (!plan.entry.done && !plan.entry.skipped)
        error($sformatf("%s was not output", plan.label));
    endtask

    static function automatic int required();
      int count;
      count = 0;
      foreach (waiting[k])
        if (!waiting[k].optional || waiting[k].produced > 0)
          count++;
      return count;
    endfunction

    // Waits for every admitted symbol; optional ones left over were dropped.
    static task automatic drain(int limit = 40000);
      longint deadline;
      deadline = cycle + limit;
      while (required() > 0 && cycle < deadline)
        idle_cycle();
      if (required() > 0)
        error($sformatf("%0d symbols not output, first %s at sample %0d", required(),
                        waiting[0].label, waiting[0].produced));
      idle(8);
      foreach (waiting[k])
        if (waiting[k].optional && waiting[k].produced == 0) begin
          waiting[k].skipped = 1;
          $display("note: %s was not output", waiting[k].label);
        end
      waiting.delete();
    endtask

    // RESETS

    // Symbols in flight are lost without a flag. The bench returns at the
    // edge where rst_n rises, so a start driven at once lands in the first
    // cycle after the reset.
    static task automatic core_reset(int cycles);
      @(posedge clk);
      rst_n <= 0;
      @(posedge clk);
      forget_core();
      repeat (cycles - 2) @(posedge clk);
      @(posedge clk);
      rst_n <= 1;
    endtask

    static function automatic void forget_core();
      waiting.delete();
      open_short      = 0;
      number_valid    = 0;
      status_expected = 0;
      active_set      = '{default: 0, weight: '{0, 0, 0, 0}};
      have_previous   = 0;
    endfunction

    // Admitted symbols drain with the set they hold.
    static task automatic register_reset(int cycles);
      @(posedge axi_clk);
      axi_rst_n <= 0;
      repeat (cycles - 1) @(posedge axi_clk);
      @(posedge axi_clk);
      axi_rst_n <= 1;
      forget_registers();
    endtask

    // Both resets from the start state that the simulator gives.
    static task automatic power_on(int cycles);
      rst_n     <= 0;
      axi_rst_n <= 0;
      started   = 1;
      forget_core();
      forget_registers();
      repeat (cycles - 1) idle_cycle();
      @(posedge clk);
      rst_n     <= 1;
      axi_rst_n <= 1;
    endtask

    static function automatic void forget_registers();
      enabled        = 0;
      commit_pending = 0;
      shadow_set     = '{default: 0, weight: '{0, 0, 0, 0}};
    endfunction

    static task automatic start_up(register_set_t set, int slot = 0, int symbol = 0);
      power_on(8);
      load_set(set);
      set_number(slot, symbol);
      set_enable(1);
    endtask

    // WORKLOAD

    // Full symbols at the symbol time, then design review case 1: a 12-sample
    // symbol one symbol time after a full one.
    static task automatic run_workload();
      register_set_t sets [3];
      symbol_plan plan;
      longint first;

      sets[0] = make_set(3072, 8, 4, 311, 1, 14'h3fff, 622);
      sets[1] = make_set(3072, 4, 2, 311, 2, 14'h3fff, 622);
      sets[2] = make_set(3072, 2, 4, 311, 3, 14'h3fff, 622);
      start_up(sets[0], 17, 0);

      first = cycle + 16;
      for (int k = 0; k < 4; k++) begin
        wait_for_edge(first + k * SYMBOL_TIME);
        plan = make_plan($sformatf("workload %0d", k));
        plan.wait_room = 0;
        fork
          send(plan);
          begin
            @(posedge clk);
            if (k < 2)
              load_set(sets[k + 1]);
            else if (k == 2)
              load_set(make_set(12, 2, 2, 311, 0, 14'h3fff, 622));
          end
        join
      end
      drain();
      check_status("workload");

      $display("FIGURE drain_cycles %0d", worst_drain);
      if (worst_drain > 0)
        $display("FIGURE lanes %0d", $rtoi(12288.0 / worst_drain + 0.5));
      if (worst_drain != 3072)
        error($sformatf("a 3,072-sample symbol drained in %0d cycles, not 3,072", worst_drain));
    endtask

    // PATTERNS

    // Every pattern at its minimum M and at 3,072, all five at M = 12, and
    // design review case 7: each pattern one step below its minimum.
    static task automatic run_patterns();
      int groups [5] = '{2, 2, 4, 4, 8};
      int size [5] = '{2, 4, 2, 4, 4};
      int minimum [5] = '{12, 12, 12, 24, 36};
      register_set_t sets [$];
      register_set_t set;

      for (int p = 0; p < 5; p++)
        for (int pass = 0; pass < 2; pass++) begin
          set = make_set(pass == 0 ? minimum[p] : 3072, groups[p], size[p], $urandom_range(0, 1023),
                         $urandom_range(0, 3), 14'h3fff, 0);
          sets.push_back(random_weights(set, 300, 900));
        end

      start_up(sets[0], 3, 0);
      foreach (sets[k]) begin
        if (k > 0)
          load_set(sets[k]);
        // One full symbol carries full-scale random samples for activity
        send_symbol($sformatf("pattern %0d", k), k != 5);
      end
      drain();
      check_status("legal patterns");

      // M = 12 with every pattern; the last two do not fit
      for (int p = 0; p < 5; p++) begin
        load_set(make_set(12, groups[p], size[p], 77, p % 4, 14'h3fff, 622));
        send_symbol($sformatf("M 12 pattern %0dx%0d", groups[p], size[p]), 0);
        drain();
        check_status($sformatf("M 12 pattern %0dx%0d", groups[p], size[p]));
      end

      // One step below each minimum. M = 0 has no sample count, so LENGTH is left open.
      for (int p = 0; p < 5; p++)
        refuse(make_set(minimum[p] - 12, groups[p], size[p], 78, 0, 14'h3fff, 622),
               $sformatf("below minimum %0dx%0d", groups[p], size[p]), minimum[p] == 12 ? LENGTH : 0);

      // Codes and sizes outside the table
      refuse(make_set(3072, 8, 2, 1, 0, 14'h3fff, 622), "8 groups of 2", 0);
      set = make_set(96, 2, 2, 1, 0, 14'h3fff, 622);
      set.ptrs = 3;
      refuse(set, "group code 3", 0);
      refuse(make_set(30, 2, 2, 1, 0, 14'h3fff, 622), "M 30", LENGTH);
      refuse(make_set(40, 2, 2, 1, 0, 14'h3fff, 622), "M 40", 0);
      refuse(make_set(3084, 2, 2, 1, 0, 14'h3fff, 622), "M 3084", LENGTH);
      refuse(make_set(96, 2, 2, 1, 0, 0, 622), "empty symbol map", 0);

      // Legal again, with the number written anew and the slot wrapping
      load_set(make_set(48, 4, 4, 900, 2, 14'h2aaa, 1000));
      set_number(79, 13);
      send_symbol("slot 79");
      send_symbol("slot wrap");
      drain();
      check_number();
      check_status("after refusals");
    endtask

    // The first symbol meets the set as a pending commit and the second as
    // the active set, since the core checks the two apart.
    static task automatic refuse(register_set_t set, string label, bit [4:0] ignore);
      load_set(set);
      send_symbol(label, 0);
      send_symbol({label, ", active"}, 0);
      drain();
      check_status(label, ignore);
    endtask

    // BACKPRESSURE

    static task automatic run_backpressure();
      symbol_plan plan;

      start_up(make_set(3072, 8, 4, 12, 1, 14'h3fff, 622), 40, 2);

      // Toggling through a full symbol
      ready_mode = READY_TOGGLE;
      plan = make_plan("toggling ready");
      fork
        send(plan);
        begin
          @(posedge clk);
          load_set(make_set(96, 4, 2, 13, 2, 14'h3fff, 700));
        end
      join
      wait_for(plan);

      // One-cycle stalls
      ready_mode   = READY_PULSE;
      pulse_period = 7;
      plan = make_plan("one-cycle stalls");
      fork
        send(plan);
        begin
          @(posedge clk);
          load_set(make_set(600, 2, 2, 14, 3, 14'h3fff, 500));
        end
      join
      wait_for(plan);

      // A long stall in the middle of a symbol
      ready_mode = READY_HIGH;
      plan = make_plan("long stall");
      fork
        send(plan);
        begin
          @(posedge clk);
          load_set(make_set(12, 2, 4, 15, 0, 14'h3fff, 622));
        end
      join
      while (plan.entry.produced < 100 && !plan.entry.done)
        idle_cycle();
      ready_mode = READY_LOW;
      idle(1500);
      ready_mode = READY_HIGH;
      wait_for(plan);

      // A stall from the first sample on
      plan = make_plan("stall at dm_start");
      send(plan);
      while (dm_valid !== 1'b1 && !plan.entry.done) begin
        idle_cycle();
        ready_mode = READY_LOW;
      end
      ready_mode = READY_LOW;
      idle(40);
      ready_mode = READY_HIGH;
      wait_for(plan);

      // Two symbols queued behind a stall, released at random
      ready_mode = READY_LOW;
      send_symbol("queued 1");
      send_symbol("queued 2");
      idle(300);
      ready_mode    = READY_RANDOM;
      ready_percent = 30;
      drain();

      // Random ready at about the input rate
      load_set(make_set(3072, 2, 2, 16, 1, 14'h3fff, 622));
      ready_percent = 50;
      send_symbol("random ready");
      load_set(make_set(1200, 4, 4, 17, 2, 14'h3fff, 622));
      send_symbol("random ready 2");
      drain(60000);
      ready_mode = READY_HIGH;
      check_status("backpressure");
    endtask

    // ERRORS AND DROPS

    static task automatic run_errors();
      register_set_t base;
      symbol_plan plan;
      int ends_after_group [3] = '{85, 86, 87};    // last group of base at samples 83 and 84

      base = make_set(96, 4, 2, 222, 1, 14'h0fff, 622);
      power_on(8);

      // Number not valid: the commit is still taken
      load_set(base);
      set_enable(1);
      send_symbol("number not valid");
      idle(200);
      check_status("number not valid");
      check_register(COMMIT, 0);
      set_number(10, 4);

      // Block disabled: the number still advances
      set_enable(0);
      send_symbol("disabled");
      idle(200);
      check_status("disabled");
      check_number();
      set_enable(1);
      send_symbol("enabled again");
      drain();
      check_status("enabled again");

      // No free bank: output is held back so that two symbols hold both banks
      load_set(make_set(3072, 2, 4, 223, 2, 14'h0fff, 622));
      ready_mode = READY_LOW;
      idle(20);
      send_symbol("bank holder 1");
      load_set(base);
      send_symbol("bank holder 2");
      plan = make_plan("no free bank");
      plan.bank_busy = 1;
      plan.wait_room = 0;
      send(plan);
      idle(100);
      ready_mode = READY_HIGH;
      drain();
      check_status("no free bank");
      bank_busy_window();

      // Ring full: the second full symbol meets the unread first one
      load_set(make_set(3072, 8, 4, 224, 3, 14'h0fff, 622));
      ready_mode = READY_LOW;
      idle(20);
      send_symbol("ring holder");
      plan = make_plan("ring overflow");
      plan.wait_room = 0;
      plan.optional  = 1;
      send(plan);
      idle(100);
      ready_mode = READY_HIGH;
      drain();
      if (plan.entry != null && plan.entry.done)
        error("the overflowing symbol was output");
      status_expected |= OVERFLOW | DROPPED;
      check_status("ring full");

      // sa_start before M samples
      load_set(base);
      plan = make_plan("ends early");
      plan.count = 50;
      send(plan);
      send_symbol("after the early end");
      drain();
      check_status("sa_start before M");

      // sa_start right after the last group: while its last sample is in the
      // delay stage (85) or the sign stage (86) of the decode pipeline, then
      // once it has reached the angle unit (87). The next symbol has its own
      // last group at its end, so a stray estimate in its bank would let it
      // drain too early.
      foreach (ends_after_group[k]) begin
        plan = make_plan($sformatf("ends after %0d samples", ends_after_group[k]));
        plan.count = ends_after_group[k];
        fork
          send(plan);
          begin
            @(posedge clk);
            load_set(make_set(96, 2, 4, 226, 2, 14'h0fff, 622));
          end
        join
        send_symbol($sformatf("after the end at %0d", ends_after_group[k]));
        drain();
        check_status($sformatf("sa_start after %0d samples", ends_after_group[k]));
        load_set(base);
      end

      // Samples past M
      plan = make_plan("too long", 1, 4);
      send(plan);
      drain();
      check_status("samples past M");

      // sa_valid in two consecutive cycles
      plan = make_plan("consecutive samples");
      plan.double_at = 40;
      send(plan);
      idle(200);
      send_symbol("after consecutive samples");
      drain();
      check_status("consecutive sa_valid");

      // Saturation: full-scale equal samples with the largest weights
      load_set(make_set(96, 2, 2, 225, 0, 14'h0fff, 4095));
      plan = make_plan("saturating");
      foreach (plan.samples[n])
        for (int s = 0; s < 4; s++) begin
          plan.samples[n].i[s] = (n % 3 == 0) ? -32768 : 32767;
          plan.samples[n].q[s] = (n % 5 == 0) ? 32767 : -32768;
        end
      send(plan);
      drain();
      if (!status_expected[3])
        error("the saturating symbol does not saturate in the model");
      check_status("saturation");

      // Register bus rules
      check_register(12'h01c, 0, '1, SLVERR);
      check_register(12'h03c, 0, '1, SLVERR);
      check_register(12'h800, 0, '1, SLVERR);
      write_register(12'h01c, 32'h1234, SLVERR);
      write_register(12'hffc, 32'h1234, SLVERR);
      write_register(ALLOC, 32'hffff_f0f0);
      check_register(ALLOC, 32'h0000_00f0);
      write_register(ALLOC, 32'h0000_0abc, OKAY, 4'b0001);
      check_register(ALLOC, 32'h0000_00bc);
      write_register(ALLOC, 32'h0000_0a00, OKAY, 4'b0010);
      check_register(ALLOC | 12'h003, 32'h0000_0abc);
      write_register(COMMIT, 0);
      check_register(COMMIT, 0);
      check_register(CTRL, 1);
      write_register(CTRL, 32'hffff_fffe);
      check_register(CTRL, 0);
      write_register(CTRL, 32'hffff_ffff);
      check_register(CTRL, 1);
      write_register(STATUS, 32'hffff_ffff);
      check_register(STATUS, 0);
      write_register(SYMNUM, 32'hffff_ffff);
      check_register(SYMNUM, 32'h8000_7f0f);
      set_number(10, 0);
      byte_strobes();
      read_write_order();
      write_shadow(base);
      check_shadow(base);
      clear_sweep();
    endtask

    // Both banks busy and neither queued: the first symbol has issued its
    // last sample, which is still in the lanes, and the second was dropped
    // after its last group reached the angle unit, so its bank waits for the
    // estimate to finish. A full symbol started then finds no free bank.
    static task automatic bank_busy_window();
      symbol_plan holder;
      symbol_plan flushed;
      symbol_plan refused;
      longint start;

      load_set(make_set(36, 4, 2, 227, 1, 14'h0fff, 622));
      ready_mode = READY_LOW;
      holder = make_plan("issued in the window");
      fork
        send(holder);
        begin
          @(posedge clk);
          load_set(make_set(96, 2, 2, 228, 3, 14'h0fff, 500));
        end
      join

      // Last group at samples 71 and 72, dropped at sample 76
      start = cycle + 10;
      wait_for_edge(start);
      flushed = make_plan("flushed in the window");
      flushed.wait_room = 0;
      flushed.double_at = 76;
      flushed.count     = 77;
      refused = make_plan("no bank in the window");
      refused.wait_room = 0;
      refused.bank_busy = 1;
      fork
        begin
          send(flushed);
          send(refused);
        end
        begin
          while (cycle < start + window_ready_rise)
            @(posedge clk);
          ready_mode = READY_HIGH;
        end
      join
      drain();
      check_status("no bank in the window");
      send_symbol("after the window");
      drain();
      check_status("after the window");
    endtask

    // Second review case 3: a status event placed in each cycle of the
    // two-cycle clear. A start taken at the ports three clk cycles before the
    // write handshake raises its flag in the first core cycle of the clear,
    // so its flag and every later one stay set and every earlier one is
    // cleared. A clear that also acts in its second cycle moves the step one
    // offset later.
    static task automatic clear_sweep();
      symbol_plan plan;
      logic [31:0] data;
      int outcome [$];
      int write_latency;
      longint write_edge;

      u_axi.jitter = 0;
      measure_write_latency(write_latency);
      set_enable(0);
      for (int offset = offsets_low; offset <= offsets_high; offset++) begin
        send_symbol("sets DROPPED", 0);
        idle(40);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 12;
        plan = make_plan($sformatf("drop against clear %0d", offset), 0);
        plan.wait_room = 0;
        fork
          begin
            while (cycle < write_edge)
              @(posedge clk);
            write_register(STATUS, DROPPED);
          end
          begin
            wait_for_edge(write_edge + write_latency + offset);
            send(plan);
          end
        join
        if (u_axi.write_cycle != write_edge + write_latency)
          error($sformatf("status clear at %0d: handshake at edge %0d, planned %0d", offset,
                          u_axi.write_cycle, write_edge + write_latency));
        idle(40);
        read_register(STATUS, data);
        outcome.push_back(data[1]);
        if (data[1])
          write_register(STATUS, DROPPED);
        status_expected = 0;
      end
      check_step("status clear", outcome, CLEAR_KEPT_FROM);
      set_enable(1);
      u_axi.jitter = 1;
    endtask

    // Fields that share a register keep their bytes whose strobe is low.
    static task automatic byte_strobes();
      logic [31:0] scram;
      write_register(PTRS, 32'h0000_0012, OKAY, 4'b1110);
      check_register(PTRS, shadow_set.ptrs & 32'h13);
      scram = (shadow_set.scram & 32'h0003_0000) | 32'h0000_0155;
      write_register(SCRAM, 32'h0000_0155 | (~shadow_set.scram & 32'h0003_0000), OKAY, 4'b0011);
      check_register(SCRAM, scram);
      shadow_set.scram = scram;

      write_register(SYMNUM, 32'h0000_2305, OKAY, 4'b0010);
      number.slot = 35;
      check_number();
      write_register(SYMNUM, 32'h0000_4c07, OKAY, 4'b0001);
      number.symbol = 7;
      check_number();
      write_register(SYMNUM, 32'h0000_0102, OKAY, 4'b1100);
      check_number();
      set_number(10, 0);
    endtask

    // A read and a write waiting in the same cycle: the write goes first.
    static task automatic read_write_order();
      logic [31:0] data;
      logic [1:0] resp;
      u_axi.jitter = 0;
      write_register(WEIGHT0 + 12'h8, 12'h111);
      while (!cycle[0])
        idle_cycle();
      fork
        write_register(WEIGHT0 + 12'h8, 12'h9a5);
        u_axi.read(WEIGHT0 + 12'h8, data, resp);
      join
      if (data !== 12'h9a5)
        error($sformatf("read beside a write returned %h, not the written value", data));
      u_axi.jitter = 1;
    endtask

    // RESET RUNS

    // Design review case 5 and the reset rules: both resets at their minimum
    // from the start state that the simulator gives, with dm_ready low through
    // them and a start and a bus access in the first cycle after; then each
    // reset alone in mid-traffic, each against a commit crossing, and case 6.
    static task automatic run_resets();
      register_set_t set_a;
      register_set_t set_b;
      symbol_plan plan;
      symbol_plan first;

      set_a = make_set(3072, 4, 4, 601, 1, 14'h3fff, 622);
      set_b = make_set(240, 2, 4, 602, 2, 14'h3fff, 700);

      // Both resets end together at edge 5: four clk and two axi_clk edges
      ready_mode = READY_LOW;
      rst_n      <= 0;
      axi_rst_n  <= 0;
      started    = 1;
      forget_core();
      forget_registers();
      u_axi.jitter = 0;
      random_symbol(1, spare_samples);
      while (cycle < CORE_RESET)
        @(posedge clk);
      rst_n     <= 1;
      axi_rst_n <= 1;
      sa_valid  <= 1;
      sa_start  <= 1;
      sa_i      <= pack_lanes(spare_samples[0].i);
      sa_q      <= pack_lanes(spare_samples[0].q);
      status_expected = DROPPED | REFUSED;
      fork
        write_register(CTRL, 1);
        idle_cycle();
      join
      enabled = 1;
      u_axi.jitter = 1;
      idle(40);
      check_status("start in the first cycle after both resets");
      check_register(CTRL, 1);

      // A symbol with dm_ready still low, released later
      load_set(set_b);
      set_number(5, 1);
      plan = make_plan("after power-on");
      send(plan);
      idle(200);
      ready_mode = READY_HIGH;
      wait_for(plan);

      // Core reset alone while one symbol drains and the next arrives
      load_set(set_a);
      first = make_plan("draining at core reset");
      send(first);
      fork
        send_symbol("arriving at core reset");
        begin
          load_set(set_b);
          repeat (1000) @(posedge clk);
          core_reset_with_accesses();
        end
      join
      idle(20);
      send_symbol("first after core reset", 0);
      idle(60);
      status_expected = DROPPED;
      check_status("first after core reset");
      check_register(COMMIT, 0);
      set_number(9, 9);
      send_symbol("numbered after core reset");
      drain();

      // Core reset alone at its minimum, with a start in the first cycle after
      load_set(set_a);
      set_number(7, 3);
      send_symbol("lost to a short core reset");
      idle(40);
      core_reset(CORE_RESET);
      plan = make_plan("first cycle after core reset", 0);
      plan.count = 1;
      plan.gap[0] = 0;
      send_now(plan);
      idle(60);
      check_status("start right after core reset");
      load_set(set_b);
      set_number(8, 0);
      send_symbol("after short core reset");
      drain();

      // Register reset alone in mid-traffic: the admitted symbol drains
      load_set(set_a);
      plan = make_plan("admitted before register reset");
      fork
        send(plan);
        begin
          repeat (300) @(posedge clk);
          u_axi.jitter = 0;
          register_reset(REGISTER_RESET);
          u_axi.read(CTRL, spare_word, spare_resp);
          u_axi.jitter = 1;
          if (spare_word !== 0 || spare_resp !== OKAY)
            error($sformatf("CTRL after register reset reads %h, response %0d", spare_word, spare_resp));
        end
      join
      check_register(COMMIT, 0);
      check_shadow(shadow_set);
      send_symbol("dropped while disabled");
      wait_for(plan);
      set_enable(1);
      send_symbol("enabled after register reset");
      drain();
      check_status("register reset");

      commit_under_reset();
      core_reset_alone();
    endtask

    // Holds the core in reset while the register block is read and written.
    static task automatic core_reset_with_accesses();
      @(posedge clk);
      rst_n <= 0;
      @(posedge clk);
      forget_core();
      repeat (8) @(posedge clk);
      check_register(STATUS, 0);
      check_register(SYMNUM, 0);
      write_register(SYMNUM, 32'h0000_0203, SLVERR);
      write_register(STATUS, 32'h1f, SLVERR);
      check_register(CTRL, 1);
      check_register(COMMIT, 1);
      check_shadow(shadow_set);
      @(posedge clk);
      rst_n <= 1;
    endtask

    // Sends a plan whose first sample goes out at the current edge.
    static task automatic send_now(symbol_plan plan);
      begin_symbol(plan);
      sa_valid <= 1;
      sa_start <= 1;
      sa_i     <= pack_lanes(plan.samples[0].i);
      sa_q     <= pack_lanes(plan.samples[0].q);
      plan.start_cycle = cycle + 1;
      plan.last_cycle  = cycle + 1;
      idle_cycle();
    endtask

    // Each reset against a commit on its way to the core.
    static task automatic commit_under_reset();
      register_set_t set_c;
      register_set_t set_d;
      longint write_edge;
      int latency;

      set_c = make_set(48, 4, 4, 700, 1, 14'h3fff, 600);
      set_d = make_set(48, 4, 4, 701, 2, 14'h3fff, 650);
      u_axi.jitter = 0;
      while (!cycle[0])
        idle_cycle();
      write_edge = cycle;
      write_register(CTRL, 1);
      latency = int'(u_axi.write_cycle - write_edge);

      // rst_n from two cycles before the commit's arrival to three after
      for (int offset = -2; offset <= 3; offset++) begin
        load_set(set_c);
        set_number(11, 0);
        send_symbol("before the commit");
        drain();
        write_shadow(set_d);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        fork
          begin
            while (cycle < write_edge)
              @(posedge clk);
            write_register(COMMIT, 1);
          end
          begin
            while (cycle < write_edge + latency + offset - 1)
              @(posedge clk);
            core_reset(CORE_RESET);
          end
        join
        shadow_set     = set_d;
        commit_pending = 1;
        idle(10);
        send_symbol($sformatf("commit and core reset %0d", offset), 0);
        idle(60);
        status_expected = DROPPED;
        check_status($sformatf("commit and core reset %0d", offset));
        check_register(COMMIT, 0);
        set_number(12, 0);
        send_symbol($sformatf("set after core reset %0d", offset));
        drain();
      end

      // axi_rst_n from the write response on: the commit is withdrawn
      for (int offset = 0; offset <= 3; offset++) begin
        load_set(set_c);
        send_symbol("before the commit");
        drain();
        write_shadow(set_d);
        write_register(COMMIT, 1);
        repeat (offset) @(posedge axi_clk);
        register_reset(REGISTER_RESET);
        check_register(COMMIT, 0);
        set_enable(1);
        send_symbol($sformatf("old set after register reset %0d", offset));
        drain();
        check_status($sformatf("register reset %0d", offset));
      end
      u_axi.jitter = 1;
    endtask

    // CORE RESET ALONE

    // Design review case 6: rst_n alone covering 0, 1 and 3 symbol starts, at
    // its minimum and long. Starts are dropped and flagged until SYMNUM is
    // written.
    static task automatic core_reset_alone();
      register_set_t set;
      int length [5] = '{CORE_RESET, CORE_RESET, 60, 200, 100};
      int covered [5] = '{0, 1, 1, 3, 0};

      set = make_set(36, 8, 4, 50, 3, 14'h1555, 800);
      load_set(set);
      set_number(20, 0);
      send_symbol("before resets");
      drain();

      for (int t = 0; t < 5; t++) begin
        // The last reset has a commit pending across it
        if (t == 4)
          load_set(set);
        fork
          core_reset(length[t]);
          starts_in_reset(covered[t], length[t]);
        join
        idle(4);

        send_symbol($sformatf("reset %0d, no number", t), 0);
        idle(60);
        check_status($sformatf("reset %0d covering %0d starts", t, covered[t]));
        check_number();
        if (t != 4)
          load_set(set);
        send_symbol($sformatf("reset %0d, set but no number", t));
        idle(60);
        check_status($sformatf("reset %0d before SYMNUM", t));
        set_number(30 + t, 2);
        send_symbol($sformatf("reset %0d, numbered", t));
        send_symbol($sformatf("reset %0d, numbered again", t));
        drain();
        check_number();
        check_status($sformatf("reset %0d after SYMNUM", t));
      end
    endtask

    // Short symbol starts while rst_n is low; the core never sees them.
    static task automatic starts_in_reset(int starts, int length);
      int spacing;
      spacing = (length - 2) / (starts + 1);
      for (int k = 0; k < starts; k++) begin
        repeat (spacing - 1) idle_cycle();
        random_symbol(1, spare_samples);
        input_cycle(spare_samples[0], 1);
        idle_cycle();
      end
    endtask

    // RESETS ACROSS THE CROSSING

    // Each reset alone at its minimum length, started in every cycle of a
    // transfer between the clocks: a commit from its handshake until PENDING
    // clears after the next start, a SYMNUM load and a status clear.
    static task automatic run_crossing();
      register_set_t sets [2];
      int latency;

      sets[0] = make_set(12, 2, 2, 911, 1, 14'h3fff, 622);
      sets[1] = random_weights(make_set(12, 2, 4, 912, 2, 14'h3fff, 0), 300, 1000);
      start_up(sets[0], 21, 0);
      send_symbol("before the sweeps");
      drain();

      u_axi.jitter = 0;
      measure_write_latency(latency);
      commit_core_sweep(sets, latency);
      commit_register_sweep(sets, latency);
      number_core_sweep(sets, latency);
      number_register_sweep(latency);
      clear_core_sweep(sets, latency);
      clear_register_sweep(latency);
      u_axi.jitter = 1;
      check_status("crossing");
    endtask

    // rst_n low from the given edge for its minimum length
    static task automatic core_reset_from(longint first_edge, output longint rise);
      while (cycle < first_edge)
        @(posedge clk);
      rst_n <= 0;
      repeat (CORE_RESET) @(posedge clk);
      rst_n <= 1;
      rise = cycle;
    endtask

    // axi_rst_n low from the given axi_clk edge for its minimum length
    static task automatic register_reset_from(longint first_edge, output longint rise);
      if (!first_edge[0])
        stop_bench("register reset off an axi_clk edge");
      while (cycle < first_edge)
        @(posedge clk);
      axi_rst_n <= 0;
      repeat (2 * REGISTER_RESET) @(posedge clk);
      axi_rst_n <= 1;
      rise = cycle;
    endtask

    // Random samples at full rate that the bench does not model, the first
    // driven at the given edge.
    static task automatic raw_symbol_from(longint first_edge, int count);
      pnc_input_t samples [];
      random_symbol(count, samples);
      while (cycle < first_edge - 1)
        @(posedge clk);
      for (int n = 0; n < count; n++) begin
        if (n > 0)
          idle_cycle();
        input_cycle(samples[n], n == 0);
      end
      idle_cycle();
    endtask

    static task automatic write_at(longint first_edge, logic [11:0] addr, logic [31:0] data,
                                   output logic [1:0] resp);
      while (cycle < first_edge)
        @(posedge clk);
      u_axi.write(addr, data, 4'hf, resp);
    endtask

    // The register block reads the core's registered reset when it decodes
    // a write, at the axi_clk edge before the handshake, and that register
    // follows rst_n one clk edge late. SLVERR exactly then, and the write
    // has no effect.
    static function automatic void check_core_refusal(string label, logic [1:0] resp, longint handshake,
                                                      longint reset_edge, longint rise);
      bit refused;
      refused = reset_edge + 1 < handshake - 2 && rise + 1 >= handshake - 2;
      if (resp !== (refused ? SLVERR : OKAY))
        error($sformatf("%s: response %b, expected %0d", label, resp, refused ? SLVERR : OKAY));
    endfunction

    // The next set to commit and a number to write, for each sweep point
    static function automatic pnc_number_t sweep_number(int offset);
      pnc_number_t written;
      written.slot   = 40 + offset;
      written.symbol = (offset + 14) % 14;
      return written;
    endfunction

    // After a core reset: dropped and flagged until SYMNUM is written, then
    // a set and a number, and a symbol bit-exact.
    static task automatic recover_core(string label, register_set_t set, int offset);
      pnc_number_t written;
      if (!number_valid) begin
        send_symbol({label, ", no number"}, 0);
        idle(60);
        check_status({label, ", no number"});
      end
      if (!set_legal(decode(next_set())))
        load_set(set);
      if (!number_valid) begin
        written = sweep_number(offset);
        set_number(written.slot, written.symbol);
      end
      send_symbol({label, ", recovered"});
      drain();
      check_number();
      check_status({label, ", recovered"});
    endtask

    // COMMIT UNDER rst_n
    // The start that takes the commit comes six cycles after the handshake.
    // A start before the reset is copied and then lost with the active set,
    // unless the reset also cleared the core's acknowledge first, so either
    // PENDING value is accepted there and decides what follows. A start in
    // the reset is ignored, and one after it takes the commit.
    static task automatic commit_core_sweep(register_set_t sets [2], int latency);
      int current;
      register_set_t next;
      longint write_edge;
      longint handshake;
      longint start_edge;
      longint reset_edge;
      longint rise;
      logic [1:0] resp;
      logic [31:0] data;
      bit [4:0] refused_ignored;
      string label;
      string line;

      current = 0;
      line = "";
      for (int offset = -4; offset <= 12; offset++) begin
        label = $sformatf("commit and rst_n at %0d", offset);
        refused_ignored = 0;
        next  = sets[1 - current];
        update_shadow(next);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        handshake  = write_edge + latency;
        start_edge = handshake + 6;
        reset_edge = handshake + offset;
        fork
          write_at(write_edge, COMMIT, 1, resp);
          raw_symbol_from(start_edge, 12);
          core_reset_from(reset_edge, rise);
        join
        forget_core();
        if (resp !== OKAY)
          error($sformatf("%s: commit response %b", label, resp));

        idle(10);
        read_register(COMMIT, data);
        if (start_edge >= rise) begin
          line = {line, "C"};
          if (data[0] !== 1'b0)
            error($sformatf("%s: PENDING still set after a start that followed the reset", label));
          active_set      = next;
          status_expected = DROPPED;
        end else if (start_edge >= reset_edge) begin
          line = {line, "I"};
          if (data[0] !== 1'b1)
            error($sformatf("%s: PENDING cleared by a start inside the reset", label));
          commit_pending = 1;
        end else begin
          line = {line, data[0] ? "P" : "L"};
          commit_pending = data[0];
        end
        check_number();
        check_status(label, refused_ignored);
        recover_core(label, next, offset);
        current = 1 - current;
      end
      $display("commit and rst_n from offset -4: %s (C taken after, I ignored in reset, P pending kept, L lost)",
               line);
    endtask

    // COMMIT UNDER axi_rst_n
    // Whether a commit cut by the register reset is taken depends on whether
    // the start came before PENDING cleared. Either is accepted, but the
    // symbols after it must agree, a commit whose write was not taken must
    // never be taken, and the sweep must step once from withdrawn to taken.
    static task automatic commit_register_sweep(register_set_t sets [2], int latency);
      register_set_t previous;
      register_set_t next;
      symbol_plan racing;
      symbol_plan after;
      longint write_edge;
      longint handshake;
      longint start_edge;
      longint reset_edge;
      longint rise;
      logic [1:0] resp;
      logic [1:0] read_resp;
      logic [31:0] data;
      bit taken;
      int outcome [$];
      int current;
      string label;

      current = (active_set.scram == sets[0].scram) ? 0 : 1;
      for (int offset = -3; offset <= 6; offset++) begin
        label    = $sformatf("commit and axi_rst_n at %0d", offset);
        previous = sets[current];
        next     = sets[1 - current];
        update_shadow(next);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        handshake  = write_edge + latency;
        start_edge = handshake + 6;
        reset_edge = handshake + 2 * offset;

        commit_pending = 1;
        racing = make_plan(label);
        racing.race       = 1;
        racing.alt_set    = previous;
        racing.alt_number = number;
        racing.optional   = 1;
        racing.wait_room  = 0;
        fork
          write_at(write_edge, COMMIT, 1, resp);
          begin
            wait_for_edge(start_edge);
            send(racing);
          end
          begin
            register_reset_from(reset_edge, rise);
            u_axi.read(COMMIT, data, read_resp);
            if (read_resp !== OKAY || data !== 0)
              error($sformatf("%s: COMMIT read at once after the reset gives %h, response %0d", label,
                              data, read_resp));
          end
        join
        forget_registers();
        if (!u_axi.cut && resp !== OKAY)
          error($sformatf("%s: commit response %b", label, resp));
        idle(LATENCY_BOUND + 24);
        drain();
        check_register(CTRL, 0);
        check_shadow(shadow_set);
        set_enable(1);

        // The set in use decides between the two outcomes
        active_set = next;
        after = make_plan({label, ", after"});
        after.race       = 1;
        after.alt_set    = previous;
        after.alt_number = number;
        send(after);
        drain();
        taken = after.entry.chosen == 0;
        if (racing.entry.done && (racing.entry.chosen == 0) != taken)
          error($sformatf("%s: the racing symbol and the next one use different sets", label));
        if (taken && !u_axi.write_taken)
          error($sformatf("%s: a commit whose write was never taken was applied", label));
        outcome.push_back(taken);
        active_set = taken ? next : previous;
        current    = taken ? 1 - current : current;
        if (racing.entry.skipped)
          status_expected |= DROPPED;
        check_status(label);
      end
      check_sweep("commit and axi_rst_n", outcome, -3);
    endtask

    // SYMNUM UNDER rst_n
    static task automatic number_core_sweep(register_set_t sets [2], int latency);
      pnc_number_t written;
      longint write_edge;
      longint handshake;
      longint reset_edge;
      longint rise;
      logic [1:0] resp;
      logic [31:0] data;
      int outcome [$];
      string label;
      string line;

      line = "";
      for (int offset = -10; offset <= 6; offset++) begin
        label   = $sformatf("SYMNUM and rst_n at %0d", offset);
        written = sweep_number(offset + 20);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        handshake  = write_edge + latency;
        reset_edge = handshake + offset;
        fork
          write_at(write_edge, SYMNUM, (written.slot << 8) | written.symbol, resp);
          core_reset_from(reset_edge, rise);
        join
        forget_core();
        check_core_refusal(label, resp, handshake, reset_edge, rise);
        line = {line, resp === SLVERR ? "E" : "."};

        idle(4);
        read_register(SYMNUM, data);
        if (data[31]) begin
          if (resp !== OKAY || data !== (32'h8000_0000 | (written.slot << 8) | written.symbol))
            error($sformatf("%s: SYMNUM reads %h after response %0d", label, data, resp));
          number_valid = 1;
          number       = written;
        end else if (data !== 0) begin
          error($sformatf("%s: SYMNUM reads %h without VALID", label, data));
        end
        outcome.push_back(!data[31]);
        check_status(label);
        recover_core(label, sets[offset & 1], offset);
      end
      $display("SYMNUM and rst_n from offset -10, SLVERR at E: %s", line);
      check_sweep("SYMNUM and rst_n, VALID lost", outcome, -10);
    endtask

    // SYMNUM UNDER axi_rst_n
    // The number lives in the core, so it is the old one or the written one.
    static task automatic number_register_sweep(int latency);
      pnc_number_t written;
      pnc_number_t old_number;
      longint write_edge;
      longint handshake;
      longint reset_edge;
      longint rise;
      logic [1:0] resp;
      logic [1:0] read_resp;
      logic [31:0] data;
      bit loaded;
      int outcome [$];
      string label;

      for (int offset = -3; offset <= 3; offset++) begin
        label   = $sformatf("SYMNUM and axi_rst_n at %0d", offset);
        written = sweep_number(offset + 30);
        old_number  = number;
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        handshake  = write_edge + latency;
        reset_edge = handshake + 2 * offset;
        fork
          write_at(write_edge, SYMNUM, (written.slot << 8) | written.symbol, resp);
          begin
            register_reset_from(reset_edge, rise);
            u_axi.read(SYMNUM, data, read_resp);
          end
        join
        forget_registers();
        loaded = data === (32'h8000_0000 | (written.slot << 8) | written.symbol);
        if (read_resp !== OKAY ||
            (!loaded && data !== (32'h8000_0000 | (old_number.slot << 8) | old_number.symbol)))
          error($sformatf("%s: SYMNUM read at once after the reset gives %h, response %0d", label, data,
                          read_resp));
        if (u_axi.write_taken && !loaded)
          error($sformatf("%s: a SYMNUM write that was taken did not load", label));
        if (!u_axi.cut && resp !== OKAY)
          error($sformatf("%s: SYMNUM response %b", label, resp));
        number = loaded ? written : old_number;
        outcome.push_back(loaded);

        check_register(CTRL, 0);
        set_enable(1);
        send_symbol({label, ", after"});
        drain();
        check_number();
        check_status(label);
      end
      check_sweep("SYMNUM and axi_rst_n", outcome, -3);
    endtask

    // STATUS CLEAR UNDER rst_n
    // The reset clears every status bit anyway. After it the active set is
    // illegal until a commit, so the first start is also REFUSED.
    static task automatic clear_core_sweep(register_set_t sets [2], int latency);
      longint write_edge;
      longint handshake;
      longint reset_edge;
      longint rise;
      logic [1:0] resp;
      string label;
      string line;

      line = "";
      for (int offset = -10; offset <= 6; offset++) begin
        label = $sformatf("status clear and rst_n at %0d", offset);
        set_enable(0);
        send_symbol({label, ", sets DROPPED"}, 0);
        idle(40);
        set_enable(1);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        handshake  = write_edge + latency;
        reset_edge = handshake + offset;
        fork
          write_at(write_edge, STATUS, DROPPED, resp);
          core_reset_from(reset_edge, rise);
        join
        forget_core();
        check_core_refusal(label, resp, handshake, reset_edge, rise);
        line = {line, resp === SLVERR ? "E" : "."};
        idle(4);
        check_status(label);

        send_symbol({label, ", no set"}, 0);
        idle(60);
        check_status({label, ", no set"});
        recover_core(label, sets[offset & 1], offset);
      end
      $display("status clear and rst_n from offset -10, SLVERR at E: %s", line);
    endtask

    // STATUS CLEAR UNDER axi_rst_n
    static task automatic clear_register_sweep(int latency);
      longint write_edge;
      longint handshake;
      longint reset_edge;
      longint rise;
      logic [1:0] resp;
      logic [31:0] data;
      bit cleared;
      int outcome [$];
      string label;

      for (int offset = -3; offset <= 3; offset++) begin
        label = $sformatf("status clear and axi_rst_n at %0d", offset);
        set_enable(0);
        send_symbol({label, ", sets DROPPED"}, 0);
        idle(40);
        while (!cycle[0])
          idle_cycle();
        write_edge = cycle + 8;
        handshake  = write_edge + latency;
        reset_edge = handshake + 2 * offset;
        fork
          write_at(write_edge, STATUS, DROPPED, resp);
          register_reset_from(reset_edge, rise);
        join
        forget_registers();
        if (!u_axi.cut && resp !== OKAY)
          error($sformatf("%s: STATUS response %b", label, resp));
        read_register(STATUS, data);
        cleared = !data[1];
        if (u_axi.write_taken && !cleared)
          error($sformatf("%s: a status clear that was taken did not clear", label));
        outcome.push_back(cleared);
        status_expected = cleared ? 0 : DROPPED;
        check_status(label);

        check_register(CTRL, 0);
        set_enable(1);
        send_symbol({label, ", after"});
        drain();
        check_status({label, ", after"});
      end
      check_sweep("status clear and axi_rst_n", outcome, -3);
    endtask

    // ENVELOPE

    // Design review cases 1 and 2 and second review case 2. Inside the envelope: a
    // 12-sample symbol one symbol time after a full one, the shortest start
    // spacing, and the latest allowed last sample followed at once by a new
    // size and pattern. Outside it: a late but correct symbol and a bank
    // shortage.
    static task automatic run_envelope();
      register_set_t full;
      register_set_t short_set;
      symbol_plan plan;
      longint start;

      full      = make_set(3072, 4, 2, 400, 0, 14'h3fff, 622);
      short_set = make_set(12, 4, 2, 401, 1, 14'h3fff, 622);
      start_up(full, 60, 0);

      // A full symbol, then a short one a symbol time later
      start = cycle + 16;
      timed_symbol("full", start, 0, short_set);
      start += SYMBOL_TIME;
      timed_symbol("short after full", start, 0, full);

      // Full symbols 10,034 cycles apart, the second spread over 6,920 cycles
      start += START_SPACING;
      timed_symbol("shortest spacing", start, 0, full);
      start += START_SPACING;
      timed_symbol("spread", start, 6920, short_set);

      // Last sample M + 64 = 3,136 cycles after the spread symbol's last sample
      start += START_SPACING;
      wait_for_edge(start);
      plan = make_plan("latest last sample");
      plan.wait_room = 0;
      fork
        send(plan);
        begin
          @(posedge clk);
          load_set(make_set(96, 8, 4, 401, 1, 14'h3fff, 622));
        end
      join
      if (plan.last_cycle - (start - START_SPACING + 6920) != 3136)
        error("the latest last sample is not at the envelope's edge");

      // New size and pattern while the last slopes of the short symbol are made
      send_symbol("new size at once");
      drain();
      load_set(full);

      // Outside: a full symbol at one sample every three cycles, then a short one
      start = cycle + 16;
      wait_for_edge(start);
      plan = make_plan("one in three");
      plan.wait_room = 0;
      every(plan, 3);
      fork
        send(plan);
        begin
          @(posedge clk);
          load_set(short_set);
        end
      join
      start += SYMBOL_TIME;
      timed_symbol("late but correct", start, 0, short_set);
      drain();

      // Outside: three short symbols back to back; the third may find no bank
      for (int k = 0; k < 3; k++) begin
        plan = make_plan($sformatf("back to back %0d", k));
        plan.wait_room = 0;
        plan.optional  = (k == 2);
        send(plan);
      end
      drain();
      if (plan.entry.skipped)
        status_expected |= DROPPED;
      check_status("envelope");
    endtask

    // Sends the next symbol from the given edge, full rate or spread, and
    // loads the set of the one after it meanwhile.
    static task automatic timed_symbol(string label, longint start, int span, register_set_t next);
      symbol_plan plan;
      wait_for_edge(start);
      plan = make_plan(label);
      plan.wait_room = 0;
      if (span > 0)
        spread(plan, span);
      fork
        send(plan);
        begin
          @(posedge clk);
          load_set(next);
        end
      join
    endtask

    // CHANGING CONFIGURATIONS

    // Design review case 3: consecutive symbols with different M,
    // pattern and weights, the second starting before the first's last output.
    static task automatic run_configs();
      register_set_t sets [6];
      symbol_plan plan;

      sets[0] = make_set(3072, 8, 4, 501, 1, 14'h3fff, 622);
      sets[1] = random_weights(make_set(1200, 2, 2, 502, 2, 14'h3fff, 0), 200, 1200);
      sets[2] = random_weights(make_set(120, 4, 4, 503, 3, 14'h3fff, 0), 200, 1200);
      sets[3] = random_weights(make_set(3072, 2, 4, 504, 0, 14'h3fff, 0), 200, 1200);
      sets[4] = random_weights(make_set(36, 8, 4, 505, 1, 14'h3fff, 0), 200, 1200);
      sets[5] = random_weights(make_set(12, 4, 2, 506, 2, 14'h3fff, 0), 200, 1200);
      start_up(sets[0], 33, 0);

      for (int k = 0; k < 6; k++) begin
        plan = make_plan($sformatf("configs %0d", k));
        fork
          send(plan);
          if (k < 5) begin
            @(posedge clk);
            load_set(sets[k + 1]);
          end
        join
      end
      drain();
      check_status("configs");
    endtask

    // COMMIT AND NUMBER RACES

    static task automatic run_commit();
      register_set_t set_a;
      register_set_t set_b;
      register_set_t other;
      symbol_plan plan;
      logic [31:0] data;
      int   write_latency;
      int   outcome [$];
      int   active_index;
      register_set_t sets [2];
      longint write_edge;

      set_a = make_set(12, 2, 4, 801, 1, 14'h3fff, 622);
      set_b = make_set(12, 2, 4, 802, 2, 14'h3fff, 0);
      set_b = random_weights(set_b, 300, 1000);
      start_up(set_a, 44, 3);

      // Shadow writes while PENDING are refused and change nothing
      send_symbol("takes set A");
      drain();
      other = make_set(24, 4, 4, 803, 3, 14'h3fff, 999);
      load_set(set_b);
      write_shadow(other, SLVERR);
      write_register(COMMIT, 1, SLVERR);
      write_register(COMMIT, 0, SLVERR);
      check_shadow(set_b);
      check_register(COMMIT, 1);
      check_number();
      send_symbol("takes set B");
      drain();

      // A weight change and commit leave the running number alone
      check_number();
      load_set(random_weights(set_b, 100, 2000));
      check_number();
      send_symbol("new weights");
      drain();
      check_number();

      u_axi.jitter = 0;
      measure_write_latency(write_latency);

      // Design review case 4: sa_start swept around the commit's arrival
      sets[0] = active_set;
      sets[1] = set_a;
      active_index = 0;
      for (int offset = offsets_low; offset <= offsets_high; offset++) begin
        write_shadow(sets[1 - active_index]);
        while (!cycle[0]) idle_cycle();
        write_edge = cycle + 12;
        plan = make_plan($sformatf("commit race %0d", offset));
        plan.race      = 1;
        plan.alt_set   = sets[1 - active_index];
        plan.alt_number = number;
        plan.wait_room = 0;
        fork
          begin
            while (cycle < write_edge)
              @(posedge clk);
            write_register(COMMIT, 1);
          end
          begin
            wait_for_edge(write_edge + write_latency + offset);
            send(plan);
          end
        join
        wait_for(plan);
        outcome.push_back(plan.entry.chosen);
        if (plan.entry.chosen == 1) begin
          active_set   = sets[1 - active_index];
          active_index = 1 - active_index;
          check_register(COMMIT, 0);
        end else begin
          shadow_set     = sets[1 - active_index];
          commit_pending = 1;
          check_register(COMMIT, 1);
          send_symbol($sformatf("after commit race %0d", offset));
          drain();
          active_index = 1 - active_index;
        end
      end
      check_sweep("commit", outcome);
      check_number();

      // SYMNUM written around a start
      outcome.delete();
      for (int offset = offsets_low; offset <= offsets_high; offset++) begin
        pnc_number_t written;
        written.slot   = (offset + 40) % 80;
        written.symbol = (offset + 20) % 14;
        while (!cycle[0]) idle_cycle();
        write_edge = cycle + 12;
        plan = make_plan($sformatf("number race %0d", offset));
        plan.race       = 1;
        plan.alt_set    = active_set;
        plan.alt_number = written;
        plan.wait_room  = 0;
        fork
          begin
            while (cycle < write_edge)
              @(posedge clk);
            write_register(SYMNUM, (written.slot << 8) | written.symbol);
          end
          begin
            wait_for_edge(write_edge + write_latency + offset);
            send(plan);
          end
        join
        wait_for(plan);
        outcome.push_back(plan.entry.chosen);
        number = written;
        if (plan.entry.chosen == 1)
          number = next_number(written, decode(active_set).symbol_map);
        check_number();
        send_symbol($sformatf("after number race %0d", offset));
        drain();
      end
      check_sweep("SYMNUM", outcome);

      u_axi.jitter = 1;
      check_status("commit");
    endtask

    // Cycles from the start of a write at an axi_clk edge to its handshake,
    // with the random delays of the bus master turned off.
    static task automatic measure_write_latency(output int latency);
      longint write_edge;
      while (!cycle[0])
        idle_cycle();
      write_edge = cycle;
      write_register(CTRL, enabled);
      latency = int'(u_axi.write_cycle - write_edge);
    endtask

    // Each sweep must go once from the first outcome to the second, never back.
    static function automatic void check_sweep(string label, int outcome [$], int first = offsets_low);
      int changes;
      string line;
      changes = 0;
      line = "";
      foreach (outcome[k]) begin
        line = {line, $sformatf("%0d", outcome[k])};
        if (k > 0 && outcome[k] != outcome[k - 1])
          changes++;
      end
      $display("%s sweep from offset %0d: %s", label, first, line);
      if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1 || changes != 1)
        error($sformatf("%s sweep is not a single step from 0 to 1: %s", label, line));
    endfunction

    // A sweep whose step is known must also change at exactly that offset.
    static function automatic void check_step(string label, int outcome [$], int step,
                                              int first = offsets_low);
      string line;
      string expected;
      line = "";
      expected = "";
      foreach (outcome[k]) begin
        line     = {line, $sformatf("%0d", outcome[k])};
        expected = {expected, (first + k >= step) ? "1" : "0"};
      end
      $display("%s sweep from offset %0d: %s", label, first, line);
      if (line != expected)
        error($sformatf("%s sweep from offset %0d is %s, expected %s (set from offset %0d)", label, first,
                        line, expected, step));
    endfunction

    // RANDOM TRAFFIC

    static task automatic run_random();
      int groups [5] = '{2, 2, 4, 4, 8};
      int size [5] = '{2, 4, 2, 4, 4};
      register_set_t set;
      symbol_plan plan;
      int p;
      int alloc;

      for (int k = 0; k < 16; k++) begin
        p = $urandom_range(0, 4);
        case ($urandom_range(0, 9))
          0, 1, 2: alloc = 12 * $urandom_range(1, 8);
          3:       alloc = 3072;
          default: alloc = 12 * $urandom_range(1, 256);
        endcase
        if (alloc < minimum_alloc(groups[p], size[p]))
          alloc = minimum_alloc(groups[p], size[p]);
        set = make_set(alloc, groups[p], size[p], $urandom_range(0, 1023), $urandom_range(0, 3),
                       $urandom_range(1, 14'h3fff), 0);
        set = random_weights(set, 0, ($urandom_range(0, 9) == 0) ? 4095 : 1100);
        if (k > 0 && $urandom_range(0, 9) == 0)
          set.alloc = minimum_alloc(groups[p], size[p]) - 12;

        if (k == 0) begin
          start_up(set, $urandom_range(0, 79), $urandom_range(0, 13));
        end else begin
          load_set(set);
          if ($urandom_range(0, 7) == 0)
            set_number($urandom_range(0, 79), $urandom_range(0, 13));
        end

        case ($urandom_range(0, 3))
          0: ready_mode = READY_HIGH;
          1: begin
            ready_mode    = READY_RANDOM;
            ready_percent = $urandom_range(20, 95);
          end
          2: ready_mode = READY_TOGGLE;
          3: begin
            ready_mode   = READY_PULSE;
            pulse_period = $urandom_range(2, 40);
          end
        endcase

        plan = make_plan($sformatf("random %0d", k), $urandom_range(0, 2) != 0);
        if ($urandom_range(0, 2) == 0)
          random_gaps(plan, 5);
        send(plan);
        idle($urandom_range(0, 1) ? 0 : $urandom_range(0, 2000));
        if (!set_legal(decode(set))) begin
          drain();
          check_status($sformatf("random %0d refused", k), LENGTH);
        end
      end
      ready_mode = READY_HIGH;
      drain(80000);
      check_number();
      check_status("random");
    endtask

    // END OF RUN

    static task automatic finish_run();
      idle(300);
      if (waiting.size() > 0)
        error($sformatf("%0d symbols never output, first %s", waiting.size(), waiting[0].label));
      if (u_axi.errors > 0)
        error($sformatf("%0d register bus errors", u_axi.errors));
      if (symbols_checked == 0)
        error("no symbol was checked");
      if (!ready_ever_low && worst_latency >= 0)
        $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_outside >= 0)
        $display("latency outside the envelope or under backpressure: %0d cycles", worst_outside);
      $display("FIGURE cycles %0d", cycle);
      $display("%0d symbols checked bit-exact in %0d cycles", symbols_checked, cycle);
      if (errors > 0) begin
        stop_bench($sformatf("%0d errors", errors));
      end else begin
        $display("BENCH PASS");
        finished = 1;
        $finish;
      end
    endtask

  endclass

  // CLOCKS AND WATCHDOG

  // One process makes both clocks, so every axi_clk rise lands in the same
  // time step as a clk rise and the crossing sees no race.
  initial begin : clocks
    int half_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    half_ps = int'(period_ns * 500.0);
    clk     = 0;
    axi_clk = 0;
    forever begin
      #(half_ps * 1ps);
      cycle++;
      axi_clk = cycle[0];
      clk     = 1;
      #(half_ps * 1ps);
      clk = 0;
      if (cycle > watchdog_cycles)
        bench::stop_bench($sformatf("watchdog at cycle %0d", cycle));
    end
  end

  // DEMAPPER READY

  // Driven on the falling edge, so the mode set by the bench at a rising
  // edge takes effect at the next one.
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:   dm_ready = 1;
      READY_LOW:    dm_ready = 0;
      READY_TOGGLE: dm_ready = cycle[0];
      READY_RANDOM: dm_ready = ($urandom_range(0, 99) < ready_percent);
      READY_PULSE:  dm_ready = (cycle % pulse_period != 0);
    endcase
  end

  // OUTPUT MONITOR

  // Outputs are judged from the second edge of a core reset on, and checked
  // against the expected symbols once the reset is over.
  always @(posedge clk) begin
    if (started && dm_ready !== 1'b1) begin
      ready_ever_low = 1;
      last_ready_low = cycle;
    end

    if (core_reset_edges >= 2) begin
      if (dm_valid !== 1'b0)
        bench::error("dm_valid not low in reset");
      held_valid = 0;
    end else if (started && core_reset_edges == 0 && rst_n === 1'b1) begin
      bench::watch_output();
    end else begin
      held_valid = 0;
    end

    core_reset_edges = (rst_n === 1'b1) ? 0 : core_reset_edges + 1;
  end

  // RUN

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    scan_en  <= 0;
    scan_in  <= 0;
    sa_valid <= 0;
    sa_start <= 0;
    sa_i     <= 0;
    sa_q     <= 0;

    case (test_name)
      "workload":     begin watchdog_cycles = 60000;  bench::run_workload();     end
      "patterns":     begin watchdog_cycles = 80000;  bench::run_patterns();     end
      "backpressure": begin watchdog_cycles = 80000;  bench::run_backpressure(); end
      "errors":       begin watchdog_cycles = 80000;  bench::run_errors();       end
      "resets":       begin watchdog_cycles = 90000;  bench::run_resets();       end
      "envelope":     begin watchdog_cycles = 90000;  bench::run_envelope();     end
      "configs":      begin watchdog_cycles = 40000;  bench::run_configs();      end
      "commit":       begin watchdog_cycles = 60000;  bench::run_commit();       end
      "random":       begin watchdog_cycles = 150000; bench::run_random();       end
      "crossing":     begin watchdog_cycles = 150000; bench::run_crossing();     end
      default:        bench::stop_bench($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
