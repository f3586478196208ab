// Output FIFO with issue credits, and the demapper port registers.
module pnc_output #(
  parameter int DEPTH = 22
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_start,
  input  logic [15:0] push_i,
  input  logic [15:0] push_q,
  input  logic        issue,
  output logic        credit_available,
  output logic        dm_valid,
  output logic        dm_start,
  output logic [15:0] dm_i,
  output logic [15:0] dm_q,
  input  logic        dm_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // FIFO STORAGE
  logic [DEPTH-1:0][32:0]   entry;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     write_wrap;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     read_wrap;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry_data;

    pnc_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_WIDTH'(k)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_start, push_q, push_i};
    end

    assign entry[k] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      write_wrap <= 1'b0;
    end else if (push) begin
      if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
        write_pointer <= '0;
        write_wrap <= ~write_wrap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // DEMAPPER PORT REGISTERS
  // dm_ready arrives late. It drives only the hold multiplexers of these
  // registers, the read pointer and the pop register, and never a clock
  // gate, so that its load stays near 41.
  logic                     empty;
  logic                     load;
  logic                     pop;
  logic                     popped;
  logic [32:0]              head;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     read_wrap_next;

  assign empty = read_pointer == write_pointer && read_wrap == write_wrap;
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer == POINTER_WIDTH'(k)) begin
        head = entry[k];
      end
    end
  end
  assign load = dm_ready | ~dm_valid;
  assign pop = load & ~empty;

  always_comb begin
    if (read_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      read_pointer_next = '0;
      read_wrap_next = ~read_wrap;
    end else begin
      read_pointer_next = read_pointer + 1'b1;
      read_wrap_next = read_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dm_valid <= 1'b0;
      dm_start <= 1'b0;
    end else if (load) begin
      dm_valid <= ~empty;
      dm_start <= ~empty & head[32];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dm_q <= head[31:16];
      dm_i <= head[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_wrap <= 1'b0;
      popped <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_wrap <= read_wrap_next;
      end
      popped <= pop;
    end
  end

  // CREDITS
  // One credit per FIFO entry. A credit leaves with every issue and comes
  // back one cycle after its sample leaves the FIFO.
  logic [COUNT_WIDTH-1:0] credit_count;
  logic [COUNT_WIDTH-1:0] credit_next;

  assign credit_next = credit_count - COUNT_WIDTH'(issue) + COUNT_WIDTH'(popped);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= COUNT_WIDTH'(DEPTH);
      credit_available <= 1'b1;
    end else begin
      credit_count <= credit_next;
      credit_available <= credit_next != '0;
    end
  end

  // PROPERTIES
  no_issue_without_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0) !issue || credit_available);
  no_push_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !push || read_pointer != write_pointer || read_wrap == write_wrap);

endmodule
