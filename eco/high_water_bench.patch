--- a/tb/rcc_tb.sv
+++ b/tb/rcc_tb.sv
@@ -12,6 +12,9 @@
   import rcc_pkg::id_hash;
   import rcc_pkg::CPL_CREDITS;
 
+  localparam logic [7:0] REG_HIGH_WATER = 8'h34;
+  localparam logic [7:0] REG_FIRST_UNMAPPED = 8'h38;
+
   localparam int SLOTS = 1024;
   localparam int COUNTERS = 9;
   localparam int CASE_WORDS = 4096;
@@ -419,6 +422,8 @@
   bit read_busy;
   longint write_start_cycle;
   longint write_taken_cycle;
+  longint read_start_cycle;
+  longint read_taken_cycle;
   int axil_idle_percent;
   int axil_ready_percent;
 
@@ -1560,6 +1565,7 @@
     if (ar_fire) begin
       ar_pending = 1'b0;
       axil_arvalid <= 1'b0;
+      read_taken_cycle = cycle;
     end
     if (r_fire) begin
       if (!read_busy || ar_pending) begin
@@ -1571,6 +1577,7 @@
     end
     if (!read_busy && read_queue.size() > 0 && !chance(axil_idle_percent)) begin
       read_busy = 1'b1;
+      read_start_cycle = cycle;
       ar_pending = 1'b1;
       axil_arvalid <= 1'b1;
       axil_araddr <= read_queue.pop_front();
@@ -1791,6 +1798,10 @@
     string names [COUNTERS];
     names = '{"REQUESTS", "FRAGMENTS", "COMPLETIONS", "STALE_FRAGMENTS", "MISSES", "SPILLS", "FILLS", "REQ_ERRORS", "BANK_ERRORS"};
     expect_reg(REG_STATUS, 32'(outstanding_slots()), {where, ": STATUS"});
+    reg_read(REG_HIGH_WATER, value, resp);
+    if (resp != 2'b00 || value < 32'(outstanding_slots()) || value > SLOTS) begin
+      fail($sformatf("%s: HIGH_WATER reads %0d (resp %0d) with %0d outstanding", where, value, resp, outstanding_slots()));
+    end
     if (miss_waiting.size() > 0) begin
       misses_exact = 1'b0;
     end
@@ -1832,6 +1843,20 @@
   // directed cases written by the reference model
   logic [191:0] case_words [CASE_WORDS];
 
+  // The cases are read from the tree that holds this file, because a patched copy of the
+  // bench must read the cases that its own model wrote.
+  function automatic string case_file(string name);
+    string here;
+    string tail;
+    here = `__FILE__;
+    tail = "tb/rcc_tb.sv";
+    if (here.len() < tail.len() || here.substr(here.len() - tail.len(), here.len() - 1) != tail) begin
+      fail($sformatf("bench source %s is not tb/rcc_tb.sv, so case %s cannot be found", here, name));
+      return "";
+    end
+    return {here.substr(0, here.len() - tail.len() - 1), "tests/cases/", name, ".hex"};
+  endfunction
+
   task automatic run_case(string path);
     logic [7:0] op;
     logic [23:0] a;
@@ -2372,7 +2397,7 @@
     logic [31:0] spills_after;
     logic [1:0] resp;
 
-    run_case("tests/cases/lines.hex");
+    run_case(case_file("lines"));
     check_counters("lines case");
 
     // opens into a full set while one of its lines streams, each open followed by its own fragment
@@ -2593,7 +2618,7 @@
   endtask
 
   task automatic test_collide();
-    run_case("tests/cases/collide.hex");
+    run_case(case_file("collide"));
     check_counters("collide case");
 
     // random X, Y, X streams on three lines of one bank, cpl_ready random
@@ -2621,7 +2646,7 @@
     logic [31:0] again;
     int slot;
 
-    run_case("tests/cases/errors.hex");
+    run_case(case_file("errors"));
     check_counters("errors case");
 
     // a request for a slot whose completion waits on cpl_ready is a duplicate
@@ -2801,7 +2826,7 @@
     logic [31:0] issued_count [COUNTERS];
     logic [31:0] answered_count [COUNTERS];
 
-    run_case("tests/cases/registers.hex");
+    run_case(case_file("registers"));
     check_counters("registers case");
 
     // a write and a read waiting together: the write goes first
@@ -2890,6 +2915,9 @@
     check_counters("after clear and traffic");
 
     clear_edge_sweep();
+    high_water_rise_fall();
+    high_water_full();
+    high_water_clear_sweep();
   endtask
 
   // one request, fragment or fill at a set offset from the clk edge of a clear's AW and W handshake
@@ -3015,6 +3043,274 @@
     check_counters("clear edge sweep");
   endtask
 
+  // HIGH_WATER
+
+  // a quiet clear leaves HIGH_WATER at the occupancy
+  task automatic clear_quietly();
+    logic [1:0] resp;
+    drain();
+    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
+    if (resp != 2'b00) begin
+      fail($sformatf("counter clear returned resp %0d", resp));
+    end
+  endtask
+
+  task automatic expect_occupancy(int outstanding, int peak, string where);
+    expect_reg(REG_STATUS, 32'(outstanding), {where, ": STATUS"});
+    expect_reg(REG_HIGH_WATER, 32'(peak), {where, ": HIGH_WATER"});
+  endtask
+
+  // transfers that stay open until their fragments are sent
+  task automatic open_transfers(int count, ref logic [31:0] ids [$]);
+    repeat (count) begin
+      ids.push_back(create_transfer(8'(rand32()), 64, 2, 0));
+    end
+    drain();
+  endtask
+
+  task automatic close_transfers(int count, ref logic [31:0] ids [$]);
+    repeat (count) begin
+      send_plan(int'(ids.pop_front() & 32'h3FF));
+    end
+    drain();
+  endtask
+
+  task automatic high_water_rise_fall();
+    logic [31:0] ids [$];
+    logic [31:0] data;
+    logic [1:0] resp;
+    int steps [6];
+    int peak;
+    steps = '{1, 2, 3, 5, 8, 13};
+
+    clear_quietly();
+    expect_occupancy(0, 0, "quiet clear");
+
+    // rising one step at a time
+    foreach (steps[i]) begin
+      open_transfers(steps[i] - ids.size(), ids);
+      expect_occupancy(steps[i], steps[i], $sformatf("%0d open", steps[i]));
+    end
+    peak = ids.size();
+
+    // writes are ignored and answer OKAY, the next address still answers SLVERR
+    for (int strobe = 1; strobe < 16; strobe++) begin
+      reg_write(REG_HIGH_WATER, 32'hFFFF_FFFF, 4'(strobe), resp);
+      if (resp != 2'b00) begin
+        fail($sformatf("write to HIGH_WATER with strobe %h returned resp %0d", strobe, resp));
+      end
+    end
+    expect_occupancy(peak, peak, "after writes to HIGH_WATER");
+    reg_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF, 4'hF, resp);
+    if (resp != 2'b10) begin
+      fail($sformatf("write to %h returned resp %0d, expected SLVERR", REG_FIRST_UNMAPPED, resp));
+    end
+    reg_read(REG_FIRST_UNMAPPED, data, resp);
+    if (resp != 2'b10 || data != 0) begin
+      fail($sformatf("read of %h returned %h resp %0d, expected 0 with SLVERR", REG_FIRST_UNMAPPED, data, resp));
+    end
+
+    // falling, then rising again below the peak
+    while (ids.size() > 4) begin
+      close_transfers(3, ids);
+      expect_occupancy(ids.size(), peak, $sformatf("down to %0d open", ids.size()));
+    end
+    open_transfers(5, ids);
+    expect_occupancy(ids.size(), peak, $sformatf("up again to %0d open", ids.size()));
+
+    // a clear with transfers open restarts from the occupancy
+    clear_quietly();
+    expect_occupancy(ids.size(), ids.size(), $sformatf("clear with %0d open", ids.size()));
+    open_transfers(2, ids);
+    peak = ids.size();
+    close_transfers(peak, ids);
+    expect_occupancy(0, peak, "all closed after the clear");
+    clear_quietly();
+    expect_occupancy(0, 0, "quiet clear after the rise and fall");
+    check_counters("high water rise and fall");
+  endtask
+
+  // every slot outstanding, one line in every way of every set so that nothing spills
+  task automatic high_water_full();
+    string where;
+    where = "every slot outstanding";
+    clear_quietly();
+    step(RETIRE_MARGIN + 1);
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      wait_slot(slot, where);
+      void'(plan_transfer(slot, 8'(slot), 16, 2, 0));
+      while (req_queue.size() > 2) begin
+        step();
+      end
+      if (slot == SLOTS - 2) begin
+        drain();
+        expect_occupancy(SLOTS - 1, SLOTS - 1, "one slot short of full");
+      end
+    end
+    drain();
+    expect_occupancy(SLOTS, SLOTS, where);
+    finish_traffic();
+    expect_occupancy(0, SLOTS, "every slot closed again");
+    clear_quietly();
+    expect_occupancy(0, 0, "quiet clear after every slot");
+    check_counters(where);
+  endtask
+
+  // a transfer with its last fragment held back, so that its completion ends a peak at a chosen edge
+  task automatic open_held_transfer(output logic [31:0] id);
+    id = create_transfer({6'(below(64)), 2'd1}, 64, 2, 0);
+    wait_queues();
+    push_planned_fragment(int'(id[9:0]));
+    drain();
+  endtask
+
+  // S(k) is what a STATUS read with its address taken at edge k returns. The read edges are
+  // clk_reg edges, so the last fragment is placed at both parities to find the edge at which
+  // S first leaves out the transfer.
+  task automatic status_drop_edges(string where, output int drop);
+    int lag;
+    int parity;
+    int ticket;
+    int outstanding;
+    logic [31:0] id;
+    logic [31:0] data;
+    logic [34:0] result;
+    logic [1:0] resp;
+    longint issue;
+    longint target;
+    bit started;
+    bit offered;
+    string reads;
+
+    reg_read(REG_STATUS, data, resp);
+    lag = int'(read_taken_cycle - read_start_cycle);
+    parity = int'(read_start_cycle % 2);
+    outstanding = outstanding_slots();
+    drop = -1;
+    reads = "";
+    for (int edges = 0; edges <= 2 * QUIET_EDGES; edges++) begin
+      open_held_transfer(id);
+      issue = cycle + 4 + edges;
+      if (int'(issue % 2) != parity) begin
+        issue++;
+      end
+      target = issue + lag - edges;
+      started = 1'b0;
+      offered = 1'b0;
+      while (!started || !offered) begin
+        if (cycle == issue - 1) begin
+          axi_read_start(REG_STATUS, ticket);
+          started = 1'b1;
+        end
+        if (cycle == target - 2) begin
+          push_planned_fragment(int'(id[9:0]));
+          offered = 1'b1;
+        end
+        step();
+      end
+      axi_read_wait(ticket, result);
+      drain();
+      if (read_start_cycle != issue || read_taken_cycle != issue + lag || rsp_fire_cycle != target) begin
+        precondition_failed(where, $sformatf("read address at %0d and fragment at %0d, planned %0d and %0d",
+                                             read_taken_cycle, rsp_fire_cycle, issue + lag, target));
+      end
+      reads = {reads, $sformatf(" %0d", result[31:0])};
+      if (result[34:32] != 3'b000 || (result[31:0] != outstanding && result[31:0] != outstanding + 1)) begin
+        fail($sformatf("%s: STATUS read %h (abandoned, resp, data) with %0d or %0d outstanding", where, result,
+                       outstanding, outstanding + 1));
+      end else if (result[31:0] == outstanding && drop < 0) begin
+        drop = edges;
+      end else if (result[31:0] == outstanding + 1 && drop >= 0) begin
+        fail($sformatf("%s: STATUS counts the transfer again %0d edges after its last fragment", where, edges));
+      end
+      if (drop >= 0 && edges >= drop + 2) begin
+        break;
+      end
+    end
+    if (drop < 0) begin
+      precondition_failed(where, $sformatf("STATUS still counts the transfer %0d edges after its last fragment", 2 * QUIET_EDGES));
+    end
+    $display("%s: STATUS after the last fragment by edge from 0 reads%s", where, reads);
+  endtask
+
+  // a peak whose last edge in S is placed from W-2 to W+3 around a clear written at clk_reg edge W
+  task automatic high_water_clear_sweep();
+    string where;
+    string reads;
+    logic [31:0] ids [$];
+    logic [31:0] id;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [2:0] write_result;
+    logic [1:0] resp;
+    int background;
+    int drop;
+    int lag;
+    int parity;
+    int write_ticket;
+    longint issue;
+    longint target;
+    bit written;
+    bit offered;
+
+    background = 2;
+    clear_quietly();
+    open_transfers(background, ids);
+    status_drop_edges("high water clear sweep", drop);
+    if (drop < 0) begin
+      return;
+    end
+    reg_write(REG_CTRL, 32'h103, 4'hF, resp);
+    lag = int'(write_taken_cycle - write_start_cycle);
+    parity = int'(write_start_cycle % 2);
+
+    reads = "";
+    for (int offset = -2; offset <= 3; offset++) begin
+      where = $sformatf("high water peak ending at W%s%0d", offset >= 0 ? "+" : "", offset);
+      open_held_transfer(id);
+      issue = cycle + 6 + drop;
+      if (int'(issue % 2) != parity) begin
+        issue++;
+      end
+      target = issue + lag + offset + 1 - drop;
+      written = 1'b0;
+      offered = 1'b0;
+      while (!written || !offered) begin
+        if (cycle == issue - 1) begin
+          axi_write_start(REG_CTRL, 32'h103, 4'hF, write_ticket);
+          written = 1'b1;
+        end
+        if (cycle == target - 2) begin
+          push_planned_fragment(int'(id[9:0]));
+          offered = 1'b1;
+        end
+        step();
+      end
+      axi_write_wait(write_ticket, write_result);
+      ctrl_settled_cycle = cycle + 8;
+      drain();
+      if (write_result != 3'b000 || write_start_cycle != issue || write_taken_cycle != issue + lag || rsp_fire_cycle != target) begin
+        precondition_failed(where, $sformatf("clear write result %0d at %0d and %0d, fragment at %0d, planned %0d, %0d and %0d",
+                                             write_result, write_start_cycle, write_taken_cycle, rsp_fire_cycle,
+                                             issue, issue + lag, target));
+      end
+
+      // the clear at W+2 wins over the update of that edge, so only S(W+3) on is kept
+      expected = 32'(offset >= 3 ? background + 1 : background);
+      reg_read(REG_HIGH_WATER, data, resp);
+      reads = {reads, $sformatf(" %0d", data)};
+      if (resp != 2'b00 || data != expected) begin
+        fail($sformatf("%s: HIGH_WATER reads %0d (resp %0d), expected %0d", where, data, resp, expected));
+      end
+      expect_reg(REG_STATUS, 32'(background), {where, ": STATUS"});
+    end
+    $display("high water clear sweep: S drops %0d edges after the last fragment, peak ending at W-2 to W+3 reads%s", drop, reads);
+
+    finish_traffic();
+    clear_quietly();
+    check_counters("high water clear sweep");
+  endtask
+
   task automatic test_random();
     hot_count = 8;
     for (int i = 0; i < hot_count; i++) begin
@@ -3188,6 +3484,68 @@
       end
     end
     check_counters("after the offset sweep");
+
+    high_water_resets();
+  endtask
+
+  // HIGH_WATER across each reset, read in the first clk_reg cycle after it
+  task automatic high_water_resets();
+    logic [31:0] ids [$];
+    logic [31:0] id;
+    logic [31:0] data;
+    logic [1:0] resp;
+    int high_ticket;
+    int status_ticket;
+
+    // axil_aresetn alone keeps the peak
+    clear_quietly();
+    open_transfers(6, ids);
+    close_transfers(2, ids);
+    expect_occupancy(4, 6, "before axil_aresetn");
+    register_reset_begin(4);
+    axi_read_start(REG_HIGH_WATER, high_ticket);
+    axi_read_start(REG_STATUS, status_ticket);
+    register_reset_end();
+    expect_read(high_ticket, 32'd6, "HIGH_WATER in the first clk_reg cycle after axil_aresetn");
+    expect_read(status_ticket, 32'd4, "STATUS after axil_aresetn");
+
+    // rst_n alone in mid-traffic, the held transfers included
+    traffic_requests = 1'b1;
+    traffic_fragments = 1'b1;
+    step(800);
+    reg_read(REG_HIGH_WATER, data, resp);
+    if (resp != 2'b00 || data < 6 || data > SLOTS) begin
+      fail($sformatf("HIGH_WATER reads %0d (resp %0d) in traffic after a peak of 6", data, resp));
+    end
+    traffic_requests = 1'b0;
+    traffic_fragments = 1'b0;
+    core_reset_begin(16);
+    ids.delete();
+    axi_read_start(REG_HIGH_WATER, high_ticket);
+    axi_read_start(REG_STATUS, status_ticket);
+    core_reset_end();
+    expect_read(high_ticket, 32'd0, "HIGH_WATER in the first clk_reg cycle after rst_n in traffic");
+    expect_read(status_ticket, 32'd0, "STATUS after rst_n in traffic");
+    id = create_transfer(8'(rand32()), 40, 2, 0);
+    send_plan(int'(id[9:0]));
+    drain();
+    expect_occupancy(0, 1, "one transfer after rst_n");
+    check_counters("high water after rst_n");
+
+    // both resets clear it, as at power-up
+    open_transfers(3, ids);
+    expect_occupancy(3, 3, "before both resets");
+    both_resets_begin();
+    ids.delete();
+    axi_read_start(REG_HIGH_WATER, high_ticket);
+    axi_read_start(REG_STATUS, status_ticket);
+    both_resets_end();
+    expect_read(high_ticket, 32'd0, "HIGH_WATER in the first clk_reg cycle after both resets");
+    expect_read(status_ticket, 32'd0, "STATUS after both resets");
+    open_transfers(2, ids);
+    close_transfers(2, ids);
+    expect_occupancy(0, 2, "two transfers after both resets");
+    check_counters("high water after both resets");
   endtask
 
   // model run: the counterexamples of the protocol models, replayed at the ports
@@ -5527,6 +5885,8 @@
     read_busy = 1'b0;
     write_start_cycle = 0;
     write_taken_cycle = 0;
+    read_start_cycle = 0;
+    read_taken_cycle = 0;
     req_fire_cycle = 0;
     rsp_fire_cycle = 0;
     fill_fire_cycle = 0;
