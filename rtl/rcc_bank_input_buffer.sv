module rcc_bank_input_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [WIDTH-1:0]     entry [DEPTH];
  logic                 accept;

  assign accept = in_valid & rst_n;

  // entries load straight from the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign load = accept & (write_pointer == POINTER_W'(i));

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // pointers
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
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(accept) - (POINTER_W + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // one credit per freed entry
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // the sender never overruns its credits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && !pop && count == (POINTER_W + 1)'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
