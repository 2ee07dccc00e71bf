module rcc_bank_input_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REFILL_AFTER_POP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_port_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] next_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 full;
  logic                 accept;
  logic [WIDTH-1:0]     entry [DEPTH];

  assign accept = in_valid & rst_n;
  assign full = count == COUNT_W'(DEPTH);

  // entries
  // The entry at the write pointer is free unless the buffer is full, so its gate opens in every such
  // cycle, whether a command arrives or not. The enable then comes from registers only, and the port
  // goes straight to the entries' inputs.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             writable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign writable = !full & (write_pointer == POINTER_W'(i));

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(writable),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // pointers and count
  // The count holds every command in the entries, the one copied into the head register included.
  // Both sums are formed ahead of the port, which then only selects one, because an input has a
  // fifth of the period.
  logic [COUNT_W-1:0] count_kept;
  logic [COUNT_W-1:0] count_added;

  assign count_kept = count - COUNT_W'(pop);
  assign count_added = count + COUNT_W'(!pop);
  assign count_next = accept ? count_added : count_kept;
  assign next_pointer = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count <= count_next;
    end
  end

  // head register
  // It holds a copy of the entry at the read pointer, so the lookup starts from a register instead of
  // the read multiplexer. A command that arrives at an empty buffer, or right behind the last one,
  // is copied from the port in the same edge as its entry, so the buffer adds no cycle.
  if (!REFILL_AFTER_POP) begin : g_prefetch
    logic [WIDTH-1:0] after_pop;
    logic [WIDTH-1:0] after_hold;

    assign after_pop = count > COUNT_W'(1) ? entry[next_pointer] : in_data;
    assign after_hold = head_valid ? head_data : in_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= accept | (count_kept != '0);
      end
    end

    always_ff @(posedge clk) begin
      head_data <= pop ? after_pop : after_hold;
    end
  end else begin : g_refill
    // The head is emptied by a pop and filled again at the next edge, so pop reaches only the
    // pointer, the count and the valid bit. A pop leaves one cycle without a head.
    logic [WIDTH-1:0] next_head;

    assign next_head = count != '0 ? entry[read_pointer] : in_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
      end else if (head_valid) begin
        head_valid <= !pop;
      end else begin
        head_valid <= accept | (count != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!head_valid) begin
        head_data <= next_head;
      end
    end
  end

  // one credit per freed entry
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // the sender never overruns its credits
  // The checks start after the first reset, since a simulation may start every register at random.
`ifndef SYNTHESIS
  logic checked;
  initial checked = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end else if (checked) begin
      assert (!(accept && full));
      assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
