module rcc_bank_miss_queue
  import rcc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_port_n,
  input  logic                            test_mode,

  input  logic                            s5_valid,
  input  logic                            s5_frag,
  input  logic                            s5_hit,
  input  logic [ID_W-1:0]                 s5_id,
  input  logic [HASH_W-1:0]               s5_hash,
  input  logic [LEN_W-1:0]                s5_bytes,

  input  logic                            fill_valid,
  input  logic [ID_W-1:0]                 fill_id,
  input  logic                            fill_pop,
  output logic                            fill_checked,
  output logic                            fill_pending,

  input  logic                            resolve_valid,
  input  logic                            resolve_drop,
  input  logic [7:0]                      resolve_line,

  output logic                            replay_valid,
  output logic                            replay_queued,
  output logic                            replay_drop,
  output logic [ID_W-1:0]                 replay_id,
  output logic [LEN_W-1:0]                replay_bytes,
  output logic [HASH_W-1:0]               replay_hash,
  input  logic                            replay_pop,

  output logic                            request_valid,
  output logic [ID_W-1:0]                 request_id,
  input  logic                            request_sent,

  input  logic [5:0]                      open_set,
  input  logic [5:0]                      fill_set,
  output logic [3:0]                      open_lock,
  output logic [3:0]                      fill_lock,
  input  logic [SLOT_W-1:0]               open_slot,
  output logic                            open_wait,

  output logic [$clog2(MISS_DEPTH+1)-1:0] count,
  output logic                            event_miss
);

  localparam int COUNT_W = $clog2(MISS_DEPTH + 1);
  localparam int INDEX_W = $clog2(MISS_DEPTH);

  // each bit ors all lower bits in its own tree
  function automatic logic [MISS_DEPTH-1:0] first_one(input logic [MISS_DEPTH-1:0] bits);
    logic [MISS_DEPTH-1:0] lower;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      lower = '0;
      for (int j = 0; j < i; j++) begin
        lower[j] = 1'b1;
      end
      first_one[i] = bits[i] & !(|(bits & lower));
    end
  endfunction

  function automatic logic [3:0] way_mask(input logic [1:0] way);
    way_mask = 4'b0001 << way;
  endfunction

  function automatic logic [INDEX_W-1:0] slot_index(input logic [MISS_DEPTH-1:0] onehot);
    slot_index = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (onehot[i]) begin
        slot_index = slot_index | INDEX_W'(i);
      end
    end
  endfunction

  // every entry of one transfer is in the same state: waiting for its fill,
  // ready to replay on line entry_line, or to be dropped
  logic [MISS_DEPTH-1:0] entry_valid;
  logic [MISS_DEPTH-1:0] entry_head;
  logic [MISS_DEPTH-1:0] entry_tail;
  logic [INDEX_W-1:0]    entry_next [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] entry_ready;
  logic [MISS_DEPTH-1:0] entry_drop;
  logic [MISS_DEPTH-1:0] entry_request;
  logic [7:0]            entry_line [MISS_DEPTH];
  logic [ID_W-1:0]       entry_id [MISS_DEPTH];
  logic [LEN_W-1:0]      entry_bytes [MISS_DEPTH];
  logic [HASH_W-1:0]     entry_hash [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] entry_waiting;

  assign entry_waiting = entry_valid & ~entry_ready & ~entry_drop;

  // insertion, one cycle after the miss
  logic                  insert;
  logic [MISS_DEPTH-1:0] insert_match;
  logic                  group_found;
  logic                  group_ready;
  logic                  group_drop;
  logic [7:0]            group_line;
  logic                  resolving_now;
  logic                  new_ready;
  logic                  new_drop;
  logic [7:0]            new_line;
  logic [MISS_DEPTH-1:0] free_slot;
  logic [MISS_DEPTH-1:0] insert_slot;

  assign insert = s5_valid & s5_frag & !s5_hit;

  always_comb begin
    group_line = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      insert_match[i] = entry_valid[i] & (entry_id[i] == s5_id);
      if (insert_match[i] && entry_ready[i]) begin
        group_line = group_line | entry_line[i];
      end
    end
  end

  assign group_found = |insert_match;
  assign group_ready = |(insert_match & entry_ready);
  assign group_drop = |(insert_match & entry_drop);

  // a miss entering as its transfer's fill resolves takes the new state
  assign resolving_now = resolve_valid & group_found & (fill_id == s5_id);
  assign new_ready = resolving_now ? !resolve_drop : group_ready;
  assign new_drop = resolving_now ? resolve_drop : group_drop;
  assign new_line = resolving_now ? resolve_line : group_line;
  assign free_slot = first_one(~entry_valid);
  assign insert_slot = insert ? free_slot : '0;

  // fill head check, one cycle ahead of its use
  logic [MISS_DEPTH-1:0] fill_match;
  logic [MISS_DEPTH-1:0] fill_match_next;
  logic [MISS_DEPTH-1:0] resolve_slot;

  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      fill_match_next[i] = entry_valid[i] & (entry_id[i] == fill_id);
    end
    if (insert && s5_id == fill_id) begin
      fill_match_next = fill_match_next | free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_checked <= 1'b0;
    end else begin
      fill_checked <= fill_valid & !fill_pop;
    end
  end

  always_ff @(posedge clk) begin
    fill_match <= fill_match_next;
  end

  // a fill answers only a request that has left
  assign fill_pending = (|(fill_match & entry_waiting)) & !(|(fill_match & entry_valid & entry_request));
  assign resolve_slot = resolve_valid ? (fill_match & entry_waiting) : '0;

  // replay staging
  logic [MISS_DEPTH-1:0] replay_candidate;
  logic                  stage_load;
  logic [MISS_DEPTH-1:0] stage_slot;
  logic                  stage_drop;
  logic [7:0]            stage_line;
  logic [ID_W-1:0]       stage_id;
  logic [LEN_W-1:0]      stage_bytes;
  logic [HASH_W-1:0]     stage_hash;
  logic [7:0]            replay_line;
  logic [INDEX_W-1:0]    heir;
  logic                  heir_valid;

  assign replay_candidate = entry_valid & (entry_ready | entry_drop) & entry_head;
  assign replay_queued = |(entry_valid & (entry_ready | entry_drop));
  assign stage_load = (!replay_valid | replay_pop) & (|replay_candidate);
  assign stage_slot = stage_load ? first_one(replay_candidate) : '0;

  always_comb begin
    stage_drop = 1'b0;
    stage_line = '0;
    stage_id = '0;
    stage_bytes = '0;
    stage_hash = '0;
    heir = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (stage_slot[i]) begin
        heir = heir | entry_next[i];
        stage_drop = stage_drop | entry_drop[i];
        stage_line = stage_line | entry_line[i];
        stage_id = stage_id | entry_id[i];
        stage_bytes = stage_bytes | entry_bytes[i];
        stage_hash = stage_hash | entry_hash[i];
      end
    end
  end

  // Entries of one transfer form a list in arrival order, and only its head
  // may replay. An excess fragment replayed ahead of the last one would take
  // the line to an underflow and the transfer would never complete.
  logic [MISS_DEPTH-1:0] tail_slot;
  logic                  tail_leaving;
  logic                  append;

  assign tail_slot = insert_match & entry_tail;
  assign tail_leaving = |(tail_slot & stage_slot);
  assign append = insert & group_found & !tail_leaving;
  assign heir_valid = stage_load & !(|(stage_slot & entry_tail));

  logic replay_clk;

  rcc_clock_gate u_replay_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(test_mode),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_drop <= stage_drop;
    replay_line <= stage_line;
    replay_id <= stage_id;
    replay_bytes <= stage_bytes;
    replay_hash <= stage_hash;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= stage_load | (replay_valid & !replay_pop);
    end
  end

  // fill requests, one waiting entry at a time
  logic [MISS_DEPTH-1:0] request_candidate;
  logic                  request_load;
  logic [MISS_DEPTH-1:0] request_next;
  logic [MISS_DEPTH-1:0] request_slot;
  logic [ID_W-1:0]       request_next_id;

  assign request_candidate = entry_valid & entry_request;
  assign request_load = !request_valid & (|request_candidate);
  assign request_next = first_one(request_candidate);

  always_comb begin
    request_next_id = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (request_next[i]) begin
        request_next_id = request_next_id | entry_id[i];
      end
    end
  end

  logic request_clk;

  rcc_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_slot <= request_next;
    request_id <= request_next_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_sent) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_head <= '0;
      entry_tail <= '0;
      entry_ready <= '0;
      entry_drop <= '0;
      entry_request <= '0;
      for (int i = 0; i < MISS_DEPTH; i++) begin
        entry_line[i] <= '0;
      end
    end else begin
      for (int i = 0; i < MISS_DEPTH; i++) begin
        if (insert_slot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_head[i] <= !append;
          entry_tail[i] <= 1'b1;
          entry_ready[i] <= new_ready;
          entry_drop[i] <= new_drop;
          entry_request[i] <= !group_found;
          entry_line[i] <= new_line;
        end else begin
          if (stage_slot[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (append && tail_slot[i]) begin
            entry_tail[i] <= 1'b0;
          end
          if (heir_valid && heir == INDEX_W'(i)) begin
            entry_head[i] <= 1'b1;
          end
          if (resolve_slot[i]) begin
            entry_ready[i] <= !resolve_drop;
            entry_drop[i] <= resolve_drop;
            entry_line[i] <= resolve_line;
          end
          if (request_sent && request_slot[i]) begin
            entry_request[i] <= 1'b0;
          end
        end
      end
    end
  end

  // list links, written when an entry of the same transfer arrives
  logic [INDEX_W-1:0] insert_index;

  assign insert_index = slot_index(free_slot);

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (append && tail_slot[i]) begin
        entry_next[i] <= insert_index;
      end
    end
  end

  // entry payload
  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [ID_W-1:0]   id;
    logic [LEN_W-1:0]  bytes;
    logic [HASH_W-1:0] hash;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(insert_slot[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= s5_id;
      bytes <= s5_bytes;
      hash <= s5_hash;
    end

    assign entry_id[i] = id;
    assign entry_bytes[i] = bytes;
    assign entry_hash[i] = hash;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(insert) - COUNT_W'(stage_load);
    end
  end

  // lines of ready entries stay locked until their replays leave
  always_comb begin
    open_lock = 4'b0000;
    fill_lock = 4'b0000;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (entry_valid[i] && entry_ready[i] && entry_line[i][5:0] == open_set) begin
        open_lock = open_lock | way_mask(entry_line[i][7:6]);
      end
      if (entry_valid[i] && entry_ready[i] && entry_line[i][5:0] == fill_set) begin
        fill_lock = fill_lock | way_mask(entry_line[i][7:6]);
      end
    end
    if (replay_valid && !replay_drop && replay_line[5:0] == open_set) begin
      open_lock = open_lock | way_mask(replay_line[7:6]);
    end
    if (replay_valid && !replay_drop && replay_line[5:0] == fill_set) begin
      fill_lock = fill_lock | way_mask(replay_line[7:6]);
    end
  end

  // An open waits while a miss of its slot is queued, staged for replay or being entered. A miss
  // of the new transfer then never joins the list of an earlier transfer with the same ID, whose
  // fill answers for the earlier line. Only excess fragments of a finished transfer can leave such
  // a miss, so the wait is off the normal path.
  logic [MISS_DEPTH-1:0] open_match;

  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      open_match[i] = entry_valid[i] & (entry_id[i][SLOT_W-1:0] == open_slot);
    end
  end

  assign open_wait = (|open_match)
                   | (insert & (s5_id[SLOT_W-1:0] == open_slot))
                   | (replay_valid & (replay_id[SLOT_W-1:0] == open_slot));

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      event_miss <= 1'b0;
    end else begin
      event_miss <= insert;
    end
  end

  // the input stops while the queue cannot take every fragment in flight
`ifndef SYNTHESIS
  logic checked;
  initial checked = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end else if (checked) begin
      assert (!(insert && &entry_valid));
    end
  end
`endif

endmodule
