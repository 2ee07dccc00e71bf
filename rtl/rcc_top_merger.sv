module rcc_top_merger
  import rcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  port_reset_n,
  input  logic                  test_mode,

  input  logic [3:0]            bank_cpl_valid,
  input  logic [3:0][CPL_W-1:0] bank_cpl_data,
  output logic [3:0]            bank_cpl_credit,

  output logic                  cpl_valid,
  output logic [CPL_W-1:0]      cpl_data,
  input  logic                  cpl_ready,

  output logic                  retire_valid,
  output logic [SLOT_W-1:0]     retire_slot
);

  logic [3:0]            waiting;
  logic [3:0][CPL_W-1:0] head_data;
  logic                  advance;
  logic [3:0]            take;
  logic [3:0]            grant;
  logic [1:0]            waiting_index;
  logic [1:0]            arrival_index;
  logic [1:0]            select;

  // per-bank completion buffers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rcc_top_completion_buffer u_buffer (
      .clk(clk),
      .reset_n(reset_n),
      .test_mode(test_mode),
      .push(bank_cpl_valid[b]),
      .push_data(bank_cpl_data[b]),
      .pop(take[b]),
      .waiting(waiting[b]),
      .head_data(head_data[b])
    );
  end

  assign advance = !cpl_valid || cpl_ready;
  assign take = cpl_valid && cpl_ready ? 4'(1) << select : '0;

  // Completions already waiting take turns. Only when none waits does a new arrival go next,
  // chosen by fixed priority, which keeps the bank valids close to the select register.
  always_comb begin
    grant = '0;
    waiting_index = select;
    for (int k = 1; k <= 4; k++) begin
      if (grant == '0 && waiting[2'(select + 2'(k))]) begin
        waiting_index = 2'(select + 2'(k));
        grant[waiting_index] = 1'b1;
      end
    end
  end

  always_comb begin
    arrival_index = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (bank_cpl_valid[b]) begin
        arrival_index = 2'(b);
      end
    end
  end

  // E8: completion output register
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cpl_valid <= 1'b0;
    end else if (advance) begin
      cpl_valid <= waiting != '0 || bank_cpl_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 2'd3;
      bank_cpl_credit <= '0;
    end else begin
      if (advance && waiting != '0) begin
        select <= waiting_index;
      end else if (advance && bank_cpl_valid != '0) begin
        select <= arrival_index;
      end
      bank_cpl_credit <= take;
    end
  end

  // the output is the head register of the selected buffer
  assign cpl_data = head_data[select];

  // retire the slot of every completion taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= cpl_data[SLOT_W-1:0];
  end

endmodule
