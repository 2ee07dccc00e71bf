module rcc_reqtab_store
  import rcc_pkg::*;
(
  input  logic              clk,
  input  logic              write_enable,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [LINE_W-1:0] write_word,
  input  logic              read_enable,
  input  logic [SLOT_W-1:0] read_slot,
  output logic [LINE_W-1:0] read_word
);

  logic [7:0]        sram_write;
  logic [7:0]        sram_read;
  logic [LINE_W-1:0] sram_word [8];
  logic [2:0]        read_select;

  // SRAM = slot[9:7], word = slot[6:0]
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sram_write[i] = write_enable && write_slot[9:7] == 3'(i);
      sram_read[i] = read_enable && read_slot[9:7] == 3'(i);
    end
  end

  rcc_sram_2p_128x64 u_sram0 (
    .clk(clk),
    .read_enable(sram_read[0]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[0]),
    .write_enable(sram_write[0]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram1 (
    .clk(clk),
    .read_enable(sram_read[1]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[1]),
    .write_enable(sram_write[1]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram2 (
    .clk(clk),
    .read_enable(sram_read[2]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[2]),
    .write_enable(sram_write[2]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram3 (
    .clk(clk),
    .read_enable(sram_read[3]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[3]),
    .write_enable(sram_write[3]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram4 (
    .clk(clk),
    .read_enable(sram_read[4]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[4]),
    .write_enable(sram_write[4]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram5 (
    .clk(clk),
    .read_enable(sram_read[5]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[5]),
    .write_enable(sram_write[5]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram6 (
    .clk(clk),
    .read_enable(sram_read[6]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[6]),
    .write_enable(sram_write[6]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  rcc_sram_2p_128x64 u_sram7 (
    .clk(clk),
    .read_enable(sram_read[7]),
    .read_address(read_slot[6:0]),
    .read_data(sram_word[7]),
    .write_enable(sram_write[7]),
    .write_address(write_slot[6:0]),
    .write_data(write_word)
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_slot[9:7];
    end
  end

  assign read_word = sram_word[read_select];

endmodule
