module rcc_top_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   write,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [$clog2(DEPTH):0] count,
  output logic [WIDTH-1:0]       head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [DEPTH-1:0]     entry_clk;
  logic [WIDTH-1:0]     entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // entries, one clock gate each
  // An entry is written on every write, and only a push moves the write pointer past it. The
  // sender's credits keep the entry at the write pointer free at each write.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] word;

    rcc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_W'(i)),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  assign head_data = entry[read_pointer];

  // checks from the first reset on
`ifndef SYNTHESIS
  logic checked;
  initial checked = 1'b0;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end else if (checked) begin
      assert (!(push && !write));
      assert (!(write && !pop && count == ($clog2(DEPTH) + 1)'(DEPTH)));
    end
  end
`endif

endmodule
