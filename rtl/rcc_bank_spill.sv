module rcc_bank_spill
  import rcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_port_n,
  input  logic               test_mode,

  input  logic               spill_word_valid,
  input  logic [SPILL_W-1:0] spill_word,
  input  logic               request_valid,
  input  logic [ID_W-1:0]    request_id,
  output logic               request_sent,

  input  logic               open_spill_reserve,
  input  logic               fill_spill_reserve,
  input  logic               fill_credit_release,
  input  logic               buffer_credit_in,
  input  logic               staging_credit_in,
  output logic               buffer_credit_ok,
  output logic               staging_credit_ok,

  output logic               spill_valid,
  output logic [SPILL_W-1:0] spill_data,
  output logic               event_spill
);

  localparam int BUFFER_W = $clog2(BUFFER_CREDITS + 1);
  localparam int STAGING_W = $clog2(SPILL_CREDITS + 1);

  logic [BUFFER_W-1:0]  buffer_credits;
  logic [STAGING_W-1:0] staging_credits;

  // a fill request takes two buffer entries, its own and one held for the
  // victim of its install; spills reserved their credits at selection and
  // always go first
  assign request_sent = request_valid & !spill_word_valid
                      & (buffer_credits >= BUFFER_W'(2)) & (staging_credits != '0);
  assign buffer_credit_ok = request_sent ? (buffer_credits >= BUFFER_W'(3)) : (buffer_credits != '0);
  assign staging_credit_ok = request_sent ? (staging_credits >= STAGING_W'(2)) : (staging_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_credits <= BUFFER_W'(BUFFER_CREDITS);
      staging_credits <= STAGING_W'(SPILL_CREDITS);
    end else begin
      buffer_credits <= buffer_credits
                      - (request_sent ? BUFFER_W'(2) : BUFFER_W'(0))
                      - BUFFER_W'(open_spill_reserve)
                      + BUFFER_W'(fill_credit_release)
                      + BUFFER_W'(buffer_credit_in);
      staging_credits <= staging_credits
                       - STAGING_W'(request_sent)
                       - STAGING_W'(open_spill_reserve)
                       - STAGING_W'(fill_spill_reserve)
                       + STAGING_W'(staging_credit_in);
    end
  end

  // output register
  logic send;
  logic spill_clk;

  assign send = spill_word_valid | request_sent;

  rcc_clock_gate u_spill_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_mode),
    .gated_clk(spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    if (spill_word_valid) begin
      spill_data <= spill_word;
    end else begin
      spill_data <= {1'b0, {LINE_W{1'b0}}, request_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      spill_valid <= 1'b0;
      event_spill <= 1'b0;
    end else begin
      spill_valid <= send;
      event_spill <= spill_word_valid;
    end
  end

endmodule
