module rcc_top_completion_buffer
  import rcc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             arrival,
  input  logic             push,
  input  logic [CPL_W-1:0] push_data,
  input  logic             pop,
  output logic             waiting,
  output logic [CPL_W-1:0] head_data
);

  localparam int QUEUE_DEPTH = CPL_CREDITS - 1;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 1;

  logic               head_valid;
  logic               head_kept;
  logic               head_clk;
  logic               load_queue;
  logic               load_input;
  logic [COUNT_W-1:0] queue_count;
  logic               queue_empty;
  logic [CPL_W-1:0]   queue_head;

  // The oldest completion sits in a head register of its own, so the merger's next-data
  // selection starts at registers. A completion that arrives with the head free goes straight there.
  assign queue_empty = queue_count == '0;
  assign load_queue = pop && !queue_empty;
  assign load_input = push && (!head_valid || (pop && queue_empty));
  assign head_kept = head_valid && (!pop || !queue_empty);
  assign waiting = head_valid;

  rcc_top_fifo #(
    .WIDTH(CPL_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .write(arrival),
    .push(push && !load_input),
    .push_data(push_data),
    .pop(load_queue),
    .count(queue_count),
    .head_data(queue_head)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_kept || load_input;
    end
  end

  // The gate opens on any arrival or queued completion, so its enable comes from the bank's output
  // registers and the queue count. Whether the head loads at all waits for pop, which follows cpl_ready.
  rcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(arrival || !queue_empty),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (load_queue) begin
      head_data <= queue_head;
    end else if (load_input) begin
      head_data <= push_data;
    end
  end

endmodule
