`timescale 1ns/1ps

module rcc_tb;

  import rcc_pkg::REG_ID;
  import rcc_pkg::REG_CTRL;
  import rcc_pkg::REG_SCRATCH;
  import rcc_pkg::REG_STATUS;
  import rcc_pkg::REG_REQUESTS;
  import rcc_pkg::REG_SPILLS;
  import rcc_pkg::BLOCK_ID;
  import rcc_pkg::id_hash;
  import rcc_pkg::CPL_CREDITS;
  import rcc_pkg::CMD_CREDITS;
  import rcc_pkg::MISS_DEPTH;

  localparam logic [7:0] REG_HIGH_WATER = 8'h34;
  localparam logic [7:0] REG_FIRST_UNMAPPED = 8'h38;

  localparam int SLOTS = 1024;
  localparam int COUNTERS = 9;
  localparam int CASE_WORDS = 4096;
  localparam int RETIRE_MARGIN = 12;
  localparam int RETIRE_EDGES = 9;
  localparam int MISS_DEPTH_LIMIT = 24;
  localparam int SET_COUNT = 256;
  localparam int QUIET_EDGES = 16;
  localparam int PRESSURE_EDGES = 100;
  localparam int BEYOND_CHECK_EDGES = 64;
  // The interface specification gives no latency for spills and fill requests, so a check that
  // counts them waits for them up to this many edges.
  localparam int SPILL_WAIT_EDGES = 64;

  // counter order follows the register map
  localparam int C_REQUESTS = 0;
  localparam int C_FRAGMENTS = 1;
  localparam int C_COMPLETIONS = 2;
  localparam int C_STALE = 3;
  localparam int C_MISSES = 4;
  localparam int C_SPILLS = 5;
  localparam int C_FILLS = 6;
  localparam int C_REQ_ERRORS = 7;
  localparam int C_BANK_ERRORS = 8;

  // case file opcodes, written by model/rcc_ref.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_REQ = 8'h01;
  localparam logic [7:0] OP_RSP = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_EXPECT_CPL = 8'h05;
  localparam logic [7:0] OP_CHECK_CPL = 8'h06;
  localparam logic [7:0] OP_REG_WRITE = 8'h07;
  localparam logic [7:0] OP_REG_READ = 8'h08;
  localparam logic [7:0] OP_MEM_DROP = 8'h09;
  localparam logic [7:0] OP_FILL_INJECT = 8'h0A;
  localparam logic [7:0] OP_CPL_READY = 8'h0B;
  localparam logic [7:0] OP_SPILL_READY = 8'h0C;
  localparam logic [7:0] OP_FILL_LATENCY = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET = 8'h0E;
  localparam logic [7:0] OP_MEM_HOLD = 8'h0F;
  localparam logic [7:0] OP_MEM_RELEASE = 8'h10;
  localparam logic [7:0] OP_WAIT_MEMORY = 8'h11;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_DONE,
    SLOT_RETIRE
  } slot_state_t;

  typedef struct {
    logic [127:0] data;
    longint       due;
    bit           held;
    bit           stale;
    bit           unexpected;
  } fill_entry_t;

  typedef enum logic [2:0] {
    EVENT_OPEN,
    EVENT_HIT,
    EVENT_MISS,
    EVENT_FILL,
    EVENT_OTHER
  } set_event_t;

  // ports
  logic         clk;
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

  // checkers
  logic checks_on;
  int reset_errors;
  int axil_errors;

  rcc_reset_checker u_reset_checker (
    .clk(clk),
    .enable(checks_on),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .clk_reg_phase(clk_reg_phase),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .error_count(reset_errors)
  );

  rcc_axil_checker u_axil_checker (
    .clk(clk),
    .enable(checks_on),
    .clk_reg_phase(clk_reg_phase),
    .axil_aresetn(axil_aresetn),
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
    .error_count(axil_errors)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run control
  string test_name;
  bit trace;
  int unsigned seed;
  int errors;
  longint cycle;
  longint last_activity;

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // xorshift, so that runs repeat whatever the simulator seeds
  logic [31:0] rng_state;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [31:0] make_id(int slot, logic [13:0] generation, logic [7:0] hash);
    logic [23:0] low;
    logic [7:0] top;
    low = {generation, slot[9:0]};
    top = hash ^ low[7:0] ^ low[15:8] ^ low[23:16];
    return {top, low};
  endfunction

  // sampled outputs, taken in mid cycle and used at the next edge
  logic req_ready_s;
  logic rsp_ready_s;
  logic cpl_valid_s;
  logic [63:0] cpl_data_s;
  logic spill_valid_s;
  logic [127:0] spill_data_s;
  logic fill_ready_s;
  logic phase_s;
  logic awready_s;
  logic wready_s;
  logic bvalid_s;
  logic [1:0] bresp_s;
  logic arready_s;
  logic rvalid_s;
  logic [31:0] rdata_s;
  logic [1:0] rresp_s;

  always @(negedge clk) begin
    req_ready_s = req_ready;
    rsp_ready_s = rsp_ready;
    cpl_valid_s = cpl_valid;
    cpl_data_s = cpl_data;
    spill_valid_s = spill_valid;
    spill_data_s = spill_data;
    fill_ready_s = fill_ready;
    phase_s = clk_reg_phase;
    awready_s = axil_awready;
    wready_s = axil_wready;
    bvalid_s = axil_bvalid;
    bresp_s = axil_bresp;
    arready_s = axil_arready;
    rvalid_s = axil_rvalid;
    rdata_s = axil_rdata;
    rresp_s = axil_rresp;
  end

  // scoreboard
  slot_state_t slot_state [SLOTS];
  logic [31:0] slot_id [SLOTS];
  logic [31:0] slot_length [SLOTS];
  logic [31:0] slot_remaining [SLOTS];
  logic [15:0] slot_count [SLOTS];
  logic [15:0] slot_applied [SLOTS];
  logic [7:0] slot_queue [SLOTS];
  logic [7:0] slot_flags [SLOTS];
  longint slot_done_cycle [SLOTS];
  longint slot_cpl_cycle [SLOTS];
  bit slot_poisoned [SLOTS];
  bit slot_planned [SLOTS];
  int pending_req [SLOTS];
  logic [31:0] plan_id [SLOTS];
  logic [13:0] slot_generation [SLOTS];
  int unsigned plan_bytes [SLOTS][$];
  int active_slots [$];

  logic [31:0] expect_count [COUNTERS];
  bit bank_errors_exact;
  bit misses_exact;
  int stale_or_bank;
  int same_edge_pairs;
  longint beyond_cycles [SLOTS][$];
  bit beyond_ids [logic [31:0]];
  int fill_requests_seen;
  int done_waiting;
  logic [63:0] cpl_log [$];
  logic [63:0] cpl_expected [$];

  bit latency_probe;
  int latency_max;
  int latency_last;

  // replacement model, exact only for sets that the bench keeps quiet
  logic [31:0] way_id [SET_COUNT][4];
  bit way_valid [SET_COUNT][4];
  logic [2:0] plru [SET_COUNT];
  bit set_exact [SET_COUNT];
  longint set_last_event [SET_COUNT];
  logic [31:0] set_last_id [SET_COUNT];
  set_event_t set_last_kind [SET_COUNT];
  int set_live [SET_COUNT];
  int set_victims [SET_COUNT];
  bit victim_expected [logic [31:0]];
  int miss_waiting [logic [31:0]];
  longint last_pressure;
  int victims_checked;

  // drivers and sinks
  logic [95:0] req_queue [$];
  logic [63:0] rsp_queue [$];
  int req_idle_percent;
  int rsp_idle_percent;
  int fill_idle_percent;
  int cpl_ready_mode;
  int cpl_ready_percent;
  int spill_ready_mode;
  int spill_ready_percent;
  bit junk_in_reset;
  bit random_inputs;
  bit power_up_hold;
  bit rsp_with_request;

  // context memory
  logic [63:0] memory_line [logic [31:0]];
  bit memory_drop [logic [31:0]];
  bit fill_requested [logic [31:0]];
  fill_entry_t fill_list [$];
  fill_entry_t fill_current;
  int fill_latency_min;
  int fill_latency_max;
  bit fill_hold;
  bit fill_hold_keep;

  // resets
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  bit sb_on;
  bit both_reset_start;
  bit both_reset_any_edge;
  int core_reset_length;
  int core_low_edges;
  bit core_reset_start;
  int core_high_edges;
  int reg_reset_length;
  int reg_low_edges;
  bit reg_reset_start;
  logic [31:0] ctrl_expected;
  longint ctrl_settled_cycle;

  // AXI4-Lite master, advanced only at clk_reg edges
  logic [43:0] write_queue [$];
  logic [7:0] read_queue [$];
  logic [2:0] write_results [$];
  logic [34:0] read_results [$];
  int write_tickets;
  int read_tickets;
  bit write_busy;
  bit read_busy;
  longint write_start_cycle;
  longint write_taken_cycle;
  longint read_start_cycle;
  longint read_taken_cycle;
  int axil_idle_percent;
  int axil_ready_percent;

  // traffic
  bit traffic_requests;
  bit traffic_fragments;
  int traffic_max_active;
  int traffic_request_percent;
  int traffic_max_fragments;
  int traffic_max_length;
  int traffic_count_skew_percent;
  int traffic_burst;
  int burst_left;
  int burst_slot;
  logic [7:0] hot_hash [16];
  int hot_count;
  int hot_percent;

  // fragment stream for the throughput figures
  int stream_mode;
  logic [31:0] stream_ids [2];
  bit stream_toggle;
  bit stream_requests;
  bit stream_banks_in_turn;
  int stream_bank_next;
  int stream_fires;
  int window_left;
  int window_fires;
  int rsp_stall_cycles;

  // port events of the model run
  typedef enum logic [2:0] {
    PORT_REQUEST,
    PORT_FRAGMENT,
    PORT_COMPLETION,
    PORT_CPL_SHOWN,
    PORT_SPILL,
    PORT_FILL_REQUEST,
    PORT_FILL,
    PORT_RSP_IDLE
  } port_kind_t;

  typedef struct {
    longint       cycle;
    port_kind_t   kind;
    logic [127:0] data;
  } port_event_t;

  port_event_t port_log [$];
  bit port_log_on;
  longint request_seen [logic [31:0]];

  // fragment rotation: one fragment per cycle, never two of one transfer in a row
  bit rotation_on;
  logic [31:0] rotation_ids [$];
  int unsigned rotation_left [logic [31:0]];
  logic [63:0] rotation_extra [$];
  logic [31:0] rotation_last;
  int rotation_next;
  logic [95:0] planned_request [logic [31:0]];

  // one set of the model run, with the replacement rule and locks
  logic [31:0] case_way_id [4];
  bit case_way_valid [4];
  logic [2:0] case_bits;
  logic [31:0] first_choices [$];
  logic [31:0] second_choices [$];
  logic [31:0] model_base [COUNTERS];

  function automatic void clear_expected_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_count[i] = 0;
    end
    bank_errors_exact = 1'b1;
    misses_exact = 1'b1;
    stale_or_bank = 0;
    fill_requests_seen = 0;
  endfunction

  function automatic void bump(int index);
    expect_count[index] = expect_count[index] + 1;
  endfunction

  // replacement model
  function automatic void set_reset_all();
    for (int set_index = 0; set_index < SET_COUNT; set_index++) begin
      for (int way = 0; way < 4; way++) begin
        way_valid[set_index][way] = 1'b0;
        way_id[set_index][way] = '0;
      end
      plru[set_index] = 3'b000;
      set_exact[set_index] = 1'b1;
      set_last_event[set_index] = -1000;
      set_last_id[set_index] = '0;
      set_last_kind[set_index] = EVENT_OTHER;
      set_live[set_index] = 0;
      set_victims[set_index] = 0;
    end
    victim_expected.delete();
    miss_waiting.delete();
  endfunction

  function automatic int way_of(int set_index, logic [31:0] id);
    for (int way = 0; way < 4; way++) begin
      if (way_valid[set_index][way] && way_id[set_index][way] == id) begin
        return way;
      end
    end
    return -1;
  endfunction

  // a lost set may hold fragments in flight whose hit or miss is no longer known
  function automatic void set_lose(int set_index);
    logic [31:0] dropped [$];
    set_exact[set_index] = 1'b0;
    misses_exact = 1'b0;
    foreach (victim_expected[id]) begin
      if (int'(id_hash(id)) == set_index) begin
        dropped.push_back(id);
      end
    end
    foreach (dropped[i]) begin
      victim_expected.delete(dropped[i]);
    end
    set_victims[set_index] = 0;
  endfunction

  function automatic bit fill_pending_in_set(int set_index);
    foreach (fill_requested[id]) begin
      if (int'(id_hash(id)) == set_index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // an operation is ordered against the one before it in its set only when the two are
  // far apart and no port has pushed back, because a stalled bank may reorder opens,
  // fragments and fills. back-to-back hits or misses of one line keep their order.
  function automatic void set_event(logic [31:0] id, set_event_t kind);
    int set_index;
    bit quiet;
    set_index = int'(id_hash(id));
    quiet = cycle - set_last_event[set_index] >= QUIET_EDGES && cycle - last_pressure >= PRESSURE_EDGES;
    if (!set_exact[set_index] && quiet && set_live[set_index] == 0 && !fill_pending_in_set(set_index)) begin
      // every line of the set has completed, so every way is invalid and only the bits are unknown
      set_exact[set_index] = 1'b1;
      for (int way = 0; way < 4; way++) begin
        way_valid[set_index][way] = 1'b0;
      end
      plru[set_index] = 3'bxxx;
    end
    if (kind == set_last_kind[set_index] && id == set_last_id[set_index] && (kind == EVENT_HIT || kind == EVENT_MISS) &&
        cycle - last_pressure >= PRESSURE_EDGES) begin
      quiet = 1'b1;
    end
    if (set_exact[set_index] && (!quiet || set_victims[set_index] != 0)) begin
      if (trace) begin
        $display("trace %0d set %h no longer known at %h (%s)", cycle, set_index, id, kind.name());
      end
      set_lose(set_index);
    end
    set_last_event[set_index] = cycle;
    set_last_id[set_index] = id;
    set_last_kind[set_index] = kind;
  endfunction

  function automatic void set_touch(int set_index, int way);
    logic [1:0] index;
    index = 2'(way);
    plru[set_index][0] = ~index[1];
    if (index[1]) begin
      plru[set_index][2] = ~index[0];
    end else begin
      plru[set_index][1] = ~index[0];
    end
  endfunction

  function automatic void set_install(logic [31:0] id);
    int set_index;
    int way;
    logic pair;
    logic odd;
    set_index = int'(id_hash(id));
    if (!set_exact[set_index]) begin
      return;
    end
    way = -1;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (!way_valid[set_index][candidate]) begin
        way = candidate;
      end
    end
    if (way < 0) begin
      pair = plru[set_index][0];
      odd = pair ? plru[set_index][2] : plru[set_index][1];
      if ($isunknown({pair, odd})) begin
        set_lose(set_index);
        return;
      end
      way = int'({pair, odd});
      victim_expected[way_id[set_index][way]] = 1'b1;
      set_victims[set_index]++;
    end
    way_id[set_index][way] = id;
    way_valid[set_index][way] = 1'b1;
    set_touch(set_index, way);
  endfunction

  function automatic void set_spill(logic [31:0] id);
    int set_index;
    string expected;
    string state;
    set_index = int'(id_hash(id));
    if (victim_expected.exists(id)) begin
      victim_expected.delete(id);
      set_victims[set_index]--;
      victims_checked++;
      return;
    end
    if (set_exact[set_index]) begin
      expected = "";
      for (int way = 0; way < 4; way++) begin
        state = way_valid[set_index][way] ? "valid" : "invalid";
        expected = {expected, $sformatf(" way %0d %h %s", way, way_id[set_index][way], state)};
      end
      fail($sformatf("spill of %h from set %h, which the replacement rule does not choose (bits %b,%s)",
                     id, set_index, plru[set_index], expected));
      set_lose(set_index);
    end
  endfunction

  function automatic void check_victims(string where);
    foreach (victim_expected[id]) begin
      fail($sformatf("%s: line %h was chosen as the victim by the replacement rule but never spilled", where, id));
    end
    victim_expected.delete();
    for (int set_index = 0; set_index < SET_COUNT; set_index++) begin
      set_victims[set_index] = 0;
    end
  endfunction

  function automatic void clear_core_model(bit keep_held);
    fill_entry_t kept [$];
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[slot] = SLOT_FREE;
      slot_poisoned[slot] = 1'b0;
      slot_planned[slot] = 1'b0;
      pending_req[slot] = 0;
      plan_bytes[slot].delete();
      beyond_cycles[slot].delete();
    end
    beyond_ids.delete();
    set_reset_all();
    last_pressure = -1000;
    active_slots.delete();
    burst_left = 0;
    cpl_shown_last = 1'b0;
    spill_shown_last = 1'b0;
    cpl_fire_last = 1'b0;
    spill_fire_last = 1'b0;
    done_waiting = 0;
    req_queue.delete();
    rsp_queue.delete();
    stream_mode = 0;
    clear_expected_counters();
    memory_line.delete();
    memory_drop.delete();
    fill_requested.delete();
    kept.delete();
    foreach (fill_list[i]) begin
      if (keep_held && fill_list[i].held) begin
        fill_list[i].stale = 1'b1;
        kept.push_back(fill_list[i]);
      end
    end
    fill_list = kept;
  endfunction

  function automatic int outstanding_slots();
    int total;
    total = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_DONE) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic bit slot_free(int slot);
    if (slot_planned[slot] || pending_req[slot] != 0) begin
      return 1'b0;
    end
    if (slot_state[slot] == SLOT_FREE) begin
      return 1'b1;
    end
    return slot_state[slot] == SLOT_RETIRE && cycle - slot_cpl_cycle[slot] > RETIRE_MARGIN;
  endfunction

  // request accepted
  function automatic void sb_request(logic [95:0] data);
    logic [31:0] id;
    int slot;
    id = data[31:0];
    slot = int'(id[9:0]);
    bump(C_REQUESTS);
    if (pending_req[slot] > 0) begin
      pending_req[slot]--;
    end
    if (data[63:32] == 0) begin
      bump(C_REQ_ERRORS);
      set_event(id, EVENT_OTHER);
      return;
    end
    if (slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_DONE) begin
      bump(C_REQ_ERRORS);
      set_event(id, EVENT_OTHER);
      return;
    end
    if (slot_state[slot] == SLOT_RETIRE && cycle - slot_cpl_cycle[slot] < RETIRE_EDGES) begin
      fail($sformatf("bench issued request %h inside the retire window of its slot", id));
    end
    set_event(id, EVENT_OPEN);
    set_live[int'(id_hash(id))]++;
    set_install(id);
    slot_state[slot] = SLOT_OPEN;
    slot_id[slot] = id;
    slot_length[slot] = data[63:32];
    slot_remaining[slot] = data[63:32];
    slot_count[slot] = data[79:64];
    slot_applied[slot] = 0;
    slot_queue[slot] = data[87:80];
    slot_flags[slot] = data[95:88];
    slot_poisoned[slot] = 1'b0;
  endfunction

  // fragment accepted
  function automatic void sb_fragment(logic [63:0] data);
    logic [31:0] id;
    logic [31:0] bytes;
    int slot;
    int set_index;
    int way;
    bit known;
    id = data[31:0];
    bytes = data[63:32];
    slot = int'(id[9:0]);
    set_index = int'(id_hash(id));
    bump(C_FRAGMENTS);

    // beyond the length: a bank error while the slot is outstanding, stale once it is free
    if (slot_state[slot] == SLOT_DONE && slot_id[slot] == id) begin
      beyond_cycles[slot].push_back(cycle);
      beyond_ids[id] = 1'b1;
      set_event(id, EVENT_OTHER);
      return;
    end
    if (slot_state[slot] == SLOT_RETIRE && slot_id[slot] == id && cycle - slot_cpl_cycle[slot] < RETIRE_EDGES) begin
      stale_or_bank++;
      beyond_ids[id] = 1'b1;
      set_event(id, EVENT_OTHER);
      return;
    end
    if (slot_state[slot] != SLOT_OPEN || slot_id[slot] != id) begin
      bump(C_STALE);
      return;
    end

    // hit or miss, known only while the set is quiet
    way = set_exact[set_index] ? way_of(set_index, id) : -1;
    set_event(id, way >= 0 ? EVENT_HIT : EVENT_MISS);
    known = set_exact[set_index];
    if (!known) begin
      misses_exact = 1'b0;
    end else if (way < 0) begin
      miss_waiting[id] = miss_waiting.exists(id) ? miss_waiting[id] + 1 : 1;
    end

    if (slot_poisoned[slot]) begin
      return;
    end
    if (bytes > slot_remaining[slot]) begin
      bump(C_BANK_ERRORS);
      return;
    end
    slot_remaining[slot] = slot_remaining[slot] - bytes;
    slot_applied[slot] = slot_applied[slot] + 1;
    if (known && way >= 0) begin
      set_touch(set_index, way);
    end
    if (slot_remaining[slot] == 0) begin
      slot_state[slot] = SLOT_DONE;
      slot_done_cycle[slot] = cycle;
      done_waiting++;
      set_live[set_index]--;
      if (known && way >= 0) begin
        way_valid[set_index][way] = 1'b0;
      end
    end
  endfunction

  function automatic logic [63:0] expected_completion(int slot);
    logic [15:0] outstanding;
    outstanding = slot_count[slot] - slot_applied[slot];
    return {slot_flags[slot], slot_queue[slot], outstanding, slot_id[slot]};
  endfunction

  // a completion shows on cpl_valid for the first time
  function automatic void sb_completion_shown(logic [63:0] data);
    int slot;
    slot = int'(data[9:0]);
    if (slot_state[slot] != SLOT_DONE || slot_id[slot] != data[31:0]) begin
      fail($sformatf("completion %h shown before its last byte was accepted (slot state %0d, remaining %0d)",
                     data, slot_state[slot], slot_remaining[slot]));
      return;
    end
    latency_last = int'(cycle - 1 - slot_done_cycle[slot]);
    if (latency_probe && latency_last > latency_max) begin
      latency_max = latency_last;
    end
  endfunction

  function automatic void sb_completion(logic [63:0] data);
    int slot;
    slot = int'(data[9:0]);
    cpl_log.push_back(data);
    bump(C_COMPLETIONS);
    if (slot_state[slot] != SLOT_DONE || slot_id[slot] != data[31:0]) begin
      fail($sformatf("unexpected completion %h (slot state %0d, slot ID %h, remaining %0d)",
                     data, slot_state[slot], slot_id[slot], slot_remaining[slot]));
      return;
    end
    if (data != expected_completion(slot)) begin
      fail($sformatf("completion %h, expected %h", data, expected_completion(slot)));
    end

    // the slot check of a fragment beyond the length follows its handshake closely
    foreach (beyond_cycles[slot][i]) begin
      if (cycle - beyond_cycles[slot][i] >= BEYOND_CHECK_EDGES) begin
        bump(C_BANK_ERRORS);
      end else begin
        stale_or_bank++;
      end
    end
    beyond_cycles[slot].delete();
    slot_state[slot] = SLOT_RETIRE;
    slot_cpl_cycle[slot] = cycle;
    slot_planned[slot] = 1'b0;
    done_waiting--;
  endfunction

  // context memory: spills and fill requests
  function automatic void memory_spill(logic [127:0] data);
    logic [31:0] id;
    logic [63:0] line;
    int slot;
    id = data[31:0];
    line = data[95:32];
    slot = int'(id[9:0]);
    if (data[127:97] != 0) begin
      fail($sformatf("spill_data %h has bits 127:97 set", data));
    end
    if (data[96]) begin
      bump(C_SPILLS);
      set_spill(id);
      if (!((slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_DONE) && slot_id[slot] == id)) begin
        fail($sformatf("spill of line %h that has no outstanding transfer", id));
      end else if (line[63:56] != slot_flags[slot] || line[55:48] != slot_queue[slot] ||
                   line[31:0] > slot_length[slot] || line[31:0] < slot_remaining[slot]) begin
        fail($sformatf("spilled line %h of %h does not match the transfer (length %0d, remaining %0d)",
                       line, id, slot_length[slot], slot_remaining[slot]));
      end
      if (memory_line.exists(id)) begin
        fail($sformatf("second spill of line %h without a fill between", id));
      end
      if (memory_drop.exists(id)) begin
        memory_drop.delete(id);
      end else begin
        memory_line[id] = line;
      end
      return;
    end

    // fill request
    fill_requests_seen++;
    if (line != 0) begin
      fail($sformatf("fill request %h carries a nonzero line field", data));
    end
    if (fill_requested.exists(id)) begin
      fail($sformatf("second fill request for %h while one is pending", id));
    end
    if (!memory_line.exists(id) && !slot_poisoned[slot] && !beyond_ids.exists(id)) begin
      fail($sformatf("fill request for %h, whose line the memory does not hold", id));
    end
    fill_requested[id] = 1'b1;
    begin
      fill_entry_t entry;
      entry.data = '0;
      entry.data[31:0] = id;
      if (memory_line.exists(id)) begin
        entry.data[95:32] = memory_line[id];
        entry.data[96] = 1'b1;
        memory_line.delete(id);
      end
      entry.due = cycle + fill_latency_min + below(fill_latency_max - fill_latency_min + 1);
      entry.held = fill_hold;
      entry.stale = 1'b0;
      entry.unexpected = 1'b0;
      fill_list.push_back(entry);
    end
  endfunction

  function automatic void memory_fill_accepted(fill_entry_t entry);
    logic [31:0] id;
    int slot;
    int set_index;
    int way;
    id = entry.data[31:0];
    slot = int'(id[9:0]);
    set_index = int'(id_hash(id));
    bump(C_FILLS);
    if (entry.stale || entry.unexpected) begin
      bump(C_BANK_ERRORS);
      set_event(id, EVENT_OTHER);
      return;
    end
    fill_requested.delete(id);
    set_event(id, EVENT_FILL);

    // misses are certain only when the fill arrives long after them, with no port held
    if (miss_waiting.exists(id)) begin
      if (set_exact[set_index]) begin
        expect_count[C_MISSES] = expect_count[C_MISSES] + 32'(miss_waiting[id]);
      end else begin
        misses_exact = 1'b0;
      end
      miss_waiting.delete(id);
    end

    if (!entry.data[96]) begin
      if (!beyond_ids.exists(id)) begin
        bank_errors_exact = 1'b0;
      end
      return;
    end
    if (slot_id[slot] != id || slot_state[slot] == SLOT_FREE) begin
      if (set_exact[set_index]) begin
        set_lose(set_index);
      end
      return;
    end
    set_install(id);

    // the replays finish a transfer whose last byte came while the fill was out
    way = set_exact[set_index] ? way_of(set_index, id) : -1;
    if (slot_state[slot] != SLOT_OPEN && way >= 0) begin
      way_valid[set_index][way] = 1'b0;
    end
  endfunction

  function automatic int fills_waiting();
    int total;
    total = 0;
    foreach (fill_list[i]) begin
      if (!fill_list[i].held) begin
        total++;
      end
    end
    return total;
  endfunction

  // the search bound is a variable so that the simulator keeps these loops rolled
  int search_limit;

  function automatic int pick_free_slot();
    int slot;
    for (int attempt = 0; attempt < search_limit; attempt++) begin
      slot = int'(below(SLOTS));
      if (slot_free(slot)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic logic [7:0] pick_hash();
    if (hot_count > 0 && chance(hot_percent)) begin
      return hot_hash[below(hot_count)];
    end
    return 8'(rand32());
  endfunction

  function automatic void push_req(logic [95:0] data);
    req_queue.push_back(data);
    pending_req[int'(data[9:0])]++;
  endfunction

  function automatic void push_rsp(logic [31:0] id, logic [31:0] bytes);
    rsp_queue.push_back({bytes, id});
  endfunction

  // plan a transfer in a free slot and queue its request, its fragments follow from the plan
  function automatic logic [31:0] plan_transfer(int slot, logic [7:0] hash, int length, int pieces, int skew);
    logic [31:0] id;
    int left;
    int piece;
    logic [15:0] count;
    slot_generation[slot] = slot_generation[slot] + 1;
    id = make_id(slot, slot_generation[slot], hash);
    if (pieces > length) begin
      pieces = length;
    end
    plan_bytes[slot].delete();
    left = length;
    for (int i = 0; i < pieces - 1; i++) begin
      piece = 1 + int'(below(2 * left / (pieces - i)));
      if (piece > left - (pieces - 1 - i)) begin
        piece = left - (pieces - 1 - i);
      end
      plan_bytes[slot].push_back(piece);
      left -= piece;
    end
    plan_bytes[slot].push_back(left);
    count = 16'(pieces + skew);
    push_req({8'(rand32()), 8'(rand32()), count, 32'(length), id});
    slot_planned[slot] = 1'b1;
    plan_id[slot] = id;
    active_slots.push_back(slot);
    return id;
  endfunction

  function automatic logic [31:0] create_transfer(logic [7:0] hash, int length, int pieces, int skew);
    int slot;
    slot = pick_free_slot();
    if (slot < 0) begin
      return 32'hFFFF_FFFF;
    end
    return plan_transfer(slot, hash, length, pieces, skew);
  endfunction

  function automatic void retire_active(int slot);
    foreach (active_slots[i]) begin
      if (active_slots[i] == slot) begin
        active_slots.delete(i);
        return;
      end
    end
  endfunction

  function automatic bit fragment_ready(int slot);
    return slot_state[slot] == SLOT_OPEN && pending_req[slot] == 0 && plan_bytes[slot].size() > 0;
  endfunction

  function automatic void push_planned_fragment(int slot);
    if (plan_bytes[slot].size() == 0) begin
      return;
    end
    push_rsp(plan_id[slot], plan_bytes[slot].pop_front());
    if (plan_bytes[slot].size() == 0) begin
      retire_active(slot);
    end
  endfunction

  function automatic void traffic_step();
    int slot;
    int skew;
    if (traffic_requests && req_queue.size() == 0 && active_slots.size() < traffic_max_active &&
        chance(traffic_request_percent)) begin
      skew = chance(traffic_count_skew_percent) ? int'(below(4)) - 1 : 0;
      void'(create_transfer(pick_hash(), 1 + int'(below(traffic_max_length)),
                            1 + int'(below(traffic_max_fragments)), skew));
    end
    if (traffic_fragments && rsp_queue.size() < 2 && active_slots.size() > 0) begin
      if (burst_left > 0 && fragment_ready(burst_slot)) begin
        burst_left--;
        push_planned_fragment(burst_slot);
        return;
      end
      for (int attempt = 0; attempt < search_limit / 8; attempt++) begin
        slot = active_slots[below(active_slots.size())];
        if (fragment_ready(slot)) begin
          burst_slot = slot;
          burst_left = int'(below(traffic_burst + 1));
          push_planned_fragment(slot);
          return;
        end
      end
    end
  endfunction

  // one edge of the bench
  bit req_fire;
  bit rsp_fire;
  bit cpl_fire;
  bit spill_fire;
  bit fill_fire;
  bit cpl_shown_last;
  bit spill_shown_last;
  bit cpl_fire_last;
  bit spill_fire_last;
  logic [63:0] cpl_last_data;
  logic [127:0] spill_last_data;
  longint req_fire_cycle;
  longint rsp_fire_cycle;
  longint fill_fire_cycle;

  always @(posedge clk) begin
    cycle++;
    req_fire = req_valid && req_ready_s;
    rsp_fire = rsp_valid && rsp_ready_s;
    cpl_fire = cpl_valid_s && cpl_ready;
    spill_fire = spill_valid_s && spill_ready;
    fill_fire = fill_valid && fill_ready_s;
    if (req_fire) begin
      req_fire_cycle = cycle;
    end
    if (rsp_fire) begin
      rsp_fire_cycle = cycle;
    end
    if (fill_fire) begin
      fill_fire_cycle = cycle;
    end
    if (req_fire || rsp_fire || cpl_fire || spill_fire || fill_fire) begin
      last_activity = cycle;
    end
    if (rst_n && (!cpl_ready || !spill_ready || (req_valid && !req_ready_s) || (rsp_valid && !rsp_ready_s) ||
        (fill_valid && !fill_ready_s))) begin
      last_pressure = cycle;
    end

    if (trace && (!rst_n || !axil_aresetn || core_high_edges < 8 || random_inputs)) begin
      $display("trace %0d rst_n %b req %b%b rsp %b%b fill_ready %b phase %b aresetn %b aw %b%b w %b%b b %b%b ar %b%b r %b%b",
               cycle, rst_n, req_valid, req_ready_s, rsp_valid, rsp_ready_s, fill_ready_s, phase_s, axil_aresetn,
               axil_awvalid, awready_s, axil_wvalid, wready_s, bvalid_s, axil_bready, axil_arvalid, arready_s, rvalid_s, axil_rready);
    end
    if (random_inputs) begin
      drive_random_inputs();
    end else begin
      core_edge();
      register_edge();
    end
  end

  task automatic drive_random_inputs();
    rst_n <= 1'(rand32() % 4 != 0);
    axil_aresetn <= 1'(rand32() % 4 != 0);
    req_valid <= 1'(rand32());
    req_data <= {rand32(), rand32(), rand32()};
    rsp_valid <= 1'(rand32());
    rsp_data <= {rand32(), rand32()};
    cpl_ready <= 1'(rand32());
    spill_ready <= 1'(rand32());
    fill_valid <= 1'(rand32());
    fill_data <= {rand32(), rand32(), rand32(), rand32()};
    axil_awvalid <= 1'(rand32());
    axil_awaddr <= 8'(rand32());
    axil_wvalid <= 1'(rand32());
    axil_wdata <= rand32();
    axil_wstrb <= 4'(rand32());
    axil_bready <= 1'(rand32());
    axil_arvalid <= 1'(rand32());
    axil_araddr <= 8'(rand32());
    axil_rready <= 1'(rand32());
    scan_in <= 12'(rand32());
  endtask

  task automatic core_edge();
    bit in_reset;
    bit release_now;
    in_reset = !rst_n;
    release_now = 1'b0;

    // core reset sequencing, rst_n as the block samples it at this edge
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        clear_core_model(fill_hold_keep);
        sb_on = 1'b1;
      end
      if (core_low_edges >= core_reset_length) begin
        rst_n <= 1'b1;
        release_now = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    // both resets start at a clk_reg edge, as at power-up
    if (both_reset_start && (phase_s || !rst_n || both_reset_any_edge)) begin
      both_reset_start = 1'b0;
      both_reset_any_edge = 1'b0;
      core_reset_start = 1'b0;
      core_reset_length = 16;
      reg_reset_length = 4;
      core_low_edges = 0;
      rst_n <= 1'b0;
      axil_aresetn <= 1'b0;
      power_up_hold = 1'b1;
      abandon_transactions();
      ctrl_expected = 32'h3;
      ctrl_settled_cycle = NEVER;
      in_reset = 1'b1;
      release_now = 1'b0;
    end else if (core_reset_start) begin
      core_reset_start = 1'b0;
      core_low_edges = 0;
      rst_n <= 1'b0;
      in_reset = 1'b1;
      release_now = 1'b0;
    end

    if (!in_reset && sb_on) begin
      handle_fires();
      check_ready_rules();
      if (traffic_requests || traffic_fragments) begin
        traffic_step();
      end
      drive_req(1'b0);
      drive_rsp(1'b0);
      drive_fill(1'b0);
    end else begin
      drive_in_reset(release_now);
    end
    drive_sinks(in_reset && !release_now);
  endtask

  task automatic handle_fires();
    // completions and spills: stability, first showing, then the handshake
    if (cpl_shown_last && !cpl_fire_last && cpl_valid_s && cpl_data_s != cpl_last_data) begin
      fail($sformatf("cpl_data changed from %h to %h while waiting for cpl_ready", cpl_last_data, cpl_data_s));
    end
    if (cpl_shown_last && !cpl_fire_last && !cpl_valid_s) begin
      fail("cpl_valid dropped before cpl_ready");
    end
    if (cpl_valid_s && (!cpl_shown_last || cpl_fire_last)) begin
      sb_completion_shown(cpl_data_s);
      if (port_log_on) begin
        log_event(PORT_CPL_SHOWN, {64'h0, cpl_data_s});
      end
    end
    if (spill_shown_last && !spill_fire_last && (!spill_valid_s || spill_data_s != spill_last_data)) begin
      fail("spill_valid or spill_data changed before spill_ready");
    end
    cpl_shown_last = cpl_valid_s;
    cpl_fire_last = cpl_fire;
    cpl_last_data = cpl_data_s;
    spill_shown_last = spill_valid_s;
    spill_fire_last = spill_fire;
    spill_last_data = spill_data_s;

    if (trace && req_fire) begin
      $display("trace %0d req %h", cycle, req_data);
    end
    if (trace && rsp_fire) begin
      $display("trace %0d rsp %h", cycle, rsp_data);
    end
    if (trace && cpl_fire) begin
      $display("trace %0d cpl %h", cycle, cpl_data_s);
    end
    if (trace && spill_fire) begin
      $display("trace %0d spill %h", cycle, spill_data_s);
    end
    if (trace && fill_fire) begin
      $display("trace %0d fill %h", cycle, fill_current.data);
    end
    if (port_log_on) begin
      log_ports();
    end
    // a fragment taken at the edge of its own request counts as the earlier of the two
    if (req_fire && rsp_fire && req_data[31:0] == rsp_data[31:0]) begin
      same_edge_pairs++;
    end
    if (rsp_fire) begin
      sb_fragment(rsp_data);
      if (stream_mode != 0) begin
        stream_fires++;
      end
    end
    if (req_fire) begin
      sb_request(req_data);
    end
    if (window_left > 0) begin
      window_left--;
      if (rsp_fire) begin
        window_fires++;
      end
    end
    if (rsp_valid && !rsp_ready_s) begin
      rsp_stall_cycles++;
    end
    if (cpl_fire) begin
      sb_completion(cpl_data_s);
    end
    if (spill_fire) begin
      memory_spill(spill_data_s);
    end
    if (fill_fire) begin
      memory_fill_accepted(fill_current);
    end
  endtask

  task automatic check_ready_rules();
    bit settled;
    settled = cycle >= ctrl_settled_cycle;
    if (settled && !ctrl_expected[0] && req_ready_s) begin
      fail("req_ready high with CTRL bit 0 clear");
    end
    if (settled && !ctrl_expected[1] && rsp_ready_s) begin
      fail("rsp_ready high with CTRL bit 1 clear");
    end

    // ready outputs are back within 4 cycles after the first edge that samples rst_n high
    if (core_high_edges == 5 && settled) begin
      if (ctrl_expected[0] && !req_ready_s) begin
        fail("req_ready still low 4 cycles after the core reset");
      end
      if (ctrl_expected[1] && !rsp_ready_s) begin
        fail("rsp_ready still low 4 cycles after the core reset");
      end
      if (!fill_ready_s) begin
        fail("fill_ready still low 4 cycles after the core reset");
      end
    end
  endtask

  // fresh: the inputs were dropped at this edge, as at the end of a reset
  task automatic drive_req(bit fresh);
    if (!fresh && req_valid && !req_fire) begin
      return;
    end
    req_valid <= 1'b0;
    if (power_up_hold) begin
      return;
    end
    if (req_queue.size() > 0 && !chance(req_idle_percent)) begin
      req_valid <= 1'b1;
      req_data <= req_queue.pop_front();
    end
  endtask

  task automatic drive_rsp(bit fresh);
    logic [31:0] id;
    logic [7:0] hash;
    if (!fresh && rsp_valid && !rsp_fire) begin
      return;
    end
    rsp_valid <= 1'b0;
    if (power_up_hold) begin
      return;
    end
    if (rsp_queue.size() > 0) begin
      // a fragment never goes ahead of a request to its slot that is still queued, unless a case asks for it
      id = rsp_queue[0][31:0];
      if ((pending_req[int'(id[9:0])] == 0 || rsp_with_request) && !chance(rsp_idle_percent)) begin
        rsp_valid <= 1'b1;
        rsp_data <= rsp_queue.pop_front();
      end
    end else if (stream_mode != 0) begin
      rsp_valid <= 1'b1;
      rsp_data <= {32'd64, stream_ids[stream_toggle]};
      if (stream_mode == 2) begin
        stream_toggle = !stream_toggle;
      end
      if (stream_requests && stream_fires > 0 && stream_fires % 16 == 0) begin
        stream_fires = 0;
        if (stream_banks_in_turn) begin
          hash = {6'(rand32()), 2'(stream_bank_next)};
          stream_bank_next++;
          void'(create_transfer(hash, 64 + int'(below(960)), 1 + int'(below(4)), 0));
        end else begin
          void'(create_transfer(8'(rand32()), 64 + int'(below(960)), 1 + int'(below(4)), 0));
        end
      end
    end
  endtask

  task automatic drive_fill(bit fresh);
    int candidates [$];
    int pick;
    if (!fresh && fill_valid && !fill_fire) begin
      return;
    end
    fill_valid <= 1'b0;
    if (power_up_hold || fill_list.size() == 0 || chance(fill_idle_percent)) begin
      return;
    end
    foreach (fill_list[i]) begin
      if (!fill_list[i].held && fill_list[i].due <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end

    // the memory returns fills in any order
    pick = candidates[below(candidates.size())];
    fill_current = fill_list[pick];
    fill_list.delete(pick);
    fill_valid <= 1'b1;
    fill_data <= fill_current.data;
  endtask

  // inputs held active through the reset, so a port that takes anything shows it
  task automatic drive_in_reset(bit release_now);
    if (release_now) begin
      drive_req(1'b1);
      drive_rsp(1'b1);
      drive_fill(1'b1);
      return;
    end
    if (!junk_in_reset) begin
      req_valid <= 1'b0;
      rsp_valid <= 1'b0;
      fill_valid <= 1'b0;
      return;
    end
    req_valid <= 1'b1;
    req_data <= {rand32(), rand32(), rand32()};
    rsp_valid <= 1'b1;
    rsp_data <= {rand32(), rand32()};
    fill_valid <= 1'b1;
    fill_data <= {rand32(), rand32(), rand32(), rand32()};
  endtask

  task automatic drive_sinks(bit in_reset);
    if (in_reset && junk_in_reset) begin
      cpl_ready <= 1'b1;
      spill_ready <= 1'b1;
      return;
    end
    case (cpl_ready_mode)
      0: cpl_ready <= 1'b0;
      1: cpl_ready <= 1'b1;
      default: cpl_ready <= chance(cpl_ready_percent);
    endcase
    case (spill_ready_mode)
      0: spill_ready <= 1'b0;
      1: spill_ready <= 1'b1;
      default: spill_ready <= chance(spill_ready_percent);
    endcase
  endtask

  // register port, at edges that end a cycle with clk_reg_phase high
  bit aw_pending;
  bit w_pending;
  bit ar_pending;

  task automatic register_edge();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    bit reg_release;
    logic [43:0] write_op;
    if (!phase_s) begin
      return;
    end

    // accesses queued in the reset are offered in the first cycle after it
    reg_release = 1'b0;
    if (rst_n) begin
      if (!axil_aresetn) begin
        reg_low_edges++;
        if (reg_low_edges >= reg_reset_length) begin
          axil_aresetn <= 1'b1;
          reg_release = 1'b1;
          if (ctrl_settled_cycle == NEVER) begin
            ctrl_settled_cycle = cycle + 8;
          end
          if (power_up_hold) begin
            power_up_hold = 1'b0;
            drive_req(1'b1);
            drive_rsp(1'b1);
            drive_fill(1'b1);
          end
        end
      end else begin
        reg_low_edges = 0;
      end
    end
    if (reg_reset_start) begin
      reg_reset_start = 1'b0;
      axil_aresetn <= 1'b0;
      abandon_transactions();
      ctrl_expected = 32'h3;
      ctrl_settled_cycle = cycle + 2;
      return;
    end
    if (!axil_aresetn && !reg_release) begin
      return;
    end

    aw_fire = !reg_release && axil_awvalid && awready_s;
    w_fire = !reg_release && axil_wvalid && wready_s;
    b_fire = !reg_release && bvalid_s && axil_bready;
    ar_fire = !reg_release && axil_arvalid && arready_s;
    r_fire = !reg_release && rvalid_s && axil_rready;

    // write channel
    if (aw_fire) begin
      aw_pending = 1'b0;
      axil_awvalid <= 1'b0;
    end
    if (w_fire) begin
      w_pending = 1'b0;
      axil_wvalid <= 1'b0;
    end
    if ((aw_fire || w_fire) && !aw_pending && !w_pending) begin
      write_taken_cycle = cycle;
    end
    if (b_fire) begin
      if (!write_busy || aw_pending || w_pending) begin
        fail("AXI4-Lite write response before its address and data");
      end else begin
        write_results.push_back({1'b0, bresp_s});
        write_busy = 1'b0;
      end
    end
    if (!write_busy && write_queue.size() > 0 && !chance(axil_idle_percent)) begin
      write_op = write_queue.pop_front();
      write_busy = 1'b1;
      write_start_cycle = cycle;
      aw_pending = 1'b1;
      w_pending = 1'b1;
      axil_awvalid <= 1'b1;
      axil_awaddr <= write_op[43:36];
      axil_wvalid <= 1'b1;
      axil_wdata <= write_op[35:4];
      axil_wstrb <= write_op[3:0];
    end
    axil_bready <= chance(axil_ready_percent);

    // read channel
    if (ar_fire) begin
      ar_pending = 1'b0;
      axil_arvalid <= 1'b0;
      read_taken_cycle = cycle;
    end
    if (r_fire) begin
      if (!read_busy || ar_pending) begin
        fail("AXI4-Lite read response before its address");
      end else begin
        read_results.push_back({1'b0, rresp_s, rdata_s});
        read_busy = 1'b0;
      end
    end
    if (!read_busy && read_queue.size() > 0 && !chance(axil_idle_percent)) begin
      read_busy = 1'b1;
      read_start_cycle = cycle;
      ar_pending = 1'b1;
      axil_arvalid <= 1'b1;
      axil_araddr <= read_queue.pop_front();
    end
    axil_rready <= chance(axil_ready_percent);
  endtask

  function automatic void abandon_transactions();
    if (write_busy) begin
      write_results.push_back(3'b100);
      write_busy = 1'b0;
    end
    if (read_busy) begin
      read_results.push_back({3'b100, 32'h0});
      read_busy = 1'b0;
    end
    while (write_queue.size() > 0) begin
      void'(write_queue.pop_front());
      write_results.push_back(3'b100);
    end
    while (read_queue.size() > 0) begin
      void'(read_queue.pop_front());
      read_results.push_back({3'b100, 32'h0});
    end
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_arvalid <= 1'b0;
  endfunction

  // test-side tasks, acting a quarter cycle after each edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic wait_queues(int limit = 200000);
    longint start;
    start = cycle;
    while (req_queue.size() > 0 || req_valid || rsp_queue.size() > 0 || rsp_valid) begin
      if (cycle - start > limit) begin
        fail($sformatf("request or fragment queue stuck (%0d requests, %0d fragments, req_ready %b, rsp_ready %b)",
                       req_queue.size(), rsp_queue.size(), req_ready_s, rsp_ready_s));
        return;
      end
      step();
    end
  endtask

  task automatic drain(int limit = 50000);
    longint start;
    string missing;
    wait_queues(limit);
    start = cycle;
    while (done_waiting > 0 || fills_waiting() > 0 || fill_valid || cycle - last_activity < 48) begin
      if (cycle - start > limit) begin
        missing = "";
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_state[slot] == SLOT_DONE) begin
            missing = {missing, $sformatf(" %h", slot_id[slot])};
          end
        end
        fail($sformatf("drain timed out: %0d completions missing (%s), %0d fills waiting, rsp_ready %b, cpl_valid %b",
                       done_waiting, missing, fills_waiting(), rsp_ready_s, cpl_valid_s));
        // the missing transfers count as lost, so that later drains of the run do not wait for them again
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_state[slot] == SLOT_DONE) begin
            slot_state[slot] = SLOT_OPEN;
            slot_poisoned[slot] = 1'b1;
          end
        end
        done_waiting = 0;
        return;
      end
      step();
    end
  endtask

  // the begin tasks return inside the reset, so that inputs can be queued for its first cycle after
  task automatic core_reset_begin(int cycles);
    core_reset_length = cycles;
    core_reset_start = 1'b1;
    step();
    while (rst_n || core_low_edges < 2) begin
      step();
    end
  endtask

  task automatic core_reset_end();
    while (!rst_n) begin
      step();
    end
  endtask

  task automatic core_reset(int cycles);
    core_reset_begin(cycles);
    core_reset_end();
  endtask

  task automatic register_reset_begin(int cycles);
    reg_reset_length = cycles;
    reg_reset_start = 1'b1;
    step();
    while (reg_reset_start || axil_aresetn) begin
      step();
    end
  endtask

  task automatic register_reset_end();
    while (!axil_aresetn) begin
      step();
    end
  endtask

  task automatic both_resets_begin();
    both_reset_start = 1'b1;
    step();
    while (both_reset_start || rst_n || core_low_edges < 2) begin
      step();
    end
  endtask

  task automatic both_resets_end();
    while (!rst_n || !axil_aresetn) begin
      step();
    end
  endtask

  task automatic axi_write_start(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output int ticket);
    ticket = write_tickets;
    write_tickets++;
    if (address[7:2] == 6'h01) begin
      ctrl_settled_cycle = NEVER;
    end
    write_queue.push_back({address, data, strobe});
  endtask

  task automatic axi_write_wait(int ticket, output logic [2:0] result);
    longint start;
    start = cycle;
    while (write_results.size() <= ticket) begin
      if (cycle - start > 4000) begin
        fail("AXI4-Lite write response never came");
        result = 3'b111;
        return;
      end
      step();
    end
    result = write_results[ticket];
  endtask

  task automatic axi_read_start(logic [7:0] address, output int ticket);
    ticket = read_tickets;
    read_tickets++;
    read_queue.push_back(address);
  endtask

  task automatic axi_read_wait(int ticket, output logic [34:0] result);
    longint start;
    start = cycle;
    while (read_results.size() <= ticket) begin
      if (cycle - start > 4000) begin
        fail("AXI4-Lite read response never came");
        result = '1;
        return;
      end
      step();
    end
    result = read_results[ticket];
  endtask

  // a write to CTRL updates what the bench expects of the ports
  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    int ticket;
    logic [2:0] result;
    logic [31:0] mask;
    axi_write_start(address, data, strobe, ticket);
    axi_write_wait(ticket, result);
    resp = result[1:0];
    if (result[2]) begin
      fail($sformatf("write of %h to %h abandoned", data, address));
    end
    if (address[7:2] == 6'h01) begin
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (resp == 2'b00 && (mask & data & 32'h100) != 0) begin
        clear_expected_counters();
      end
      if (resp == 2'b00) begin
        ctrl_expected = ((ctrl_expected & ~mask) | (data & mask)) & 32'h3;
      end
      ctrl_settled_cycle = cycle + 8;
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    logic [34:0] result;
    axi_read_start(address, ticket);
    axi_read_wait(ticket, result);
    data = result[31:0];
    resp = result[33:32];
    if (result[34]) begin
      fail($sformatf("read of %h abandoned", address));
    end
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    logic [1:0] resp;
    reg_read(address, data, resp);
    if (resp != 2'b00 || data != value) begin
      fail($sformatf("%s reads %h (resp %0d), expected %h", name, data, resp, value));
    end
  endtask

  // every counter against the scoreboard, at a quiet point
  task automatic check_counters(string where);
    logic [31:0] value;
    logic [31:0] values [COUNTERS];
    logic [31:0] floor;
    logic [1:0] resp;
    string names [COUNTERS];
    names = '{"REQUESTS", "FRAGMENTS", "COMPLETIONS", "STALE_FRAGMENTS", "MISSES", "SPILLS", "FILLS", "REQ_ERRORS", "BANK_ERRORS"};
    expect_reg(REG_STATUS, 32'(outstanding_slots()), {where, ": STATUS"});
    reg_read(REG_HIGH_WATER, value, resp);
    if (resp != 2'b00 || value < 32'(outstanding_slots()) || value > SLOTS) begin
      fail($sformatf("%s: HIGH_WATER reads %0d (resp %0d) with %0d outstanding", where, value, resp, outstanding_slots()));
    end
    if (miss_waiting.size() > 0) begin
      misses_exact = 1'b0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(8'(REG_REQUESTS + 4 * i), value, resp);
      if (resp != 2'b00) begin
        fail($sformatf("%s: %s read returned resp %0d", where, names[i], resp));
      end
      values[i] = value;
      if (i == C_MISSES && !misses_exact) begin
        floor = expect_count[C_MISSES] > 32'(fill_requests_seen) ? expect_count[C_MISSES] : 32'(fill_requests_seen);
        if (value < floor || value > expect_count[C_FRAGMENTS] - expect_count[C_STALE]) begin
          fail($sformatf("%s: MISSES %0d outside %0d to %0d", where, value, floor,
                         expect_count[C_FRAGMENTS] - expect_count[C_STALE]));
        end
      end else if (i == C_BANK_ERRORS && !bank_errors_exact) begin
        if (value < expect_count[i]) begin
          fail($sformatf("%s: BANK_ERRORS %0d below %0d", where, value, expect_count[i]));
        end
      end else if ((i == C_STALE || i == C_BANK_ERRORS) && stale_or_bank > 0) begin
        if (value < expect_count[i] || value > expect_count[i] + 32'(stale_or_bank)) begin
          fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, names[i], value, expect_count[i],
                         expect_count[i] + 32'(stale_or_bank)));
        end
      end else if (value != expect_count[i]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], value, expect_count[i]));
      end
    end

    // a fragment beyond the length that raced its slot's release is counted exactly once
    if (stale_or_bank > 0 && bank_errors_exact &&
        values[C_STALE] + values[C_BANK_ERRORS] != expect_count[C_STALE] + expect_count[C_BANK_ERRORS] + 32'(stale_or_bank)) begin
      fail($sformatf("%s: STALE_FRAGMENTS %0d and BANK_ERRORS %0d do not add up to %0d", where, values[C_STALE],
                     values[C_BANK_ERRORS], expect_count[C_STALE] + expect_count[C_BANK_ERRORS] + 32'(stale_or_bank)));
    end
    check_victims(where);
  endtask

  // directed cases written by the reference model
  logic [191:0] case_words [CASE_WORDS];

  // The cases are read from the tree that holds this file, because a patched copy of the
  // bench must read the cases that its own model wrote.
  function automatic string case_file(string name);
    string here;
    string tail;
    here = `__FILE__;
    tail = "tb/rcc_tb.sv";
    if (here.len() < tail.len() || here.substr(here.len() - tail.len(), here.len() - 1) != tail) begin
      fail($sformatf("bench source %s is not tb/rcc_tb.sv, so case %s cannot be found", here, name));
      return "";
    end
    return {here.substr(0, here.len() - tail.len() - 1), "tests/cases/", name, ".hex"};
  endfunction

  task automatic run_case(string path);
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [127:0] d;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] mask;
    int index;
    longint start;
    fill_entry_t entry;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '1;
    end
    $readmemh(path, case_words);
    if (case_words[0] === '1) begin
      fail($sformatf("case file %s missing or empty", path));
      return;
    end
    $display("case %s", path);
    cpl_log.delete();
    cpl_expected.delete();
    index = 0;
    forever begin
      op = case_words[index][191:184];
      a = case_words[index][183:160];
      b = case_words[index][159:128];
      d = case_words[index][127:0];
      index++;
      case (op)
        OP_END: begin
          return;
        end
        OP_REQ: begin
          push_req(d[95:0]);
        end
        OP_RSP: begin
          push_rsp(d[31:0], d[63:32]);
        end
        OP_WAIT: begin
          wait_queues();
          step(int'(a));
        end
        OP_DRAIN: begin
          drain();
        end
        OP_EXPECT_CPL: begin
          cpl_expected.push_back(d[63:0]);
        end
        OP_CHECK_CPL: begin
          compare_completions(path, index);
        end
        OP_REG_WRITE: begin
          reg_write(a[7:0], b, a[11:8], resp);
          if (resp != d[1:0]) begin
            fail($sformatf("%s line %0d: write %h to %h returned resp %0d, expected %0d", path, index + 1, b, a[7:0], resp, d[1:0]));
          end
        end
        OP_REG_READ: begin
          reg_read(a[7:0], data, resp);
          mask = d[63:32];
          if (resp != d[1:0] || (data & mask) != (b & mask)) begin
            fail($sformatf("%s line %0d: read %h returned %h resp %0d, expected %h resp %0d", path, index + 1, a[7:0], data, resp, b, d[1:0]));
          end
        end
        OP_MEM_DROP: begin
          memory_drop[d[31:0]] = 1'b1;
          slot_poisoned[int'(d[9:0])] = 1'b1;
        end
        OP_FILL_INJECT: begin
          entry.data = d;
          entry.due = cycle;
          entry.held = 1'b0;
          entry.stale = 1'b0;
          entry.unexpected = 1'b1;
          fill_list.push_back(entry);
        end
        OP_CPL_READY: begin
          cpl_ready_mode = int'(a);
        end
        OP_SPILL_READY: begin
          spill_ready_mode = int'(a);
        end
        OP_FILL_LATENCY: begin
          fill_latency_min = int'(a);
          fill_latency_max = int'(a);
        end
        OP_CORE_RESET: begin
          core_reset(int'(a));
        end
        OP_MEM_HOLD: begin
          fill_hold = 1'b1;
          fill_hold_keep = a[0];
        end
        OP_MEM_RELEASE: begin
          release_fills();
        end
        OP_WAIT_MEMORY: begin
          start = cycle;
          while (!memory_line.exists(d[31:0])) begin
            if (cycle - start > 4000) begin
              fail($sformatf("%s line %0d: line %h never spilled", path, index + 1, d[31:0]));
              break;
            end
            step();
          end
        end
        default: begin
          fail($sformatf("%s line %0d: unknown operation %h", path, index + 1, op));
          return;
        end
      endcase
    end
  endtask

  function automatic void release_fills();
    fill_hold = 1'b0;
    fill_hold_keep = 1'b0;
    foreach (fill_list[i]) begin
      fill_list[i].held = 1'b0;
      fill_list[i].due = cycle;
    end
  endfunction

  task automatic compare_completions(string path, int index);
    logic [63:0] seen [$];
    logic [63:0] wanted [$];
    seen = cpl_log;
    wanted = cpl_expected;
    seen.sort();
    wanted.sort();
    if (seen.size() != wanted.size()) begin
      fail($sformatf("%s line %0d: %0d completions, the model expects %0d", path, index + 1, seen.size(), wanted.size()));
    end else begin
      foreach (seen[i]) begin
        if (seen[i] != wanted[i]) begin
          fail($sformatf("%s line %0d: completion %h, the model expects %h", path, index + 1, seen[i], wanted[i]));
          break;
        end
      end
    end
    cpl_log.delete();
    cpl_expected.delete();
  endtask

  // settings each run starts from
  task automatic defaults();
    req_idle_percent = 0;
    rsp_idle_percent = 0;
    fill_idle_percent = 0;
    cpl_ready_mode = 1;
    cpl_ready_percent = 100;
    spill_ready_mode = 1;
    spill_ready_percent = 100;
    fill_latency_min = 8;
    fill_latency_max = 40;
    axil_idle_percent = 0;
    axil_ready_percent = 100;
    traffic_max_active = 48;
    traffic_request_percent = 20;
    traffic_max_fragments = 8;
    traffic_max_length = 4096;
    traffic_count_skew_percent = 10;
    traffic_burst = 4;
    hot_count = 0;
    hot_percent = 0;
  endtask

  task automatic finish_traffic(int limit = 200000);
    longint start;
    start = cycle;
    traffic_requests = 1'b0;
    traffic_fragments = 1'b1;
    while (active_slots.size() > 0 || req_queue.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not finish, %0d transfers left", active_slots.size()));
        break;
      end
      step();
    end
    traffic_fragments = 1'b0;
    drain();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_planned[slot] && !slot_poisoned[slot]) begin
        fail($sformatf("transfer %h never completed (state %0d, remaining %0d)", plan_id[slot], slot_state[slot], slot_remaining[slot]));
      end
    end
  endtask

  task automatic run_traffic(int cycles);
    traffic_requests = 1'b1;
    traffic_fragments = 1'b1;
    step(cycles);
    finish_traffic();
  endtask

  // background counter reads: never ahead of the events seen, never backwards
  bit poll_counters;
  logic [31:0] poll_last [COUNTERS];

  task automatic counter_poller();
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] bound;
    logic [31:0] spill_floor;
    int index;
    forever begin
      step();
      if (poll_counters && rst_n && axil_aresetn) begin
        index = int'(below(COUNTERS));
        spill_floor = expect_count[C_SPILLS];
        reg_read(8'(REG_REQUESTS + 4 * index), value, resp);
        if (!poll_counters || !rst_n || core_high_edges < 64) begin
          continue;
        end
        bound = poll_last[index];
        if (resp != 2'b00) begin
          fail($sformatf("counter %0d read returned resp %0d", index, resp));
        end
        // spills are counted when a bank evicts, ahead of the spill port
        if (index == C_STALE && value > expect_count[index] + 32'(stale_or_bank)) begin
          fail($sformatf("counter %0d reads %0d, ahead of the %0d events seen", index, value, expect_count[index] + 32'(stale_or_bank)));
        end
        if (index != C_MISSES && index != C_BANK_ERRORS && index != C_SPILLS && index != C_STALE && value > expect_count[index]) begin
          fail($sformatf("counter %0d reads %0d, ahead of the %0d events seen", index, value, expect_count[index]));
        end
        if (index == C_SPILLS && value < spill_floor) begin
          fail($sformatf("SPILLS reads %0d, behind the %0d spills that had left before the read", value, spill_floor));
        end
        if (value < bound) begin
          fail($sformatf("counter %0d went back from %0d to %0d", index, poll_last[index], value));
        end
        poll_last[index] = value;
      end
    end
  endtask

  // tests

  // line V spilled by four opens into its set, which the replacement rule guarantees for an unlocked set
  task automatic spill_line(logic [7:0] hash, int length, int pieces, output logic [31:0] victim, output logic [31:0] others [4]);
    victim = create_transfer(hash, length, pieces, 0);
    wait_queues();
    step(QUIET_EDGES);
    for (int i = 0; i < 4; i++) begin
      others[i] = create_transfer(hash, 16 + int'(below(64)), 1, 0);
      wait_queues();
      step(QUIET_EDGES);
    end
    drain();
    if (memory_line.exists(victim) == 0) begin
      fail($sformatf("line %h was not spilled by four opens into its set", victim));
    end
  endtask

  task automatic wait_slot(int slot, string where);
    longint start;
    start = cycle;
    while (!slot_free(slot)) begin
      if (cycle - start > 4000) begin
        fail($sformatf("%s: slot %0d not free 4000 cycles after it was wanted (state %0d)", where, slot, slot_state[slot]));
        return;
      end
      step();
    end
  endtask

  function automatic void send_plan(int slot);
    while (plan_bytes[slot].size() > 0) begin
      push_planned_fragment(slot);
    end
  endfunction

  task automatic measure_window(output int fires);
    window_fires = 0;
    window_left = 1000;
    while (window_left > 0) begin
      step();
    end
    fires = window_fires;
  endtask

  task automatic test_workload();
    int slot;
    int hit_fires;
    int one_line_fires;
    int two_line_fires;
    logic [7:0] hash;
    logic [31:0] id;
    int first;
    real mixed;

    // latency without contention, two single-fragment transfers per bank
    latency_max = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        id = create_transfer({6'(below(64)), 2'(bank)}, 64, 1, 0);
        drain();
        latency_probe = 1'b1;
        send_plan(int'(id[9:0]));
        drain();
        latency_probe = 1'b0;
      end
    end

    // one line, no requests
    hash = 8'h35;
    stream_ids[0] = create_transfer(hash, 32'h4000_0000, 1, 0);
    stream_ids[1] = create_transfer({6'h2A, hash[1:0]}, 32'h4000_0000, 1, 0);
    drain();
    stream_toggle = 1'b0;
    stream_requests = 1'b0;
    stream_mode = 1;
    step(64);
    measure_window(hit_fires);

    // one line, one request per 16 fragments
    stream_fires = 0;
    stream_requests = 1'b1;
    step(64);
    measure_window(one_line_fires);

    // two lines of one bank, alternating
    stream_mode = 2;
    step(64);
    measure_window(two_line_fires);
    stream_requests = 1'b0;
    stream_mode = 0;
    wait_queues();
    step(20);
    for (int i = 0; i < 2; i++) begin
      slot = int'(stream_ids[i][9:0]);
      plan_bytes[slot].delete();
      plan_bytes[slot].push_back(int'(slot_remaining[slot]));
      retire_active(slot);
      send_plan(slot);
    end
    finish_traffic();
    check_counters("after the throughput windows");

    mixed = (one_line_fires < two_line_fires ? one_line_fires : two_line_fires) / 10.0;
    $display("FIGURE hit_throughput_pct %0.1f", hit_fires / 10.0);
    $display("FIGURE mixed_throughput_pct %0.1f", mixed);
    $display("FIGURE mixed_one_line_throughput_pct %0.1f", one_line_fires / 10.0);
    $display("FIGURE mixed_two_line_throughput_pct %0.1f", two_line_fires / 10.0);
    $display("FIGURE rsp_to_cpl_cycles %0d", latency_max);
    if (hit_fires != 1000) begin
      fail($sformatf("rsp_ready fell while every fragment hit one line (%0d of 1000 accepted)", hit_fires));
    end
    if (one_line_fires < 977 || two_line_fires < 977) begin
      fail($sformatf("mixed throughput under 97.7%% (one line %0d, two lines %0d of 1000)", one_line_fires, two_line_fires));
    end
    if (latency_max > 14 || latency_max < 1) begin
      fail($sformatf("response to completion took %0d edges, the bound is 14", latency_max));
    end

    // the mixed windows again with every way of the stream's bank valid, so that each open
    // into that bank evicts, and with the requests spread over the banks in turn
    stream_banks_in_turn = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      stream_ids[0] = create_transfer({6'h11, 2'(bank)}, 32'h4000_0000, 1, 0);
      stream_ids[1] = create_transfer({6'h2C, 2'(bank)}, 32'h4000_0000, 1, 0);
      for (int set_index = 0; set_index < 64; set_index++) begin
        for (int way = 0; way < (set_index == 'h11 || set_index == 'h2C ? 3 : 4); way++) begin
          void'(create_transfer({6'(set_index), 2'(bank)}, 64, 1, 0));
        end
      end
      wait_queues();
      step(QUIET_EDGES);
      // two lines first, because the second line can be evicted once only the first one streams
      stream_toggle = 1'b0;
      stream_fires = 0;
      stream_requests = 1'b1;
      stream_mode = 2;
      step(64);
      measure_window(two_line_fires);
      stream_mode = 1;
      step(64);
      measure_window(one_line_fires);
      stream_requests = 1'b0;
      stream_mode = 0;
      wait_queues();
      step(20);
      $display("bank %0d with every way valid: one line %0d, two lines %0d of 1000 fragments accepted",
               bank, one_line_fires, two_line_fires);
      if (one_line_fires < 977) begin
        fail($sformatf("mixed throughput on one line under 97.7%% with every way of bank %0d valid (%0d of 1000)",
                       bank, one_line_fires));
      end
      if (two_line_fires < 977) begin
        fail($sformatf("mixed throughput on two lines under 97.7%% with every way of bank %0d valid (%0d of 1000)",
                       bank, two_line_fires));
      end
      for (int i = 0; i < 2; i++) begin
        slot = int'(stream_ids[i][9:0]);
        plan_bytes[slot].delete();
        plan_bytes[slot].push_back(int'(slot_remaining[slot]));
        retire_active(slot);
        send_plan(slot);
      end
      finish_traffic();
    end
    stream_banks_in_turn = 1'b0;
    check_counters("after the windows with a full bank");

    // realistic mix: hot sets force spills, misses and fills, with counter reads alongside
    hot_count = 12;
    for (int i = 0; i < hot_count; i++) begin
      hot_hash[i] = 8'(rand32());
    end
    hot_percent = 35;
    traffic_max_active = 96;
    traffic_request_percent = 12;
    traffic_max_fragments = 16;
    traffic_burst = 6;
    fill_latency_min = 12;
    fill_latency_max = 90;
    cpl_ready_mode = 2;
    cpl_ready_percent = 95;
    spill_ready_mode = 2;
    spill_ready_percent = 90;
    poll_counters = 1'b1;
    first = int'(cycle);
    run_traffic(20000);
    poll_counters = 1'b0;
    step(20);
    check_counters("after the mix");
    $display("FIGURE cycles %0d", cycle);
    $display("mix: %0d cycles, %0d fragments, %0d completions, %0d spills, %0d fills",
             cycle - first, expect_count[C_FRAGMENTS], expect_count[C_COMPLETIONS], expect_count[C_SPILLS], expect_count[C_FILLS]);
  endtask

  task automatic test_missq();
    logic [31:0] victims [4];
    logic [31:0] others [4];
    logic [31:0] hits [4];
    int slot;
    int pieces;
    int spilled [4][$];

    // one bank: a long fill while fragments of the line keep coming
    pieces = 3 * MISS_DEPTH_LIMIT;
    fill_latency_min = 400;
    fill_latency_max = 400;
    spill_line(8'h14, pieces * 8, pieces, victims[0], others);
    hits[0] = create_transfer(8'h24, pieces, pieces, 0);
    drain();
    rsp_stall_cycles = 0;
    slot = int'(victims[0][9:0]);
    for (int i = 0; i < pieces; i++) begin
      push_planned_fragment(slot);
      if (i % 4 == 3) begin
        push_planned_fragment(int'(hits[0][9:0]));
      end
    end
    while (plan_bytes[int'(hits[0][9:0])].size() > 0) begin
      push_planned_fragment(int'(hits[0][9:0]));
    end
    drain();
    $display("miss queue: rsp_ready low for %0d cycles with a fragment waiting", rsp_stall_cycles);
    if (rsp_stall_cycles < 100) begin
      fail($sformatf("the miss queue never filled: rsp_ready low for only %0d cycles", rsp_stall_cycles));
    end
    for (int i = 0; i < 4; i++) begin
      send_plan(int'(others[i][9:0]));
    end
    drain();
    check_counters("one bank");

    // every bank at once, fills of different latency in any order, spill_ready random
    fill_latency_min = 150;
    fill_latency_max = 450;
    spill_ready_mode = 2;
    spill_ready_percent = 70;
    for (int bank = 0; bank < 4; bank++) begin
      spill_line({6'(9 + 7 * bank), 2'(bank)}, pieces * 4, pieces, victims[bank], others);
      for (int i = 0; i < 4; i++) begin
        send_plan(int'(others[i][9:0]));
      end
      drain();
    end
    rsp_stall_cycles = 0;
    for (int i = 0; i < pieces; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        push_planned_fragment(int'(victims[bank][9:0]));
      end
    end
    drain();
    $display("four banks: rsp_ready low for %0d cycles with a fragment waiting", rsp_stall_cycles);
    check_counters("four banks");

    // random traffic on a few hot sets with long fills
    fill_latency_min = 100;
    fill_latency_max = 300;
    hot_count = 4;
    for (int i = 0; i < hot_count; i++) begin
      hot_hash[i] = 8'(rand32());
    end
    hot_percent = 80;
    traffic_max_active = 64;
    traffic_request_percent = 20;
    traffic_max_fragments = 24;
    traffic_burst = 12;
    run_traffic(6000);
    check_counters("hot sets");

    // every bank evicting on opens and on fills while it sends fill requests, so that the
    // spill staging of each bank runs short
    hot_count = 0;
    fill_latency_min = 4;
    fill_latency_max = 16;
    for (int round_index = 0; round_index < 4; round_index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        spilled[bank].delete();
        for (int i = 0; i < 12; i++) begin
          void'(create_transfer({6'(8 * round_index + bank), 2'(bank)}, 64, 2, 0));
        end
      end
      drain();
      foreach (active_slots[i]) begin
        if (memory_line.exists(plan_id[active_slots[i]])) begin
          spilled[int'(id_hash(plan_id[active_slots[i]]) % 4)].push_back(active_slots[i]);
        end
      end

      // a new open and a fragment of a spilled line for each bank in turn
      for (int i = 0; i < 8; i++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (i >= spilled[bank].size()) begin
            fail($sformatf("only %0d lines of bank %0d spilled by twelve opens into one set", spilled[bank].size(), bank));
            continue;
          end
          void'(create_transfer({6'(8 * round_index + bank), 2'(bank)}, 64, 2, 0));
          push_planned_fragment(spilled[bank][i]);
        end
      end
      finish_traffic();
    end
    check_counters("spill staging");
  endtask

  task automatic test_opens();
    logic [31:0] lines [8];
    logic [31:0] late;
    int slot;
    logic [7:0] hash;
    bit fill_ready_dropped;
    logic [31:0] spills_before;
    logic [31:0] spills_after;
    logic [1:0] resp;

    run_case(case_file("lines"));
    check_counters("lines case");

    // opens into a full set while one of its lines streams, each open followed by its own fragment
    hash = {6'd9, 2'd2};
    for (int i = 0; i < 4; i++) begin
      lines[i] = create_transfer(hash, 400, 400, 0);
    end
    drain();
    slot = int'(lines[0][9:0]);
    for (int i = 0; i < 300; i++) begin
      if (rsp_queue.size() < 1) begin
        push_planned_fragment(slot);
      end
      if (i % 60 == 30) begin
        late = create_transfer(hash, 100, 4, 0);
        push_planned_fragment(int'(late[9:0]));
      end
      step();
    end
    wait_queues();
    for (int i = 4; i < 8; i++) begin
      lines[i] = create_transfer(hash, 64, 2, 0);
      push_planned_fragment(int'(lines[i][9:0]));
      wait_queues();
    end
    finish_traffic();
    check_counters("opens into a streaming set");

    // four ways kept locked by a round robin of fragments, then an open into the set
    hash = {6'd33, 2'd3};
    for (int i = 0; i < 4; i++) begin
      lines[i] = create_transfer(hash, 200, 60, 0);
    end
    drain();
    for (int round_index = 0; round_index < 60; round_index++) begin
      for (int i = 0; i < 4; i++) begin
        push_planned_fragment(int'(lines[i][9:0]));
      end
      if (round_index % 15 == 7) begin
        late = create_transfer(hash, 50, 5, 0);
        push_planned_fragment(int'(late[9:0]));
      end
      while (rsp_queue.size() > 4) begin
        step();
      end
    end
    finish_traffic();
    check_counters("locked set");

    // spill_ready low: spills use up the bank's buffer entries and an open waits for a credit
    hash = {6'd20, 2'd1};
    spill_ready_mode = 0;
    for (int i = 0; i < 4; i++) begin
      void'(create_transfer(hash, 32, 2, 0));
    end
    for (int i = 0; i < 24; i++) begin
      void'(create_transfer(hash, 32, 2, 0));
    end
    late = create_transfer(hash, 48, 3, 0);
    push_planned_fragment(int'(late[9:0]));
    reg_read(REG_SPILLS, spills_before, resp);
    fill_ready_dropped = 1'b0;
    for (int i = 0; i < 300; i++) begin
      if (!fill_ready_s) begin
        fill_ready_dropped = 1'b1;
      end
      step();
    end
    if (fill_ready_dropped) begin
      fail("fill_ready fell while spill_ready was low");
    end
    reg_read(REG_SPILLS, spills_after, resp);
    $display("spill credit: %0d lines evicted while spill_ready was low, for 25 opens into a full set", spills_after - spills_before);
    spill_ready_mode = 1;
    finish_traffic();
    check_counters("spill credit");

    // a request to another bank and its first fragment, accepted while opens of the stalled bank still wait
    for (int extra = 0; extra < 8; extra++) begin
      spill_ready_mode = 0;
      for (int i = 0; i < 22 + extra; i++) begin
        void'(create_transfer(hash, 32, 2, 0));
      end
      late = create_transfer({6'(below(64)), 2'd2}, 48, 3, 0);
      push_planned_fragment(int'(late[9:0]));
      step(200);
      spill_ready_mode = 1;
      finish_traffic();
    end
    check_counters("opens behind a stalled bank");
  endtask

  task automatic test_reqfrag();
    logic [31:0] id;
    logic [31:0] victim;
    logic [31:0] others [4];
    logic [7:0] hash;

    // a burst of requests into one bank, each followed in the next cycle by its first fragment
    for (int i = 0; i < 48; i++) begin
      hash = {6'(below(64)), 2'd1};
      id = create_transfer(hash, 128, 2, 0);
      push_planned_fragment(int'(id[9:0]));
    end
    finish_traffic();
    check_counters("request burst");

    // the bank held by a full miss queue
    fill_latency_min = 300;
    fill_latency_max = 300;
    spill_line({6'd40, 2'd1}, 40 * 8, 40, victim, others);
    send_plan(int'(victim[9:0]));
    step(30);
    for (int i = 0; i < 6; i++) begin
      id = create_transfer({6'(below(64)), 2'd1}, 90, 3, 0);
      push_planned_fragment(int'(id[9:0]));
    end
    finish_traffic();
    check_counters("miss queue back-pressure");

    // the banks held by cpl_ready low
    fill_latency_min = 8;
    fill_latency_max = 40;
    cpl_ready_mode = 0;
    for (int i = 0; i < 40; i++) begin
      id = create_transfer({6'(below(64)), 2'(i % 2)}, 10, 1, 0);
      push_planned_fragment(int'(id[9:0]));
    end
    step(200);
    for (int i = 0; i < 8; i++) begin
      id = create_transfer({6'(below(64)), 2'd0}, 90, 3, 0);
      push_planned_fragment(int'(id[9:0]));
    end
    step(100);
    cpl_ready_mode = 1;
    finish_traffic();
    check_counters("cpl_ready back-pressure");

    // random opens and first fragments on one bank with ready patterns on every port
    hot_count = 16;
    for (int i = 0; i < hot_count; i++) begin
      hot_hash[i] = {6'(rand32()), 2'd2};
    end
    hot_percent = 100;
    traffic_request_percent = 60;
    traffic_max_fragments = 3;
    traffic_burst = 0;
    cpl_ready_mode = 2;
    cpl_ready_percent = 60;
    run_traffic(3000);
    check_counters("random opens");

    // a fragment that waits in the request table for a stopped bank, against its request
    cpl_ready_mode = 1;
    tracking_stale();
    check_counters("fragments held for a stopped bank");
  endtask

  task automatic test_fillrace();
    logic [31:0] victim;
    logic [31:0] others [4];
    logic [31:0] current;
    logic [31:0] next_victim;
    int slot;
    logic [7:0] hash;
    int stream;
    longint missed_at;

    // the fill of a spilled line against a stream of its fragments, at each offset
    stream = 8;
    for (int bank = 0; bank < 4; bank++) begin
      hash = {6'(5 + 11 * bank), 2'(bank)};
      spill_line(hash, 100, 10, victim, others);
      current = victim;
      for (int offset = -4; offset <= 10; offset++) begin
        slot = int'(current[9:0]);
        fill_hold = 1'b1;
        push_planned_fragment(slot);
        wait_queues();
        missed_at = cycle;
        step(30);
        while (!fill_requested.exists(current) && cycle - missed_at < SPILL_WAIT_EDGES) begin
          step();
        end
        if (!fill_requested.exists(current)) begin
          fail($sformatf("no fill request for spilled line %h", current));
        end
        if (offset < 0) begin
          for (int i = 0; i < stream; i++) begin
            push_planned_fragment(slot);
          end
          step(-offset);
          release_fills();
        end else begin
          release_fills();
          step(offset);
          for (int i = 0; i < stream; i++) begin
            push_planned_fragment(slot);
          end
        end
        drain();

        // finish this line and spill another one of the set for the next offset
        send_plan(slot);
        drain();
        next_victim = create_transfer(hash, 100, 10, 0);
        drain();
        for (int i = 0; i < 4; i++) begin
          void'(create_transfer(hash, 8, 1, 0));
          wait_queues();
          step(QUIET_EDGES);
        end
        drain();
        current = next_victim;
        if (!memory_line.exists(current)) begin
          fail($sformatf("line %h was not spilled for the next offset", current));
        end
      end
      send_plan(int'(current[9:0]));
      finish_traffic();
    end
    check_counters("fill against fragment stream");
  endtask

  task automatic test_collide();
    run_case(case_file("collide"));
    check_counters("collide case");

    // random X, Y, X streams on three lines of one bank, cpl_ready random
    for (int bank = 0; bank < 4; bank++) begin
      hot_count = 3;
      for (int i = 0; i < hot_count; i++) begin
        hot_hash[i] = {6'(rand32()), 2'(bank)};
      end
      hot_percent = 100;
      traffic_max_active = 3;
      traffic_request_percent = 50;
      traffic_max_fragments = 12;
      traffic_max_length = 600;
      traffic_burst = 1;
      cpl_ready_mode = bank % 2 == 0 ? 2 : 1;
      cpl_ready_percent = 30;
      run_traffic(1500);
    end
    cpl_ready_mode = 1;
    check_counters("random collisions");
  endtask

  task automatic test_errors();
    logic [31:0] id;
    logic [31:0] again;
    int slot;

    run_case(case_file("errors"));
    check_counters("errors case");

    // a request for a slot whose completion waits on cpl_ready is a duplicate
    for (int bank = 0; bank < 4; bank++) begin
      cpl_ready_mode = 0;
      id = create_transfer({6'(below(64)), 2'(bank)}, 30, 2, 0);
      slot = int'(id[9:0]);
      send_plan(slot);
      wait_queues();
      step(30);
      push_req({16'h0101, 16'd1, 32'd8, make_id(slot, slot_generation[slot] + 14'd7, 8'(rand32()))});
      wait_queues();
      step(5);
      cpl_ready_mode = 1;

      // the slot is free 9 cycles after the completion handshake
      slot_generation[slot] = slot_generation[slot] + 14'd9;
      again = make_id(slot, slot_generation[slot], {6'(below(64)), 2'(bank)});
      while (slot_state[slot] != SLOT_RETIRE || cycle - slot_cpl_cycle[slot] < 7) begin
        if (slot_state[slot] == SLOT_RETIRE && cycle - slot_cpl_cycle[slot] > 7) begin
          break;
        end
        step();
      end
      if (cycle - slot_cpl_cycle[slot] != 7) begin
        fail("slot reuse check lost its timing");
      end
      push_req({16'h0202, 16'd1, 32'd16, again});
      push_rsp(again, 32'd16);
      drain();
      if (slot_state[slot] != SLOT_RETIRE || slot_id[slot] != again) begin
        fail($sformatf("request %h 9 cycles after the completion of %h in its slot did not complete", again, id));
      end
    end
    check_counters("slot reuse");

    // a request and a fragment of its transfer offered together, then the transfer's own fragments
    same_edge_pairs = 0;
    for (int bank = 0; bank < 4; bank++) begin
      id = create_transfer({6'(below(64)), 2'(bank)}, 48, 2, 0);
      slot = int'(id[9:0]);
      rsp_with_request = 1'b1;
      push_rsp(id, 32'd16);
      wait_queues();
      rsp_with_request = 1'b0;
      step(QUIET_EDGES);
      send_plan(slot);
      drain();
    end
    if (same_edge_pairs != 4) begin
      fail($sformatf("only %0d of 4 requests were accepted at the edge of their own fragment", same_edge_pairs));
    end
    check_counters("request and fragment at one edge");

    // fragments beyond the length: one while the completion waits on cpl_ready, one after the slot is free
    for (int bank = 0; bank < 4; bank++) begin
      id = create_transfer({6'(below(64)), 2'(bank)}, 40, 2, 0);
      slot = int'(id[9:0]);
      wait_queues();
      step(QUIET_EDGES);
      cpl_ready_mode = 0;
      send_plan(slot);
      wait_queues();
      step(QUIET_EDGES);
      push_rsp(id, 32'd8);
      wait_queues();
      step(2 * BEYOND_CHECK_EDGES);
      cpl_ready_mode = 1;
      drain();
      push_rsp(id, 32'd8);
      drain();
    end
    check_counters("fragments beyond the length");

    // every slot twice, the second request of a slot after the completion of the first
    for (int pass = 0; pass < 2; pass++) begin
      for (slot = 0; slot < SLOTS; slot++) begin
        // a transfer whose line the memory dropped stays outstanding
        if (slot_poisoned[slot] && (slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_DONE)) begin
          continue;
        end
        wait_slot(slot, "slot sweep");
        id = plan_transfer(slot, 8'(rand32()), 8 + int'(below(56)), 1, 0);
        send_plan(slot);
        while (req_queue.size() > 2) begin
          step();
        end
      end
    end
    finish_traffic();
    check_counters("every slot reused");

    late_fragment_sweep();

    // an ID issued again while the fill of its earlier transfer is out, last because a transfer
    // that the block loses stays outstanding
    port_log_on = 1'b1;
    tracking_reissue(6'd46);
    port_log_on = 1'b0;
    check_counters("ID issued again");
    run_case(case_file("reissue"));
    check_counters("reissue case");

    // an ID issued again while an excess fragment of its earlier transfer waits for a completion credit
    port_log_on = 1'b1;
    tracking_excess(4, 1'b0);
    tracking_excess(7, 1'b1);
    port_log_on = 1'b0;
    check_counters("ID issued again behind its excess fragment");
  endtask

  // a fragment for a completed transfer, sent once its slot is free again, in every slot
  task automatic late_fragment_sweep();
    string where;
    logic [31:0] late_ids [$];
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    logic [1:0] resp;
    int completions_before;
    int fill_requests_before;
    int slot;
    where = "fragment after the slot is free";

    for (slot = 0; slot < SLOTS; slot++) begin
      if (slot_poisoned[slot] && (slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_DONE)) begin
        continue;
      end
      wait_slot(slot, where);
      late_ids.push_back(plan_transfer(slot, 8'(rand32()), 8 + int'(below(56)), 1 + int'(below(2)), 0));
      send_plan(slot);
      while (req_queue.size() > 2) begin
        step();
      end
    end
    finish_traffic();
    step(RETIRE_MARGIN + 1);
    check_counters(where);
    if (late_ids.size() != SLOTS) begin
      precondition_failed(where, $sformatf("only %0d of %0d slots were free for a transfer", late_ids.size(), SLOTS));
    end

    // every transfer has left on cpl_* and its slot is past the retire window
    foreach (late_ids[i]) begin
      slot = int'(late_ids[i][9:0]);
      if (slot_state[slot] != SLOT_RETIRE || slot_id[slot] != late_ids[i] ||
          cycle - slot_cpl_cycle[slot] <= RETIRE_MARGIN) begin
        precondition_failed(where, $sformatf("transfer %h has not completed with its slot free (state %0d)",
                                             late_ids[i], slot_state[slot]));
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(8'(REG_REQUESTS + 4 * i), counts_before[i], resp);
    end

    completions_before = cpl_log.size();
    fill_requests_before = fill_requests_seen;
    foreach (late_ids[i]) begin
      push_rsp(late_ids[i], 32'(1 + below(64)));
    end
    drain();

    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(8'(REG_REQUESTS + 4 * i), counts_after[i], resp);
    end
    if (counts_after[C_FRAGMENTS] - counts_before[C_FRAGMENTS] != 32'(late_ids.size())) begin
      precondition_failed(where, $sformatf("FRAGMENTS rose by %0d for %0d fragments",
                                           counts_after[C_FRAGMENTS] - counts_before[C_FRAGMENTS], late_ids.size()));
    end
    if (counts_after[C_STALE] - counts_before[C_STALE] != 32'(late_ids.size())) begin
      fail($sformatf("%s: STALE_FRAGMENTS rose by %0d, expected %0d", where,
                     counts_after[C_STALE] - counts_before[C_STALE], late_ids.size()));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != C_FRAGMENTS && i != C_STALE && counts_after[i] != counts_before[i]) begin
        fail($sformatf("%s: %s moved from %0d to %0d", where, counter_name(i), counts_before[i], counts_after[i]));
      end
    end
    if (cpl_log.size() != completions_before || fill_requests_seen != fill_requests_before) begin
      fail($sformatf("%s: %0d completions and %0d fill requests followed the fragments", where,
                     cpl_log.size() - completions_before, fill_requests_seen - fill_requests_before));
    end
    check_counters(where);
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [1:0] resp;
    int write_ticket;
    int read_ticket;
    logic [2:0] write_result;
    logic [34:0] read_result;
    logic [31:0] id;
    logic [31:0] issued_count [COUNTERS];
    logic [31:0] answered_count [COUNTERS];

    run_case(case_file("registers"));
    check_counters("registers case");

    // a write and a read waiting together: the write goes first
    for (int i = 0; i < 8; i++) begin
      data = rand32();
      axi_write_start(REG_SCRATCH, data, 4'hF, write_ticket);
      axi_read_start(REG_SCRATCH, read_ticket);
      axi_write_wait(write_ticket, write_result);
      axi_read_wait(read_ticket, read_result);
      if (read_result[31:0] != data) begin
        fail($sformatf("read issued with a write of %h to SCRATCH returned %h", data, read_result[31:0]));
      end
    end

    // back-to-back writes and reads, then with random ready and idle cycles
    for (int pass = 0; pass < 2; pass++) begin
      axil_ready_percent = pass == 0 ? 100 : 50;
      axil_idle_percent = pass == 0 ? 0 : 30;
      for (int i = 0; i < 16; i++) begin
        axi_write_start(REG_SCRATCH, 32'(i * 32'h01010101 + pass), 4'hF, write_ticket);
      end
      axi_write_wait(write_ticket, write_result);
      for (int i = 0; i < 16; i++) begin
        axi_read_start(8'(i * 4), read_ticket);
      end
      axi_read_wait(read_ticket, read_result);
      expect_reg(REG_SCRATCH, 32'(15 * 32'h01010101 + pass), "SCRATCH after a burst of writes");
      expect_reg(REG_ID, BLOCK_ID, "ID");
    end
    axil_ready_percent = 100;
    axil_idle_percent = 0;

    // CTRL bit 0 gates req_ready, bit 1 gates rsp_ready
    reg_write(REG_CTRL, 32'h2, 4'hF, resp);
    step(10);
    id = create_transfer(8'h5C, 40, 2, 0);
    step(200);
    if (slot_state[int'(id[9:0])] == SLOT_OPEN) begin
      fail("request accepted with CTRL bit 0 clear");
    end
    reg_write(REG_CTRL, 32'h1, 4'hF, resp);
    wait_queues();
    push_planned_fragment(int'(id[9:0]));
    step(200);
    if (slot_applied[int'(id[9:0])] != 0) begin
      fail("fragment accepted with CTRL bit 1 clear");
    end
    reg_write(REG_CTRL, 32'h3, 4'hF, resp);
    finish_traffic();
    expect_reg(REG_CTRL, 32'h3, "CTRL");
    check_counters("CTRL gating");

    // a clear during traffic drops every event before the write and counts every event from 8 cycles after its response
    traffic_requests = 1'b1;
    traffic_fragments = 1'b1;
    step(300);
    for (int i = 0; i < COUNTERS; i++) begin
      issued_count[i] = expect_count[i];
    end
    axi_write_start(REG_CTRL, 32'h103, 4'hF, write_ticket);
    axi_write_wait(write_ticket, write_result);
    ctrl_settled_cycle = cycle + 8;
    step(8);
    for (int i = 0; i < COUNTERS; i++) begin
      answered_count[i] = expect_count[i];
    end
    step(300);
    finish_traffic();
    for (int i = 0; i < 3; i++) begin
      reg_read(8'(REG_REQUESTS + 4 * i), data, resp);
      if (data > expect_count[i] - issued_count[i] || data < expect_count[i] - answered_count[i]) begin
        fail($sformatf("counter %0d reads %0d after a clear in traffic, expected %0d to %0d", i, data,
                       expect_count[i] - answered_count[i], expect_count[i] - issued_count[i]));
      end
    end
    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
    check_counters("quiet clear");

    // counter clear with traffic stopped, then counting again
    run_traffic(400);
    check_counters("before clear");
    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
    step(4);
    check_counters("after clear");
    run_traffic(400);
    check_counters("after clear and traffic");

    clear_edge_sweep();
    high_water_rise_fall();
    high_water_full();
    high_water_clear_sweep();
  endtask

  // one request, fragment or fill at a set offset from the clk edge of a clear's AW and W handshake
  task automatic clear_edge_sweep();
    string where;
    string reads;
    int kinds [3];
    int kind;
    int lag;
    int parity;
    int slot;
    int write_ticket;
    logic [2:0] write_result;
    logic [31:0] id;
    logic [31:0] others [4];
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    longint start;
    longint issue;
    longint target;
    longint fired;
    bit written;
    bit offered;
    kinds = '{C_REQUESTS, C_FRAGMENTS, C_FILLS};

    // edges from the write's valids to its handshake, on a quiet port
    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
    lag = int'(write_taken_cycle - write_start_cycle);
    parity = int'(write_start_cycle % 2);
    if (lag < 2) begin
      precondition_failed("clear edge sweep", $sformatf("a CTRL write took %0d edges from its valids to its handshake", lag));
      return;
    end

    foreach (kinds[k]) begin
      kind = kinds[k];
      reads = "";
      for (int offset = -2; offset <= 3; offset++) begin
        where = $sformatf("%s handshake at clear edge W%s%0d", counter_name(kind), offset >= 0 ? "+" : "", offset);
        id = 0;
        slot = 0;

        // an open transfer for the fragment, a held fill of a spilled line for the fill
        if (kind == C_FRAGMENTS) begin
          id = create_transfer(8'(rand32()), 64, 2, 0);
          slot = int'(id[9:0]);
          wait_queues();
        end
        if (kind == C_FILLS) begin
          spill_line(8'(rand32()), 64, 2, id, others);
          slot = int'(id[9:0]);
          fill_hold = 1'b1;
          push_planned_fragment(slot);
          wait_queues();
          start = cycle;
          while (!fill_requested.exists(id) && cycle - start < SPILL_WAIT_EDGES) begin
            step();
          end
          fill_hold = 1'b0;
          if (!fill_requested.exists(id)) begin
            precondition_failed(where, $sformatf("no fill request for spilled line %h", id));
          end
        end
        step(QUIET_EDGES);

        // the master raises the write's valids at clk_reg edge issue, and the handshake's valid
        // is driven at the edge before target
        issue = cycle + 6;
        if (int'(issue % 2) != parity) begin
          issue++;
        end
        target = issue + lag + offset;
        written = 1'b0;
        offered = 1'b0;
        while (!written || !offered) begin
          if (cycle == issue - 1) begin
            axi_write_start(REG_CTRL, 32'h103, 4'hF, write_ticket);
            written = 1'b1;
          end
          if (cycle == target - 2) begin
            case (kind)
              C_REQUESTS: id = create_transfer(8'(rand32()), 64, 2, 0);
              C_FRAGMENTS: push_planned_fragment(slot);
              default: release_fill_of(id);
            endcase
            offered = 1'b1;
          end
          step();
        end
        axi_write_wait(write_ticket, write_result);
        ctrl_settled_cycle = cycle + 8;
        while (cycle < target + 8) begin
          step();
        end

        case (kind)
          C_REQUESTS: fired = req_fire_cycle;
          C_FRAGMENTS: fired = rsp_fire_cycle;
          default: fired = fill_fire_cycle;
        endcase
        if (write_result != 3'b000 || write_start_cycle != issue || write_taken_cycle != issue + lag) begin
          precondition_failed(where, $sformatf("clear write result %0d, valids at %0d and handshake at %0d, planned %0d and %0d",
                                               write_result, write_start_cycle, write_taken_cycle, issue, issue + lag));
        end
        if (fired != target) begin
          precondition_failed(where, $sformatf("handshake at edge %0d, planned %0d", fired, target));
        end

        expected = offset >= 1 ? 32'd1 : 32'd0;
        reg_read(8'(REG_REQUESTS + 4 * kind), data, resp);
        reads = {reads, $sformatf(" %0d", data)};
        if (resp != 2'b00 || data != expected) begin
          fail($sformatf("%s: %s reads %0d (resp %0d), expected %0d", where, counter_name(kind), data, resp, expected));
        end

        // finish the transfers, then clear with the ports quiet so that the scoreboard counts from 0
        finish_traffic();
        reg_write(REG_CTRL, 32'h103, 4'hF, resp);
      end
      $display("clear edge sweep: %s after one handshake at W-2 to W+3 reads%s", counter_name(kind), reads);
    end
    check_counters("clear edge sweep");
  endtask

  // HIGH_WATER

  // a quiet clear leaves HIGH_WATER at the occupancy
  task automatic clear_quietly();
    logic [1:0] resp;
    drain();
    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
    if (resp != 2'b00) begin
      fail($sformatf("counter clear returned resp %0d", resp));
    end
  endtask

  task automatic expect_occupancy(int outstanding, int peak, string where);
    expect_reg(REG_STATUS, 32'(outstanding), {where, ": STATUS"});
    expect_reg(REG_HIGH_WATER, 32'(peak), {where, ": HIGH_WATER"});
  endtask

  // transfers that stay open until their fragments are sent
  task automatic open_transfers(int count, ref logic [31:0] ids [$]);
    repeat (count) begin
      ids.push_back(create_transfer(8'(rand32()), 64, 2, 0));
    end
    drain();
  endtask

  task automatic close_transfers(int count, ref logic [31:0] ids [$]);
    repeat (count) begin
      send_plan(int'(ids.pop_front() & 32'h3FF));
    end
    drain();
  endtask

  task automatic high_water_rise_fall();
    logic [31:0] ids [$];
    logic [31:0] data;
    logic [1:0] resp;
    int steps [6];
    int peak;
    steps = '{1, 2, 3, 5, 8, 13};

    clear_quietly();
    expect_occupancy(0, 0, "quiet clear");

    // rising one step at a time
    foreach (steps[i]) begin
      open_transfers(steps[i] - ids.size(), ids);
      expect_occupancy(steps[i], steps[i], $sformatf("%0d open", steps[i]));
    end
    peak = ids.size();

    // writes are ignored and answer OKAY, the next address still answers SLVERR
    for (int strobe = 1; strobe < 16; strobe++) begin
      reg_write(REG_HIGH_WATER, 32'hFFFF_FFFF, 4'(strobe), resp);
      if (resp != 2'b00) begin
        fail($sformatf("write to HIGH_WATER with strobe %h returned resp %0d", strobe, resp));
      end
    end
    expect_occupancy(peak, peak, "after writes to HIGH_WATER");
    reg_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp != 2'b10) begin
      fail($sformatf("write to %h returned resp %0d, expected SLVERR", REG_FIRST_UNMAPPED, resp));
    end
    reg_read(REG_FIRST_UNMAPPED, data, resp);
    if (resp != 2'b10 || data != 0) begin
      fail($sformatf("read of %h returned %h resp %0d, expected 0 with SLVERR", REG_FIRST_UNMAPPED, data, resp));
    end

    // falling, then rising again below the peak
    while (ids.size() > 4) begin
      close_transfers(3, ids);
      expect_occupancy(ids.size(), peak, $sformatf("down to %0d open", ids.size()));
    end
    open_transfers(5, ids);
    expect_occupancy(ids.size(), peak, $sformatf("up again to %0d open", ids.size()));

    // a clear with transfers open restarts from the occupancy
    clear_quietly();
    expect_occupancy(ids.size(), ids.size(), $sformatf("clear with %0d open", ids.size()));
    open_transfers(2, ids);
    peak = ids.size();
    close_transfers(peak, ids);
    expect_occupancy(0, peak, "all closed after the clear");
    clear_quietly();
    expect_occupancy(0, 0, "quiet clear after the rise and fall");
    check_counters("high water rise and fall");
  endtask

  // every slot outstanding, one line in every way of every set so that nothing spills
  task automatic high_water_full();
    string where;
    where = "every slot outstanding";
    clear_quietly();
    step(RETIRE_MARGIN + 1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      wait_slot(slot, where);
      void'(plan_transfer(slot, 8'(slot), 16, 2, 0));
      while (req_queue.size() > 2) begin
        step();
      end
      if (slot == SLOTS - 2) begin
        drain();
        expect_occupancy(SLOTS - 1, SLOTS - 1, "one slot short of full");
      end
    end
    drain();
    expect_occupancy(SLOTS, SLOTS, where);
    finish_traffic();
    expect_occupancy(0, SLOTS, "every slot closed again");
    clear_quietly();
    expect_occupancy(0, 0, "quiet clear after every slot");
    check_counters(where);
  endtask

  // a transfer with its last fragment held back, so that its completion ends a peak at a chosen edge
  task automatic open_held_transfer(output logic [31:0] id);
    id = create_transfer({6'(below(64)), 2'd1}, 64, 2, 0);
    wait_queues();
    push_planned_fragment(int'(id[9:0]));
    drain();
  endtask

  // S(k) is what a STATUS read with its address taken at edge k returns. The read edges are
  // clk_reg edges, so the last fragment is placed at both parities to find the edge at which
  // S first leaves out the transfer.
  task automatic status_drop_edges(string where, output int drop);
    int lag;
    int parity;
    int ticket;
    int outstanding;
    logic [31:0] id;
    logic [31:0] data;
    logic [34:0] result;
    logic [1:0] resp;
    longint issue;
    longint target;
    bit started;
    bit offered;
    string reads;

    reg_read(REG_STATUS, data, resp);
    lag = int'(read_taken_cycle - read_start_cycle);
    parity = int'(read_start_cycle % 2);
    outstanding = outstanding_slots();
    drop = -1;
    reads = "";
    for (int edges = 0; edges <= 2 * QUIET_EDGES; edges++) begin
      open_held_transfer(id);
      issue = cycle + 4 + edges;
      if (int'(issue % 2) != parity) begin
        issue++;
      end
      target = issue + lag - edges;
      started = 1'b0;
      offered = 1'b0;
      while (!started || !offered) begin
        if (cycle == issue - 1) begin
          axi_read_start(REG_STATUS, ticket);
          started = 1'b1;
        end
        if (cycle == target - 2) begin
          push_planned_fragment(int'(id[9:0]));
          offered = 1'b1;
        end
        step();
      end
      axi_read_wait(ticket, result);
      drain();
      if (read_start_cycle != issue || read_taken_cycle != issue + lag || rsp_fire_cycle != target) begin
        precondition_failed(where, $sformatf("read address at %0d and fragment at %0d, planned %0d and %0d",
                                             read_taken_cycle, rsp_fire_cycle, issue + lag, target));
      end
      reads = {reads, $sformatf(" %0d", result[31:0])};
      if (result[34:32] != 3'b000 || (result[31:0] != outstanding && result[31:0] != outstanding + 1)) begin
        fail($sformatf("%s: STATUS read %h (abandoned, resp, data) with %0d or %0d outstanding", where, result,
                       outstanding, outstanding + 1));
      end else if (result[31:0] == outstanding && drop < 0) begin
        drop = edges;
      end else if (result[31:0] == outstanding + 1 && drop >= 0) begin
        fail($sformatf("%s: STATUS counts the transfer again %0d edges after its last fragment", where, edges));
      end
      if (drop >= 0 && edges >= drop + 2) begin
        break;
      end
    end
    if (drop < 0) begin
      precondition_failed(where, $sformatf("STATUS still counts the transfer %0d edges after its last fragment", 2 * QUIET_EDGES));
    end
    $display("%s: STATUS after the last fragment by edge from 0 reads%s", where, reads);
  endtask

  // a peak whose last edge in S is placed from W-2 to W+3 around a clear written at clk_reg edge W
  task automatic high_water_clear_sweep();
    string where;
    string reads;
    logic [31:0] ids [$];
    logic [31:0] id;
    logic [31:0] data;
    logic [31:0] expected;
    logic [2:0] write_result;
    logic [1:0] resp;
    int background;
    int drop;
    int lag;
    int parity;
    int write_ticket;
    longint issue;
    longint target;
    bit written;
    bit offered;

    background = 2;
    clear_quietly();
    open_transfers(background, ids);
    status_drop_edges("high water clear sweep", drop);
    if (drop < 0) begin
      return;
    end
    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
    lag = int'(write_taken_cycle - write_start_cycle);
    parity = int'(write_start_cycle % 2);

    reads = "";
    for (int offset = -2; offset <= 3; offset++) begin
      where = $sformatf("high water peak ending at W%s%0d", offset >= 0 ? "+" : "", offset);
      open_held_transfer(id);
      issue = cycle + 6 + drop;
      if (int'(issue % 2) != parity) begin
        issue++;
      end
      target = issue + lag + offset + 1 - drop;
      written = 1'b0;
      offered = 1'b0;
      while (!written || !offered) begin
        if (cycle == issue - 1) begin
          axi_write_start(REG_CTRL, 32'h103, 4'hF, write_ticket);
          written = 1'b1;
        end
        if (cycle == target - 2) begin
          push_planned_fragment(int'(id[9:0]));
          offered = 1'b1;
        end
        step();
      end
      axi_write_wait(write_ticket, write_result);
      ctrl_settled_cycle = cycle + 8;
      drain();
      if (write_result != 3'b000 || write_start_cycle != issue || write_taken_cycle != issue + lag || rsp_fire_cycle != target) begin
        precondition_failed(where, $sformatf("clear write result %0d at %0d and %0d, fragment at %0d, planned %0d, %0d and %0d",
                                             write_result, write_start_cycle, write_taken_cycle, rsp_fire_cycle,
                                             issue, issue + lag, target));
      end

      // the clear at W+2 wins over the update of that edge, so only S(W+3) on is kept
      expected = 32'(offset >= 3 ? background + 1 : background);
      reg_read(REG_HIGH_WATER, data, resp);
      reads = {reads, $sformatf(" %0d", data)};
      if (resp != 2'b00 || data != expected) begin
        fail($sformatf("%s: HIGH_WATER reads %0d (resp %0d), expected %0d", where, data, resp, expected));
      end
      expect_reg(REG_STATUS, 32'(background), {where, ": STATUS"});
    end
    $display("high water clear sweep: S drops %0d edges after the last fragment, peak ending at W-2 to W+3 reads%s", drop, reads);

    finish_traffic();
    clear_quietly();
    check_counters("high water clear sweep");
  endtask

  task automatic test_random();
    hot_count = 8;
    for (int i = 0; i < hot_count; i++) begin
      hot_hash[i] = 8'(rand32());
    end
    hot_percent = seed % 2 == 0 ? 70 : 40;
    req_idle_percent = 30;
    rsp_idle_percent = 25;
    fill_idle_percent = 30;
    cpl_ready_mode = 2;
    cpl_ready_percent = seed % 2 == 0 ? 40 : 70;
    spill_ready_mode = 2;
    spill_ready_percent = 50;
    fill_latency_min = 4;
    fill_latency_max = seed % 2 == 0 ? 200 : 60;
    axil_ready_percent = 60;
    axil_idle_percent = 20;
    traffic_max_active = 80;
    traffic_request_percent = 25;
    traffic_max_fragments = 12;
    traffic_burst = 3;
    poll_counters = 1'b1;
    run_traffic(12000);
    poll_counters = 1'b0;
    step(20);
    check_counters("random backpressure");
  endtask

  // queued inside a reset, so that they are offered in the first cycle after it
  function automatic logic [31:0] queue_first_access();
    logic [31:0] id;
    id = create_transfer(8'(rand32()), 20, 2, 0);
    send_plan(int'(id[9:0]));
    return id;
  endfunction

  task automatic check_first_access(logic [31:0] id, string where);
    drain();
    if (slot_state[int'(id[9:0])] != SLOT_RETIRE || slot_id[int'(id[9:0])] != id) begin
      fail($sformatf("%s: transfer %h offered in the first cycle did not complete", where, id));
    end
  endtask

  task automatic expect_read(int ticket, logic [31:0] value, string name);
    logic [34:0] result;
    axi_read_wait(ticket, result);
    if (result != {3'b000, value}) begin
      fail($sformatf("%s read %h (abandoned, resp, data), expected %h", name, result, value));
    end
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int write_ticket;
    int read_ticket;
    int ctrl_ticket;
    int scratch_ticket;
    logic [2:0] write_result;
    logic [34:0] read_result;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [31:0] id;
    fill_entry_t entry;

    check_first_access(power_up_id, "power-up");
    expect_read(power_up_read, BLOCK_ID, "ID in the first clk_reg cycle after power-up");
    check_counters("after power-up");

    // rst_n alone in mid-traffic, with a register read in flight across it
    hot_count = 6;
    for (int i = 0; i < hot_count; i++) begin
      hot_hash[i] = 8'(rand32());
    end
    hot_percent = 50;
    cpl_ready_mode = 2;
    cpl_ready_percent = 80;
    traffic_requests = 1'b1;
    traffic_fragments = 1'b1;
    step(1500);
    reg_write(REG_SCRATCH, 32'h600D_CAFE, 4'hF, resp);
    axi_read_start(REG_SCRATCH, read_ticket);
    step(1);
    traffic_requests = 1'b0;
    traffic_fragments = 1'b0;
    core_reset_begin(16);
    cpl_ready_mode = 1;
    id = queue_first_access();
    core_reset_end();
    check_first_access(id, "rst_n alone");
    expect_read(read_ticket, 32'h600D_CAFE, "SCRATCH across the core reset");
    check_counters("after rst_n alone");

    // an unexpected fill in the first cycle after a core reset
    core_reset_begin(16);
    entry.data = {31'h0, 1'b1, 64'h1234, make_id(77, 14'h11, 8'h3)};
    entry.due = 0;
    entry.held = 1'b0;
    entry.stale = 1'b0;
    entry.unexpected = 1'b1;
    fill_list.push_back(entry);
    id = queue_first_access();
    core_reset_end();
    check_first_access(id, "fill after rst_n");
    check_counters("fill after rst_n");

    // axil_aresetn alone in mid register traffic, the core running
    reg_write(REG_SCRATCH, 32'h1234_5678, 4'hF, resp);
    traffic_requests = 1'b1;
    traffic_fragments = 1'b1;
    step(300);
    reg_write(REG_CTRL, 32'h2, 4'hF, resp);
    for (int i = 0; i < 4; i++) begin
      axi_write_start(REG_SCRATCH, rand32(), 4'hF, write_ticket);
      axi_read_start(8'(4 * below(13)), read_ticket);
    end
    step(7);
    register_reset_begin(4);
    axi_read_start(REG_CTRL, ctrl_ticket);
    axi_read_start(REG_SCRATCH, scratch_ticket);
    register_reset_end();
    expect_read(ctrl_ticket, 32'h3, "CTRL in the first clk_reg cycle after axil_aresetn");
    expect_read(scratch_ticket, 32'h0, "SCRATCH after axil_aresetn");
    step(300);
    finish_traffic();
    check_counters("after axil_aresetn alone");

    // both together at their minimum lengths, during traffic
    traffic_requests = 1'b1;
    traffic_fragments = 1'b1;
    step(800);
    traffic_requests = 1'b0;
    traffic_fragments = 1'b0;
    both_resets_begin();
    id = queue_first_access();
    axi_read_start(REG_CTRL, ctrl_ticket);
    axi_read_start(REG_SCRATCH, scratch_ticket);
    both_resets_end();
    expect_read(ctrl_ticket, 32'h3, "CTRL after both resets");
    expect_read(scratch_ticket, 32'h0, "SCRATCH after both resets");
    check_first_access(id, "both resets");
    check_counters("after both resets");

    // rst_n asserted in each cycle of a register write to CTRL and of a counter read
    for (int offset = 0; offset < 12; offset++) begin
      data = offset % 2 == 0 ? 32'h103 : 32'h2;
      axi_write_start(REG_CTRL, data, 4'hF, write_ticket);
      step(offset);
      core_reset(16);
      axi_write_wait(write_ticket, write_result);
      if (write_result != 3'b000) begin
        fail($sformatf("CTRL write across a core reset at offset %0d returned %b", offset, write_result));
      end
      ctrl_expected = data & 32'h3;
      ctrl_settled_cycle = cycle + 8;
      expect_reg(REG_CTRL, data & 32'h3, $sformatf("CTRL after a write across a core reset at offset %0d", offset));
      step(40);
      reg_write(REG_CTRL, 32'h3, 4'hF, resp);
      id = queue_first_access();
      check_first_access(id, $sformatf("offset %0d", offset));
      check_counters($sformatf("CTRL write, reset at offset %0d", offset));

      count_before = expect_count[C_REQUESTS];
      axi_read_start(REG_REQUESTS, read_ticket);
      step(offset);
      core_reset(16);
      axi_read_wait(read_ticket, read_result);
      value = read_result[31:0];
      if (read_result[34:32] != 3'b000 || (value != count_before && value != 0)) begin
        fail($sformatf("REQUESTS read across a core reset at offset %0d returned %h, expected %0d or 0", offset, read_result, count_before));
      end
    end
    check_counters("after the offset sweep");

    reset_in_flight();
    high_water_resets();
  endtask

  // Fragments that wait in bank 2 for a completion credit are lost in a core reset, also when a retire has
  // just made them the ones that opens of bank 2 wait for. After the reset one transfer of bank 2 completes
  // and retires its slot, and the open of the next one must leave, although no fragment of bank 2 is in
  // flight any more.
  task automatic reset_in_flight();
    logic [31:0] fillers [$];
    logic [31:0] first;
    logic [31:0] second;
    int errors_before;

    errors_before = errors;
    cpl_ready_mode = 0;
    for (int i = 0; i < CPL_CREDITS + CMD_CREDITS; i++) begin
      fillers.push_back(new_transfer({6'(10 + i), 2'd2}, 3, 1));
      issue(fillers[i]);
    end
    wait_queues();
    step(QUIET_EDGES);
    foreach (fillers[i]) begin
      push_rsp(fillers[i], 32'd3);
    end
    wait_queues();
    step(QUIET_EDGES);

    // one or two completions leave and retire their slots while fragments of bank 2 still wait
    cpl_ready_mode = 1;
    step(2);
    cpl_ready_mode = 0;
    step(QUIET_EDGES);
    core_reset(16);
    cpl_ready_mode = 1;

    first = new_transfer({6'd30, 2'd2}, 3, 1);
    issue(first);
    wait_queues();
    step(QUIET_EDGES);
    push_rsp(first, 32'd3);
    drain();
    second = new_transfer({6'd31, 2'd2}, 3, 1);
    issue(second);
    wait_queues();
    step(QUIET_EDGES);
    push_rsp(second, 32'd3);
    drain();
    check_counters("bank 2 after a core reset with fragments in flight");
    $display("reset in flight: second transfer of bank 2 after the reset %s", errors == errors_before ? "completed" : "failed");
  endtask

  // HIGH_WATER across each reset, read in the first clk_reg cycle after it
  task automatic high_water_resets();
    logic [31:0] ids [$];
    logic [31:0] id;
    logic [31:0] data;
    logic [1:0] resp;
    int high_ticket;
    int status_ticket;

    // axil_aresetn alone keeps the peak
    clear_quietly();
    open_transfers(6, ids);
    close_transfers(2, ids);
    expect_occupancy(4, 6, "before axil_aresetn");
    register_reset_begin(4);
    axi_read_start(REG_HIGH_WATER, high_ticket);
    axi_read_start(REG_STATUS, status_ticket);
    register_reset_end();
    expect_read(high_ticket, 32'd6, "HIGH_WATER in the first clk_reg cycle after axil_aresetn");
    expect_read(status_ticket, 32'd4, "STATUS after axil_aresetn");

    // rst_n alone in mid-traffic, the held transfers included
    traffic_requests = 1'b1;
    traffic_fragments = 1'b1;
    step(800);
    reg_read(REG_HIGH_WATER, data, resp);
    if (resp != 2'b00 || data < 6 || data > SLOTS) begin
      fail($sformatf("HIGH_WATER reads %0d (resp %0d) in traffic after a peak of 6", data, resp));
    end
    traffic_requests = 1'b0;
    traffic_fragments = 1'b0;
    core_reset_begin(16);
    ids.delete();
    axi_read_start(REG_HIGH_WATER, high_ticket);
    axi_read_start(REG_STATUS, status_ticket);
    core_reset_end();
    expect_read(high_ticket, 32'd0, "HIGH_WATER in the first clk_reg cycle after rst_n in traffic");
    expect_read(status_ticket, 32'd0, "STATUS after rst_n in traffic");
    id = create_transfer(8'(rand32()), 40, 2, 0);
    send_plan(int'(id[9:0]));
    drain();
    expect_occupancy(0, 1, "one transfer after rst_n");
    check_counters("high water after rst_n");

    // both resets clear it, as at power-up
    open_transfers(3, ids);
    expect_occupancy(3, 3, "before both resets");
    both_resets_begin();
    ids.delete();
    axi_read_start(REG_HIGH_WATER, high_ticket);
    axi_read_start(REG_STATUS, status_ticket);
    both_resets_end();
    expect_read(high_ticket, 32'd0, "HIGH_WATER in the first clk_reg cycle after both resets");
    expect_read(status_ticket, 32'd0, "STATUS after both resets");
    open_transfers(2, ids);
    close_transfers(2, ids);
    expect_occupancy(0, 2, "two transfers after both resets");
    check_counters("high water after both resets");
  endtask

  // model run: the counterexamples of the protocol models, replayed at the ports

  function automatic void log_event(port_kind_t kind, logic [127:0] data);
    port_event_t entry;
    entry.cycle = cycle;
    entry.kind = kind;
    entry.data = data;
    port_log.push_back(entry);
  endfunction

  function automatic void log_ports();
    if (req_fire) begin
      log_event(PORT_REQUEST, {32'h0, req_data});
      request_seen[req_data[31:0]] = cycle;
    end
    if (rsp_fire) begin
      log_event(PORT_FRAGMENT, {64'h0, rsp_data});
    end
    if (!rsp_valid) begin
      log_event(PORT_RSP_IDLE, '0);
    end
    if (cpl_fire) begin
      log_event(PORT_COMPLETION, {64'h0, cpl_data_s});
    end
    if (spill_fire) begin
      log_event(spill_data_s[96] ? PORT_SPILL : PORT_FILL_REQUEST, spill_data_s);
    end
    if (fill_fire) begin
      log_event(PORT_FILL, fill_current.data);
    end
  endfunction

  function automatic int count_events(port_kind_t kind, logic [31:0] id, longint from);
    int total;
    total = 0;
    foreach (port_log[i]) begin
      if (port_log[i].kind == kind && port_log[i].data[31:0] == id && port_log[i].cycle >= from) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic longint first_event(port_kind_t kind, logic [31:0] id, longint from);
    foreach (port_log[i]) begin
      if (port_log[i].kind == kind && port_log[i].data[31:0] == id && port_log[i].cycle >= from) begin
        return port_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic logic [127:0] first_data(port_kind_t kind, logic [31:0] id, longint from);
    foreach (port_log[i]) begin
      if (port_log[i].kind == kind && port_log[i].data[31:0] == id && port_log[i].cycle >= from) begin
        return port_log[i].data;
      end
    end
    return '1;
  endfunction

  function automatic bit fragment_at(longint at);
    foreach (port_log[i]) begin
      if (port_log[i].kind == PORT_FRAGMENT && port_log[i].cycle == at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit listed(logic [31:0] id, logic [31:0] ids [$]);
    foreach (ids[i]) begin
      if (ids[i] == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void precondition_failed(string where, string message);
    fail($sformatf("%s: precondition not reached, %s", where, message));
  endfunction

  // a fragment offered in every cycle of the window, and never two of one transfer in a row
  function automatic int stream_held(string where, longint from, longint to);
    logic [31:0] previous;
    bit first;
    int fires;
    fires = 0;
    first = 1'b1;
    previous = '0;
    foreach (port_log[i]) begin
      if (port_log[i].cycle < from || port_log[i].cycle > to) begin
        continue;
      end
      if (port_log[i].kind == PORT_RSP_IDLE) begin
        precondition_failed(where, $sformatf("no fragment offered at cycle %0d, inside the stream %0d to %0d", port_log[i].cycle, from, to));
      end
      if (port_log[i].kind == PORT_FRAGMENT) begin
        if (!first && port_log[i].data[31:0] == previous) begin
          precondition_failed(where, $sformatf("two fragments of %h in a row at cycle %0d", previous, port_log[i].cycle));
        end
        previous = port_log[i].data[31:0];
        first = 1'b0;
        fires++;
      end
    end
    if (cycle < to) begin
      precondition_failed(where, $sformatf("stream window ends at cycle %0d, after the check at %0d", to, cycle));
    end
    return fires;
  endfunction

  // one set with the replacement rule, fed in the order the bench issues its operations
  function automatic void case_set_clear();
    for (int way = 0; way < 4; way++) begin
      case_way_valid[way] = 1'b0;
      case_way_id[way] = '0;
    end
    case_bits = 3'b000;
  endfunction

  function automatic void case_touch(int way);
    logic [1:0] index;
    index = 2'(way);
    case_bits[0] = ~index[1];
    if (index[1]) begin
      case_bits[2] = ~index[0];
    end else begin
      case_bits[1] = ~index[0];
    end
  endfunction

  function automatic int case_way_of(logic [31:0] id);
    for (int way = 0; way < 4; way++) begin
      if (case_way_valid[way] && case_way_id[way] == id) begin
        return way;
      end
    end
    return -1;
  endfunction

  // returns the victim, or 0 for an install into an invalid way
  function automatic logic [31:0] case_install(logic [31:0] id, logic [31:0] locked [$]);
    int way;
    logic [3:0] lock;
    logic pair;
    logic odd;
    logic [31:0] victim;
    lock = '0;
    foreach (locked[i]) begin
      way = case_way_of(locked[i]);
      if (way >= 0) begin
        lock[way] = 1'b1;
      end
    end
    victim = '0;
    way = -1;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (!case_way_valid[candidate]) begin
        way = candidate;
      end
    end
    if (way < 0) begin
      pair = case_bits[0];
      if (lock[{pair, 1'b0}] && lock[{pair, 1'b1}]) begin
        pair = ~pair;
      end
      odd = pair ? case_bits[2] : case_bits[1];
      if (lock[{pair, odd}]) begin
        odd = ~odd;
      end
      way = int'({pair, odd});
      victim = case_way_id[way];
    end
    case_way_id[way] = id;
    case_way_valid[way] = 1'b1;
    case_touch(way);
    return victim;
  endfunction

  function automatic void case_free(logic [31:0] id);
    int way;
    way = case_way_of(id);
    if (way >= 0) begin
      case_way_valid[way] = 1'b0;
    end
  endfunction

  // Victims of two installs in a row for every lock state and touch order of the streaming lines,
  // because the ports show neither how long a hit holds its line nor where the bank puts the hits
  // between the installs.
  function automatic void case_choices(logic [31:0] first, logic [31:0] second, logic [31:0] streaming [$]);
    logic [31:0] saved_id [4];
    bit saved_valid [4];
    logic [2:0] saved_bits;
    logic [31:0] none [$];
    logic [31:0] locked [$];
    logic [31:0] victim;
    int count;
    int orders;
    count = streaming.size();
    orders = count == 0 ? 1 : count == 1 ? 2 : 5;
    for (int way = 0; way < 4; way++) begin
      saved_id[way] = case_way_id[way];
      saved_valid[way] = case_way_valid[way];
    end
    saved_bits = case_bits;
    first_choices.delete();
    second_choices.delete();
    for (int last = count > 0 ? 0 : -1; last < count; last++) begin
      for (int order = 0; order < orders; order++) begin
        for (int mask = 0; mask < (1 << count); mask++) begin
          for (int way = 0; way < 4; way++) begin
            case_way_id[way] = saved_id[way];
            case_way_valid[way] = saved_valid[way];
          end
          case_bits = saved_bits;
          if (last >= 0) begin
            case_touch(case_way_of(streaming[last]));
          end
          victim = case_install(first, none);
          if (!listed(victim, first_choices)) begin
            first_choices.push_back(victim);
          end
          if (order == 1 || order == 3) begin
            case_touch(case_way_of(streaming[0]));
          end
          if (order >= 2) begin
            case_touch(case_way_of(streaming[count - 1]));
          end
          if (order == 4) begin
            case_touch(case_way_of(streaming[0]));
          end
          locked.delete();
          locked.push_back(first);
          for (int i = 0; i < count; i++) begin
            if (mask[i]) begin
              locked.push_back(streaming[i]);
            end
          end
          victim = case_install(second, locked);
          if (!listed(victim, second_choices)) begin
            second_choices.push_back(victim);
          end
        end
      end
    end
    for (int way = 0; way < 4; way++) begin
      case_way_id[way] = saved_id[way];
      case_way_valid[way] = saved_valid[way];
    end
    case_bits = saved_bits;
  endfunction

  function automatic string ids_text(logic [31:0] ids [$]);
    string text;
    text = "";
    foreach (ids[i]) begin
      text = {text, $sformatf(" %h", ids[i])};
    end
    return text;
  endfunction

  // transfers with exact lengths and counts, issued when the case needs them
  function automatic logic [31:0] new_transfer(logic [7:0] hash, int length, int count);
    int slot;
    logic [31:0] id;
    slot = pick_free_slot();
    if (slot < 0) begin
      fail("no free slot for a transfer of the model run");
      return '1;
    end
    slot_generation[slot] = slot_generation[slot] + 1;
    id = make_id(slot, slot_generation[slot], hash);
    plan_bytes[slot].delete();
    slot_planned[slot] = 1'b1;
    plan_id[slot] = id;
    planned_request[id] = {8'(rand32()), 8'(rand32()), 16'(count), 32'(length), id};
    return id;
  endfunction

  function automatic void issue(logic [31:0] id);
    push_req(planned_request[id]);
  endfunction

  // the context line as the scoreboard holds it, exact for a line with no fragment in flight
  function automatic logic [63:0] line_of(logic [31:0] id);
    int slot;
    slot = int'(id[9:0]);
    return {slot_flags[slot], slot_queue[slot], 16'(slot_count[slot] - slot_applied[slot]), slot_remaining[slot]};
  endfunction

  function automatic logic [7:0] model_hash(int index);
    return {6'(16 + index), 2'(index % 4)};
  endfunction

  // fragment rotation
  function automatic void rotation_start();
    rotation_ids.delete();
    rotation_left.delete();
    rotation_extra.delete();
    rotation_last = '0;
    rotation_next = -1;
    rotation_on = 1'b1;
  endfunction

  function automatic void rotation_add(logic [31:0] id, int unsigned bytes);
    rotation_ids.push_back(id);
    rotation_left[id] = bytes;
  endfunction

  function automatic bit rotation_may_send(logic [31:0] id);
    int slot;
    slot = int'(id[9:0]);
    return id != rotation_last && rotation_left[id] > 0 && slot_state[slot] == SLOT_OPEN && slot_id[slot] == id &&
           pending_req[slot] == 0;
  endfunction

  function automatic bit rotation_busy();
    if (rotation_extra.size() > 0) begin
      return 1'b1;
    end
    foreach (rotation_ids[i]) begin
      if (rotation_ids[i] != rotation_last && rotation_left[rotation_ids[i]] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void rotation_feed();
    logic [31:0] id;
    int count;
    if (!rotation_on || rsp_queue.size() > 0) begin
      return;
    end
    if (rotation_extra.size() > 0 && rotation_extra[0][31:0] != rotation_last) begin
      id = rotation_extra[0][31:0];
      push_rsp(id, rotation_extra[0][63:32]);
      void'(rotation_extra.pop_front());
      rotation_last = id;
      return;
    end
    count = rotation_ids.size();
    for (int attempt = 0; attempt < count; attempt++) begin
      rotation_next = (rotation_next + 1) % count;
      id = rotation_ids[rotation_next];
      if (rotation_may_send(id)) begin
        push_rsp(id, 32'd1);
        rotation_left[id] = rotation_left[id] - 1;
        rotation_last = id;
        return;
      end
    end
  endfunction

  task automatic rotate(int cycles);
    repeat (cycles) begin
      rotation_feed();
      step();
    end
  endtask

  task automatic rotate_out(string where);
    longint start;
    start = cycle;
    while (rotation_busy() || rsp_queue.size() > 0 || rsp_valid) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: fragment rotation stuck, rsp_ready %b", where, rsp_ready_s));
        break;
      end
      rotate(1);
    end
    rotation_on = 1'b0;
  endtask

  task automatic rotate_until_request(logic [31:0] id, string where, output longint at);
    longint start;
    start = cycle;
    at = -1;
    while (!request_seen.exists(id)) begin
      if (cycle - start > 200) begin
        precondition_failed(where, $sformatf("request %h never accepted", id));
        return;
      end
      rotate(1);
    end
    at = request_seen[id];
  endtask

  // counters against a snapshot taken at the start of the case
  function automatic string counter_name(int index);
    case (index)
      C_REQUESTS: return "REQUESTS";
      C_FRAGMENTS: return "FRAGMENTS";
      C_COMPLETIONS: return "COMPLETIONS";
      C_STALE: return "STALE_FRAGMENTS";
      C_MISSES: return "MISSES";
      C_SPILLS: return "SPILLS";
      C_FILLS: return "FILLS";
      C_REQ_ERRORS: return "REQ_ERRORS";
      default: return "BANK_ERRORS";
    endcase
  endfunction

  task automatic model_snapshot();
    logic [31:0] value;
    logic [1:0] resp;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(8'(REG_REQUESTS + 4 * i), value, resp);
      model_base[i] = value;
    end
  endtask

  task automatic expect_delta(string where, int index, int low, int high, output int delta);
    logic [31:0] value;
    logic [1:0] resp;
    reg_read(8'(REG_REQUESTS + 4 * index), value, resp);
    delta = int'(value - model_base[index]);
    if (resp != 2'b00) begin
      fail($sformatf("%s: %s read returned resp %0d", where, counter_name(index), resp));
    end
    if (delta < low || delta > high) begin
      if (low == high) begin
        fail($sformatf("%s: %s up by %0d, expected %0d", where, counter_name(index), delta, low));
      end else begin
        fail($sformatf("%s: %s up by %0d, expected %0d to %0d", where, counter_name(index), delta, low, high));
      end
    end
  endtask

  function automatic string id_list(logic [95:0] lines [$]);
    string text;
    text = "";
    foreach (lines[i]) begin
      text = {text, $sformatf(" %h line %h", lines[i][31:0], lines[i][95:32])};
    end
    return text;
  endfunction

  function automatic int set_spills(logic [7:0] hash, longint from);
    int total;
    total = 0;
    foreach (port_log[i]) begin
      if (port_log[i].kind == PORT_SPILL && id_hash(port_log[i].data[31:0]) == hash && port_log[i].cycle >= from) begin
        total++;
      end
    end
    return total;
  endfunction

  // the stream goes on while the spills of the set leave
  task automatic rotate_until_spills(logic [7:0] hash, longint from, int count, longint deadline);
    while (set_spills(hash, from) < count && cycle < deadline) begin
      rotate(1);
    end
  endtask

  // every spill of the set since the start of the case, against the victims of the replacement rule
  function automatic void check_spills(string where, logic [7:0] hash, longint from, logic [95:0] expected [$]);
    logic [95:0] seen [$];
    logic [95:0] wanted [$];
    bit match;
    foreach (port_log[i]) begin
      if (port_log[i].kind == PORT_SPILL && id_hash(port_log[i].data[31:0]) == hash && port_log[i].cycle >= from) begin
        seen.push_back(port_log[i].data[95:0]);
      end
    end
    wanted = expected;
    seen.sort();
    wanted.sort();
    match = seen.size() == wanted.size();
    foreach (seen[i]) begin
      if (match && seen[i] != wanted[i]) begin
        match = 1'b0;
      end
    end
    if (!match) begin
      fail($sformatf("%s: spills%s, the replacement rule chooses%s", where, id_list(seen), id_list(wanted)));
    end
  endfunction

  function automatic void expect_fill_requests(string where, logic [31:0] id, longint from, int low, int high);
    int seen;
    seen = count_events(PORT_FILL_REQUEST, id, from);
    if (seen < low || seen > high) begin
      fail($sformatf("%s: %0d fill requests for %h, expected %0d to %0d", where, seen, id, low, high));
    end
  endfunction

  // four live lines installed into ways 0 to 3, then one quiet 1-byte fragment each
  task automatic model_fill_set(logic [7:0] hash, int length, output logic [31:0] lines [4]);
    logic [31:0] none [$];
    case_set_clear();
    for (int i = 0; i < 4; i++) begin
      lines[i] = new_transfer(hash, length, length);
      issue(lines[i]);
      wait_queues();
      step(QUIET_EDGES);
      void'(case_install(lines[i], none));
    end
    for (int i = 0; i < 4; i++) begin
      push_rsp(lines[i], 32'd1);
      wait_queues();
      step(QUIET_EDGES);
      case_touch(case_way_of(lines[i]));
    end
  endtask

  // remaining bytes of every live line, quietly, victims last with two fragments in a row for the first
  task automatic model_finish(logic [31:0] lines [$], logic [31:0] victims [$]);
    int slot;
    int half;
    foreach (lines[i]) begin
      slot = int'(lines[i][9:0]);
      if (slot_state[slot] == SLOT_OPEN && slot_id[slot] == lines[i] && !listed(lines[i], victims)) begin
        push_rsp(lines[i], slot_remaining[slot]);
        wait_queues();
        step(QUIET_EDGES);
      end
    end
    drain();
    foreach (victims[i]) begin
      slot = int'(victims[i][9:0]);
      if (slot_state[slot] != SLOT_OPEN || slot_id[slot] != victims[i]) begin
        continue;
      end
      if (i == 0 && slot_remaining[slot] > 1) begin
        half = int'(slot_remaining[slot] / 2);
        push_rsp(victims[i], 32'(half));
        push_rsp(victims[i], slot_remaining[slot] - 32'(half));
      end else begin
        push_rsp(victims[i], slot_remaining[slot]);
      end
      wait_queues();
      step(QUIET_EDGES);
    end
    drain();
  endtask

  // replay that misses after its transfer completed: an excess fragment queued behind one fill
  task automatic model_replay(int index, int offset);
    string where;
    logic [7:0] hash;
    logic [31:0] line_x;
    logic [31:0] others [4];
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims [$];
    logic [31:0] victim;
    logic [127:0] completion;
    longint start;
    longint first_at;
    longint excess_at;
    longint request_at;
    longint fill_at;
    longint done_at;
    int errors_before;
    int misses;
    int bank_errors;
    int delta;
    int slot;

    hash = model_hash(index);
    where = $sformatf("replay after completion, set %h, fill offset %0d", hash, offset);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    case_set_clear();

    // X and four more lines with a first fragment each, so that the fourth open spills X
    line_x = new_transfer(hash, 2, 3);
    issue(line_x);
    wait_queues();
    step(QUIET_EDGES);
    void'(case_install(line_x, none));
    for (int i = 0; i < 4; i++) begin
      others[i] = new_transfer(hash, 16, 4);
      victim = case_install(others[i], none);
      if (victim != 0) begin
        victims.push_back({line_of(victim), victim});
      end
      issue(others[i]);
      wait_queues();
      step(QUIET_EDGES);
      push_rsp(others[i], 32'd1);
      wait_queues();
      step(QUIET_EDGES);
      case_touch(case_way_of(others[i]));
    end
    drain();
    if (!memory_line.exists(line_x)) begin
      precondition_failed(where, $sformatf("line %h was not spilled by the fourth open", line_x));
    end

    // both fragments of X in consecutive cycles, behind one held fill
    fill_hold = 1'b1;
    push_rsp(line_x, 32'd2);
    push_rsp(line_x, 32'd1);
    wait_queues();
    while (!fill_requested.exists(line_x)) begin
      if (cycle - start > 4000) begin
        precondition_failed(where, $sformatf("no fill request for %h", line_x));
        break;
      end
      step();
    end
    step(offset);
    victim = case_install(line_x, none);
    if (victim != 0) begin
      victims.push_back({line_of(victim), victim});
    end
    release_fills();
    slot = int'(line_x[9:0]);
    while (slot_state[slot] != SLOT_RETIRE || slot_id[slot] != line_x) begin
      if (cycle - start > 6000) begin
        fail($sformatf("%s: no completion for %h after its fill", where, line_x));
        break;
      end
      step();
    end
    done_at = cycle;
    case_free(line_x);

    // the bank takes fragments again
    step(QUIET_EDGES);
    if (!rsp_ready_s) begin
      fail($sformatf("%s: rsp_ready low %0d cycles after the completion of %h", where, QUIET_EDGES, line_x));
    end
    for (int i = 0; i < 4; i++) begin
      all_lines.push_back(others[i]);
    end
    foreach (victims[i]) begin
      if (victims[i][31:0] != line_x) begin
        spilled.push_back(victims[i][31:0]);
      end
    end
    model_finish(all_lines, spilled);
    if (!rsp_ready_s) begin
      fail($sformatf("%s: rsp_ready low after the case", where));
    end

    // preconditions at the ports
    first_at = first_event(PORT_FRAGMENT, line_x, start);
    excess_at = first_event(PORT_FRAGMENT, line_x, first_at + 1);
    request_at = first_event(PORT_FILL_REQUEST, line_x, start);
    fill_at = first_event(PORT_FILL, line_x, start);
    if (first_at < 0 || excess_at != first_at + 1) begin
      precondition_failed(where, $sformatf("fragments of %h accepted at %0d and %0d, not in consecutive cycles", line_x, first_at, excess_at));
    end
    if (request_at <= excess_at || fill_at <= request_at) begin
      precondition_failed(where, $sformatf("fill request at %0d and fill at %0d are not both after the excess fragment at %0d",
                                           request_at, fill_at, excess_at));
    end

    // expectations
    expect_fill_requests(where, line_x, start, 1, 1);
    check_spills(where, hash, start, victims);
    if (count_events(PORT_COMPLETION, line_x, start) != 1) begin
      fail($sformatf("%s: %0d completions for %h", where, count_events(PORT_COMPLETION, line_x, start), line_x));
    end
    completion = first_data(PORT_COMPLETION, line_x, start);
    if (completion[47:32] != 16'd2) begin
      fail($sformatf("%s: completion of %h reports %0d fragments outstanding, expected 2", where, line_x, completion[47:32]));
    end
    expect_delta(where, C_BANK_ERRORS, 1, 1, bank_errors);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_MISSES, 4, 4, misses);
    expect_delta(where, C_SPILLS, 2, 2, delta);
    expect_delta(where, C_FILLS, 2, 2, delta);
    expect_delta(where, C_COMPLETIONS, 5, 5, delta);
    $display("model %s: X %h spilled, fragments at %0d and %0d, fill request at %0d, fill at %0d, completion at %0d with %0d outstanding, MISSES +%0d, BANK_ERRORS +%0d, spills%s: %s",
             where, line_x, first_at, excess_at, request_at, fill_at, done_at, completion[47:32], misses, bank_errors,
             id_list(victims), errors == errors_before ? "ok" : "failed");
  endtask

  // The same, with the completing replay taking the bank's last completion entry, so that the
  // excess replay waits for cpl_ready and cannot reuse the lookup of the replay before it.
  task automatic model_replay_stalled(int index);
    string where;
    logic [7:0] hash;
    logic [31:0] line_x;
    logic [31:0] others [4];
    logic [31:0] extra;
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims [$];
    logic [31:0] victim;
    logic [127:0] completion;
    longint start;
    longint release_at;
    longint stall_at;
    int errors_before;
    int held;
    int delta;
    int misses;
    int bank_errors;
    int slot;

    hash = model_hash(index);
    where = $sformatf("replay after completion, set %h, completion entries used up", hash);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    case_set_clear();

    line_x = new_transfer(hash, 2, 3);
    issue(line_x);
    wait_queues();
    step(QUIET_EDGES);
    void'(case_install(line_x, none));
    for (int i = 0; i < 4; i++) begin
      others[i] = new_transfer(hash, 16, 4);
      victim = case_install(others[i], none);
      if (victim != 0) begin
        victims.push_back({line_of(victim), victim});
      end
      issue(others[i]);
      wait_queues();
      step(QUIET_EDGES);
      push_rsp(others[i], 32'd1);
      wait_queues();
      step(QUIET_EDGES);
      case_touch(case_way_of(others[i]));
    end
    drain();
    if (!memory_line.exists(line_x)) begin
      precondition_failed(where, $sformatf("line %h was not spilled by the fourth open", line_x));
    end

    fill_hold = 1'b1;
    push_rsp(line_x, 32'd2);
    push_rsp(line_x, 32'd1);
    wait_queues();
    while (!fill_requested.exists(line_x)) begin
      if (cycle - start > 4000) begin
        precondition_failed(where, $sformatf("no fill request for %h", line_x));
        break;
      end
      step();
    end

    // completions of the set wait on cpl_ready until one entry of the bank is left
    cpl_ready_mode = 0;
    push_rsp(others[0], slot_remaining[int'(others[0][9:0])]);
    wait_queues();
    step(QUIET_EDGES);
    case_free(others[0]);
    held = 1;
    while (held < CPL_CREDITS - 1) begin
      extra = new_transfer(hash, 1, 1);
      victim = case_install(extra, none);
      if (victim != 0) begin
        victims.push_back({line_of(victim), victim});
      end
      issue(extra);
      wait_queues();
      step(4);
      push_rsp(extra, 32'd1);
      wait_queues();
      step(QUIET_EDGES);
      case_free(extra);
      held++;
    end

    // the fill: the first replay takes the last entry, the excess replay waits behind it
    victim = case_install(line_x, none);
    if (victim != 0) begin
      victims.push_back({line_of(victim), victim});
    end
    release_at = cycle;
    release_fills();
    step(24);
    for (int i = 0; i < 8; i++) begin
      push_rsp(others[2], 32'd1);
    end
    stall_at = -1;
    for (int i = 0; i < 60 && stall_at < 0; i++) begin
      step();
      if (rsp_valid && !rsp_ready_s) begin
        stall_at = cycle;
      end
    end
    if (stall_at < 0) begin
      precondition_failed(where, "rsp_ready never fell with every completion entry of the bank held");
    end
    step(40);
    cpl_ready_mode = 1;
    drain();
    slot = int'(line_x[9:0]);
    if (slot_state[slot] != SLOT_RETIRE || slot_id[slot] != line_x) begin
      fail($sformatf("%s: no completion for %h after cpl_ready rose", where, line_x));
    end
    case_free(line_x);
    step(QUIET_EDGES);
    if (!rsp_ready_s) begin
      fail($sformatf("%s: rsp_ready low after the completions drained", where));
    end
    for (int i = 1; i < 4; i++) begin
      all_lines.push_back(others[i]);
    end
    foreach (victims[i]) begin
      if (victims[i][31:0] != line_x) begin
        spilled.push_back(victims[i][31:0]);
      end
    end
    model_finish(all_lines, spilled);

    if (first_event(PORT_FILL, line_x, start) <= first_event(PORT_FRAGMENT, line_x, first_event(PORT_FRAGMENT, line_x, start) + 1)) begin
      precondition_failed(where, "the fill of X was not accepted after both of its fragments");
    end
    expect_fill_requests(where, line_x, start, 1, 1);
    check_spills(where, hash, start, victims);
    completion = first_data(PORT_COMPLETION, line_x, start);
    if (count_events(PORT_COMPLETION, line_x, start) != 1 || completion[47:32] != 16'd2) begin
      fail($sformatf("%s: %0d completions for %h, the first with %0d fragments outstanding, expected one with 2", where,
                     count_events(PORT_COMPLETION, line_x, start), line_x, completion[47:32]));
    end
    expect_delta(where, C_BANK_ERRORS, 1, 1, bank_errors);
    expect_delta(where, C_STALE, 0, 0, delta);
    misses = 2 + spilled.size() + (spilled.size() > 0 ? 1 : 0);
    expect_delta(where, C_MISSES, misses, misses, misses);
    expect_delta(where, C_SPILLS, victims.size(), victims.size(), delta);
    expect_delta(where, C_FILLS, 1 + spilled.size(), 1 + spilled.size(), delta);
    expect_delta(where, C_COMPLETIONS, 4 + CPL_CREDITS - 1, 4 + CPL_CREDITS - 1, delta);
    $display("model %s: %0d completions held, fill at %0d, rsp_ready fell at %0d, X completed with %0d outstanding, MISSES +%0d, BANK_ERRORS +%0d, spills%s: %s",
             where, held, first_event(PORT_FILL, line_x, start), stall_at, completion[47:32], misses, bank_errors, id_list(victims),
             errors == errors_before ? "ok" : "failed");
  endtask

  // two evicting installs in consecutive slots, or a few idle cycles apart
  task automatic model_installs(int index, int gap, bit early);
    string where;
    logic [7:0] hash;
    logic [31:0] lines [4];
    logic [63:0] idle_line [4];
    logic [31:0] open_c;
    logic [31:0] open_d;
    logic [31:0] streaming [$];
    logic [31:0] victim_c;
    logic [31:0] victim_d;
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] seen [$];
    logic [63:0] line;
    longint start;
    longint c_at;
    longint d_at;
    longint from;
    longint fill_at;
    int fires;
    int errors_before;
    int delta;
    int misses;
    int applied;
    int accepted;
    int way;

    hash = model_hash(index);
    where = $sformatf("two evicting installs, set %h, gap %0d, stream %s", hash, gap, early ? "before C" : "from D");
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    model_fill_set(hash, 64, lines);
    for (int i = 0; i < 4; i++) begin
      idle_line[i] = line_of(lines[i]);
    end
    open_c = new_transfer(hash, 6, 6);
    open_d = new_transfer(hash, 6, 6);

    // C's victim is fixed by the bits, D's depends on the streaming lines when there are any
    if (early) begin
      streaming.push_back(lines[2]);
      streaming.push_back(lines[3]);
    end
    case_choices(open_c, open_d, streaming);
    if (first_choices.size() != 1 || first_choices[0] == 0) begin
      fail($sformatf("%s: the case does not fix C's victim (%s)", where, ids_text(first_choices)));
    end
    victim_c = first_choices[0];
    if (listed(32'h0, second_choices)) begin
      fail($sformatf("%s: the case lets D take a free way", where));
    end

    // fills wait until the stream is over, so that a streaming victim cannot start a chain of evictions
    fill_hold = 1'b1;
    rotation_start();
    if (early) begin
      rotation_add(lines[2], 40);
      rotation_add(lines[3], 40);
      rotate(6);
      issue(open_c);
      if (gap == 0) begin
        issue(open_d);
      end
      rotate_until_request(open_c, where, c_at);
      if (gap > 0) begin
        rotate(gap - 1);
        issue(open_d);
      end
      rotate_until_request(open_d, where, d_at);
      rotation_ids.delete();
      rotation_add(open_c, 6);
      rotation_add(open_d, 6);
    end else begin
      // the first fragment of the stream is taken at the edge of D's request
      issue(open_c);
      if (gap == 0) begin
        issue(open_d);
        step();
      end else begin
        while (!request_seen.exists(open_c) && cycle - start < 4000) begin
          step();
        end
        step(gap - 1);
        issue(open_d);
      end
      foreach (lines[i]) begin
        if (lines[i] != victim_c && !listed(lines[i], second_choices)) begin
          rotation_add(lines[i], 40);
        end
      end
      rotation_add(open_c, 6);
      rotation_add(open_d, 6);
      rotate_until_request(open_d, where, d_at);
      c_at = request_seen.exists(open_c) ? request_seen[open_c] : -1;
    end
    rotate(12);
    rotate_until_spills(hash, c_at, 2, d_at + SPILL_WAIT_EDGES);

    // preconditions at the ports
    if (d_at - c_at - 1 != 64'(gap)) begin
      precondition_failed(where, $sformatf("requests of C and D accepted at %0d and %0d, not %0d idle cycles apart", c_at, d_at, gap));
    end
    from = early ? c_at - 4 : d_at;
    fires = stream_held(where, from, d_at + 8);
    if (!early) begin
      foreach (port_log[i]) begin
        if (port_log[i].kind == PORT_FRAGMENT && port_log[i].cycle < d_at && port_log[i].cycle > c_at - QUIET_EDGES) begin
          precondition_failed(where, $sformatf("fragment at %0d, ahead of the stream that starts with D", port_log[i].cycle));
        end
      end
      if (!fragment_at(d_at)) begin
        precondition_failed(where, $sformatf("no fragment accepted at the edge of D's request at %0d", d_at));
      end
    end
    foreach (port_log[i]) begin
      if (port_log[i].kind == PORT_SPILL && id_hash(port_log[i].data[31:0]) == hash && port_log[i].cycle >= c_at) begin
        seen.push_back(port_log[i].data[95:0]);
      end
    end
    if (seen.size() != 2) begin
      precondition_failed(where, $sformatf("%0d spills after the opens of C and D, expected 2:%s", seen.size(), id_list(seen)));
    end
    if (first_event(PORT_FRAGMENT, open_c, d_at + 1) < 0 || first_event(PORT_FRAGMENT, open_c, d_at + 1) > d_at + 12) begin
      precondition_failed(where, $sformatf("no fragment of C within 12 cycles after D's request at %0d", d_at));
    end

    rotate_out(where);
    drain();
    release_fills();
    drain();
    fill_hold = 1'b0;

    // victims: C's exactly, D's among the lines the rule allows, each line as it stood
    victim_d = '0;
    foreach (seen[i]) begin
      if (seen[i][31:0] == victim_c) begin
        way = case_way_of(victim_c);
        if (seen[i][95:32] != idle_line[way]) begin
          fail($sformatf("%s: spilled line %h of C's victim %h, expected %h", where, seen[i][95:32], victim_c, idle_line[way]));
        end
      end else if (victim_d == 0) begin
        victim_d = seen[i][31:0];
        line = seen[i][95:32];
        if (!listed(victim_d, second_choices)) begin
          fail($sformatf("%s: D evicted %h, the replacement rule allows%s", where, victim_d, ids_text(second_choices)));
        end
        way = case_way_of(victim_d);
        if (way < 0) begin
          fail($sformatf("%s: D evicted %h, which is not a line of the set", where, victim_d));
        end else if (!listed(victim_d, streaming) && line != idle_line[way]) begin
          fail($sformatf("%s: spilled line %h of %h, expected %h", where, line, victim_d, idle_line[way]));
        end else if (line[63:48] != idle_line[way][63:48] || line[31:0] != 32'(line[47:32]) || line[31:0] > idle_line[way][31:0] ||
                     line[31:0] == 0) begin
          fail($sformatf("%s: spilled line %h of streaming line %h does not follow its fragments", where, line, victim_d));
        end
      end
    end
    if (count_events(PORT_SPILL, victim_c, start) != 1) begin
      fail($sformatf("%s: C's victim %h spilled %0d times, expected once", where, victim_c, count_events(PORT_SPILL, victim_c, start)));
    end
    spilled.push_back(victim_c);
    if (victim_d != 0) begin
      spilled.push_back(victim_d);
    end

    foreach (lines[i]) begin
      all_lines.push_back(lines[i]);
    end
    model_finish(all_lines, spilled);
    if (!rsp_ready_s) begin
      fail($sformatf("%s: rsp_ready low after the case", where));
    end

    // every fragment of a victim taken after its eviction and before its fill is a miss
    misses = 0;
    foreach (seen[i]) begin
      applied = 64 - int'(seen[i][79:64]);
      fill_at = first_event(PORT_FILL, seen[i][31:0], start);
      accepted = 0;
      foreach (port_log[j]) begin
        if (port_log[j].kind == PORT_FRAGMENT && port_log[j].data[31:0] == seen[i][31:0] && port_log[j].cycle < fill_at) begin
          accepted++;
        end
      end
      misses += accepted - applied;
    end

    // expectations
    foreach (lines[i]) begin
      expect_fill_requests(where, lines[i], start, listed(lines[i], spilled) ? 1 : 0, listed(lines[i], spilled) ? 1 : 0);
    end
    expect_fill_requests(where, open_c, start, 0, 0);
    expect_fill_requests(where, open_d, start, 0, 0);
    expect_delta(where, C_BANK_ERRORS, 0, 0, delta);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_MISSES, misses, misses, delta);
    expect_delta(where, C_SPILLS, 2, 2, delta);
    expect_delta(where, C_FILLS, 2, 2, delta);
    expect_delta(where, C_COMPLETIONS, 6, 6, delta);
    $display("model %s: opens at %0d and %0d, %0d fragments from %0d to %0d, C evicted %h, D evicted %h (rule allows%s), MISSES +%0d: %s",
             where, c_at, d_at, fires, from, d_at + 8, victim_c, victim_d, ids_text(second_choices), misses,
             errors == errors_before ? "ok" : "failed");
  endtask

  // open into the way that a completed line freed, while the tag write register may still name that line
  task automatic model_freed_way(int index, int delay, bit early);
    string where;
    logic [7:0] hash;
    logic [31:0] lines [4];
    logic [31:0] open_c;
    logic [31:0] open_d;
    logic [31:0] streaming [$];
    logic [31:0] victim_c;
    logic [31:0] victim_d;
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims [$];
    longint start;
    longint c_at;
    longint shown_at;
    longint d_at;
    longint excess_at;
    longint from;
    longint to;
    int fires;
    int errors_before;
    int delta;
    int c_fills;
    int misses;
    int bank_errors;

    hash = model_hash(index);
    where = $sformatf("open into a freed way, set %h, delay %0d, stream %s", hash, delay, early ? "before C" : "after C");
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    model_fill_set(hash, 64, lines);
    open_c = new_transfer(hash, 1, 1);
    open_d = new_transfer(hash, 6, 6);
    if (early) begin
      streaming.push_back(lines[2]);
      streaming.push_back(lines[3]);
    end
    victim_c = case_install(open_c, streaming);
    victims.push_back({line_of(victim_c), victim_c});
    spilled.push_back(victim_c);

    // C's slot stays outstanding while its completion waits on cpl_ready
    cpl_ready_mode = 0;
    rotation_start();
    rotation_add(lines[2], 40);
    rotation_add(lines[3], 40);
    if (early) begin
      rotate(6);
      issue(open_c);
    end else begin
      issue(open_c);
      step();
    end
    rotate_until_request(open_c, where, c_at);
    rotate(1);
    rotation_extra.push_back({32'd1, open_c});
    while (!(cpl_valid_s && cpl_data_s[31:0] == open_c)) begin
      if (cycle - c_at > 200) begin
        precondition_failed(where, $sformatf("completion of %h never offered", open_c));
        break;
      end
      rotate(1);
    end
    shown_at = cycle;
    case_free(open_c);
    rotate(delay);
    victim_d = case_install(open_d, streaming);
    if (victim_d != 0) begin
      victims.push_back({line_of(victim_d), victim_d});
      spilled.push_back(victim_d);
    end
    issue(open_d);
    rotate_until_request(open_d, where, d_at);
    rotation_extra.push_back({32'd1, open_c});
    rotation_add(open_d, 6);
    while (rotation_left[open_d] > 0 || rotation_extra.size() > 0) begin
      if (cycle - d_at > 400) begin
        fail($sformatf("%s: fragments of D not sent", where));
        break;
      end
      rotate(1);
    end
    rotate(8);
    rotation_on = 1'b0;
    wait_queues();

    // the excess fragment is a bank error once it has waited past the slot check
    excess_at = first_event(PORT_FRAGMENT, open_c, first_event(PORT_FRAGMENT, open_c, c_at) + 1);
    while (cycle < excess_at + BEYOND_CHECK_EDGES + 8) begin
      step();
    end
    cpl_ready_mode = 1;
    drain();

    // preconditions at the ports
    from = early ? c_at - 4 : c_at + 1;
    to = d_at + 8 > excess_at + 4 ? d_at + 8 : excess_at + 4;
    fires = stream_held(where, from, to);
    if (!early && first_event(PORT_FRAGMENT, lines[2], c_at) != c_at + 1 && first_event(PORT_FRAGMENT, lines[3], c_at) != c_at + 1) begin
      precondition_failed(where, $sformatf("stream does not start in the cycle after C's request at %0d", c_at));
    end
    if (count_events(PORT_SPILL, victim_c, c_at) != 1) begin
      precondition_failed(where, $sformatf("no spill of %h after C's open", victim_c));
    end
    if (first_event(PORT_CPL_SHOWN, open_c, c_at) < 0 || first_event(PORT_CPL_SHOWN, open_c, c_at) >= d_at) begin
      precondition_failed(where, $sformatf("completion of C not offered before D's request at %0d", d_at));
    end
    if (excess_at < 0 || first_event(PORT_COMPLETION, open_c, c_at) <= excess_at) begin
      precondition_failed(where, $sformatf("excess fragment of C at %0d not accepted while C's completion waited", excess_at));
    end
    if (count_events(PORT_FRAGMENT, open_d, d_at) != 6) begin
      precondition_failed(where, $sformatf("%0d of D's 6 fragments accepted", count_events(PORT_FRAGMENT, open_d, d_at)));
    end

    foreach (lines[i]) begin
      all_lines.push_back(lines[i]);
    end
    model_finish(all_lines, spilled);
    if (!rsp_ready_s) begin
      fail($sformatf("%s: rsp_ready low after the case", where));
    end

    // expectations
    c_fills = count_events(PORT_FILL_REQUEST, open_c, start);
    check_spills(where, hash, start, victims);
    expect_fill_requests(where, open_c, start, 0, 1);
    expect_fill_requests(where, open_d, start, 0, 0);
    foreach (lines[i]) begin
      expect_fill_requests(where, lines[i], start, listed(lines[i], spilled) ? 1 : 0, listed(lines[i], spilled) ? 1 : 0);
    end
    if (count_events(PORT_COMPLETION, open_c, start) != 1 || count_events(PORT_COMPLETION, open_d, start) != 1) begin
      fail($sformatf("%s: %0d completions for C and %0d for D", where, count_events(PORT_COMPLETION, open_c, start),
                     count_events(PORT_COMPLETION, open_d, start)));
    end
    expect_delta(where, C_BANK_ERRORS, 1, 1, bank_errors);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_MISSES, 2 + c_fills, 2 + c_fills, misses);
    expect_delta(where, C_SPILLS, 1, 1, delta);
    expect_delta(where, C_FILLS, 1 + c_fills, 1 + c_fills, delta);
    expect_delta(where, C_COMPLETIONS, 6, 6, delta);
    $display("model %s: C at %0d offered its completion at %0d, D at %0d, excess at %0d, %0d fragments from %0d to %0d, %0d fill requests for C, MISSES +%0d, BANK_ERRORS +%0d, spills%s: %s",
             where, c_at, shown_at, d_at, excess_at, fires, from, to, c_fills, misses, bank_errors, id_list(victims),
             errors == errors_before ? "ok" : "failed");
  endtask

  // Directed bank cases. Each sets up, at the ports, one rule of the bank pipeline that the
  // cases above do not decide, so that the rule alone changes what the ports show. The bank's
  // own cycle timing is reached through port timing only, and every case checks at the ports
  // that its set-up happened (precondition) before it checks the outcome.

  // the victim that an install would take now, leaving the case set unchanged
  function automatic logic [31:0] case_peek(logic [31:0] id, logic [31:0] locked [$]);
    logic [31:0] saved_id [4];
    bit saved_valid [4];
    logic [2:0] saved_bits;
    logic [31:0] victim;
    for (int way = 0; way < 4; way++) begin
      saved_id[way] = case_way_id[way];
      saved_valid[way] = case_way_valid[way];
    end
    saved_bits = case_bits;
    victim = case_install(id, locked);
    for (int way = 0; way < 4; way++) begin
      case_way_id[way] = saved_id[way];
      case_way_valid[way] = saved_valid[way];
    end
    case_bits = saved_bits;
    return victim;
  endfunction

  // the memory returns the held fill of one ID, the others stay held
  function automatic void release_fill_of(logic [31:0] id);
    foreach (fill_list[i]) begin
      if (fill_list[i].data[31:0] == id) begin
        fill_list[i].held = 1'b0;
        fill_list[i].due = cycle;
      end
    end
  endfunction

  task automatic wait_event(port_kind_t kind, logic [31:0] id, longint from, string where, string what);
    longint start;
    start = cycle;
    while (first_event(kind, id, from) < 0) begin
      if (cycle - start > 2000) begin
        precondition_failed(where, $sformatf("%s of %h never seen", what, id));
        return;
      end
      step();
    end
  endtask

  // fragments accepted from a cycle on, in order, must be the planned ones in consecutive cycles
  function automatic void check_burst(string where, longint from, logic [31:0] planned [$]);
    logic [31:0] seen [$];
    longint first_at;
    longint previous_at;
    bit consecutive;
    first_at = -1;
    previous_at = -1;
    consecutive = 1'b1;
    foreach (port_log[i]) begin
      if (port_log[i].kind == PORT_FRAGMENT && port_log[i].cycle >= from) begin
        if (previous_at >= 0 && port_log[i].cycle != previous_at + 1 && seen.size() < planned.size()) begin
          consecutive = 1'b0;
        end
        previous_at = port_log[i].cycle;
        seen.push_back(port_log[i].data[31:0]);
      end
    end
    if (seen.size() < planned.size() || !consecutive) begin
      precondition_failed(where, $sformatf("fragments%s not accepted in consecutive cycles", ids_text(planned)));
      return;
    end
    foreach (planned[i]) begin
      if (seen[i] != planned[i]) begin
        precondition_failed(where, $sformatf("fragments accepted in the order%s, planned%s", ids_text(seen), ids_text(planned)));
        return;
      end
    end
  endfunction

  // the replacement bits of one set, touched as the interface specification states
  function automatic logic [2:0] bits_touch(logic [2:0] bits, int way);
    logic [1:0] index;
    index = 2'(way);
    bits[0] = ~index[1];
    if (index[1]) begin
      bits[2] = ~index[0];
    end else begin
      bits[1] = ~index[0];
    end
    return bits;
  endfunction

  // Replacement bits of every set of the given banks. Four opens fill the ways in order, one to
  // three hits point the bits at way 2, 1 or 3, and a fifth open must evict that way's line. A set
  // whose bits were not kept (reset again, lost touch) evicts another line, which the spill port
  // shows. Every set is worked on once per round, so its operations are far apart.
  task automatic directed_replacement(int first_bank, int bank_count);
    string where;
    logic [31:0] lines [$];
    logic [95:0] expected [$];
    logic [95:0] one [$];
    logic [7:0] hashes [$];
    logic [31:0] spilled [$];
    logic [31:0] finish [$];
    logic [2:0] bits;
    int touches [3];
    int sets;
    int way;
    int slot;
    int delta;
    int errors_before;
    longint start;
    longint from;

    touches = '{0, 2, 1};
    where = $sformatf("replacement bits of every set of banks %0d to %0d", first_bank, first_bank + bank_count - 1);
    errors_before = errors;
    if (outstanding_slots() != 0) begin
      precondition_failed(where, $sformatf("%0d transfers outstanding at the start", outstanding_slots()));
    end
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    sets = 64 * bank_count;
    for (int s = 0; s < sets; s++) begin
      hashes.push_back({6'(s / bank_count), 2'(first_bank + s % bank_count)});
    end

    // four lines per set into ways 0 to 3, then one, two or three hits
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < sets; s++) begin
        lines.push_back(new_transfer(hashes[s], 64, 64));
        issue(lines[lines.size() - 1]);
      end
      wait_queues();
      step(QUIET_EDGES);
    end
    for (int r = 0; r < 3; r++) begin
      for (int s = 0; s < sets; s++) begin
        if (1 + s % 3 > r) begin
          push_rsp(lines[touches[r] * sets + s], 32'd1);
        end
      end
      wait_queues();
      step(QUIET_EDGES);
    end

    // the fifth open of each set
    for (int s = 0; s < sets; s++) begin
      bits = 3'b000;
      for (int w = 0; w < 4; w++) begin
        bits = bits_touch(bits, w);
      end
      for (int r = 0; r < 1 + s % 3; r++) begin
        bits = bits_touch(bits, touches[r]);
      end
      way = int'({bits[0], bits[0] ? bits[2] : bits[1]});
      expected.push_back({line_of(lines[way * sets + s]), lines[way * sets + s]});
      spilled.push_back(lines[way * sets + s]);
    end
    from = cycle;
    for (int s = 0; s < sets; s++) begin
      lines.push_back(new_transfer(hashes[s], 64, 64));
      issue(lines[lines.size() - 1]);
    end
    wait_queues();
    drain();
    for (int s = 0; s < sets; s++) begin
      one.delete();
      one.push_back(expected[s]);
      check_spills(where, hashes[s], from, one);
    end

    // the lines that stayed finish first, so that the victims come back into free ways
    foreach (lines[i]) begin
      slot = int'(lines[i][9:0]);
      if (!listed(lines[i], spilled) && slot_state[slot] == SLOT_OPEN && slot_id[slot] == lines[i]) begin
        push_rsp(lines[i], slot_remaining[slot]);
      end
    end
    wait_queues();
    drain();
    foreach (spilled[i]) begin
      slot = int'(spilled[i][9:0]);
      if (slot_state[slot] == SLOT_OPEN && slot_id[slot] == spilled[i]) begin
        push_rsp(spilled[i], slot_remaining[slot]);
      end
    end
    wait_queues();
    drain();

    expect_delta(where, C_BANK_ERRORS, 0, 0, delta);
    expect_delta(where, C_SPILLS, sets, sets, delta);
    expect_delta(where, C_MISSES, sets, sets, delta);
    expect_delta(where, C_FILLS, sets, sets, delta);
    expect_delta(where, C_COMPLETIONS, 5 * sets, 5 * sets, delta);
    $display("directed %s: %0d sets, victims in ways 2, 1 and 3: %s", where, sets, errors == errors_before ? "ok" : "failed");
  endtask

  // A fragment reuses the lookup of two slots before only if no completion of that line came
  // since. X's last fragment completes X, and excess fragments of X follow: the first finds the
  // line at zero, and the one that would reuse a lookup made before the completion must look up
  // again, miss, and end with a fill that returns present = 0.
  task automatic directed_kept_stale(int variant, logic [5:0] base_set);
    string where;
    logic [31:0] line_x;
    logic [31:0] line_y;
    logic [31:0] line_z;
    logic [31:0] planned [$];
    logic [31:0] all_lines [$];
    logic [31:0] none [$];
    logic [127:0] fill;
    logic [127:0] completion;
    longint start;
    longint from;
    int errors_before;
    int delta;
    int misses;

    where = $sformatf("kept lookup behind a completion, variant %0d", variant);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    line_x = new_transfer({base_set, 2'd0}, 10, 4);
    line_y = new_transfer({6'(base_set + 1), 2'd0}, 40, 40);
    line_z = new_transfer({6'(base_set + 2), 2'd0}, 40, 40);
    issue(line_x);
    issue(line_y);
    issue(line_z);
    wait_queues();
    step(QUIET_EDGES);
    push_rsp(line_x, 32'd4);
    wait_queues();
    step(QUIET_EDGES);

    // variant 0: X X Y X, the last one two slots behind the first excess, with the completion in
    // the update register; variant 1: X Y X Z X, with the completion one cycle further back
    from = cycle;
    planned.push_back(line_x);
    push_rsp(line_x, 32'd6);
    if (variant == 0) begin
      planned.push_back(line_x);
      planned.push_back(line_y);
      planned.push_back(line_x);
    end else begin
      planned.push_back(line_y);
      planned.push_back(line_x);
      planned.push_back(line_z);
      planned.push_back(line_x);
    end
    for (int i = 1; i < planned.size(); i++) begin
      push_rsp(planned[i], 32'd1);
    end
    wait_queues();
    drain();
    check_burst(where, from, planned);

    all_lines.push_back(line_y);
    all_lines.push_back(line_z);
    model_finish(all_lines, none);

    completion = first_data(PORT_COMPLETION, line_x, start);
    if (count_events(PORT_COMPLETION, line_x, start) != 1 || completion[47:32] != 16'd2) begin
      fail($sformatf("%s: %0d completions for %h, the first with %0d fragments outstanding, expected one with 2", where,
                     count_events(PORT_COMPLETION, line_x, start), line_x, completion[47:32]));
    end
    expect_fill_requests(where, line_x, start, 1, 1);
    fill = first_data(PORT_FILL, line_x, start);
    if (count_events(PORT_FILL, line_x, start) != 1 || fill[96]) begin
      fail($sformatf("%s: %0d fills for %h, the first %h, expected one with present = 0", where,
                     count_events(PORT_FILL, line_x, start), line_x, fill));
    end
    expect_delta(where, C_MISSES, 1, 1, misses);
    expect_delta(where, C_BANK_ERRORS, 2, 2, delta);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_COMPLETIONS, 3, 3, delta);
    $display("directed %s: X %h, MISSES +%0d, one fill request answered with present = 0: %s", where, line_x, misses,
             errors == errors_before ? "ok" : "failed");
  endtask

  // A fill answers only a request that has left. With spill_ready low, evicting opens use up the
  // bank's buffer entries, so the fill request of X's next miss cannot leave. A fill for X (one
  // requested before a core reset, say) that arrives then is unexpected and discarded; X's
  // queued fragment waits for the fill of its own request.
  task automatic directed_early_fill(logic [5:0] set_x, logic [5:0] set_y);
    string where;
    logic [31:0] x_lines [4];
    logic [31:0] y_lines [4];
    logic [31:0] x_extra;
    logic [31:0] line_x;
    logic [31:0] id;
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [31:0] spills_before;
    logic [31:0] spills_after;
    logic [1:0] resp;
    fill_entry_t entry;
    longint start;
    longint inject_at;
    int errors_before;
    int delta;

    where = "fill for a miss whose request has not left";
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    fill_latency_min = 8;
    fill_latency_max = 8;

    // X spilled by a fifth open into its set
    model_fill_set({set_x, 2'd0}, 64, x_lines);
    line_x = x_lines[0];
    x_extra = new_transfer({set_x, 2'd0}, 64, 64);
    if (case_peek(x_extra, none) != line_x) begin
      precondition_failed(where, "the fifth open does not evict the first line");
    end
    issue(x_extra);
    wait_queues();
    drain();
    if (!memory_line.exists(line_x)) begin
      precondition_failed(where, $sformatf("line %h not spilled", line_x));
    end
    all_lines.push_back(x_extra);
    for (int i = 1; i < 4; i++) begin
      all_lines.push_back(x_lines[i]);
    end

    // sixteen evicting opens into another full set with spill_ready low
    model_fill_set({set_y, 2'd0}, 16, y_lines);
    for (int i = 0; i < 4; i++) begin
      all_lines.push_back(y_lines[i]);
    end
    drain();
    spill_ready_mode = 0;
    reg_read(REG_SPILLS, spills_before, resp);
    for (int i = 0; i < 16; i++) begin
      id = new_transfer({set_y, 2'd0}, 16, 16);
      all_lines.push_back(id);
      issue(id);
      wait_queues();
      step(4);
    end
    step(QUIET_EDGES);
    reg_read(REG_SPILLS, spills_after, resp);
    if (spills_after - spills_before != 16) begin
      precondition_failed(where, $sformatf("%0d of 16 opens evicted with spill_ready low", spills_after - spills_before));
    end

    // the miss, then a fill for X before X's request could leave
    push_rsp(line_x, 32'd1);
    wait_queues();
    step(QUIET_EDGES);
    entry.data = {32'h0, 32'h0, 32'h0, line_x};
    entry.due = cycle;
    entry.held = 1'b0;
    entry.stale = 1'b0;
    entry.unexpected = 1'b1;
    fill_list.push_back(entry);
    inject_at = cycle;
    wait_event(PORT_FILL, line_x, inject_at, where, "the early fill");
    step(QUIET_EDGES);
    if (count_events(PORT_SPILL, line_x, start) != 1 || count_events(PORT_FILL_REQUEST, line_x, start) != 0) begin
      precondition_failed(where, $sformatf("fill request for %h left before the early fill", line_x));
    end
    spill_ready_mode = 1;
    wait_queues();
    drain();

    if (first_event(PORT_FILL_REQUEST, line_x, start) <= first_event(PORT_FILL, line_x, start)) begin
      precondition_failed(where, "the early fill came after the fill request");
    end
    foreach (all_lines[i]) begin
      if (memory_line.exists(all_lines[i])) begin
        spilled.push_back(all_lines[i]);
      end
    end
    all_lines.push_back(line_x);
    fill_latency_min = 4;
    fill_latency_max = 4;
    model_finish(all_lines, spilled);
    fill_latency_min = 8;
    fill_latency_max = 40;
    if (slot_state[int'(line_x[9:0])] != SLOT_RETIRE || slot_id[int'(line_x[9:0])] != line_x) begin
      fail($sformatf("%s: %h did not complete", where, line_x));
    end
    expect_fill_requests(where, line_x, start, 1, 1);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_BANK_ERRORS, 1, 1, delta);
    $display("directed %s: X %h, early fill at %0d, request at %0d, fill at %0d, BANK_ERRORS +%0d: %s", where, line_x,
             first_event(PORT_FILL, line_x, start), first_event(PORT_FILL_REQUEST, line_x, start),
             first_event(PORT_FILL, line_x, first_event(PORT_FILL_REQUEST, line_x, start)), delta,
             errors == errors_before ? "ok" : "failed");
  endtask

  // An open into a full set whose victim way the tag write register holds for the same set takes
  // the victim's tag from the register. C evicts the set's way 0 and leaves its tag in the
  // register, which lookups of other lines keep from draining. Two hits point the bits back at
  // C's way, and open D evicts C: the spill must name C, whose tag never reached the macro.
  task automatic directed_bypass(logic [5:0] set_s, logic [5:0] set_t);
    string where;
    logic [7:0] hash;
    logic [31:0] s_lines [4];
    logic [31:0] t_lines [3];
    logic [31:0] open_c;
    logic [31:0] open_d;
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims [$];
    logic [31:0] victim;
    longint start;
    longint c_at;
    longint d_at;
    int errors_before;
    int delta;
    int fires;

    hash = {set_s, 2'd0};
    where = $sformatf("open whose victim the tag write register holds, set %h", hash);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    for (int i = 0; i < 3; i++) begin
      t_lines[i] = new_transfer({6'(set_t + i), 2'd0}, 200, 200);
      issue(t_lines[i]);
      all_lines.push_back(t_lines[i]);
    end
    wait_queues();
    model_fill_set(hash, 64, s_lines);
    for (int i = 0; i < 4; i++) begin
      all_lines.push_back(s_lines[i]);
    end
    open_c = new_transfer(hash, 32, 32);
    open_d = new_transfer(hash, 32, 32);
    all_lines.push_back(open_c);
    all_lines.push_back(open_d);

    // lookups of three lines of other sets in turn read every tag macro in every slot
    rotation_start();
    for (int i = 0; i < 3; i++) begin
      rotation_add(t_lines[i], 60);
    end
    rotate(6);
    victim = case_install(open_c, none);
    victims.push_back({line_of(victim), victim});
    spilled.push_back(victim);
    issue(open_c);
    rotate_until_request(open_c, where, c_at);
    rotate(8);
    rotation_add(s_lines[1], 1);
    rotation_add(s_lines[3], 1);
    case_touch(case_way_of(s_lines[1]));
    case_touch(case_way_of(s_lines[3]));
    rotate(12);
    rotate_until_spills(hash, c_at, 1, c_at + SPILL_WAIT_EDGES);
    victim = case_install(open_d, none);
    if (victim != open_c) begin
      precondition_failed(where, $sformatf("D's victim is %h, not C %h", victim, open_c));
    end
    victims.push_back({line_of(victim), victim});
    spilled.push_back(victim);
    issue(open_d);
    rotate_until_request(open_d, where, d_at);
    rotate(10);
    rotation_on = 1'b0;
    wait_queues();
    drain();
    fires = stream_held(where, c_at - 4, d_at + 8);
    if (first_event(PORT_FRAGMENT, s_lines[3], c_at) < 0 || first_event(PORT_FRAGMENT, s_lines[3], c_at) > d_at - 8) begin
      precondition_failed(where, "the hits that point the bits at C's way came too late");
    end
    if (first_event(PORT_SPILL, victims[0][31:0], c_at) < 0 || first_event(PORT_SPILL, victims[0][31:0], c_at) > d_at) begin
      precondition_failed(where, "C's victim did not leave before D's request");
    end
    check_spills(where, hash, start, victims);
    release_fills();
    fill_latency_min = 4;
    fill_latency_max = 4;
    model_finish(all_lines, spilled);
    fill_latency_min = 8;
    fill_latency_max = 40;
    expect_delta(where, C_BANK_ERRORS, 0, 0, delta);
    expect_delta(where, C_SPILLS, 2, 2, delta);
    expect_delta(where, C_STALE, 0, 0, delta);
    $display("directed %s: C at %0d, D at %0d, %0d fragments between, spills%s: %s", where, c_at, d_at, fires,
             id_list(victims), errors == errors_before ? "ok" : "failed");
  endtask

  // A line with ready replays in the miss queue is locked against installs. G's replay waits in
  // the replay register for a completion entry (cpl_ready low), so F's ready entry, in queue
  // entry k, is the only thing that locks F's line. Opens into F's set then walk the bits round
  // to F's way, and the last one must take the other way of the pair.
  task automatic directed_locked_line(int k, logic [5:0] set_f, logic [5:0] set_g, logic [5:0] set_c);
    string where;
    logic [7:0] hash_f;
    logic [7:0] hash_g;
    logic [31:0] f_lines [4];
    logic [31:0] g_lines [4];
    logic [31:0] f_extra;
    logic [31:0] g_extra;
    logic [31:0] line_f;
    logic [31:0] line_g;
    logic [31:0] id;
    logic [31:0] none [$];
    logic [31:0] locked [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims_f [$];
    logic [95:0] victims_g [$];
    logic [31:0] victim;
    longint start;
    longint held_from;
    int errors_before;
    int delta;
    int turned;

    hash_f = {set_f, 2'd0};
    hash_g = {set_g, 2'd0};
    where = $sformatf("line locked by queue entry %0d alone, set %h", k, hash_f);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    fill_latency_min = 8;
    fill_latency_max = 8;

    // G spilled from its set, and the victim of its fill
    model_fill_set(hash_g, 64, g_lines);
    line_g = g_lines[0];
    g_extra = new_transfer(hash_g, 64, 64);
    victim = case_install(g_extra, none);
    victims_g.push_back({line_of(victim), victim});
    issue(g_extra);
    wait_queues();
    step(QUIET_EDGES);
    victim = case_peek(line_g, none);
    victims_g.push_back({line_of(victim), victim});

    // F spilled from its set
    model_fill_set(hash_f, 64, f_lines);
    line_f = f_lines[0];
    f_extra = new_transfer(hash_f, 64, 64);
    victim = case_install(f_extra, none);
    victims_f.push_back({line_of(victim), victim});
    issue(f_extra);
    wait_queues();
    drain();
    if (!memory_line.exists(line_f) || !memory_line.exists(line_g)) begin
      precondition_failed(where, $sformatf("%h and %h not both spilled", line_f, line_g));
    end
    for (int i = 0; i < 4; i++) begin
      all_lines.push_back(f_lines[i]);
      all_lines.push_back(g_lines[i]);
    end
    all_lines.push_back(f_extra);
    all_lines.push_back(g_extra);

    // misses into an empty queue: k of G, one of F in entry k, one more of G when k is 0
    fill_hold = 1'b1;
    for (int i = 0; i < k; i++) begin
      push_rsp(line_g, 32'd1);
      wait_queues();
      step(4);
    end
    push_rsp(line_f, 32'd1);
    wait_queues();
    step(4);
    if (k == 0) begin
      push_rsp(line_g, 32'd1);
      wait_queues();
      step(4);
    end
    while (!fill_requested.exists(line_f) || !fill_requested.exists(line_g)) begin
      if (cycle - start > 6000) begin
        precondition_failed(where, "no fill requests for F and G");
        break;
      end
      step();
    end

    // every completion entry of the bank held by cpl_ready low
    cpl_ready_mode = 0;
    for (int i = 0; i < CPL_CREDITS; i++) begin
      id = new_transfer({6'(set_c + i), 2'd0}, 1, 1);
      issue(id);
      wait_queues();
      step(2);
      push_rsp(id, 32'd1);
      wait_queues();
      step(4);
    end
    step(QUIET_EDGES);
    held_from = cycle;

    // G's fill, whose first replay then waits in the replay register, then F's fill
    release_fill_of(line_g);
    wait_event(PORT_FILL, line_g, start, where, "the fill");
    step(QUIET_EDGES);
    release_fill_of(line_f);
    wait_event(PORT_FILL, line_f, start, where, "the fill");
    step(QUIET_EDGES);
    victim = case_install(line_f, none);
    victims_f.push_back({line_of(victim), victim});
    if (case_way_of(line_f) < 2) begin
      precondition_failed(where, $sformatf("F %h went into way %0d, expected way 2 or 3", line_f, case_way_of(line_f)));
    end

    // opens into F's set until the bits point at F's way
    locked.push_back(line_f);
    turned = 0;
    for (int i = 0; i < 6 && turned == 0; i++) begin
      id = new_transfer(hash_f, 8, 8);
      all_lines.push_back(id);
      if (case_peek(id, none) == line_f) begin
        turned++;
      end
      victim = case_install(id, locked);
      victims_f.push_back({line_of(victim), victim});
      issue(id);
      wait_queues();
      step(QUIET_EDGES);
    end
    if (turned == 0) begin
      precondition_failed(where, "no open pointed at F's way");
    end
    if (count_events(PORT_COMPLETION, line_f, start) != 0 || first_event(PORT_FILL, line_f, start) < held_from) begin
      precondition_failed(where, "F completed, or its fill came before the completion entries were held");
    end

    cpl_ready_mode = 1;
    drain();
    foreach (all_lines[i]) begin
      if (memory_line.exists(all_lines[i])) begin
        spilled.push_back(all_lines[i]);
      end
    end
    release_fills();
    fill_latency_min = 4;
    fill_latency_max = 4;
    model_finish(all_lines, spilled);
    fill_latency_min = 8;
    fill_latency_max = 40;
    check_spills(where, hash_f, start, victims_f);
    check_spills(where, hash_g, start, victims_g);
    expect_fill_requests(where, line_f, start, 1, 1);
    expect_fill_requests(where, line_g, start, 1, 1);
    expect_delta(where, C_BANK_ERRORS, 0, 0, delta);
    expect_delta(where, C_STALE, 0, 0, delta);
    $display("directed %s: F %h in way %0d, G %h, spills in F's set%s: %s", where, line_f, case_way_of(line_f), line_g,
             id_list(victims_f), errors == errors_before ? "ok" : "failed");
  endtask

  // The same rule for a fill: F's fill installs into a full set whose victim way the tag write
  // register holds for C, so the victim's tag must come from the register.
  task automatic directed_bypass_fill(logic [5:0] set_s, logic [5:0] set_t);
    string where;
    logic [7:0] hash;
    logic [31:0] s_lines [4];
    logic [31:0] t_lines [3];
    logic [31:0] open_e;
    logic [31:0] open_c;
    logic [31:0] line_f;
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims [$];
    logic [31:0] victim;
    longint start;
    longint c_at;
    longint fill_at;
    int errors_before;
    int delta;
    int fires;

    hash = {set_s, 2'd0};
    where = $sformatf("fill whose victim the tag write register holds, set %h", hash);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    fill_latency_min = 8;
    fill_latency_max = 8;
    for (int i = 0; i < 3; i++) begin
      t_lines[i] = new_transfer({6'(set_t + i), 2'd0}, 200, 200);
      issue(t_lines[i]);
      all_lines.push_back(t_lines[i]);
    end
    wait_queues();

    // F spilled by a fifth open, and its miss waits for the held fill
    model_fill_set(hash, 64, s_lines);
    line_f = s_lines[0];
    open_e = new_transfer(hash, 64, 64);
    open_c = new_transfer(hash, 32, 32);
    for (int i = 0; i < 4; i++) begin
      all_lines.push_back(s_lines[i]);
    end
    all_lines.push_back(open_e);
    all_lines.push_back(open_c);
    victim = case_install(open_e, none);
    if (victim != line_f) begin
      precondition_failed(where, $sformatf("the fifth open evicts %h, not %h", victim, line_f));
    end
    victims.push_back({line_of(victim), victim});
    issue(open_e);
    wait_queues();
    step(QUIET_EDGES);
    fill_hold = 1'b1;
    push_rsp(line_f, 32'd1);
    wait_queues();
    while (!fill_requested.exists(line_f)) begin
      if (cycle - start > 4000) begin
        precondition_failed(where, $sformatf("no fill request for %h", line_f));
        break;
      end
      step();
    end
    step(QUIET_EDGES);

    // C evicts while lookups of other sets keep every tag macro busy, then two hits point the
    // bits back at C's way
    rotation_start();
    for (int i = 0; i < 3; i++) begin
      rotation_add(t_lines[i], 60);
    end
    rotate(6);
    victim = case_install(open_c, none);
    victims.push_back({line_of(victim), victim});
    issue(open_c);
    rotate_until_request(open_c, where, c_at);
    rotate(8);
    rotation_add(s_lines[3], 1);
    rotation_add(open_e, 1);
    case_touch(case_way_of(s_lines[3]));
    case_touch(case_way_of(open_e));
    rotate(12);
    victim = case_install(line_f, none);
    if (victim != open_c) begin
      precondition_failed(where, $sformatf("F's victim is %h, not C %h", victim, open_c));
    end
    victims.push_back({line_of(victim), victim});
    release_fill_of(line_f);
    while (first_event(PORT_FILL, line_f, start) < 0) begin
      if (cycle - c_at > 400) begin
        precondition_failed(where, $sformatf("fill of %h never accepted", line_f));
        break;
      end
      rotate(1);
    end
    fill_at = first_event(PORT_FILL, line_f, start);
    rotate(12);
    rotation_on = 1'b0;
    wait_queues();
    drain();
    fires = stream_held(where, c_at - 4, fill_at + 8);
    if (first_event(PORT_FRAGMENT, open_e, c_at) < 0 || first_event(PORT_FRAGMENT, open_e, c_at) > fill_at - 6) begin
      precondition_failed(where, "the hits that point the bits at C's way came too late");
    end
    check_spills(where, hash, start, victims);
    foreach (all_lines[i]) begin
      if (memory_line.exists(all_lines[i])) begin
        spilled.push_back(all_lines[i]);
      end
    end
    all_lines.push_back(line_f);
    release_fills();
    fill_latency_min = 4;
    fill_latency_max = 4;
    model_finish(all_lines, spilled);
    fill_latency_min = 8;
    fill_latency_max = 40;
    expect_delta(where, C_BANK_ERRORS, 0, 0, delta);
    expect_delta(where, C_SPILLS, 3, 3, delta);
    expect_delta(where, C_STALE, 0, 0, delta);
    $display("directed %s: C at %0d, fill of F %h at %0d, %0d fragments between, spills%s: %s", where, c_at, line_f, fill_at,
             fires, id_list(victims), errors == errors_before ? "ok" : "failed");
  endtask

  // A fill into a full set whose victim way the tag write register holds for another set leaves
  // its slot empty, and an open ready in that slot still waits for the fill. C's open leaves its
  // tag in the register for way 2 of set T (held) or way 0 (not held), F's fill evicts way 2 of
  // its set, and O's open evicts way 1 of a third set. The order of F's and O's victims on the
  // spill port must then be the same with and without the register on F's way, offset by offset.
  task automatic fill_bubble_run(int bank, logic [5:0] base, bit held, int offset, output longint delta, output int fill_first);
    string where;
    logic [7:0] hash_f;
    logic [7:0] hash_t;
    logic [7:0] hash_o;
    logic [31:0] stream_lines [3];
    logic [31:0] f_lines [4];
    logic [31:0] t_lines [4];
    logic [31:0] o_lines [4];
    logic [31:0] line_f;
    logic [31:0] open_e;
    logic [31:0] open_c;
    logic [31:0] open_o;
    logic [31:0] victim_f;
    logic [31:0] victim_t;
    logic [31:0] victim_o;
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims_f [$];
    logic [95:0] victims_t [$];
    logic [95:0] victims_o [$];
    logic [31:0] victim;
    longint start;
    longint c_at;
    longint fill_at;
    longint open_at;
    longint f_spill_at;
    longint o_spill_at;
    int way_f;
    int way_t;
    int way_o;
    int errors_before;
    int delta_count;
    int fires;

    hash_f = {base, 2'(bank)};
    hash_t = {6'(base + 1), 2'(bank)};
    hash_o = {6'(base + 2), 2'(bank)};
    where = $sformatf("fill and open at one slot, bank %0d, register %s F's victim way, offset %0d", bank,
                      held ? "on" : "off", offset);
    errors_before = errors;
    delta = 0;
    fill_first = -1;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    fill_latency_min = 8;
    fill_latency_max = 8;
    for (int i = 0; i < 3; i++) begin
      stream_lines[i] = new_transfer({6'(base + 3 + i), 2'(bank)}, 200, 200);
      issue(stream_lines[i]);
      all_lines.push_back(stream_lines[i]);
    end
    wait_queues();

    // F spilled by a fifth open, its miss waits for the held fill
    model_fill_set(hash_f, 64, f_lines);
    line_f = f_lines[0];
    open_e = new_transfer(hash_f, 64, 64);
    victim = case_install(open_e, none);
    if (victim != line_f) begin
      precondition_failed(where, $sformatf("the fifth open evicts %h, not %h", victim, line_f));
    end
    victims_f.push_back({line_of(victim), victim});
    victim_f = case_peek(line_f, none);
    way_f = case_way_of(victim_f);
    victims_f.push_back({line_of(victim_f), victim_f});
    issue(open_e);
    wait_queues();
    step(QUIET_EDGES);
    fill_hold = 1'b1;
    push_rsp(line_f, 32'd1);
    wait_queues();
    while (!fill_requested.exists(line_f)) begin
      if (cycle - start > 4000) begin
        precondition_failed(where, $sformatf("no fill request for %h", line_f));
        break;
      end
      step();
    end
    step(QUIET_EDGES);

    // a hit on way 0 of T points its bits at way 2
    model_fill_set(hash_t, 64, t_lines);
    if (held) begin
      push_rsp(t_lines[0], 32'd1);
      wait_queues();
      step(QUIET_EDGES);
      case_touch(case_way_of(t_lines[0]));
    end
    open_c = new_transfer(hash_t, 32, 32);
    victim_t = case_peek(open_c, none);
    way_t = case_way_of(victim_t);
    victims_t.push_back({line_of(victim_t), victim_t});

    // hits on ways 0 and 2 of O's set point its bits at way 1
    model_fill_set(hash_o, 64, o_lines);
    for (int i = 0; i < 4; i += 2) begin
      push_rsp(o_lines[i], 32'd1);
      wait_queues();
      step(QUIET_EDGES);
      case_touch(case_way_of(o_lines[i]));
    end
    open_o = new_transfer(hash_o, 32, 32);
    victim_o = case_peek(open_o, none);
    way_o = case_way_of(victim_o);
    victims_o.push_back({line_of(victim_o), victim_o});
    if ((way_t == way_f) != held || way_o == way_f || way_o == way_t) begin
      precondition_failed(where, $sformatf("victim ways %0d of F, %0d of C and %0d of O", way_f, way_t, way_o));
    end
    for (int i = 0; i < 4; i++) begin
      all_lines.push_back(f_lines[i]);
      all_lines.push_back(t_lines[i]);
      all_lines.push_back(o_lines[i]);
    end
    all_lines.push_back(open_e);
    all_lines.push_back(open_c);
    all_lines.push_back(open_o);

    // lookups of three lines of other sets in turn read every tag macro in every slot, so C's tag
    // stays in the register until F's fill
    rotation_start();
    for (int i = 0; i < 3; i++) begin
      rotation_add(stream_lines[i], 60);
    end
    rotate(6);
    issue(open_c);
    rotate_until_request(open_c, where, c_at);
    rotate(8);
    rotate_until_spills(hash_t, c_at, 1, c_at + SPILL_WAIT_EDGES);
    rotate(4);
    if (offset < 0) begin
      issue(open_o);
      rotate(-offset);
      release_fill_of(line_f);
    end else begin
      release_fill_of(line_f);
      rotate(offset);
      issue(open_o);
    end
    while (first_event(PORT_FILL, line_f, start) < 0 || !request_seen.exists(open_o)) begin
      if (cycle - c_at > 400) begin
        precondition_failed(where, $sformatf("fill of %h or request of %h never accepted", line_f, open_o));
        break;
      end
      rotate(1);
    end
    fill_at = first_event(PORT_FILL, line_f, start);
    open_at = request_seen.exists(open_o) ? request_seen[open_o] : -1;
    delta = open_at - fill_at;
    rotate(12);
    rotate_until_spills(hash_f, fill_at, 1, fill_at + SPILL_WAIT_EDGES);
    rotate_until_spills(hash_o, open_at, 1, open_at + SPILL_WAIT_EDGES);
    rotation_on = 1'b0;
    wait_queues();
    drain();

    // preconditions at the ports
    fires = stream_held(where, c_at - 4, (fill_at > open_at ? fill_at : open_at) + 8);
    if (first_event(PORT_SPILL, victim_t, c_at) < 0 || first_event(PORT_SPILL, victim_t, c_at) > fill_at) begin
      precondition_failed(where, "C's victim did not leave before F's fill");
    end
    f_spill_at = first_event(PORT_SPILL, victim_f, fill_at);
    o_spill_at = first_event(PORT_SPILL, victim_o, open_at);
    if (f_spill_at < 0 || o_spill_at < 0) begin
      precondition_failed(where, $sformatf("victims %h of F and %h of O not both spilled", victim_f, victim_o));
    end else begin
      fill_first = f_spill_at < o_spill_at ? 1 : 0;
    end

    check_spills(where, hash_f, start, victims_f);
    check_spills(where, hash_t, start, victims_t);
    check_spills(where, hash_o, start, victims_o);
    foreach (all_lines[i]) begin
      if (memory_line.exists(all_lines[i])) begin
        spilled.push_back(all_lines[i]);
      end
    end
    release_fills();
    fill_latency_min = 4;
    fill_latency_max = 4;
    model_finish(all_lines, spilled);
    fill_latency_min = 8;
    fill_latency_max = 40;
    expect_delta(where, C_BANK_ERRORS, 0, 0, delta_count);
    expect_delta(where, C_SPILLS, 4, 4, delta_count);
    expect_delta(where, C_STALE, 0, 0, delta_count);
    if (errors != errors_before) begin
      $display("directed %s: C at %0d, fill of F at %0d, O at %0d, %0d fragments, spills of F's victim at %0d and O's at %0d: failed",
               where, c_at, fill_at, open_at, fires, f_spill_at, o_spill_at);
    end
  endtask

  task automatic directed_fill_bubble(int bank, logic [5:0] base);
    string where;
    int order_off [longint];
    int order_on [longint];
    longint delta;
    int fill_first;
    int compared;
    bit open_first_seen;
    bit fill_first_seen;
    string text;

    where = $sformatf("fill and open at one slot, bank %0d", bank);
    for (int offset = -4; offset <= 3; offset++) begin
      for (int held = 0; held < 2; held++) begin
        fill_bubble_run(bank, base, 1'(held), offset, delta, fill_first);
        if (fill_first >= 0) begin
          if (held != 0) begin
            order_on[delta] = fill_first;
          end else begin
            order_off[delta] = fill_first;
          end
        end
      end
    end

    compared = 0;
    open_first_seen = 1'b0;
    fill_first_seen = 1'b0;
    text = "";
    for (longint d = -16; d <= 16; d++) begin
      if (!order_off.exists(d)) begin
        continue;
      end
      if (order_off[d] != 0) begin
        fill_first_seen = 1'b1;
      end else begin
        open_first_seen = 1'b1;
      end
      if (!order_on.exists(d)) begin
        continue;
      end
      compared++;
      text = {text, $sformatf(" %0d:%s", d, order_on[d] != 0 ? "F" : "O")};
      if (order_on[d] != order_off[d]) begin
        fail($sformatf("%s: with O's request %0d cycles after F's fill, %s's victim left first with the register on F's victim way and %s's without",
                       where, d, order_on[d] != 0 ? "F" : "O", order_off[d] != 0 ? "F" : "O"));
      end
    end
    if (!open_first_seen || !fill_first_seen || compared < 4) begin
      precondition_failed(where, $sformatf("the offsets do not span the slot where F and O meet (%0d compared,%s)", compared, text));
    end
    $display("directed %s: first victim by request offset%s", where, text);
  endtask

  task automatic test_directed();
    port_log_on = 1'b1;
    directed_kept_stale(0, 6'd40);
    directed_kept_stale(1, 6'd40);
    directed_early_fill(6'd44, 6'd45);
    directed_bypass(6'd48, 6'd49);
    directed_bypass_fill(6'd48, 6'd49);
    for (int k = 0; k < 4; k++) begin
      directed_locked_line(k, 6'(52 + k), 6'd60, 6'd32);
    end
    for (int bank = 0; bank < 4; bank++) begin
      directed_fill_bubble(bank, 6'd0);
    end
    directed_replacement(0, 2);
    directed_replacement(2, 2);
    port_log_on = 1'b0;
    check_counters("directed bank cases");
  endtask

  task automatic test_model();
    int offsets [8];
    int delays [3];
    int index;
    offsets = '{0, 1, 2, 3, 5, 8, 14, 70};
    delays = '{0, 2, 5};
    index = 0;
    port_log_on = 1'b1;
    foreach (offsets[i]) begin
      model_replay(index, offsets[i]);
      index++;
    end
    model_replay_stalled(index);
    index++;
    for (int gap = 0; gap < 4; gap++) begin
      for (int early = 1; early >= 0; early--) begin
        model_installs(index, gap, 1'(early));
        index++;
      end
    end
    foreach (delays[i]) begin
      for (int early = 1; early >= 0; early--) begin
        model_freed_way(index, delays[i], 1'(early));
        index++;
      end
    end
    port_log_on = 1'b0;
    check_counters("model cases");
    test_directed();
  endtask

  // transfer tracking: the slot state that a waiting fragment is checked against, and an ID issued
  // again while a fill of its earlier transfer is out

  localparam int STALL_NONE = 0;
  localparam int STALL_COMPLETIONS = 1;
  localparam int STALL_MISS_QUEUE = 2;
  localparam int HELD_EDGES = 400;

  function automatic string stall_name(int stall);
    case (stall)
      STALL_COMPLETIONS: return "bank held by waiting completions";
      STALL_MISS_QUEUE: return "bank held by a full miss queue";
      default: return "no stall";
    endcase
  endfunction

  // Bank 2 stops taking fragments, and filler fragments use up the request table's fragment
  // credits for the bank. Fragment F of transfer T is then taken offset edges before T's request
  // (after it when offset is negative), with ahead more fillers in front of it, and waits in the
  // request table. Four fragments of W in bank 0 follow F, so that the response port shows the wait.
  task automatic tracking_held(int stall, int offset, int ahead);
    string where;
    logic [31:0] fillers [$];
    logic [31:0] lines [4];
    logic [31:0] opener;
    logic [31:0] line_t;
    logic [31:0] line_w;
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] victims [$];
    logic [95:0] request;
    logic [63:0] expected;
    logic [127:0] completion;
    longint start;
    longint feed_at;
    longint fragment_at;
    longint request_at;
    longint own_at;
    int fragment_step;
    int request_step;
    int last_step;
    int w_taken;
    int completions;
    int errors_before;
    int delta;
    int slot;
    bit stale;

    stale = offset >= 0;
    if (offset == 0) begin
      where = "fragment at the edge of its request";
    end else if (offset == 1) begin
      where = "fragment 1 edge before its request";
    end else if (offset == -1) begin
      where = "fragment 1 edge after its request";
    end else if (stale) begin
      where = $sformatf("fragment %0d edges before its request", offset);
    end else begin
      where = $sformatf("fragment %0d edges after its request", -offset);
    end
    where = $sformatf("%s, %s, %0d ahead", where, stall_name(stall), ahead);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;

    line_t = new_transfer({6'd0, 2'd2}, 50, 2);
    line_w = new_transfer({6'd40, 2'd0}, 4, 4);
    issue(line_w);
    slot = int'(line_t[9:0]);
    request = planned_request[line_t];
    completions = 2;

    // what stops bank 2
    if (stall == STALL_COMPLETIONS) begin
      for (int i = 0; i < CPL_CREDITS + CMD_CREDITS + ahead; i++) begin
        fillers.push_back(new_transfer({6'(1 + i), 2'd2}, 3, 1));
        issue(fillers[i]);
      end
      completions += fillers.size();
      wait_queues();
      step(QUIET_EDGES);
      cpl_ready_mode = 0;
    end else if (stall == STALL_MISS_QUEUE) begin
      model_fill_set({6'd20, 2'd2}, 64, lines);
      opener = new_transfer({6'd20, 2'd2}, 64, 64);
      if (case_peek(opener, none) != lines[0]) begin
        precondition_failed(where, "the fifth open does not evict the first line");
      end
      issue(opener);
      wait_queues();
      drain();
      if (!memory_line.exists(lines[0])) begin
        precondition_failed(where, $sformatf("line %h not spilled", lines[0]));
      end
      for (int i = 0; i < MISS_DEPTH + CMD_CREDITS + ahead; i++) begin
        fillers.push_back(lines[0]);
      end
      for (int i = 1; i < 4; i++) begin
        all_lines.push_back(lines[i]);
      end
      all_lines.push_back(opener);
      victims.push_back(lines[0]);
      completions += 5;
      fill_hold = 1'b1;
    end
    wait_queues();
    step(QUIET_EDGES);

    // one fragment per edge: the fillers, then F and T's request at their offset, then W
    fragment_step = fillers.size() + (offset < 0 ? -offset : 0);
    request_step = fillers.size() + (offset > 0 ? offset : 0);
    last_step = fragment_step + 4 > request_step ? fragment_step + 4 : request_step;
    feed_at = cycle;
    for (int i = 0; i <= last_step; i++) begin
      if (i < fillers.size()) begin
        push_rsp(fillers[i], stall == STALL_COMPLETIONS ? 32'd3 : 32'd1);
      end
      if (i == fragment_step) begin
        push_rsp(line_t, 32'd50);
      end
      if (i == request_step) begin
        issue(line_t);
      end
      if (i > fragment_step && i <= fragment_step + 4) begin
        push_rsp(line_w, 32'd1);
      end
      rsp_with_request = i == fragment_step && i == request_step;
      step();
    end
    rsp_with_request = 1'b0;

    // the bank stays stopped, then lets go
    if (stall != STALL_NONE) begin
      while (cycle - feed_at < HELD_EDGES) begin
        step();
      end
      w_taken = count_events(PORT_FRAGMENT, line_w, start);
      if (w_taken == 4) begin
        precondition_failed(where, "every fragment behind F was taken, so F did not wait in the request table");
      end
      if (count_events(PORT_COMPLETION, line_t, start) != 0) begin
        precondition_failed(where, $sformatf("%h completed while bank 2 was stopped", line_t));
      end
    end
    if (stall == STALL_COMPLETIONS) begin
      cpl_ready_mode = 1;
    end else if (stall == STALL_MISS_QUEUE) begin
      release_fills();
    end
    wait_queues();
    drain();

    fragment_at = first_event(PORT_FRAGMENT, line_t, start);
    request_at = first_event(PORT_REQUEST, line_t, start);
    if (fragment_at < 0 || request_at < 0 || request_at - fragment_at != offset) begin
      precondition_failed(where, $sformatf("F taken at %0d and T's request at %0d, not %0d edges apart", fragment_at,
                                           request_at, offset));
    end

    // a stale F leaves T open with its 50 bytes, which its own fragment then brings
    own_at = -1;
    if (stale && count_events(PORT_COMPLETION, line_t, start) != 0) begin
      completion = first_data(PORT_COMPLETION, line_t, start);
      fail($sformatf("%s: %h completed with %h at %0d, before its own bytes were sent, so F taken at %0d was applied to the request of %0d",
                     where, line_t, completion[63:0], first_event(PORT_COMPLETION, line_t, start), fragment_at, request_at));
      // the block has let the slot go, and so does the scoreboard
      slot_state[slot] = SLOT_RETIRE;
      slot_cpl_cycle[slot] = first_event(PORT_COMPLETION, line_t, start);
      slot_planned[slot] = 1'b0;
    end else if (stale) begin
      if (slot_state[slot] != SLOT_OPEN || slot_id[slot] != line_t || slot_remaining[slot] != 50) begin
        fail($sformatf("%s: scoreboard holds %h with %0d bytes remaining, expected 50", where, line_t, slot_remaining[slot]));
      end
      own_at = cycle;
      push_rsp(line_t, 32'd50);
      wait_queues();
      drain();
    end
    if (stall == STALL_MISS_QUEUE) begin
      fill_latency_min = 4;
      fill_latency_max = 4;
      model_finish(all_lines, victims);
      fill_latency_min = 8;
      fill_latency_max = 40;
    end

    expected = {request[95:88], request[87:80], 16'd1, line_t};
    completion = first_data(PORT_COMPLETION, line_t, start);
    if (count_events(PORT_COMPLETION, line_t, start) != 1 || completion[63:0] != expected) begin
      fail($sformatf("%s: %0d completions for %h, the first %h, expected one with %h", where,
                     count_events(PORT_COMPLETION, line_t, start), line_t, completion[63:0], expected));
    end else if (first_event(PORT_COMPLETION, line_t, start) < own_at) begin
      fail($sformatf("%s: %h completed at %0d, before its own bytes were sent at %0d", where, line_t,
                     first_event(PORT_COMPLETION, line_t, start), own_at));
    end
    expect_delta(where, C_STALE, stale ? 1 : 0, stale ? 1 : 0, delta);
    expect_delta(where, C_BANK_ERRORS, 0, 0, delta);
    expect_delta(where, C_REQ_ERRORS, 0, 0, delta);
    expect_delta(where, C_COMPLETIONS, completions, completions, delta);
    if (stall == STALL_NONE) begin
      $display("tracking %s: T %h, F at %0d, request at %0d, completion at %0d: %s", where, line_t, fragment_at, request_at,
               first_event(PORT_COMPLETION, line_t, start), errors == errors_before ? "ok" : "failed");
    end else begin
      $display("tracking %s: T %h, F at %0d, request at %0d, %0d of 4 fragments behind F taken while held, completion at %0d: %s",
               where, line_t, fragment_at, request_at, w_taken, first_event(PORT_COMPLETION, line_t, start),
               errors == errors_before ? "ok" : "failed");
    end
  endtask

  // X completes while cpl_ready is low, and an excess fragment of X misses and sends a fill request
  // that the memory answers with present = 0 only after 900 cycles. X is issued again in the
  // meantime, and five opens into its set spill the new line before its own fragment misses. That
  // miss must send a fill request of its own and complete X from the returned line.
  task automatic tracking_reissue(logic [5:0] set_x);
    string where;
    logic [7:0] hash;
    logic [31:0] line_x;
    logic [31:0] others [5];
    logic [31:0] none [$];
    logic [31:0] all_lines [$];
    logic [31:0] spilled [$];
    logic [95:0] victims [$];
    logic [31:0] victim;
    logic [95:0] request;
    logic [63:0] new_line;
    logic [127:0] data;
    longint start;
    longint excess_at;
    longint old_request_at;
    longint old_fill_at;
    longint done_at;
    longint reissue_at;
    longint spill_at;
    longint new_request_at;
    longint new_fill_at;
    longint completion_at;
    int errors_before;
    int delta;
    int bank_errors;
    int slot;

    hash = {set_x, 2'd2};
    where = $sformatf("ID issued again while its excess fragment's fill is out, set %h", hash);
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;
    case_set_clear();

    line_x = new_transfer(hash, 10, 1);
    slot = int'(line_x[9:0]);
    issue(line_x);
    wait_queues();
    step(QUIET_EDGES);
    void'(case_install(line_x, none));

    // X completes and waits, then its excess fragment misses and gets a late fill
    cpl_ready_mode = 0;
    push_rsp(line_x, 32'd10);
    wait_queues();
    step(QUIET_EDGES);
    case_free(line_x);
    fill_latency_min = 900;
    fill_latency_max = 900;
    push_rsp(line_x, 32'd3);
    wait_queues();
    excess_at = cycle;
    wait_event(PORT_FILL_REQUEST, line_x, start, where, "the fill request of the excess fragment");
    fill_latency_min = 8;
    fill_latency_max = 40;
    while (cycle - excess_at < BEYOND_CHECK_EDGES) begin
      step();
    end
    cpl_ready_mode = 1;
    wait_event(PORT_COMPLETION, line_x, start, where, "the completion");
    done_at = first_event(PORT_COMPLETION, line_x, start);

    // the same ID again, 32 edges after its completion, and five more opens into its set
    while (cycle - done_at < 32) begin
      step();
    end
    request = {8'(rand32()), 8'(rand32()), 16'd1, 32'd7, line_x};
    planned_request[line_x] = request;
    slot_planned[slot] = 1'b1;
    plan_id[slot] = line_x;
    issue(line_x);
    wait_queues();
    void'(case_install(line_x, none));
    new_line = {request[95:88], request[87:80], 16'd1, 32'd7};
    step(QUIET_EDGES);
    for (int i = 0; i < 5; i++) begin
      others[i] = new_transfer(hash, 100, 1);
      victim = case_install(others[i], none);
      if (victim != 0) begin
        victims.push_back({line_of(victim), victim});
      end
      issue(others[i]);
      wait_queues();
      step(12);
    end

    // X's own fragment once its new line has left
    reissue_at = first_event(PORT_REQUEST, line_x, done_at);
    wait_event(PORT_SPILL, line_x, reissue_at, where, "the spill of the new line");
    push_rsp(line_x, 32'd7);
    wait_queues();
    while (slot_state[slot] != SLOT_RETIRE || slot_id[slot] != line_x || slot_cpl_cycle[slot] < reissue_at) begin
      if (cycle - reissue_at > 3000) begin
        fail($sformatf("%s: %h issued again at %0d never completed", where, line_x, reissue_at));
        // the block keeps the transfer open, and so does the scoreboard
        if (slot_state[slot] == SLOT_DONE) begin
          slot_state[slot] = SLOT_OPEN;
          done_waiting--;
        end
        slot_poisoned[slot] = 1'b1;
        break;
      end
      step();
    end
    new_request_at = first_event(PORT_FILL_REQUEST, line_x, reissue_at);
    if (new_request_at >= 0 && count_events(PORT_FILL, line_x, new_request_at) > 0) begin
      victim = case_install(line_x, none);
      if (victim != 0) begin
        victims.push_back({line_of(victim), victim});
      end
      case_free(line_x);
    end

    // the other lines, spilled ones last
    for (int i = 0; i < 5; i++) begin
      all_lines.push_back(others[i]);
    end
    foreach (victims[i]) begin
      if (victims[i][31:0] != line_x) begin
        spilled.push_back(victims[i][31:0]);
      end
    end
    model_finish(all_lines, spilled);

    // preconditions at the ports
    excess_at = first_event(PORT_FRAGMENT, line_x, first_event(PORT_FRAGMENT, line_x, start) + 1);
    old_request_at = first_event(PORT_FILL_REQUEST, line_x, start);
    old_fill_at = first_event(PORT_FILL, line_x, start);
    if (excess_at < 0 || excess_at >= done_at) begin
      precondition_failed(where, $sformatf("excess fragment at %0d, not before the completion at %0d", excess_at, done_at));
    end
    if (old_request_at < 0 || reissue_at < done_at + RETIRE_EDGES || old_fill_at <= reissue_at) begin
      precondition_failed(where, $sformatf("fill request at %0d and fill at %0d of the excess fragment, completion at %0d, ID issued again at %0d",
                                           old_request_at, old_fill_at, done_at, reissue_at));
    end

    // expectations
    data = first_data(PORT_FILL, line_x, start);
    if (data[96]) begin
      fail($sformatf("%s: the fill for the excess fragment's request came back with present = 1 (%h)", where, data));
    end
    spill_at = first_event(PORT_SPILL, line_x, reissue_at);
    data = first_data(PORT_SPILL, line_x, reissue_at);
    if (spill_at < 0 || data[95:32] != new_line) begin
      fail($sformatf("%s: new line of %h spilled at %0d as %h, expected %h", where, line_x, spill_at, data[95:32], new_line));
    end
    if (count_events(PORT_FILL_REQUEST, line_x, start) != 2 || new_request_at < 0 || new_request_at < spill_at) begin
      fail($sformatf("%s: %0d fill requests for %h, expected 2, the second after the spill at %0d (first after the new request at %0d)",
                     where, count_events(PORT_FILL_REQUEST, line_x, start), line_x, spill_at, new_request_at));
    end
    new_fill_at = new_request_at < 0 ? -1 : first_event(PORT_FILL, line_x, new_request_at);
    data = first_data(PORT_FILL, line_x, new_request_at < 0 ? cycle : new_request_at);
    if (new_fill_at < 0 || !data[96] || data[95:32] != new_line) begin
      fail($sformatf("%s: fill for the new transfer at %0d is %h, expected present = 1 with line %h", where, new_fill_at, data, new_line));
    end
    completion_at = first_event(PORT_COMPLETION, line_x, reissue_at);
    data = first_data(PORT_COMPLETION, line_x, reissue_at);
    if (count_events(PORT_COMPLETION, line_x, reissue_at) != 1 || data[63:0] != {request[95:88], request[87:80], 16'd0, line_x} ||
        completion_at < new_fill_at) begin
      fail($sformatf("%s: %0d completions for the new %h, the first %h at %0d, expected one with %h after the fill at %0d", where,
                     count_events(PORT_COMPLETION, line_x, reissue_at), line_x, data[63:0], completion_at,
                     {request[95:88], request[87:80], 16'd0, line_x}, new_fill_at));
    end
    check_spills(where, hash, start, victims);
    expect_delta(where, C_BANK_ERRORS, 1, 1, bank_errors);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_REQ_ERRORS, 0, 0, delta);
    expect_delta(where, C_COMPLETIONS, 7, 7, delta);
    $display("tracking %s: X %h, excess at %0d, fill request at %0d, completion at %0d, issued again at %0d, spilled at %0d, fill request at %0d, old fill at %0d, new fill at %0d, completion at %0d, BANK_ERRORS +%0d: %s",
             where, line_x, excess_at, old_request_at, done_at, reissue_at, spill_at, new_request_at, old_fill_at, new_fill_at,
             completion_at, bank_errors, errors == errors_before ? "ok" : "failed");
  endtask

  // X completes while cpl_ready is low, and Y0 to Y6 take bank 2's other completion credits, so G
  // and then X's excess fragment F wait in the bank's fragment buffer while X's slot is still
  // outstanding. One cpl_ready edge hands over X's completion, the credit that comes back goes to G,
  // and X is issued again while F still waits. F must be dropped as a bank error, and the new X must
  // complete from its own 7 bytes. Four fragments of W in bank 0 behind F show that F has left the
  // request table.
  task automatic tracking_excess(int excess, bit own_late);
    string where;
    logic [31:0] line_x;
    logic [31:0] line_g;
    logic [31:0] line_w;
    logic [31:0] lines_y [$];
    logic [31:0] held [COUNTERS];
    logic [95:0] request;
    logic [63:0] expected;
    logic [127:0] data;
    logic [1:0] resp;
    longint start;
    longint excess_at;
    longint done_at;
    longint reissue_at;
    longint own_at;
    longint fill_request_at;
    longint fill_at;
    longint completion_at;
    int fragments;
    int requests;
    int errors_before;
    int delta;
    int bank_errors;
    int slot;

    where = $sformatf("ID issued again while its %0d-byte excess fragment waits for a completion credit", excess);
    if (own_late) begin
      where = {where, ", own fragment after cpl_ready rises"};
    end else begin
      where = {where, ", own fragment before cpl_ready rises"};
    end
    errors_before = errors;
    model_snapshot();
    port_log.delete();
    request_seen.delete();
    start = cycle;

    // X, Y0 to Y6 and G in bank 2, each in its own set, and W in bank 0
    line_x = new_transfer({6'd50, 2'd2}, 10, 1);
    slot = int'(line_x[9:0]);
    issue(line_x);
    for (int i = 0; i < CPL_CREDITS - 1; i++) begin
      lines_y.push_back(new_transfer({6'(51 + i), 2'd2}, 3, 1));
      issue(lines_y[i]);
    end
    line_g = new_transfer({6'd58, 2'd2}, 3, 1);
    issue(line_g);
    line_w = new_transfer({6'd58, 2'd0}, 4, 4);
    issue(line_w);
    requests = CPL_CREDITS + 2;
    wait_queues();
    step(QUIET_EDGES);

    // X completes and waits at the port, then the Y transfers use up the credits
    cpl_ready_mode = 0;
    push_rsp(line_x, 32'd10);
    wait_queues();
    step(QUIET_EDGES);
    foreach (lines_y[i]) begin
      push_rsp(lines_y[i], 32'd3);
    end
    wait_queues();
    step(QUIET_EDGES);

    // G and F, then W's fragments
    push_rsp(line_g, 32'd3);
    push_rsp(line_x, 32'(excess));
    for (int i = 0; i < 4; i++) begin
      push_rsp(line_w, 32'd1);
    end
    fragments = CPL_CREDITS + 6;
    step(BEYOND_CHECK_EDGES + QUIET_EDGES);
    excess_at = first_event(PORT_FRAGMENT, line_x, first_event(PORT_FRAGMENT, line_x, start) + 1);
    if (excess_at < 0 || count_events(PORT_FRAGMENT, line_w, start) != 4) begin
      precondition_failed(where, $sformatf("F taken at %0d and %0d of W's 4 fragments behind it while completions waited",
                                           excess_at, count_events(PORT_FRAGMENT, line_w, start)));
    end
    if (!cpl_valid_s || cpl_data_s[31:0] != line_x) begin
      precondition_failed(where, $sformatf("cpl_data holds %h, not X's completion", cpl_data_s));
    end

    // one cpl_ready edge, then X again as soon as its slot is free
    cpl_ready_mode = 1;
    step();
    cpl_ready_mode = 0;
    step();
    done_at = first_event(PORT_COMPLETION, line_x, start);
    if (done_at < 0) begin
      precondition_failed(where, "X's completion was not handed over");
      done_at = cycle;
    end
    while (cycle - done_at < RETIRE_EDGES - 2) begin
      step();
    end
    request = {8'(rand32()), 8'(rand32()), 16'd1, 32'd7, line_x};
    planned_request[line_x] = request;
    slot_planned[slot] = 1'b1;
    plan_id[slot] = line_x;
    issue(line_x);
    wait_queues();
    reissue_at = first_event(PORT_REQUEST, line_x, done_at);
    step(QUIET_EDGES);

    // F has passed its slot check and still waits in the bank
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(8'(REG_REQUESTS + 4 * i), held[i], resp);
    end
    if (held[C_REQUESTS] - model_base[C_REQUESTS] != 32'(requests + 1) ||
        held[C_FRAGMENTS] - model_base[C_FRAGMENTS] != 32'(fragments) ||
        held[C_COMPLETIONS] - model_base[C_COMPLETIONS] != 1 || held[C_STALE] != model_base[C_STALE] ||
        held[C_BANK_ERRORS] != model_base[C_BANK_ERRORS] || count_events(PORT_COMPLETION, line_x, start) != 1) begin
      precondition_failed(where, $sformatf("with X issued again at %0d: REQUESTS +%0d, FRAGMENTS +%0d, COMPLETIONS +%0d, STALE_FRAGMENTS +%0d, BANK_ERRORS +%0d, expected +%0d, +%0d, +1, +0, +0",
                                           reissue_at, held[C_REQUESTS] - model_base[C_REQUESTS],
                                           held[C_FRAGMENTS] - model_base[C_FRAGMENTS],
                                           held[C_COMPLETIONS] - model_base[C_COMPLETIONS],
                                           held[C_STALE] - model_base[C_STALE],
                                           held[C_BANK_ERRORS] - model_base[C_BANK_ERRORS], requests + 1, fragments));
    end

    // X's own bytes, before or after cpl_ready rises
    own_at = -1;
    if (!own_late) begin
      own_at = cycle;
      push_rsp(line_x, 32'd7);
      wait_queues();
      step(QUIET_EDGES);
      cpl_ready_mode = 1;
    end else begin
      cpl_ready_mode = 1;
      while (count_events(PORT_FILL, line_x, reissue_at) == 0 && count_events(PORT_COMPLETION, line_x, reissue_at) == 0 &&
             cycle - reissue_at < 2000) begin
        step();
      end
      step(QUIET_EDGES);
      if (count_events(PORT_COMPLETION, line_x, reissue_at) != 0) begin
        data = first_data(PORT_COMPLETION, line_x, reissue_at);
        fail($sformatf("%s: the new %h completed with %h at %0d, before its own bytes were sent, so F taken at %0d was applied to the request of %0d",
                       where, line_x, data[63:0], first_event(PORT_COMPLETION, line_x, reissue_at), excess_at, reissue_at));
        // the block has let the slot go, and so does the scoreboard
        slot_state[slot] = SLOT_RETIRE;
        slot_cpl_cycle[slot] = first_event(PORT_COMPLETION, line_x, reissue_at);
        slot_planned[slot] = 1'b0;
      end else begin
        own_at = cycle;
        push_rsp(line_x, 32'd7);
        wait_queues();
      end
    end
    fragments += own_at < 0 ? 0 : 1;

    // the new X completes, or the block has lost it
    while (own_at >= 0 && (slot_state[slot] != SLOT_RETIRE || slot_cpl_cycle[slot] <= reissue_at)) begin
      if (cycle - own_at > 3000) begin
        fail($sformatf("%s: %h issued again at %0d never completed", where, line_x, reissue_at));
        // the block keeps the transfer open, and so does the scoreboard
        if (slot_state[slot] == SLOT_DONE) begin
          slot_state[slot] = SLOT_OPEN;
          done_waiting--;
        end
        slot_poisoned[slot] = 1'b1;
        break;
      end
      step();
    end
    drain();

    // F missed and was dropped by its fill, and then the new X completed from its own bytes
    fill_request_at = first_event(PORT_FILL_REQUEST, line_x, start);
    fill_at = first_event(PORT_FILL, line_x, start);
    data = first_data(PORT_FILL, line_x, start);
    if (count_events(PORT_FILL_REQUEST, line_x, start) != 1 || fill_request_at < reissue_at || fill_at < 0 || data[96]) begin
      fail($sformatf("%s: %0d fill requests for %h, the first at %0d, answered at %0d with present = %0b, expected one for F after the request at %0d, answered with present = 0",
                     where, count_events(PORT_FILL_REQUEST, line_x, start), line_x, fill_request_at, fill_at, data[96], reissue_at));
    end
    expected = {request[95:88], request[87:80], 16'd0, line_x};
    completion_at = first_event(PORT_COMPLETION, line_x, reissue_at);
    data = first_data(PORT_COMPLETION, line_x, reissue_at);
    if (count_events(PORT_COMPLETION, line_x, reissue_at) != 1 || data[63:0] != expected) begin
      fail($sformatf("%s: %0d completions for the new %h, the first %h, expected one with %h", where,
                     count_events(PORT_COMPLETION, line_x, reissue_at), line_x, data[63:0], expected));
    end else if (completion_at < own_at || completion_at < fill_at) begin
      fail($sformatf("%s: the new %h completed at %0d, before its own bytes at %0d or F's fill at %0d", where, line_x,
                     completion_at, own_at, fill_at));
    end
    if (count_events(PORT_COMPLETION, line_g, start) != 1 || count_events(PORT_COMPLETION, line_w, start) != 1) begin
      fail($sformatf("%s: %0d completions of G and %0d of W, expected one each", where,
                     count_events(PORT_COMPLETION, line_g, start), count_events(PORT_COMPLETION, line_w, start)));
    end
    expect_delta(where, C_REQUESTS, requests + 1, requests + 1, delta);
    expect_delta(where, C_FRAGMENTS, fragments, fragments, delta);
    expect_delta(where, C_BANK_ERRORS, 1, 1, bank_errors);
    expect_delta(where, C_STALE, 0, 0, delta);
    expect_delta(where, C_REQ_ERRORS, 0, 0, delta);
    expect_delta(where, C_MISSES, 1, 1, delta);
    expect_delta(where, C_FILLS, 1, 1, delta);
    expect_delta(where, C_COMPLETIONS, requests + 1, requests + 1, delta);
    $display("tracking %s: X %h, F at %0d, completion at %0d, issued again at %0d, F's fill request at %0d and fill at %0d, own fragment at %0d, completion at %0d, BANK_ERRORS +%0d: %s",
             where, line_x, excess_at, done_at, reissue_at, fill_request_at, fill_at, own_at, completion_at, bank_errors,
             errors == errors_before ? "ok" : "failed");
  endtask

  task automatic tracking_stale();
    int offsets [7];
    offsets = '{0, 1, 2, 3, 4, -1, -2};
    port_log_on = 1'b1;
    foreach (offsets[i]) begin
      tracking_held(STALL_COMPLETIONS, offsets[i], 0);
    end
    tracking_held(STALL_COMPLETIONS, 0, 1);
    foreach (offsets[i]) begin
      tracking_held(STALL_MISS_QUEUE, offsets[i], 0);
    end
    tracking_held(STALL_MISS_QUEUE, 0, 1);
    tracking_held(STALL_NONE, 0, 0);
    tracking_held(STALL_NONE, -1, 0);
    port_log_on = 1'b0;
  endtask

  // main sequence
  logic [31:0] power_up_id;
  int power_up_read;

  initial begin
    longint limit;
    errors = 0;
    cycle = 0;
    last_activity = 0;
    search_limit = 64;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_generation[slot] = 14'(rand32());
      slot_done_cycle[slot] = 0;
      slot_cpl_cycle[slot] = 0;
    end
    clear_core_model(1'b0);
    defaults();
    sb_on = 1'b0;
    latency_probe = 1'b0;
    latency_max = 0;
    poll_counters = 1'b0;
    traffic_requests = 1'b0;
    traffic_fragments = 1'b0;
    stream_mode = 0;
    stream_banks_in_turn = 1'b0;
    stream_bank_next = 0;
    window_left = 0;
    junk_in_reset = 1'b1;
    power_up_hold = 1'b1;
    rsp_with_request = 1'b0;
    same_edge_pairs = 0;
    last_pressure = 0;
    victims_checked = 0;
    fill_hold = 1'b0;
    fill_hold_keep = 1'b0;
    port_log_on = 1'b0;
    rotation_on = 1'b0;
    write_tickets = 0;
    read_tickets = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_start_cycle = 0;
    write_taken_cycle = 0;
    read_start_cycle = 0;
    read_taken_cycle = 0;
    req_fire_cycle = 0;
    rsp_fire_cycle = 0;
    fill_fire_cycle = 0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    ctrl_expected = 32'h3;
    ctrl_settled_cycle = NEVER;
    both_reset_start = 1'b0;
    both_reset_any_edge = 1'b0;
    core_reset_start = 1'b0;
    reg_reset_start = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    core_reset_length = 16;
    reg_reset_length = 4;
    for (int i = 0; i < COUNTERS; i++) begin
      poll_last[i] = 0;
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    cpl_ready = 1'b1;
    spill_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;

    // power-up with both resets, rst_n released first, and the reset run starting from random inputs
    if (test_name == "reset") begin
      random_inputs = 1'b1;
      checks_on = 1'b0;
      rst_n = 1'b1;
      axil_aresetn = 1'b1;
    end else begin
      random_inputs = 1'b0;
      checks_on = 1'b1;
      rst_n = 1'b0;
      axil_aresetn = 1'b0;
    end

    fork
      begin
        limit = 250000;
        void'($value$plusargs("watchdog=%d", limit));
        while (cycle < limit) begin
          @(posedge clk);
        end
        $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, limit);
        $finish;
      end
      counter_poller();
    join_none

    if (random_inputs) begin
      step(40);
      random_inputs = 1'b0;
      checks_on = 1'b1;
      both_reset_any_edge = 1'b1;
      both_resets_begin();
    end else begin
      step(2);
    end
    // the reset run offers its first accesses in the first cycle after power-up
    if (test_name == "reset") begin
      power_up_id = queue_first_access();
    end
    axi_read_start(REG_ID, power_up_read);
    both_resets_end();
    if (test_name != "reset") begin
      expect_read(power_up_read, BLOCK_ID, "ID after power-up");
      step(8);
    end

    case (test_name)
      "workload": test_workload();
      "missq": test_missq();
      "opens": test_opens();
      "reqfrag": test_reqfrag();
      "fillrace": test_fillrace();
      "collide": test_collide();
      "errors": test_errors();
      "reset": test_reset();
      "axil": test_axil();
      "random": test_random();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_traffic();

    step(20);
    errors = errors + reset_errors + axil_errors;
    $display("run %s seed %0d: %0d cycles, %0d victims checked against the replacement rule, %0d errors",
             test_name, seed, cycle, victims_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
