module rcc_reqtab_credit_counter #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic credit_return,
  input  logic credit_take,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= COUNT_W'(CREDITS);
    end else begin
      count <= count + COUNT_W'(credit_return) - COUNT_W'(credit_take);
    end
  end

  // A credit that arrives in this cycle can be spent at once, so the round trip of the
  // receiver's buffer fits in the credits.
  assign available = count != '0 || credit_return;

endmodule
