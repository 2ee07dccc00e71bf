package rcc_pkg;

  // miss queue entries per bank, accepted range 8 to 24
  localparam int MISS_DEPTH = 23;

  // field widths
  localparam int ID_W = 32;
  localparam int LEN_W = 32;
  localparam int FRAGS_W = 16;
  localparam int CQ_W = 8;
  localparam int FLAGS_W = 8;
  localparam int HASH_W = 8;
  localparam int LINE_W = 64;
  localparam int SLOT_W = 10;

  // partition channels
  localparam int OPEN_W = HASH_W + ID_W + LEN_W + FRAGS_W + CQ_W + FLAGS_W;
  localparam int FRAG_W = HASH_W + ID_W + LEN_W;
  localparam int FILL_W = HASH_W + 1 + LINE_W + ID_W;
  localparam int CPL_W = 64;
  localparam int SPILL_W = 1 + LINE_W + ID_W;

  // credits: each equals the receiver's buffer depth
  localparam int CMD_CREDITS = 4;
  localparam int FILL_CREDITS = 4;
  localparam int CPL_CREDITS = 8;
  localparam int SPILL_CREDITS = 4;
  localparam int BUFFER_CREDITS = 16;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_SCRATCH = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_REQUESTS = 8'h10;
  localparam logic [7:0] REG_FRAGMENTS = 8'h14;
  localparam logic [7:0] REG_COMPLETIONS = 8'h18;
  localparam logic [7:0] REG_STALE_FRAGMENTS = 8'h1C;
  localparam logic [7:0] REG_MISSES = 8'h20;
  localparam logic [7:0] REG_SPILLS = 8'h24;
  localparam logic [7:0] REG_FILLS = 8'h28;
  localparam logic [7:0] REG_REQ_ERRORS = 8'h2C;
  localparam logic [7:0] REG_BANK_ERRORS = 8'h30;
  localparam logic [7:0] REG_HIGH_WATER = 8'h34;
  localparam logic [31:0] BLOCK_ID = 32'h52434301;

  // transfer-ID hash: bank = hash[1:0], set = hash[7:2]
  function automatic logic [HASH_W-1:0] id_hash(input logic [ID_W-1:0] id);
    id_hash = id[31:24] ^ id[23:16] ^ id[15:8] ^ id[7:0];
  endfunction

endpackage
