`timescale 1ps / 1ps

module rcc_fourstate_tb;

  localparam int CLK_HALF_PERIOD = 625;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;  // 4 clk_reg cycles
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROL_COUNT = 12;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         axil_aresetn;
  logic         clk_reg_phase;

  logic         req_valid;
  logic [95:0]  req_data;
  logic         req_ready;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         rsp_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready;
  logic         spill_valid;
  logic [127:0] spill_data;
  logic         spill_ready;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         fill_ready;

  logic         axil_awvalid;
  logic [7:0]   axil_awaddr;
  logic         axil_awready;
  logic         axil_wvalid;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_bready;
  logic         axil_arvalid;
  logic [7:0]   axil_araddr;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rready;

  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  logic [CONTROL_COUNT-1:0] control;
  logic                     checking = 1'b0;
  logic                     finished = 1'b0;
  int                       edge_count = 0;
  int                       checked_edges = 0;
  int                       unknown_samples = 0;
  int                       unknown_count [CONTROL_COUNT];
  int                       first_unknown [CONTROL_COUNT];

  always #(CLK_HALF_PERIOD) clk = !clk;

  rcc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .clk_reg_phase(clk_reg_phase),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .spill_ready(spill_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs, index order matches control_name
  // The parity of scan_out is unknown when any of its bits is.
  assign control = {
    ^scan_out,
    axil_rvalid,
    axil_arready,
    axil_bvalid,
    axil_wready,
    axil_awready,
    fill_ready,
    spill_valid,
    cpl_valid,
    rsp_ready,
    req_ready,
    clk_reg_phase
  };

  function automatic string control_name(int index);
    case (index)
      0: return "clk_reg_phase";
      1: return "req_ready";
      2: return "rsp_ready";
      3: return "cpl_valid";
      4: return "spill_valid";
      5: return "fill_ready";
      6: return "axil_awready";
      7: return "axil_wready";
      8: return "axil_bvalid";
      9: return "axil_arready";
      10: return "axil_rvalid";
      default: return "scan_out";
    endcase
  endfunction

  // power-up reset
  // Every valid input is held low and every data input unknown. The ready inputs are low
  // for the first half of the check and high for the second, because a valid register
  // without a reset can hold its X only while its ready is low.
  initial begin
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end

    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    req_valid = 1'b0;
    rsp_valid = 1'b0;
    fill_valid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    req_data = 'x;
    rsp_data = 'x;
    fill_data = 'x;
    axil_awaddr = 'x;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_araddr = 'x;
    cpl_ready = 1'b0;
    spill_ready = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (REG_RESET_CYCLES) @(posedge clk);
    axil_aresetn <= 1'b1;

    repeat (CHECK_CYCLES / 2) @(posedge clk);
    cpl_ready <= 1'b1;
    spill_ready <= 1'b1;
    axil_bready <= 1'b1;
    axil_rready <= 1'b1;
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    @(negedge clk);

    finished = 1'b1;
    summarize();
    $finish;
  end

  // The outputs are read before the edge updates them, as a receiving register would.
  always @(posedge clk) begin
    edge_count++;
    if (!checking && rst_n === 1'b1 && axil_aresetn === 1'b1) begin
      checking = 1'b1;
      $display("fourstate: both resets high from edge %0d, checking %0d edges", edge_count,
               CHECK_CYCLES);
    end
    if (checking) begin
      checked_edges++;
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if ($isunknown(control[i])) begin
          unknown_samples++;
          unknown_count[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = edge_count;
            $display("fourstate: first unknown %s at edge %0d", control_name(i), edge_count);
          end
        end
      end
    end
  end

  function automatic void summarize();
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_count[i] > 0) begin
        $display("fourstate: %s unknown at %0d edges, first at edge %0d", control_name(i),
                 unknown_count[i], first_unknown[i]);
      end
    end
    if (checked_edges == 0) begin
      $display("fourstate: result fail, no edge checked");
    end else if (unknown_samples > 0) begin
      $display("fourstate: result fail, %0d edges checked, %0d unknown samples",
               checked_edges, unknown_samples);
    end else begin
      $display("fourstate: result pass, %0d edges checked, every control output known",
               checked_edges);
    end
  endfunction

  // A hung simulation must not look like a pass, so the end is reported only from the
  // stimulus and the runner looks for it.
  initial begin
    #(2 * CLK_HALF_PERIOD * (CORE_RESET_CYCLES + REG_RESET_CYCLES + CHECK_CYCLES + 100));
    if (!finished) begin
      $display("fourstate: timeout at edge %0d", edge_count);
      $finish;
    end
  end

endmodule
