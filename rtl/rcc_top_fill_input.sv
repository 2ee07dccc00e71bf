module rcc_top_fill_input
  import rcc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_reset_n,
  input  logic                test_mode,

  input  logic                fill_valid,
  input  logic [127:0]        fill_data,
  output logic                fill_ready,

  output logic [3:0]          bank_fill_valid,
  output logic [FILL_W-1:0]   bank_fill_data,
  input  logic [3:0]          bank_fill_credit,

  output logic                event_fill
);

  localparam int BODY_W = FILL_W - HASH_W;
  localparam int COUNT_W = $clog2(FILL_CREDITS + 1);

  logic                    input_valid;
  logic [BODY_W-1:0]       input_data;
  logic                    input_clk;
  logic [HASH_W-1:0]       input_hash;
  logic [1:0]              input_bank;
  logic                    leave;
  logic                    wait_credit;
  logic [3:0]              credit_return;
  logic [3:0]              credit_take;
  logic [3:0][COUNT_W-1:0] credit_count;
  logic [3:0][COUNT_W-1:0] credit_count_next;
  logic [3:0]              credit_available;
  logic [3:0]              credit_left;
  logic                    unused_fill;

  // fill input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else if (fill_ready) begin
      input_valid <= fill_valid;
    end else if (leave) begin
      input_valid <= 1'b0;
    end
  end

  rcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(fill_ready),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= fill_data[BODY_W-1:0];
  end

  assign unused_fill = ^fill_data[127:BODY_W];

  // hash and fill credits
  assign input_hash = id_hash(input_data[ID_W-1:0]);
  assign input_bank = input_hash[1:0];
  assign leave = input_valid & credit_available[input_bank];
  assign wait_credit = input_valid & !leave;
  assign credit_take = leave ? 4'(1) << input_bank : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_fill_credit;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit
    assign credit_available[b] = credit_count[b] != '0 || credit_return[b];
    assign credit_count_next[b] = credit_count[b] + COUNT_W'(credit_return[b]) - COUNT_W'(credit_take[b]);
    assign credit_left[b] = credit_count_next[b] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[b] <= COUNT_W'(FILL_CREDITS);
      end else begin
        credit_count[b] <= credit_count_next[b];
      end
    end
  end

  // Ready is raised only when the register can be emptied in the next cycle whatever the bank
  // of a fill taken now, so it never depends on the fill data or on spill_ready.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !wait_credit && (!fill_ready || credit_left == 4'hf);
    end
  end

  // output register towards the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_fill_valid <= '0;
      event_fill <= 1'b0;
    end else begin
      bank_fill_valid <= credit_take;
      event_fill <= fill_valid & fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    bank_fill_data <= {input_hash, input_data};
  end

endmodule
