module rcc_bank_update
  import rcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_port_n,
  input  logic               test_mode,

  input  logic               line_read_enable,
  input  logic [7:0]         line_read_index,

  input  logic               s5_valid,
  input  logic               s5_replay,
  input  logic               s5_lookup,
  input  logic               s5_install,
  input  logic               s5_error,
  input  logic               s5_hit,
  input  logic               s5_spill,
  input  logic               s5_reserved,
  input  logic [ID_W-1:0]    s5_id,
  input  logic [LINE_W-1:0]  s5_payload,
  input  logic [7:0]         s5_line,
  input  logic [ID_W-1:0]    s5_victim_id,

  output logic               upd_locked,
  output logic [7:0]         upd_line,
  output logic               upd_complete,
  output logic               upd_credit_return,

  output logic               spill_word_valid,
  output logic [SPILL_W-1:0] spill_word,

  output logic               cpl_valid,
  output logic [CPL_W-1:0]   cpl_data,
  output logic               event_error
);

  // update register and write-data register
  logic              upd_write;
  logic [LINE_W-1:0] upd_data;
  logic [ID_W-1:0]   upd_id;
  logic              upd_error;
  logic              written_valid;
  logic [7:0]        written_line;
  logic [LINE_W-1:0] written_data;

  // line memories, split by set bit 0
  logic [LINE_W-1:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_line
    rcc_sram_2p_128x64 u_line (
      .clk(clk),
      .read_enable(line_read_enable & (line_read_index[0] == 1'(m))),
      .read_address({line_read_index[7:6], line_read_index[5:1]}),
      .read_data(read_data[m]),
      .write_enable(upd_write & (upd_line[0] == 1'(m))),
      .write_address({upd_line[7:6], upd_line[5:1]}),
      .write_data(upd_data)
    );
  end

  // a read at the write edge returns the old word, and the two writes still
  // in flight come from their registers
  logic [LINE_W-1:0] base;

  always_comb begin
    if (upd_write && upd_line == s5_line) begin
      base = upd_data;
    end else if (written_valid && written_line == s5_line) begin
      base = written_data;
    end else begin
      base = read_data[s5_line[0]];
    end
  end

  // fragment arithmetic
  logic [LEN_W-1:0]  remaining;
  logic [LEN_W-1:0]  bytes;
  logic [LEN_W-1:0]  difference;
  logic              borrow;
  logic              dead;
  logic              underflow;
  logic              reaches_zero;
  logic              applied;
  logic [LINE_W-1:0] updated;

  assign remaining = base[LEN_W-1:0];
  assign bytes = s5_payload[LEN_W-1:0];
  assign {borrow, difference} = {1'b0, remaining} - {1'b0, bytes};

  // a line already at zero has completed and only awaits its invalidation
  assign dead = remaining == '0;
  assign underflow = borrow | dead;
  assign reaches_zero = remaining == bytes;
  assign applied = s5_valid & s5_lookup & s5_hit & !underflow;
  assign updated = {base[LINE_W-1:LEN_W+FRAGS_W], base[LEN_W +: FRAGS_W] - 1'b1, difference};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_write <= 1'b0;
      upd_locked <= 1'b0;
      upd_complete <= 1'b0;
      upd_error <= 1'b0;
      upd_credit_return <= 1'b0;
    end else begin
      upd_write <= (s5_valid & s5_install) | applied;
      upd_locked <= s5_valid & (s5_install | (s5_lookup & s5_hit));
      upd_complete <= applied & reaches_zero;
      upd_error <= s5_valid & (s5_error | (s5_lookup & s5_hit & underflow)
                               | (s5_lookup & !s5_hit & s5_replay));
      upd_credit_return <= s5_valid & s5_reserved & !(applied & reaches_zero);
    end
  end

  always_ff @(posedge clk) begin
    upd_line <= s5_line;
    upd_id <= s5_id;
    upd_data <= s5_install ? s5_payload : updated;
  end

  // write-data register, one cycle behind the line write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= upd_write;
    end
  end

  always_ff @(posedge clk) begin
    written_line <= upd_line;
    written_data <= upd_data;
  end

  // victim leaves from the line read of its own slot
  assign spill_word_valid = s5_valid & s5_spill;
  assign spill_word = {1'b1, base, s5_victim_id};

  // completion output
  logic cpl_clk;

  rcc_clock_gate u_cpl_gate (
    .clk(clk),
    .enable(upd_complete),
    .test_enable(test_mode),
    .gated_clk(cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data <= {upd_data[LINE_W-1:LEN_W], upd_id};
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cpl_valid <= 1'b0;
      event_error <= 1'b0;
    end else begin
      cpl_valid <= upd_complete;
      event_error <= upd_error;
    end
  end

endmodule
