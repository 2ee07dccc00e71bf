module rcc_reqtab
  import rcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out,

  input  logic              cfg_req_enable,
  input  logic              cfg_rsp_enable,

  input  logic              req_valid,
  input  logic [95:0]       req_data,
  output logic              req_ready,

  input  logic              rsp_valid,
  input  logic [63:0]       rsp_data,
  output logic              rsp_ready,

  output logic [3:0]        open_valid,
  output logic [OPEN_W-1:0] open_data,
  input  logic [3:0]        open_credit,

  output logic [3:0]        frag_valid,
  output logic [FRAG_W-1:0] frag_data,
  input  logic [3:0]        frag_credit,

  input  logic              retire_valid,
  input  logic [SLOT_W-1:0] retire_slot,

  output logic              event_request,
  output logic              event_fragment,
  output logic              event_stale,
  output logic              event_req_error,

  output logic [10:0]       outstanding
);

  logic              reset_n;
  logic              req_enable;
  logic              rsp_enable;
  logic              retire_pending;
  logic [SLOT_W-1:0] retire_pending_slot;
  logic              retire_hit;
  logic              retire_done;

  logic [SLOT_W-1:0] request_slot;
  logic              request_busy;
  logic              store_write_enable;
  logic [SLOT_W-1:0] store_write_slot;
  logic [LINE_W-1:0] store_write_word;
  logic              store_read_enable;
  logic [SLOT_W-1:0] store_read_slot;
  logic [LINE_W-1:0] store_read_word;
  logic [SLOT_W-1:0] check_slot;
  logic [31:0]       lookup_group;
  logic [31:0]       lookup_member;
  logic              check_slot_valid;
  logic              check_open_pending;
  logic [1:0]        open_check_bank;
  logic              open_check_waits;
  logic [1:0]        open_head_bank;
  logic              open_head_waits;
  logic              unused_scan;
  logic              unused_store;

  // Only the logic takes the registered reset. The ready and valid output registers take the
  // pin itself, so they are already low in the first cycle that the logic spends in reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration and retire inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_enable <= 1'b0;
      rsp_enable <= 1'b0;
      retire_pending <= 1'b0;
    end else begin
      req_enable <= cfg_req_enable;
      rsp_enable <= cfg_rsp_enable;
      retire_pending <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_pending_slot <= retire_slot;
  end

  // slot valid bits
  rcc_reqtab_slot_table u_slot_table (
    .clk(clk),
    .reset_n(reset_n),
    .set_enable(store_write_enable),
    .set_slot(store_write_slot),
    .clear_enable(retire_pending),
    .clear_slot(retire_pending_slot),
    .clear_hit(retire_hit),
    .request_slot(request_slot),
    .request_busy(request_busy),
    .fragment_group(lookup_group),
    .fragment_member(lookup_member),
    .fragment_valid(check_slot_valid)
  );

  // request store
  rcc_reqtab_store u_store (
    .clk(clk),
    .write_enable(store_write_enable),
    .write_slot(store_write_slot),
    .write_word(store_write_word),
    .read_enable(store_read_enable),
    .read_slot(store_read_slot),
    .read_word(store_read_word)
  );

  // request path
  rcc_reqtab_request u_request (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .test_mode(test_mode),
    .enable(req_enable),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .open_valid(open_valid),
    .open_data(open_data),
    .open_credit(open_credit),
    .request_slot(request_slot),
    .request_busy(request_busy),
    .store_write_enable(store_write_enable),
    .store_write_slot(store_write_slot),
    .store_write_word(store_write_word),
    .pending_slot(check_slot),
    .pending(check_open_pending),
    .open_check_bank(open_check_bank),
    .open_check_waits(open_check_waits),
    .open_head_bank(open_head_bank),
    .open_head_waits(open_head_waits),
    .event_request(event_request),
    .event_req_error(event_req_error)
  );

  // response path
  rcc_reqtab_response u_response (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .enable(rsp_enable),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_credit(frag_credit),
    .store_read_enable(store_read_enable),
    .store_read_slot(store_read_slot),
    .store_read_generation(store_read_word[ID_W-SLOT_W-1:0]),
    .store_write_enable(store_write_enable),
    .store_write_slot(store_write_slot),
    .store_write_generation(store_write_word[ID_W-SLOT_W-1:0]),
    .check_slot(check_slot),
    .lookup_group(lookup_group),
    .lookup_member(lookup_member),
    .check_slot_valid(check_slot_valid),
    .check_open_pending(check_open_pending),
    .retire_clear(retire_pending),
    .open_check_bank(open_check_bank),
    .open_check_waits(open_check_waits),
    .open_head_bank(open_head_bank),
    .open_head_waits(open_head_waits),
    .event_fragment(event_fragment),
    .event_stale(event_stale)
  );

  // outstanding slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_done <= 1'b0;
      outstanding <= '0;
    end else begin
      retire_done <= retire_hit;
      outstanding <= outstanding + 11'(store_write_enable) - 11'(retire_done);
    end
  end

  // chains are stitched in the netlist
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // the stored length is not read back
  assign unused_store = ^store_read_word[LINE_W-1:ID_W-SLOT_W];

endmodule
