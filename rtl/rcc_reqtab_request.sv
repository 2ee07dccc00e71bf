module rcc_reqtab_request
  import rcc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              test_mode,
  input  logic              enable,

  input  logic              req_valid,
  input  logic [95:0]       req_data,
  output logic              req_ready,

  output logic [3:0]        open_valid,
  output logic [OPEN_W-1:0] open_data,
  input  logic [3:0]        open_credit,

  output logic [SLOT_W-1:0] request_slot,
  input  logic              request_busy,

  output logic              store_write_enable,
  output logic [SLOT_W-1:0] store_write_slot,
  output logic [LINE_W-1:0] store_write_word,

  input  logic [SLOT_W-1:0] pending_slot,
  output logic              pending,

  output logic [1:0]        open_check_bank,
  input  logic              open_check_waits,
  output logic [1:0]        open_head_bank,
  input  logic              open_head_waits,

  output logic              event_request,
  output logic              event_req_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 3;

  logic                         input_valid;
  logic [95:0]                  input_data;
  logic                         check_valid;
  logic [OPEN_W-1:0]            check_entry;
  logic                         check_length_zero;
  logic                         check_busy;
  logic                         last_accept;
  logic [SLOT_W-1:0]            last_slot;
  logic                         busy;
  logic                         accept;
  logic                         reject;
  logic [OPEN_W-1:0]            head_data;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic                         queue_empty;
  logic [1:0]                   head_bank;
  logic [1:0]                   check_bank;
  logic [3:0]                   credit_available;
  logic [3:0]                   credit_return;
  logic [3:0]                   credit_take;
  logic                         pop;
  logic                         bypass;
  logic                         push;
  logic [COUNT_W-1:0]           queue_bound;
  logic                         req_ready_next;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= req_data;
  end

  // slot lookup
  assign request_slot = input_data[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= {id_hash(input_data[ID_W-1:0]), input_data};
    check_length_zero <= input_data[63:32] == '0;
    check_busy <= request_busy;
  end

  // The lookup misses a slot set by the request just before, so that one is compared here.
  assign busy = check_busy || (last_accept && last_slot == check_entry[SLOT_W-1:0]);
  assign accept = check_valid & !check_length_zero & !busy;
  assign reject = check_valid & !accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_accept <= 1'b0;
    end else begin
      last_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    last_slot <= check_entry[SLOT_W-1:0];
  end

  // store write and slot set
  assign store_write_enable = accept;
  assign store_write_slot = check_entry[SLOT_W-1:0];
  assign store_write_word = {{(LINE_W - LEN_W - ID_W + SLOT_W){1'b0}}, check_entry[63:32], check_entry[ID_W-1:SLOT_W]};

  // An open goes straight to the output register when nothing waits before it, otherwise it
  // waits in the queue for a credit of its bank.
  assign check_bank = check_entry[OPEN_W-HASH_W +: 2];
  assign queue_empty = queue_count == '0;
  assign head_bank = head_data[OPEN_W-HASH_W +: 2];
  assign open_check_bank = check_bank;
  assign open_head_bank = head_bank;
  assign pop = !queue_empty && credit_available[head_bank] && !open_head_waits;
  assign bypass = accept && queue_empty && credit_available[check_bank] && !open_check_waits;
  assign push = accept && !bypass;

  rcc_reqtab_open_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_open_queue (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .push(push),
    .push_data(check_entry),
    .pop(pop),
    .head_data(head_data),
    .count(queue_count),
    .match_slot(pending_slot),
    .match(pending)
  );

  // open credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= open_credit;
    end
  end

  always_comb begin
    credit_take = '0;
    if (pop) begin
      credit_take[head_bank] = 1'b1;
    end
    if (bypass) begin
      credit_take[check_bank] = 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit
    rcc_reqtab_credit_counter #(
      .CREDITS(CMD_CREDITS)
    ) u_credit (
      .clk(clk),
      .reset_n(reset_n),
      .credit_return(credit_return[b]),
      .credit_take(credit_take[b]),
      .available(credit_available[b])
    );
  end

  // open channel output register
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      open_valid <= '0;
    end else begin
      open_valid <= credit_take;
    end
  end

  always_ff @(posedge clk) begin
    open_data <= pop ? head_data : check_entry;
  end

  // Ready assumes that both requests in the pipeline and one more arriving now are queued and
  // that nothing leaves, so the pipeline never has to wait for the queue.
  assign queue_bound = COUNT_W'(queue_count) + COUNT_W'(check_valid) - COUNT_W'(pop) + COUNT_W'(input_valid) + COUNT_W'(req_ready) + COUNT_W'(1);
  assign req_ready_next = enable && queue_bound <= COUNT_W'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= req_ready_next;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_request <= 1'b0;
      event_req_error <= 1'b0;
    end else begin
      event_request <= req_valid & req_ready;
      event_req_error <= reject;
    end
  end

endmodule
