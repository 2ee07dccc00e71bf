module rcc_top_register_file
  import rcc_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reset_n,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  output logic        req_enable,
  output logic        rsp_enable,
  output logic        clear_request,

  input  logic [10:0] outstanding,
  input  logic [31:0] requests,
  input  logic [31:0] fragments,
  input  logic [31:0] completions,
  input  logic [31:0] stale_fragments,
  input  logic [31:0] misses,
  input  logic [31:0] spills,
  input  logic [31:0] fills,
  input  logic [31:0] req_errors,
  input  logic [31:0] bank_errors,
  input  logic [10:0] high_water
);

  logic [31:0] scratch;
  logic        write_ctrl;
  logic        write_scratch;

  // address decode, word addresses
  assign write_error = write_address > REG_HIGH_WATER[7:2];
  assign read_error = read_address > REG_HIGH_WATER[7:2];
  assign write_ctrl = write_enable && write_address == REG_CTRL[7:2];
  assign write_scratch = write_enable && write_address == REG_SCRATCH[7:2];

  // CTRL and SCRATCH
  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      req_enable <= 1'b1;
      rsp_enable <= 1'b1;
      clear_request <= 1'b0;
      scratch <= '0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        req_enable <= write_data[0];
        rsp_enable <= write_data[1];
      end
      clear_request <= write_ctrl && write_strobe[1] && write_data[8];
      for (int i = 0; i < 4; i++) begin
        if (write_scratch && write_strobe[i]) begin
          scratch[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
    end
  end

  // Counters and STATUS live in the core domain and are read here at the edge of the read
  // handshake, which is always also a core clock edge.
  always_comb begin
    case ({read_address, 2'b00})
      REG_ID: read_data = BLOCK_ID;
      REG_CTRL: read_data = {30'd0, rsp_enable, req_enable};
      REG_SCRATCH: read_data = scratch;
      REG_STATUS: read_data = {21'd0, outstanding};
      REG_REQUESTS: read_data = requests;
      REG_FRAGMENTS: read_data = fragments;
      REG_COMPLETIONS: read_data = completions;
      REG_STALE_FRAGMENTS: read_data = stale_fragments;
      REG_MISSES: read_data = misses;
      REG_SPILLS: read_data = spills;
      REG_FILLS: read_data = fills;
      REG_REQ_ERRORS: read_data = req_errors;
      REG_BANK_ERRORS: read_data = bank_errors;
      REG_HIGH_WATER: read_data = {21'd0, high_water};
      default: read_data = '0;
    endcase
  end

endmodule
