module rcc_top_spill_buffer
  import rcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    port_reset_n,
  input  logic                    test_mode,

  input  logic [3:0]              bank_spill_valid,
  input  logic [3:0][SPILL_W-1:0] bank_spill_data,
  output logic [3:0]              bank_spill_credit,
  output logic [3:0]              bank_buffer_credit,

  output logic                    spill_valid,
  output logic [127:0]            spill_data,
  input  logic                    spill_ready
);

  localparam int ENTRIES = 4 * BUFFER_CREDITS;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int HIGH_W = SPILL_W - 64;

  logic [3:0][$clog2(SPILL_CREDITS):0] stage_count;
  logic [3:0]              stage_empty;
  logic [3:0][SPILL_W-1:0] stage_head;
  logic [3:0]              stage_pop;
  logic [3:0]              grant;
  logic [1:0]              grant_index;
  logic [1:0]              last_grant;
  logic [SPILL_W-1:0]      write_entry;

  logic                    write_enable;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W:0]      stored;
  logic                    read_enable;
  logic                    prefetch_valid;
  logic                    advance;
  logic [63:0]             read_low;
  logic [63:0]             read_high;
  logic [63:0]             write_high;
  logic [1:0]              spill_bank;
  logic                    output_clk;
  logic                    unused_high;

  // per-bank staging
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rcc_top_fifo #(
      .WIDTH(SPILL_W),
      .DEPTH(SPILL_CREDITS)
    ) u_stage (
      .clk(clk),
      .reset_n(reset_n),
      .test_mode(test_mode),
      .write(bank_spill_valid[b]),
      .push(bank_spill_valid[b]),
      .push_data(bank_spill_data[b]),
      .pop(stage_pop[b]),
      .count(stage_count[b]),
      .head_data(stage_head[b])
    );

    assign stage_empty[b] = stage_count[b] == '0;

    assign stage_pop[b] = grant[b];
  end

  // one staged entry per cycle into the queue, round robin
  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int k = 1; k <= 4; k++) begin
      if (grant == '0 && !stage_empty[2'(last_grant + 2'(k))]) begin
        grant_index = 2'(last_grant + 2'(k));
        grant[grant_index] = 1'b1;
      end
    end
  end

  assign write_enable = grant != '0;
  assign write_entry = stage_head[grant_index];

  // The bank number rides in spare bits of the upper half, so the right bank gets its
  // buffer credit back when the entry leaves.
  assign write_high = {{(64 - HIGH_W - 2){1'b0}}, grant_index, write_entry[SPILL_W-1:64]};

  // write register
  // The staging buffers spread along the east strip, so the selected entry is registered before it
  // crosses to the macros. The entry still counts against its bank's buffer credits while it waits.
  logic        write_valid;
  logic [63:0] write_low_data;
  logic [63:0] write_high_data;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable;
    end
  end

  rcc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_low_data <= write_entry[63:0];
    write_high_data <= write_high;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= 2'd3;
      bank_spill_credit <= '0;
      write_pointer <= '0;
    end else begin
      bank_spill_credit <= stage_pop;
      if (write_enable) begin
        last_grant <= grant_index;
      end
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // queue in two macros, one per half word
  rcc_sram_2p_64x64 u_sram_low (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_pointer),
    .read_data(read_low),
    .write_enable(write_valid),
    .write_address(write_pointer),
    .write_data(write_low_data)
  );

  rcc_sram_2p_64x64 u_sram_high (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_pointer),
    .read_data(read_high),
    .write_enable(write_valid),
    .write_address(write_pointer),
    .write_data(write_high_data)
  );

  // The macro output holds the next word while the output register is full, and is read
  // again in the cycle the output register takes it, so one word per cycle can leave.
  assign advance = !spill_valid || spill_ready;
  assign read_enable = stored != '0 && (!prefetch_valid || advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      stored <= '0;
      prefetch_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + (POINTER_W + 1)'(write_valid) - (POINTER_W + 1)'(read_enable);
      prefetch_valid <= read_enable || (prefetch_valid && !advance);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      spill_valid <= 1'b0;
    end else if (advance) begin
      spill_valid <= prefetch_valid;
    end
  end

  // the gate opens for a prefetched word, and spill_ready only selects whether it loads
  rcc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(prefetch_valid),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance) begin
      spill_data <= {{(128 - SPILL_W){1'b0}}, read_high[HIGH_W-1:0], read_low};
      spill_bank <= read_high[HIGH_W +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_buffer_credit <= '0;
    end else begin
      bank_buffer_credit <= spill_valid && spill_ready ? 4'(1) << spill_bank : '0;
    end
  end

  assign unused_high = ^read_high[63:HIGH_W+2];

endmodule
