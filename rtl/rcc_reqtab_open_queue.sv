module rcc_reqtab_open_queue
  import rcc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     push,
  input  logic [OPEN_W-1:0]        push_data,
  input  logic                     pop,
  output logic [OPEN_W-1:0]        head_data,
  output logic [$clog2(DEPTH):0]   count,
  input  logic [SLOT_W-1:0]        match_slot,
  output logic                     match
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [DEPTH-1:0]     entry_valid;
  logic [DEPTH-1:0]     entry_load;
  logic [DEPTH-1:0]     entry_clk;
  logic [OPEN_W-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]     entry_match;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == POINTER_W'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [OPEN_W-1:0] word;

    assign entry_load[i] = push && write_pointer == POINTER_W'(i);

    rcc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entry[i] = word;

    assign entry_match[i] = entry_valid[i] && entry[i][SLOT_W-1:0] == match_slot;
  end

  assign head_data = entry[read_pointer];
  assign match = |entry_match;

endmodule
