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
  logic                  any_waiting;
  logic                  any_arrival;
  logic                  advance;
  logic [3:0]            take;
  logic [3:0]            grant;
  logic [3:0]            arrival_grant;
  logic [3:0]            pop;
  logic [3:0]            bypass;
  logic [1:0]            waiting_index;
  logic [1:0]            arrival_index;
  logic [1:0]            select;
  logic [CPL_W-1:0]      waiting_data;
  logic [CPL_W-1:0]      arrival_data;
  logic                  output_clk;

  // per-bank completion buffers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rcc_top_completion_buffer u_buffer (
      .clk(clk),
      .reset_n(reset_n),
      .test_mode(test_mode),
      .arrival(bank_cpl_valid[b]),
      .push(bank_cpl_valid[b] && !bypass[b]),
      .push_data(bank_cpl_data[b]),
      .pop(pop[b]),
      .waiting(waiting[b]),
      .head_data(head_data[b])
    );
  end

  assign any_waiting = waiting != '0;
  assign any_arrival = bank_cpl_valid != '0;
  assign advance = !cpl_valid || cpl_ready;
  assign take = cpl_valid && cpl_ready ? 4'(1) << select : '0;

  // Completions already waiting take turns. Only when none waits does a new arrival go next,
  // chosen by fixed priority, which keeps the bank valids close to the output register.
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
    arrival_grant = '0;
    arrival_index = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (bank_cpl_valid[b]) begin
        arrival_grant = 4'(1) << b;
        arrival_index = 2'(b);
      end
    end
  end

  // A completion leaves its buffer when it is loaded into the output register. An arrival
  // taken straight into the output register never enters its buffer.
  assign pop = advance ? grant : '0;
  assign bypass = advance && !any_waiting ? arrival_grant : '0;

  // next-data selection
  always_comb begin
    waiting_data = '0;
    arrival_data = '0;
    for (int b = 0; b < 4; b++) begin
      waiting_data |= grant[b] ? head_data[b] : '0;
      arrival_data |= arrival_grant[b] ? bank_cpl_data[b] : '0;
    end
  end

  // E8: completion output register
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cpl_valid <= 1'b0;
    end else if (advance) begin
      cpl_valid <= any_waiting || any_arrival;
    end
  end

  // the gate enable leaves out cpl_ready, which only selects whether the register loads
  rcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(any_waiting || any_arrival),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance) begin
      cpl_data <= any_waiting ? waiting_data : arrival_data;
    end
  end

  // the select register names the bank whose completion is in the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 2'd3;
      bank_cpl_credit <= '0;
    end else begin
      if (advance && any_waiting) begin
        select <= waiting_index;
      end else if (advance && any_arrival) begin
        select <= arrival_index;
      end
      bank_cpl_credit <= take;
    end
  end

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
