module rcc_bank
  import rcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out,

  input  logic               open_valid,
  input  logic [OPEN_W-1:0]  open_data,
  output logic               open_credit,

  input  logic               frag_valid,
  input  logic [FRAG_W-1:0]  frag_data,
  output logic               frag_credit,

  input  logic               fill_valid,
  input  logic [FILL_W-1:0]  fill_data,
  output logic               fill_credit,

  output logic               cpl_valid,
  output logic [CPL_W-1:0]   cpl_data,
  input  logic               cpl_credit,

  output logic               spill_valid,
  output logic [SPILL_W-1:0] spill_data,
  input  logic               spill_credit,
  input  logic               buffer_credit,

  output logic               event_miss,
  output logic               event_spill,
  output logic               event_error
);

  // chains are stitched in the flow
  assign scan_out = 2'b00;

  // boundary reset register for the logic
  logic logic_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= rst_n;
  end

  // credit returns
  logic cpl_credit_in;
  logic staging_credit_in;
  logic buffer_credit_in;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      cpl_credit_in <= 1'b0;
      staging_credit_in <= 1'b0;
      buffer_credit_in <= 1'b0;
    end else begin
      cpl_credit_in <= cpl_credit;
      staging_credit_in <= spill_credit;
      buffer_credit_in <= buffer_credit;
    end
  end

  // input buffers
  logic              open_head_valid;
  logic [OPEN_W-1:0] open_head;
  logic              open_pop;
  logic              frag_head_valid;
  logic [FRAG_W-1:0] frag_head;
  logic              frag_pop;
  logic              fill_head_valid;
  logic [FILL_W-1:0] fill_head;
  logic              fill_pop;

  rcc_bank_input_buffer #(
    .WIDTH(OPEN_W),
    .DEPTH(CMD_CREDITS)
  ) u_open_buffer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .in_valid(open_valid),
    .in_data(open_data),
    .head_valid(open_head_valid),
    .head_data(open_head),
    .pop(open_pop),
    .credit(open_credit)
  );

  rcc_bank_input_buffer #(
    .WIDTH(FRAG_W),
    .DEPTH(CMD_CREDITS)
  ) u_frag_buffer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .in_valid(frag_valid),
    .in_data(frag_data),
    .head_valid(frag_head_valid),
    .head_data(frag_head),
    .pop(frag_pop),
    .credit(frag_credit)
  );

  // Fills are taken at most every other cycle, so the fill head may wait a cycle after each pop.
  rcc_bank_input_buffer #(
    .WIDTH(FILL_W),
    .DEPTH(FILL_CREDITS),
    .REFILL_AFTER_POP(1'b1)
  ) u_fill_buffer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .in_valid(fill_valid),
    .in_data(fill_data),
    .head_valid(fill_head_valid),
    .head_data(fill_head),
    .pop(fill_pop),
    .credit(fill_credit)
  );

  // lookup
  logic                            replay_valid;
  logic                            replay_queued;
  logic                            replay_drop;
  logic [ID_W-1:0]                 replay_id;
  logic [LEN_W-1:0]                replay_bytes;
  logic [HASH_W-1:0]               replay_hash;
  logic                            replay_pop;
  logic                            fill_checked;
  logic                            fill_pending;
  logic [3:0]                      open_queue_lock;
  logic                            open_queue_wait;
  logic [3:0]                      fill_queue_lock;
  logic [$clog2(MISS_DEPTH+1)-1:0] queue_count;
  logic                            resolve_valid;
  logic                            resolve_drop;
  logic [7:0]                      resolve_line;
  logic                            buffer_credit_ok;
  logic                            staging_credit_ok;
  logic                            open_spill_reserve;
  logic                            fill_spill_reserve;
  logic                            fill_credit_release;
  logic                            upd_locked;
  logic [7:0]                      upd_line;
  logic                            upd_complete;
  logic                            upd_credit_return;
  logic                            line_read_enable;
  logic [7:0]                      line_read_index;
  logic                            s5_valid;
  logic                            s5_frag;
  logic                            s5_replay;
  logic                            s5_lookup;
  logic                            s5_install;
  logic                            s5_error;
  logic                            s5_hit;
  logic                            s5_spill;
  logic                            s5_reserved;
  logic [ID_W-1:0]                 s5_id;
  logic [HASH_W-1:0]               s5_hash;
  logic [LINE_W-1:0]               s5_payload;
  logic [7:0]                      s5_line;
  logic [ID_W-1:0]                 s5_victim_id;

  rcc_bank_lookup u_lookup (
    .clk(clk),
    .rst_n(logic_rst_n),
    .test_mode(test_mode),
    .open_valid(open_head_valid),
    .open_head(open_head),
    .open_pop(open_pop),
    .frag_valid(frag_head_valid),
    .frag_head(frag_head),
    .frag_pop(frag_pop),
    .fill_valid(fill_head_valid),
    .fill_head(fill_head),
    .fill_pop(fill_pop),
    .replay_valid(replay_valid),
    .replay_queued(replay_queued),
    .replay_drop(replay_drop),
    .replay_id(replay_id),
    .replay_bytes(replay_bytes),
    .replay_hash(replay_hash),
    .replay_pop(replay_pop),
    .fill_checked(fill_checked),
    .fill_pending(fill_pending),
    .open_queue_lock(open_queue_lock),
    .open_queue_wait(open_queue_wait),
    .fill_queue_lock(fill_queue_lock),
    .queue_count(queue_count),
    .resolve_valid(resolve_valid),
    .resolve_drop(resolve_drop),
    .resolve_line(resolve_line),
    .buffer_credit_ok(buffer_credit_ok),
    .staging_credit_ok(staging_credit_ok),
    .open_spill_reserve(open_spill_reserve),
    .fill_spill_reserve(fill_spill_reserve),
    .fill_credit_release(fill_credit_release),
    .cpl_credit_in(cpl_credit_in),
    .upd_locked(upd_locked),
    .upd_line(upd_line),
    .upd_complete(upd_complete),
    .upd_credit_return(upd_credit_return),
    .line_read_enable(line_read_enable),
    .line_read_index(line_read_index),
    .s5_valid(s5_valid),
    .s5_frag(s5_frag),
    .s5_replay(s5_replay),
    .s5_lookup(s5_lookup),
    .s5_install(s5_install),
    .s5_error(s5_error),
    .s5_hit(s5_hit),
    .s5_spill(s5_spill),
    .s5_reserved(s5_reserved),
    .s5_id(s5_id),
    .s5_hash(s5_hash),
    .s5_payload(s5_payload),
    .s5_line(s5_line),
    .s5_victim_id(s5_victim_id)
  );

  // line update
  logic               spill_word_valid;
  logic [SPILL_W-1:0] spill_word;

  rcc_bank_update u_update (
    .clk(clk),
    .rst_n(logic_rst_n),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .line_read_enable(line_read_enable),
    .line_read_index(line_read_index),
    .s5_valid(s5_valid),
    .s5_replay(s5_replay),
    .s5_lookup(s5_lookup),
    .s5_install(s5_install),
    .s5_error(s5_error),
    .s5_hit(s5_hit),
    .s5_spill(s5_spill),
    .s5_reserved(s5_reserved),
    .s5_id(s5_id),
    .s5_payload(s5_payload),
    .s5_line(s5_line),
    .s5_victim_id(s5_victim_id),
    .upd_locked(upd_locked),
    .upd_line(upd_line),
    .upd_complete(upd_complete),
    .upd_credit_return(upd_credit_return),
    .spill_word_valid(spill_word_valid),
    .spill_word(spill_word),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .event_error(event_error)
  );

  // miss queue
  logic            request_valid;
  logic [ID_W-1:0] request_id;
  logic            request_sent;

  rcc_bank_miss_queue u_miss_queue (
    .clk(clk),
    .rst_n(logic_rst_n),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .s5_valid(s5_valid),
    .s5_frag(s5_frag),
    .s5_hit(s5_hit),
    .s5_id(s5_id),
    .s5_hash(s5_hash),
    .s5_bytes(s5_payload[LEN_W-1:0]),
    .fill_valid(fill_head_valid),
    .fill_id(fill_head[ID_W-1:0]),
    .fill_pop(fill_pop),
    .fill_checked(fill_checked),
    .fill_pending(fill_pending),
    .resolve_valid(resolve_valid),
    .resolve_drop(resolve_drop),
    .resolve_line(resolve_line),
    .replay_valid(replay_valid),
    .replay_queued(replay_queued),
    .replay_drop(replay_drop),
    .replay_id(replay_id),
    .replay_bytes(replay_bytes),
    .replay_hash(replay_hash),
    .replay_pop(replay_pop),
    .request_valid(request_valid),
    .request_id(request_id),
    .request_sent(request_sent),
    .open_set(open_head[OPEN_W-1 -: 6]),
    .fill_set(fill_head[FILL_W-1 -: 6]),
    .open_lock(open_queue_lock),
    .open_slot(open_head[SLOT_W-1:0]),
    .open_wait(open_queue_wait),
    .fill_lock(fill_queue_lock),
    .count(queue_count),
    .event_miss(event_miss)
  );

  // spill and fill-request channel
  rcc_bank_spill u_spill (
    .clk(clk),
    .rst_n(logic_rst_n),
    .rst_port_n(rst_n),
    .test_mode(test_mode),
    .spill_word_valid(spill_word_valid),
    .spill_word(spill_word),
    .request_valid(request_valid),
    .request_id(request_id),
    .request_sent(request_sent),
    .open_spill_reserve(open_spill_reserve),
    .fill_spill_reserve(fill_spill_reserve),
    .fill_credit_release(fill_credit_release),
    .buffer_credit_in(buffer_credit_in),
    .staging_credit_in(staging_credit_in),
    .buffer_credit_ok(buffer_credit_ok),
    .staging_credit_ok(staging_credit_ok),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .event_spill(event_spill)
  );

endmodule
