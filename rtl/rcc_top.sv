module rcc_top
  import rcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_aresetn,
  output logic         clk_reg_phase,

  input  logic         req_valid,
  input  logic [95:0]  req_data,
  output logic         req_ready,

  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data,
  output logic         rsp_ready,

  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_ready,

  output logic         spill_valid,
  output logic [127:0] spill_data,
  input  logic         spill_ready,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_ready,

  input  logic         axil_awvalid,
  input  logic [7:0]   axil_awaddr,
  output logic         axil_awready,
  input  logic         axil_wvalid,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_wready,
  output logic         axil_bvalid,
  output logic [1:0]   axil_bresp,
  input  logic         axil_bready,
  input  logic         axil_arvalid,
  input  logic [7:0]   axil_araddr,
  output logic         axil_arready,
  output logic         axil_rvalid,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         axil_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                    rst_sync;
  logic                    phase;
  logic                    clk_reg;
  logic                    axil_reset_n;

  logic                    cfg_req_enable;
  logic                    cfg_rsp_enable;
  logic                    clear_request;

  logic [3:0]              open_valid;
  logic [OPEN_W-1:0]       open_data;
  logic [3:0]              open_credit;
  logic [3:0]              frag_valid;
  logic [FRAG_W-1:0]       frag_data;
  logic [3:0]              frag_credit;
  logic                    retire_valid;
  logic [SLOT_W-1:0]       retire_slot;
  logic                    event_request;
  logic                    event_fragment;
  logic                    event_stale;
  logic                    event_req_error;
  logic [10:0]             outstanding;
  logic [10:0]             high_water;

  logic [3:0]              bank_fill_valid;
  logic [FILL_W-1:0]       bank_fill_data;
  logic [3:0]              bank_fill_credit;
  logic [3:0]              bank_cpl_valid;
  logic [3:0][CPL_W-1:0]   bank_cpl_data;
  logic [3:0]              bank_cpl_credit;
  logic [3:0]              bank_spill_valid;
  logic [3:0][SPILL_W-1:0] bank_spill_data;
  logic [3:0]              bank_spill_credit;
  logic [3:0]              bank_buffer_credit;
  logic [3:0]              event_miss;
  logic [3:0]              event_spill;
  logic [3:0]              event_bank_error;
  logic                    event_fill;

  logic                    register_write;
  logic [5:0]              register_write_address;
  logic [31:0]             register_write_data;
  logic [3:0]              register_write_strobe;
  logic                    register_write_error;
  logic [5:0]              register_read_address;
  logic [31:0]             register_read_data;
  logic                    register_read_error;

  logic [31:0]             requests;
  logic [31:0]             fragments;
  logic [31:0]             completions;
  logic [31:0]             stale_fragments;
  logic [31:0]             misses;
  logic [31:0]             spills;
  logic [31:0]             fills;
  logic [31:0]             req_errors;
  logic [31:0]             bank_errors;
  logic                    unused_scan;

  // Core reset register for the top's logic and every partition. The top's own port
  // registers take rst_n one stage earlier.
  always_ff @(posedge clk) begin
    rst_sync <= rst_n;
  end

  // register clock: enabled on alternate cycles, stopped low in core reset
  always_ff @(posedge clk) begin
    if (!rst_sync) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  rcc_clock_gate u_clock_gate_reg (
    .clk(clk),
    .enable(phase),
    .test_enable(test_mode),
    .gated_clk(clk_reg)
  );

  assign clk_reg_phase = phase;

  // request table
  rcc_reqtab u_reqtab (
    .clk(clk),
    .rst_n(rst_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .cfg_req_enable(cfg_req_enable),
    .cfg_rsp_enable(cfg_rsp_enable),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .open_valid(open_valid),
    .open_data(open_data),
    .open_credit(open_credit),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_credit(frag_credit),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .event_request(event_request),
    .event_fragment(event_fragment),
    .event_stale(event_stale),
    .event_req_error(event_req_error),
    .outstanding(outstanding)
  );

  // bank 0
  rcc_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .open_valid(open_valid[0]),
    .open_data(open_data),
    .open_credit(open_credit[0]),
    .frag_valid(frag_valid[0]),
    .frag_data(frag_data),
    .frag_credit(frag_credit[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_data(bank_fill_data),
    .fill_credit(bank_fill_credit[0]),
    .cpl_valid(bank_cpl_valid[0]),
    .cpl_data(bank_cpl_data[0]),
    .cpl_credit(bank_cpl_credit[0]),
    .spill_valid(bank_spill_valid[0]),
    .spill_data(bank_spill_data[0]),
    .spill_credit(bank_spill_credit[0]),
    .buffer_credit(bank_buffer_credit[0]),
    .event_miss(event_miss[0]),
    .event_spill(event_spill[0]),
    .event_error(event_bank_error[0])
  );

  // bank 1
  rcc_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .open_valid(open_valid[1]),
    .open_data(open_data),
    .open_credit(open_credit[1]),
    .frag_valid(frag_valid[1]),
    .frag_data(frag_data),
    .frag_credit(frag_credit[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_data(bank_fill_data),
    .fill_credit(bank_fill_credit[1]),
    .cpl_valid(bank_cpl_valid[1]),
    .cpl_data(bank_cpl_data[1]),
    .cpl_credit(bank_cpl_credit[1]),
    .spill_valid(bank_spill_valid[1]),
    .spill_data(bank_spill_data[1]),
    .spill_credit(bank_spill_credit[1]),
    .buffer_credit(bank_buffer_credit[1]),
    .event_miss(event_miss[1]),
    .event_spill(event_spill[1]),
    .event_error(event_bank_error[1])
  );

  // bank 2
  rcc_bank u_bank2 (
    .clk(clk),
    .rst_n(rst_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .open_valid(open_valid[2]),
    .open_data(open_data),
    .open_credit(open_credit[2]),
    .frag_valid(frag_valid[2]),
    .frag_data(frag_data),
    .frag_credit(frag_credit[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_data(bank_fill_data),
    .fill_credit(bank_fill_credit[2]),
    .cpl_valid(bank_cpl_valid[2]),
    .cpl_data(bank_cpl_data[2]),
    .cpl_credit(bank_cpl_credit[2]),
    .spill_valid(bank_spill_valid[2]),
    .spill_data(bank_spill_data[2]),
    .spill_credit(bank_spill_credit[2]),
    .buffer_credit(bank_buffer_credit[2]),
    .event_miss(event_miss[2]),
    .event_spill(event_spill[2]),
    .event_error(event_bank_error[2])
  );

  // bank 3
  rcc_bank u_bank3 (
    .clk(clk),
    .rst_n(rst_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .open_valid(open_valid[3]),
    .open_data(open_data),
    .open_credit(open_credit[3]),
    .frag_valid(frag_valid[3]),
    .frag_data(frag_data),
    .frag_credit(frag_credit[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_data(bank_fill_data),
    .fill_credit(bank_fill_credit[3]),
    .cpl_valid(bank_cpl_valid[3]),
    .cpl_data(bank_cpl_data[3]),
    .cpl_credit(bank_cpl_credit[3]),
    .spill_valid(bank_spill_valid[3]),
    .spill_data(bank_spill_data[3]),
    .spill_credit(bank_spill_credit[3]),
    .buffer_credit(bank_buffer_credit[3]),
    .event_miss(event_miss[3]),
    .event_spill(event_spill[3]),
    .event_error(event_bank_error[3])
  );

  // completion merger
  rcc_top_merger u_merger (
    .clk(clk),
    .reset_n(rst_sync),
    .port_reset_n(rst_n),
    .test_mode(test_mode),
    .bank_cpl_valid(bank_cpl_valid),
    .bank_cpl_data(bank_cpl_data),
    .bank_cpl_credit(bank_cpl_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot)
  );

  // spill/fill buffer
  rcc_top_spill_buffer u_spill_buffer (
    .clk(clk),
    .reset_n(rst_sync),
    .port_reset_n(rst_n),
    .test_mode(test_mode),
    .bank_spill_valid(bank_spill_valid),
    .bank_spill_data(bank_spill_data),
    .bank_spill_credit(bank_spill_credit),
    .bank_buffer_credit(bank_buffer_credit),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .spill_ready(spill_ready)
  );

  // fill input
  rcc_top_fill_input u_fill_input (
    .clk(clk),
    .reset_n(rst_sync),
    .port_reset_n(rst_n),
    .test_mode(test_mode),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .bank_fill_valid(bank_fill_valid),
    .bank_fill_data(bank_fill_data),
    .bank_fill_credit(bank_fill_credit),
    .event_fill(event_fill)
  );

  // core-domain counters
  rcc_top_counters u_counters (
    .clk(clk),
    .reset_n(rst_sync),
    .clear_request(clear_request),
    .event_request(event_request),
    .event_fragment(event_fragment),
    .event_completion(retire_valid),
    .event_stale(event_stale),
    .event_miss(event_miss),
    .event_spill(event_spill),
    .event_fill(event_fill),
    .event_req_error(event_req_error),
    .event_bank_error(event_bank_error),
    .outstanding(outstanding),
    .requests(requests),
    .fragments(fragments),
    .completions(completions),
    .stale_fragments(stale_fragments),
    .misses(misses),
    .spills(spills),
    .fills(fills),
    .req_errors(req_errors),
    .bank_errors(bank_errors),
    .high_water(high_water)
  );

  // Register domain. rst_n leaves it alone, because clk_reg stops during a core reset and
  // the domain keeps its state.
  always_ff @(posedge clk_reg) begin
    axil_reset_n <= axil_aresetn;
  end

  rcc_top_axil_slave u_axil_slave (
    .clk_reg(clk_reg),
    .axil_aresetn(axil_aresetn),
    .axil_awvalid(axil_awvalid),
    .axil_awaddr(axil_awaddr),
    .axil_awready(axil_awready),
    .axil_wvalid(axil_wvalid),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wready(axil_wready),
    .axil_bvalid(axil_bvalid),
    .axil_bresp(axil_bresp),
    .axil_bready(axil_bready),
    .axil_arvalid(axil_arvalid),
    .axil_araddr(axil_araddr),
    .axil_arready(axil_arready),
    .axil_rvalid(axil_rvalid),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rready(axil_rready),
    .write_enable(register_write),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .write_error(register_write_error),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .read_error(register_read_error)
  );

  rcc_top_register_file u_register_file (
    .clk_reg(clk_reg),
    .reset_n(axil_reset_n),
    .write_enable(register_write),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .write_error(register_write_error),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .read_error(register_read_error),
    .req_enable(cfg_req_enable),
    .rsp_enable(cfg_rsp_enable),
    .clear_request(clear_request),
    .outstanding(outstanding),
    .requests(requests),
    .fragments(fragments),
    .completions(completions),
    .stale_fragments(stale_fragments),
    .misses(misses),
    .spills(spills),
    .fills(fills),
    .req_errors(req_errors),
    .bank_errors(bank_errors),
    .high_water(high_water)
  );

  // the top's own chains are stitched in the netlist
  assign scan_out[11:10] = '0;
  assign unused_scan = ^scan_in[11:10];

endmodule
