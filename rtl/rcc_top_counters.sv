module rcc_top_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear_request,

  input  logic        event_request,
  input  logic        event_fragment,
  input  logic        event_completion,
  input  logic        event_stale,
  input  logic [3:0]  event_miss,
  input  logic [3:0]  event_spill,
  input  logic        event_fill,
  input  logic        event_req_error,
  input  logic [3:0]  event_bank_error,
  input  logic [10:0] outstanding,

  output logic [31:0] requests,
  output logic [31:0] fragments,
  output logic [31:0] completions,
  output logic [31:0] stale_fragments,
  output logic [31:0] misses,
  output logic [31:0] spills,
  output logic [31:0] fills,
  output logic [31:0] req_errors,
  output logic [31:0] bank_errors,
  output logic [10:0] high_water
);

  logic       clear_seen;
  logic       clear;
  logic       request_pulse;
  logic       fragment_pulse;
  logic       completion_pulse;
  logic       stale_pulse;
  logic [2:0] miss_sum;
  logic [2:0] spill_sum;
  logic       fill_pulse;
  logic       req_error_pulse;
  logic [2:0] bank_error_sum;

  // The clear strobe of the register domain lasts two core cycles. Only its first cycle
  // clears, so an event in the second cycle is counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_seen <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear_seen <= clear_request;
      clear <= clear_request & !clear_seen;
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pulse <= 1'b0;
      fragment_pulse <= 1'b0;
      completion_pulse <= 1'b0;
      stale_pulse <= 1'b0;
      miss_sum <= '0;
      spill_sum <= '0;
      fill_pulse <= 1'b0;
      req_error_pulse <= 1'b0;
      bank_error_sum <= '0;
    end else begin
      request_pulse <= event_request;
      fragment_pulse <= event_fragment;
      completion_pulse <= event_completion;
      stale_pulse <= event_stale;
      miss_sum <= 3'(event_miss[0]) + 3'(event_miss[1]) + 3'(event_miss[2]) + 3'(event_miss[3]);
      spill_sum <= 3'(event_spill[0]) + 3'(event_spill[1]) + 3'(event_spill[2]) + 3'(event_spill[3]);
      fill_pulse <= event_fill;
      req_error_pulse <= event_req_error;
      bank_error_sum <= 3'(event_bank_error[0]) + 3'(event_bank_error[1]) + 3'(event_bank_error[2]) + 3'(event_bank_error[3]);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      requests <= '0;
      fragments <= '0;
      completions <= '0;
      stale_fragments <= '0;
      misses <= '0;
      spills <= '0;
      fills <= '0;
      req_errors <= '0;
      bank_errors <= '0;
    end else begin
      requests <= requests + 32'(request_pulse);
      fragments <= fragments + 32'(fragment_pulse);
      completions <= completions + 32'(completion_pulse);
      stale_fragments <= stale_fragments + 32'(stale_pulse);
      misses <= misses + 32'(miss_sum);
      spills <= spills + 32'(spill_sum);
      fills <= fills + 32'(fill_pulse);
      req_errors <= req_errors + 32'(req_error_pulse);
      bank_errors <= bank_errors + 32'(bank_error_sum);
    end
  end

  // peak of the outstanding count, cleared with the counters
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      high_water <= '0;
    end else if (outstanding > high_water) begin
      high_water <= outstanding;
    end
  end

endmodule
