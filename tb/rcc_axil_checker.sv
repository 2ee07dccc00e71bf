module rcc_axil_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        clk_reg_phase,
  input  logic        axil_aresetn,
  input  logic        axil_awvalid,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awready,
  input  logic        axil_wvalid,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wready,
  input  logic        axil_bvalid,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bready,
  input  logic        axil_arvalid,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arready,
  input  logic        axil_rvalid,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rready,
  output int          error_count
);

  typedef struct packed {
    logic        awvalid;
    logic [7:0]  awaddr;
    logic        awready;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        bready;
    logic        arvalid;
    logic [7:0]  araddr;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rready;
  } channel_state_t;

  channel_state_t now_state;
  channel_state_t last_state;
  logic [40:0] slave_outputs;
  logic [40:0] held_outputs;
  logic phase_sample;
  logic aresetn_sample;
  logic armed;
  logic last_edge_was_reg;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  longint edge_count;

  initial begin
    error_count = 0;
    armed = 1'b0;
    last_edge_was_reg = 1'b0;
    edge_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL edge %0d: AXI4-Lite %s", edge_count, message);
    end
  endfunction

  always @(negedge clk) begin
    now_state = '{axil_awvalid, axil_awaddr, axil_awready, axil_wvalid, axil_wdata, axil_wstrb, axil_wready,
                  axil_bvalid, axil_bresp, axil_bready, axil_arvalid, axil_araddr, axil_arready,
                  axil_rvalid, axil_rdata, axil_rresp, axil_rready};
    slave_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp};
    phase_sample = clk_reg_phase;
    aresetn_sample = axil_aresetn;

    // slave outputs belong to clk_reg and move only at its edges
    if (armed && !last_edge_was_reg && slave_outputs != held_outputs) begin
      report($sformatf("slave output changed at a clk edge without a clk_reg edge (%h to %h)", held_outputs, slave_outputs));
    end
    held_outputs = slave_outputs;
  end

  always @(posedge clk) begin
    edge_count++;
    last_edge_was_reg = phase_sample;
    if (!enable) begin
      armed = 1'b0;
    end else if (phase_sample) begin
      if (!aresetn_sample) begin
        armed = 1'b1;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        last_state = '0;
      end else if (armed) begin
        check_edge();
        last_state = now_state;
      end
    end
  end

  task automatic check_edge();
    // sources hold valid and payload until the handshake
    if (last_state.awvalid && !last_state.awready && (!now_state.awvalid || now_state.awaddr != last_state.awaddr)) begin
      report("master dropped or changed AW before awready");
    end
    if (last_state.wvalid && !last_state.wready && (!now_state.wvalid || now_state.wdata != last_state.wdata || now_state.wstrb != last_state.wstrb)) begin
      report("master dropped or changed W before wready");
    end
    if (last_state.arvalid && !last_state.arready && (!now_state.arvalid || now_state.araddr != last_state.araddr)) begin
      report("master dropped or changed AR before arready");
    end
    if (last_state.bvalid && !last_state.bready && (!now_state.bvalid || now_state.bresp != last_state.bresp)) begin
      report("slave dropped or changed B before bready");
    end
    if (last_state.rvalid && !last_state.rready && (!now_state.rvalid || now_state.rdata != last_state.rdata || now_state.rresp != last_state.rresp)) begin
      report("slave dropped or changed R before rready");
    end

    // one response for each request, never ahead of it
    if (now_state.awvalid && now_state.awready) begin
      aw_count++;
    end
    if (now_state.wvalid && now_state.wready) begin
      w_count++;
    end
    if (now_state.arvalid && now_state.arready) begin
      ar_count++;
    end
    if (now_state.bvalid && now_state.bready) begin
      if (b_count >= aw_count || b_count >= w_count) begin
        report($sformatf("write response without a write (aw %0d, w %0d, b %0d)", aw_count, w_count, b_count));
      end
      b_count++;
    end
    if (now_state.rvalid && now_state.rready) begin
      if (r_count >= ar_count) begin
        report($sformatf("read response without a read (ar %0d, r %0d)", ar_count, r_count));
      end
      r_count++;
    end
  endtask

endmodule
