module rcc_top_axil_slave (
  input  logic        clk_reg,
  input  logic        axil_aresetn,

  input  logic        axil_awvalid,
  input  logic [7:0]  axil_awaddr,
  output logic        axil_awready,
  input  logic        axil_wvalid,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_wready,
  output logic        axil_bvalid,
  output logic [1:0]  axil_bresp,
  input  logic        axil_bready,
  input  logic        axil_arvalid,
  input  logic [7:0]  axil_araddr,
  output logic        axil_arready,
  output logic        axil_rvalid,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        axil_rready,

  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [5:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic idle;
  logic start_write;
  logic start_read;
  logic unused_address;

  // The ready and valid registers are the slave's whole state, so they take the reset pin
  // directly and are low from its first edge.
  assign idle = !axil_awready && !axil_bvalid && !axil_arready && !axil_rvalid;
  assign start_write = idle && axil_awvalid && axil_wvalid;
  assign start_read = idle && !(axil_awvalid && axil_wvalid) && axil_arvalid;

  always_ff @(posedge clk_reg) begin
    if (!axil_aresetn) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_awready <= start_write;
      axil_wready <= start_write;
      axil_bvalid <= axil_awready || (axil_bvalid && !axil_bready);
      axil_arready <= start_read;
      axil_rvalid <= axil_arready || (axil_rvalid && !axil_rready);
    end
  end

  // Address and data are held by the master until the handshake, so they are taken one
  // cycle early and the handshake edge sees only registers.
  always_ff @(posedge clk_reg) begin
    if (start_write) begin
      write_address <= axil_awaddr[7:2];
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (start_read) begin
      read_address <= axil_araddr[7:2];
    end
  end

  assign unused_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  // the register file is written at the write handshake
  assign write_enable = axil_awready;

  // responses
  always_ff @(posedge clk_reg) begin
    if (!axil_aresetn) begin
      axil_bresp <= OKAY;
      axil_rresp <= OKAY;
    end else begin
      if (axil_awready) begin
        axil_bresp <= write_error ? SLVERR : OKAY;
      end
      if (axil_arready) begin
        axil_rresp <= read_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (axil_arready) begin
      axil_rdata <= read_error ? '0 : read_data;
    end
  end

endmodule
