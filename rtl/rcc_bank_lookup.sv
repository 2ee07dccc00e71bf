module rcc_bank_lookup
  import rcc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            open_valid,
  input  logic [OPEN_W-1:0]               open_head,
  output logic                            open_pop,
  input  logic                            frag_valid,
  input  logic [FRAG_W-1:0]               frag_head,
  output logic                            frag_pop,
  input  logic                            fill_valid,
  input  logic [FILL_W-1:0]               fill_head,
  output logic                            fill_pop,

  input  logic                            replay_valid,
  input  logic                            replay_queued,
  input  logic                            replay_drop,
  input  logic [ID_W-1:0]                 replay_id,
  input  logic [LEN_W-1:0]                replay_bytes,
  input  logic [HASH_W-1:0]               replay_hash,
  output logic                            replay_pop,

  input  logic                            fill_checked,
  input  logic                            fill_pending,
  input  logic [3:0]                      open_queue_lock,
  input  logic                            open_queue_wait,
  input  logic [3:0]                      fill_queue_lock,
  input  logic [$clog2(MISS_DEPTH+1)-1:0] queue_count,
  output logic                            resolve_valid,
  output logic                            resolve_drop,
  output logic [7:0]                      resolve_line,

  input  logic                            buffer_credit_ok,
  input  logic                            staging_credit_ok,
  output logic                            open_spill_reserve,
  output logic                            fill_spill_reserve,
  output logic                            fill_credit_release,
  input  logic                            cpl_credit_in,

  input  logic                            upd_locked,
  input  logic [7:0]                      upd_line,
  input  logic                            upd_complete,
  input  logic                            upd_credit_return,

  output logic                            line_read_enable,
  output logic [7:0]                      line_read_index,

  output logic                            s5_valid,
  output logic                            s5_frag,
  output logic                            s5_replay,
  output logic                            s5_lookup,
  output logic                            s5_install,
  output logic                            s5_error,
  output logic                            s5_hit,
  output logic                            s5_spill,
  output logic                            s5_reserved,
  output logic [ID_W-1:0]                 s5_id,
  output logic [HASH_W-1:0]               s5_hash,
  output logic [LINE_W-1:0]               s5_payload,
  output logic [7:0]                      s5_line,
  output logic [ID_W-1:0]                 s5_victim_id
);

  localparam int COUNT_W = $clog2(MISS_DEPTH + 1);
  localparam int CREDIT_W = $clog2(CPL_CREDITS + 1);

  // command kinds
  localparam logic [2:0] KIND_FRAG = 3'd0;
  localparam logic [2:0] KIND_REPLAY = 3'd1;
  localparam logic [2:0] KIND_DROP = 3'd2;
  localparam logic [2:0] KIND_OPEN = 3'd3;
  localparam logic [2:0] KIND_FILL = 3'd4;
  localparam logic [2:0] KIND_FILL_NONE = 3'd5;
  localparam logic [2:0] KIND_DISCARD = 3'd6;

  function automatic logic [3:0] way_mask(input logic [1:0] way);
    way_mask = 4'b0001 << way;
  endfunction

  function automatic logic [1:0] first_free(input logic [2:0] valid);
    if (!valid[0]) begin
      first_free = 2'd0;
    end else if (!valid[1]) begin
      first_free = 2'd1;
    end else if (!valid[2]) begin
      first_free = 2'd2;
    end else begin
      first_free = 2'd3;
    end
  endfunction

  // tree points at the pair and the way to replace next
  function automatic logic [1:0] pick_victim(input logic [2:0] tree, input logic [3:0] usable);
    logic upper;
    upper = tree[0] ? (usable[2] | usable[3]) : !(usable[0] | usable[1]);
    if (upper) begin
      pick_victim = {1'b1, tree[2] ? usable[3] : !usable[2]};
    end else begin
      pick_victim = {1'b0, tree[1] ? usable[1] : !usable[0]};
    end
  endfunction

  function automatic logic [2:0] touch(input logic [2:0] tree, input logic [1:0] way);
    touch = tree;
    touch[0] = !way[1];
    if (way[1]) begin
      touch[2] = !way[0];
    end else begin
      touch[1] = !way[0];
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] onehot);
    encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // line state
  logic [255:0]        line_valid;
  logic [2:0]          lru [64];
  logic [CREDIT_W-1:0] cpl_credits;

  // tag write register
  logic                twr_valid;
  logic [1:0]          twr_way;
  logic [5:0]          twr_set;
  logic [27:0]         twr_tag;

  // lookup stage
  logic                s4_valid;
  logic [2:0]          s4_kind;
  logic                s4_reuse;
  logic                s4_kept;
  logic                s4_kept_hit;
  logic [1:0]          s4_kept_way;
  logic                s4_full;
  logic                s4_bypass;
  logic                s4_reserved;
  logic [1:0]          s4_way;
  logic [ID_W-1:0]     s4_id;
  logic [HASH_W-1:0]   s4_hash;
  logic [LINE_W-1:0]   s4_payload;
  logic [25:0]         s4_bypass_tag;
  logic [5:0]          s4_set;
  logic                s4_lookup;
  logic                s4_install;
  logic                s4_frag;
  logic                s5_locked;

  assign s4_set = s4_hash[7:2];
  assign s4_lookup = s4_valid & ((s4_kind == KIND_FRAG) | (s4_kind == KIND_REPLAY));
  assign s4_install = s4_valid & ((s4_kind == KIND_OPEN) | (s4_kind == KIND_FILL));
  assign s4_frag = s4_valid & (s4_kind == KIND_FRAG);
  assign s5_locked = s5_valid & (s5_install | (s5_lookup & s5_hit));

  // command fields
  logic [ID_W-1:0]   open_id;
  logic [HASH_W-1:0] open_hash;
  logic [ID_W-1:0]   frag_id;
  logic [HASH_W-1:0] frag_hash;
  logic [ID_W-1:0]   fill_id;
  logic [HASH_W-1:0] fill_hash;
  logic              fill_present;

  assign open_id = open_head[ID_W-1:0];
  assign open_hash = open_head[OPEN_W-1 -: HASH_W];
  assign frag_id = frag_head[ID_W-1:0];
  assign frag_hash = frag_head[FRAG_W-1 -: HASH_W];
  assign fill_id = fill_head[ID_W-1:0];
  assign fill_hash = fill_head[FILL_W-1 -: HASH_W];
  assign fill_present = fill_head[ID_W+LINE_W];

  // install candidates: 0 open, 1 fill
  logic [5:0] cand_set [2];
  logic [3:0] cand_valid [2];
  logic [3:0] cand_lock [2];
  logic [2:0] cand_tree [2];
  logic [1:0] cand_free_way [2];
  logic [1:0] cand_victim [2];
  logic [1:0] cand_has_free;
  logic [1:0] cand_hazard;
  logic [1:0] cand_usable;
  logic [1:0] cand_credit;
  logic [1:0] cand_conflict;
  logic [1:0] cand_bypass;
  logic [1:0] cand_ok;
  logic [1:0] cand_twr_block;

  assign cand_set[0] = open_hash[7:2];
  assign cand_set[1] = fill_hash[7:2];
  assign cand_credit[0] = buffer_credit_ok & staging_credit_ok;
  assign cand_credit[1] = staging_credit_ok;

  // a full-set install waits one cycle behind a fragment of its set, because
  // that fragment may still hit any way and complete its line
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 4; w++) begin
        cand_valid[c][w] = line_valid[{w[1:0], cand_set[c]}];
      end

      cand_lock[c] = (c == 0) ? open_queue_lock : fill_queue_lock;
      if (s4_install && s4_set == cand_set[c]) begin
        cand_lock[c] = cand_lock[c] | way_mask(s4_way);
      end
      if (s5_locked && s5_line[5:0] == cand_set[c]) begin
        cand_lock[c] = cand_lock[c] | way_mask(s5_line[7:6]);
      end
      if (upd_locked && upd_line[5:0] == cand_set[c]) begin
        cand_lock[c] = cand_lock[c] | way_mask(upd_line[7:6]);
      end

      // an install in the lookup stage has not touched its set yet
      cand_tree[c] = lru[cand_set[c]];
      if (s4_install && s4_set == cand_set[c]) begin
        cand_tree[c] = touch(cand_tree[c], s4_way);
      end

      cand_hazard[c] = s4_lookup & (s4_set == cand_set[c]);
      cand_has_free[c] = !(&cand_valid[c]);
      cand_free_way[c] = first_free(cand_valid[c][2:0]);
      cand_usable[c] = |(~cand_lock[c]);
      cand_victim[c] = pick_victim(cand_tree[c], ~cand_lock[c]);
      cand_conflict[c] = twr_valid & (twr_way == cand_victim[c]) & (twr_set != cand_set[c]);
      cand_bypass[c] = twr_valid & (twr_way == cand_victim[c]) & (twr_set == cand_set[c]);
      cand_ok[c] = cand_has_free[c]
                 | (!cand_hazard[c] & cand_usable[c] & cand_credit[c] & !cand_conflict[c]);
      cand_twr_block[c] = !cand_has_free[c] & !cand_hazard[c] & cand_usable[c]
                        & cand_credit[c] & cand_conflict[c];
    end
  end

  // eligibility
  logic cpl_ok;
  logic queue_ok;
  logic replay_ok;
  logic fill_install;
  logic fill_none;
  logic fill_ready;
  logic fill_ok;
  logic fill_twr_block;
  logic open_hold;
  logic open_ok;
  logic open_twr_block;
  logic frag_ok;
  logic frag_same;
  logic frag_kept;
  logic kept_stale;
  logic replay_same;
  logic s4_keeps_line;

  assign cpl_ok = cpl_credits != '0;
  assign queue_ok = ({1'b0, queue_count} + (COUNT_W + 1)'(s4_frag) + (COUNT_W + 1)'(s5_frag))
                  < (COUNT_W + 1)'(MISS_DEPTH);
  assign replay_ok = replay_valid & (replay_drop | cpl_ok);
  assign fill_ready = fill_valid & fill_checked;
  assign fill_install = fill_pending & fill_present;
  assign fill_none = fill_pending & !fill_present;
  assign fill_ok = fill_ready & (!fill_install | cand_ok[1]);
  assign fill_twr_block = fill_ready & fill_install & cand_twr_block[1];
  // the queue covers misses from E5 on, and this stage's fragment may still miss
  assign open_hold = open_queue_wait | (s4_frag & (s4_id[SLOT_W-1:0] == open_id[SLOT_W-1:0]));
  assign open_ok = open_valid & !open_hold & cand_ok[0];
  assign open_twr_block = open_valid & !open_hold & cand_twr_block[0];
  // New fragments wait while ready replays are queued, because a fragment
  // must not pass earlier fragments of its own transfer.
  assign frag_ok = frag_valid & !open_valid & !replay_queued & cpl_ok & queue_ok;

  // a fragment right behind a lookup of its own transfer reuses that lookup
  assign s4_keeps_line = s4_lookup | s4_install;
  assign frag_same = s4_keeps_line & (s4_id == frag_id);
  assign replay_same = s4_keeps_line & (s4_id == replay_id);

  // A fragment two behind a lookup of its own transfer reuses that lookup
  // too, so that two alternating lines leave the tag macros idle for the
  // write register to drain. It reads the tags again when an install into
  // that set or a completion of that line came after the kept lookup.
  logic       done_valid;
  logic [7:0] done_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= upd_complete;
    end
  end

  always_ff @(posedge clk) begin
    done_line <= upd_line;
  end

  assign kept_stale = (s4_install & (s4_set == s5_line[5:0]))
                    | (upd_complete & (upd_line == s5_line))
                    | (done_valid & (done_line == s5_line));
  assign frag_kept = (s5_lookup | s5_install) & (s5_id == frag_id) & !kept_stale;

  // selection: replays, fills, opens, fragments
  logic take_replay;
  logic take_fill;
  logic take_open;
  logic take_frag;
  logic bubble;

  // an install whose victim way is held by the write register leaves the slot
  // empty, and the register drains at that edge
  assign take_replay = replay_ok;
  assign bubble = !take_replay & (fill_twr_block | (!fill_ok & open_twr_block));
  assign take_fill = !take_replay & !bubble & fill_ok;
  assign take_open = !take_replay & !bubble & !fill_ok & open_ok;
  assign take_frag = !take_replay & !bubble & !fill_ok & frag_ok;

  assign replay_pop = take_replay;
  assign fill_pop = take_fill;
  assign open_pop = take_open;
  assign frag_pop = take_frag;

  // selected command
  logic              sel_valid;
  logic [2:0]        sel_kind;
  logic [ID_W-1:0]   sel_id;
  logic [HASH_W-1:0] sel_hash;
  logic [LINE_W-1:0] sel_payload;
  logic [5:0]        sel_set;
  logic              sel_install;
  logic              sel_full;
  logic              sel_bypass;
  logic              sel_reuse;
  logic              sel_kept;
  logic              sel_read_all;
  logic              sel_reserved;
  logic [1:0]        sel_way;
  logic [27:0]       sel_tag;
  logic              sel_cand;

  assign sel_valid = take_replay | take_fill | take_open | take_frag;
  assign sel_cand = take_fill;

  always_comb begin
    if (take_replay) begin
      sel_kind = replay_drop ? KIND_DROP : KIND_REPLAY;
      sel_id = replay_id;
      sel_hash = replay_hash;
      sel_payload = {{(LINE_W - LEN_W){1'b0}}, replay_bytes};
    end else if (take_fill) begin
      if (fill_install) begin
        sel_kind = KIND_FILL;
      end else if (fill_none) begin
        sel_kind = KIND_FILL_NONE;
      end else begin
        sel_kind = KIND_DISCARD;
      end
      sel_id = fill_id;
      sel_hash = fill_hash;
      sel_payload = fill_head[ID_W +: LINE_W];
    end else if (take_open) begin
      sel_kind = KIND_OPEN;
      sel_id = open_id;
      sel_hash = open_hash;
      sel_payload = open_head[ID_W +: LINE_W];
    end else begin
      sel_kind = KIND_FRAG;
      sel_id = frag_id;
      sel_hash = frag_hash;
      sel_payload = {{(LINE_W - LEN_W){1'b0}}, frag_head[ID_W +: LEN_W]};
    end
  end

  assign sel_set = sel_hash[7:2];
  assign sel_install = take_open | (take_fill & fill_install);
  assign sel_full = sel_install & !cand_has_free[sel_cand];
  assign sel_bypass = sel_full & cand_bypass[sel_cand];
  assign sel_way = cand_has_free[sel_cand] ? cand_free_way[sel_cand] : cand_victim[sel_cand];
  assign sel_kept = take_frag & !frag_same & frag_kept;
  assign sel_reuse = (take_frag & (frag_same | frag_kept)) | (take_replay & !replay_drop & replay_same);
  assign sel_reserved = take_frag | (take_replay & !replay_drop);
  assign sel_read_all = sel_reserved & !sel_reuse;
  assign sel_tag = {2'b00, sel_hash[1:0], sel_id[ID_W-1:8]};

  // fill resolution and spill credits
  assign resolve_valid = take_fill & fill_pending;
  assign resolve_drop = !fill_present;
  assign resolve_line = {sel_way, sel_set};
  assign open_spill_reserve = take_open & !cand_has_free[0];
  assign fill_spill_reserve = take_fill & fill_install & !cand_has_free[1];
  assign fill_credit_release = take_fill & (fill_none | (fill_install & cand_has_free[1]));

  // tag port use per way
  logic [3:0]  tag_use;
  logic [3:0]  tag_write;
  logic [3:0]  tag_drain;
  logic        drain;
  logic        cancel;
  logic [27:0] tag_read [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_use[w] = sel_read_all | (sel_install & !sel_bypass & (sel_way == w[1:0]));
      tag_write[w] = sel_install & !sel_full & (sel_way == w[1:0]);
    end
    drain = twr_valid & !tag_use[twr_way] & !sel_bypass;
    tag_drain = drain ? way_mask(twr_way) : 4'b0000;
    cancel = sel_install & !sel_full & (sel_way == twr_way) & (sel_set == twr_set);
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    rcc_sram_1p_64x28 u_tag (
      .clk(clk),
      .enable(tag_use[w] | tag_drain[w]),
      .write_enable(tag_write[w] | tag_drain[w]),
      .address(tag_drain[w] ? twr_set : sel_set),
      .write_data(tag_drain[w] ? twr_tag : sel_tag),
      .read_data(tag_read[w])
    );
  end

  // tag write register
  logic twr_clk;

  rcc_clock_gate u_twr_gate (
    .clk(clk),
    .enable(sel_full),
    .test_enable(test_mode),
    .gated_clk(twr_clk)
  );

  always_ff @(posedge twr_clk) begin
    twr_way <= sel_way;
    twr_set <= sel_set;
    twr_tag <= sel_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twr_valid <= 1'b0;
    end else if (sel_full) begin
      twr_valid <= 1'b1;
    end else if (drain | cancel) begin
      twr_valid <= 1'b0;
    end
  end

  // lookup stage registers
  logic s4_clk;

  rcc_clock_gate u_s4_gate (
    .clk(clk),
    .enable(sel_valid),
    .test_enable(test_mode),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_kind <= sel_kind;
    s4_reuse <= sel_reuse;
    s4_kept <= sel_kept;
    s4_kept_hit <= s5_hit;
    s4_kept_way <= s5_line[7:6];
    s4_full <= sel_full;
    s4_bypass <= sel_bypass;
    s4_reserved <= sel_reserved;
    s4_way <= sel_way;
    s4_id <= sel_id;
    s4_hash <= sel_hash;
    s4_payload <= sel_payload;
    s4_bypass_tag <= twr_tag[25:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= sel_valid;
    end
  end

  // tag compare, E4 to E5
  logic [3:0]      set_valid;
  logic [3:0]      way_hit;
  logic            lookup_hit;
  logic [1:0]      lookup_way;
  logic [25:0]     victim_tag;
  logic [ID_W-1:0] victim_id;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      set_valid[w] = line_valid[{w[1:0], s4_set}];
      if (twr_valid && twr_set == s4_set && twr_way == w[1:0]) begin
        way_hit[w] = set_valid[w] & (twr_tag[23:0] == s4_id[ID_W-1:8]);
      end else begin
        way_hit[w] = set_valid[w] & (tag_read[w][23:0] == s4_id[ID_W-1:8]);
      end
    end
  end

  logic       reuse_hit;
  logic [1:0] reuse_way;

  assign reuse_hit = s4_kept ? s4_kept_hit : s5_hit;
  assign reuse_way = s4_kept ? s4_kept_way : s5_line[7:6];
  assign lookup_hit = s4_reuse ? reuse_hit : |way_hit;
  assign lookup_way = s4_reuse ? reuse_way : encode(way_hit[3:1]);

  // the low ID byte follows from the hash, whose bank bits the tag keeps
  assign victim_tag = s4_bypass ? s4_bypass_tag : tag_read[s4_way][25:0];
  assign victim_id[ID_W-1:8] = victim_tag[23:0];
  assign victim_id[7:0] = {s4_set, victim_tag[25:24]} ^ victim_tag[23:16]
                        ^ victim_tag[15:8] ^ victim_tag[7:0];

  assign line_read_enable = s4_lookup | (s4_install & s4_full);
  assign line_read_index = s4_install ? {s4_way, s4_set} : {lookup_way, s4_set};

  // result stage registers
  logic s5_clk;

  rcc_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(test_mode),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_replay <= s4_kind == KIND_REPLAY;
    s5_error <= (s4_kind == KIND_DROP) | (s4_kind == KIND_DISCARD);
    s5_spill <= s4_full;
    s5_reserved <= s4_reserved;
    s5_id <= s4_id;
    s5_hash <= s4_hash;
    s5_payload <= s4_payload;
    s5_line <= line_read_index;
    s5_victim_id <= victim_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_frag <= 1'b0;
      s5_lookup <= 1'b0;
      s5_install <= 1'b0;
      s5_hit <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_frag <= s4_frag;
      s5_lookup <= s4_lookup;
      s5_install <= s4_install;
      s5_hit <= s4_install | (s4_lookup & lookup_hit);
    end
  end

  // valid bits: installs set at E4, completions clear at E7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      if (upd_complete) begin
        line_valid[upd_line] <= 1'b0;
      end
      if (sel_install && !sel_full) begin
        line_valid[{sel_way, sel_set}] <= 1'b1;
      end
    end
  end

  // replacement state, touched at E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        lru[s] <= 3'b000;
      end
    end else if (s4_install | (s4_lookup & lookup_hit)) begin
      lru[s4_set] <= touch(lru[s4_set], line_read_index[7:6]);
    end
  end

  // completion credits, reserved at selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credits <= CREDIT_W'(CPL_CREDITS);
    end else begin
      cpl_credits <= cpl_credits - CREDIT_W'(sel_reserved) + CREDIT_W'(cpl_credit_in)
                   + CREDIT_W'(upd_credit_return);
    end
  end

  // checks from the first reset on
`ifndef SYNTHESIS
  logic checked;
  initial checked = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end else if (checked) begin
      assert (!(sel_reserved && cpl_credits == '0));
      assert (!(sel_install && !sel_full && line_valid[{sel_way, sel_set}]));
    end
  end
`endif

endmodule
