// Ring pointers, SRAM arbitration, issue and the symbol queue.
module pnc_ring_ctrl (
  input  logic            clk,
  input  logic            rst,
  // INPUT STAGE
  input  logic            write_valid,
  input  logic [2:0]      write_slot,
  input  logic            write_last,
  input  logic            symbol_admit,
  input  logic            symbol_bank,
  input  logic [11:0]     symbol_length,
  input  logic            symbol_drop,
  input  logic            symbol_drop_flush,
  output logic            admit_ready,      // from registers, not registered
  output logic            admit_bank,       // from registers, not registered
  output logic            overflow,
  // ESTIMATES, LANES AND CREDITS
  input  logic            bank_done,
  input  logic            bank_done_bank,
  input  logic            release_valid,
  input  logic            release_bank,
  input  logic            credit_available,
  // RINGS
  output logic [1:0]      sram_enable,
  output logic [1:0]      sram_write,
  output logic [1:0][7:0] sram_address,
  output logic [1:0]      capture,
  output logic            issue,            // from registers, not registered
  output logic            read_odd,
  output logic [2:0]      read_slot,
  // PHASE TABLE
  output logic            prime,
  output logic            drain_bank,
  // LANES
  output logic            lane_valid,
  output logic            lane_bank,
  output logic            lane_first,
  output logic            lane_last
);

  // STATE
  // A symbol is queued from admission until its last issue, and its bank is
  // busy until its last sample has entered the combiner. The open symbol is
  // the one being written, always the newest in the queue.
  logic [1:0]       queued;
  logic [1:0]       busy;
  logic [1:0]       complete;
  logic [1:0]       estimated;
  logic [1:0]       flush;          // dropped, its bank_done still to come
  logic [1:0][8:0]  base_word;
  logic [1:0][11:0] last_address;
  logic             head;
  logic [8:0]       write_word;     // word in the assembly registers
  logic             open_valid;
  logic             open_bank;
  logic             overflowed;
  logic [11:0]      read_address;   // next sample to issue
  logic [1:0]       buffer_valid;
  logic [1:0]       read_access;
  logic [1:0]       read_capture;
  logic             first_pending;

  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    DRAIN
  } drain_state_t;

  drain_state_t state;

  // ADMISSION
  always_comb begin
    if (queued[head]) begin
      admit_bank = ~head;
      admit_ready = ~busy[~head];
    end else begin
      admit_bank = busy[head] ? ~head : head;
      admit_ready = ~(busy[0] & busy[1]);
    end
  end

  // WRITE SIDE
  // The check for a full ring is made when a word takes its first sample.
  // The read pointer only moves away from it afterwards, so the commit of
  // that word is then safe. A symbol's first word never collides, because
  // a symbol is at most 384 of the 512 words.
  logic [8:0] rewind_word;
  logic       older_queued;
  logic       collide;
  logic       commit;
  logic [1:0] commit_here;

  assign rewind_word = base_word[open_bank];
  assign older_queued = queued[head] && head != open_bank;
  assign collide = write_valid && write_slot == 3'd0 && !symbol_admit && open_valid && older_queued
                   && write_word == read_address[11:3];
  assign commit = write_valid && (write_slot == 3'd7 || write_last) && (open_valid || symbol_admit)
                  && !overflowed;
  assign commit_here[0] = commit && !write_word[0];
  assign commit_here[1] = commit && write_word[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
    end else if (symbol_drop) begin
      write_word <= rewind_word;
    end else if (commit) begin
      write_word <= write_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_bank <= 1'b0;
      overflowed <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (symbol_admit) begin
        open_valid <= 1'b1;
        open_bank <= symbol_bank;
      end else if (symbol_drop || (write_valid && write_last)) begin
        open_valid <= 1'b0;
      end
      if (symbol_admit) begin
        overflowed <= 1'b0;
      end else if (collide) begin
        overflowed <= 1'b1;
      end
      overflow <= collide;
    end
  end

  // READ REQUESTS
  // Buffer p holds the word of parity p among the current word and the next.
  // A word is read once it is written and belongs to the head symbol. A
  // write to the same SRAM goes first and the read waits a cycle.
  logic [8:0] read_word;
  logic [8:0] following_word;
  logic [8:0] filled;
  logic       head_ends_here;
  logic       flush_reads;
  logic [1:0] target_following;
  logic [1:0] in_head;
  logic [1:0] readable;
  logic [1:0] read_request;
  logic [1:0][8:0] target;

  assign read_word = read_address[11:3];
  assign following_word = read_word + 1'b1;
  assign filled = write_word - read_word;
  assign head_ends_here = read_word == last_address[head][11:3];
  assign flush_reads = symbol_drop && open_bank == head;

  for (genvar p = 0; p < 2; p++) begin : g_request
    assign target_following[p] = read_word[0] != 1'(p);
    assign target[p] = target_following[p] ? following_word : read_word;
    assign in_head[p] = !target_following[p] || !head_ends_here;
    assign readable[p] = target_following[p] ? filled > 9'd1 : filled != 9'd0;
    assign read_request[p] = queued[head] && !buffer_valid[p] && !read_access[p] && !read_capture[p]
                             && in_head[p] && readable[p] && !commit_here[p] && !flush_reads;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= '0;
      sram_write <= '0;
      read_access <= '0;
      read_capture <= '0;
    end else begin
      sram_enable <= commit_here | read_request;
      sram_write <= commit_here;
      read_access <= flush_reads ? 2'b00 : read_request;
      read_capture <= flush_reads ? 2'b00 : read_access;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_address
    always_ff @(posedge clk) begin
      if (commit_here[p]) begin
        sram_address[p] <= write_word[8:1];
      end else if (read_request[p]) begin
        sram_address[p] <= target[p][8:1];
      end
    end
  end

  assign capture = read_capture;

  // ISSUE
  // One sample of all four subarrays leaves per issue, from the read
  // registers, once the head symbol may drain and a credit is free.
  logic last_sample;
  logic word_end;
  logic pop;

  assign issue = state == DRAIN && buffer_valid[read_address[3]] && credit_available;
  assign last_sample = read_address == last_address[head];
  assign word_end = read_address[2:0] == 3'd7 || last_sample;
  assign pop = issue && last_sample;
  assign read_odd = read_address[3];
  assign read_slot = read_address[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= '0;
    end else if (issue) begin
      if (last_sample) begin
        read_address <= {following_word, 3'd0};
      end else begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst || flush_reads) begin
        buffer_valid[p] <= 1'b0;
      end else if (read_capture[p]) begin
        buffer_valid[p] <= 1'b1;
      end else if (issue && read_address[3] == 1'(p) && word_end) begin
        buffer_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_bank <= head;
      lane_first <= first_pending;
      lane_last <= last_sample;
    end
  end

  // DRAIN
  // A symbol drains once it is whole in the ring, its table bank is written
  // and the symbol before it has issued its last sample. The prime cycle
  // loads the ramp reload registers from the table.
  logic estimate_ready;

  assign estimate_ready = estimated[head] || (bank_done && bank_done_bank == head && !flush[head]);
  assign prime = state == PRIME;
  assign drain_bank = head;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      first_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (queued[head] && complete[head] && estimate_ready) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          state <= DRAIN;
          first_pending <= 1'b1;
        end
        default: begin
          if (issue) begin
            first_pending <= 1'b0;
          end
          if (pop) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // BANKS
  logic [1:0] queued_next;
  logic       head_after_pop;
  logic [8:0] admit_base;

  assign admit_base = symbol_drop ? rewind_word : write_word;
  assign head_after_pop = pop ? ~head : head;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic admit_here;
    logic drop_here;
    logic pop_here;
    logic done_here;
    logic flush_here;

    assign admit_here = symbol_admit && symbol_bank == 1'(b);
    assign drop_here = symbol_drop && open_bank == 1'(b);
    assign pop_here = pop && head == 1'(b);
    assign done_here = bank_done && bank_done_bank == 1'(b);
    assign flush_here = symbol_drop_flush && !estimated[b] && !done_here;

    always_comb begin
      if (admit_here) begin
        queued_next[b] = 1'b1;
      end else if (drop_here || pop_here) begin
        queued_next[b] = 1'b0;
      end else begin
        queued_next[b] = queued[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queued[b] <= 1'b0;
        busy[b] <= 1'b0;
        flush[b] <= 1'b0;
        complete[b] <= 1'b0;
        estimated[b] <= 1'b0;
      end else begin
        queued[b] <= queued_next[b];

        if (admit_here) begin
          busy[b] <= 1'b1;
        end else if (drop_here) begin
          busy[b] <= flush_here;
        end else if (release_valid && release_bank == 1'(b)) begin
          busy[b] <= 1'b0;
        end else if (done_here && flush[b]) begin
          busy[b] <= 1'b0;
        end

        if (admit_here) begin
          flush[b] <= 1'b0;
        end else if (drop_here) begin
          flush[b] <= flush_here;
        end else if (done_here) begin
          flush[b] <= 1'b0;
        end

        if (admit_here || drop_here || pop_here) begin
          complete[b] <= 1'b0;
        end else if (write_valid && write_last && open_valid && open_bank == 1'(b) && !overflowed) begin
          complete[b] <= 1'b1;
        end

        if (admit_here || drop_here || pop_here) begin
          estimated[b] <= 1'b0;
        end else if (done_here && !flush[b]) begin
          estimated[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (admit_here) begin
        base_word[b] <= admit_base;
        last_address[b] <= {admit_base, 3'd0} + symbol_length - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (queued_next[head_after_pop]) begin
      head <= head_after_pop;
    end else if (symbol_admit) begin
      head <= symbol_bank;
    end else begin
      head <= head_after_pop;
    end
  end

  // PROPERTIES
  drop_needs_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !symbol_drop || open_valid);
  admit_takes_free_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !symbol_admit || !busy[symbol_bank] || (symbol_drop && !symbol_drop_flush && open_bank == symbol_bank));
  drain_starts_at_base: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state != PRIME || read_address == {base_word[head], 3'd0});
  done_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !bank_done || flush[bank_done_bank] || (queued[bank_done_bank] && !estimated[bank_done_bank]));
  head_leads_queue: assert property (@(posedge clk) disable iff (rst !== 1'b0) !queued[~head] || queued[head]);

  // A gated macro holds its read data, so a read register that loads a cycle late takes the right word unless the
  // macro is written in between. Each loads exactly in the cycle after an unflushed read of its own macro.
  capture_follows_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    capture == $past({2{!rst && !flush_reads}} & sram_enable & ~sram_write));

endmodule
