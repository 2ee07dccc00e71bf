module rcc_reset_checker (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic clk_reg_phase,
  input  logic req_valid,
  input  logic req_ready,
  input  logic rsp_valid,
  input  logic rsp_ready,
  input  logic cpl_valid,
  input  logic cpl_ready,
  input  logic spill_valid,
  input  logic spill_ready,
  input  logic fill_valid,
  input  logic fill_ready,
  input  logic axil_awvalid,
  input  logic axil_awready,
  input  logic axil_wvalid,
  input  logic axil_wready,
  input  logic axil_bvalid,
  input  logic axil_bready,
  input  logic axil_arvalid,
  input  logic axil_arready,
  input  logic axil_rvalid,
  input  logic axil_rready,
  output int   error_count
);

  logic rst_n_sample;
  logic aresetn_sample;
  logic phase_sample;
  logic previous_phase;
  logic [4:0] core_outputs;
  logic [4:0] core_inputs;
  logic [4:0] reg_outputs;
  logic [4:0] reg_inputs;
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  longint edge_count;

  initial begin
    error_count = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    edge_count = 0;
    previous_phase = 1'b0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL edge %0d: %s", edge_count, message);
    end
  endfunction

  // sample in mid cycle, after the bench has driven its inputs
  always @(negedge clk) begin
    rst_n_sample = rst_n;
    aresetn_sample = axil_aresetn;
    phase_sample = clk_reg_phase;
    core_outputs = {req_ready, rsp_ready, cpl_valid, spill_valid, fill_ready};
    core_inputs = {req_valid, rsp_valid, cpl_ready, spill_ready, fill_valid};
    reg_outputs = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
    reg_inputs = {axil_awvalid, axil_wvalid, axil_bready, axil_arvalid, axil_rready};
  end

  // core domain: the first two low edges may still complete a handshake, none after them
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n_sample) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    if (enable && core_low_edges >= 3) begin
      if ((core_outputs & core_inputs) != 5'b0) begin
        report($sformatf("core handshake in reset (req, rsp, cpl, spill, fill = %b)", core_outputs & core_inputs));
      end
      if (core_outputs != 5'b0) begin
        report($sformatf("core ready or valid output high in reset (req_ready, rsp_ready, cpl_valid, spill_valid, fill_ready = %b)", core_outputs));
      end
    end

    // clk_reg stops low under the core reset, after the reset register
    if (enable && core_low_edges >= 3 && phase_sample) begin
      report("clk_reg_phase high while rst_n is low");
    end

    // clk_reg runs at half the clk rate outside reset
    if (enable && core_high_edges >= 8 && phase_sample == previous_phase) begin
      report($sformatf("clk_reg_phase did not alternate (%b twice)", phase_sample));
    end
    previous_phase = phase_sample;

    // register domain, counted in clk_reg edges
    if (phase_sample) begin
      if (!aresetn_sample) begin
        reg_low_edges++;
      end else begin
        reg_low_edges = 0;
      end
      if (enable && reg_low_edges >= 3) begin
        if ((reg_outputs & reg_inputs) != 5'b0) begin
          report($sformatf("AXI4-Lite handshake in reset (aw, w, b, ar, r = %b)", reg_outputs & reg_inputs));
        end
        if (reg_outputs != 5'b0) begin
          report($sformatf("AXI4-Lite ready or valid output high in reset (aw, w, b, ar, r = %b)", reg_outputs));
        end
      end
    end
  end

endmodule
