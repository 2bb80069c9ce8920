--- a/tb/frs_tb.sv
+++ b/tb/frs_tb.sv
@@ -1425,7 +1425,7 @@
     sent = ring_current.packet;
 
     // Latency: a counter read waits for the core, everything else passes in one ring cycle
-    if (!sent[47] && !sent[46] && sent[43:40] == NODE_ID && sent[39:32] >= 8'h10 && sent[39:32] <= 8'h1c) begin
+    if (!sent[47] && !sent[46] && sent[43:40] == NODE_ID && sent[39:32] >= 8'h10 && sent[39:32] <= REG_DEMANDS) begin
       if (packet[45:44] == RING_OK && !core_edge_near(ring_sent_time - RING_EDGE_NS, $realtime) ? ring_wait != RING_COUNTER
                                                                                               : ring_wait > RING_COUNTER) begin
         fail($sformatf("counter read %h answered after %0d ring cycles", sent, ring_wait));
@@ -1450,7 +1450,7 @@
       fail($sformatf("ring error response %h carries data", packet));
     end
     $display("TRACE %0d RING %0d %h %0d %h %0d", cycle, sent[46], sent[39:32], packet[45:44], packet[31:0], ring_sent_cycle);
-    if (!sent[46] && sent[39:32] >= 8'h10 && sent[39:32] <= 8'h1c) begin
+    if (!sent[46] && sent[39:32] >= 8'h10 && sent[39:32] <= REG_DEMANDS) begin
       counter_read_t read;
       read.address = sent[39:32];
       read.status = packet[45:44];
@@ -1802,7 +1802,7 @@
     merged_or_dropped = 0;
     ring_read(REG_HINTS_ACCEPTED, status, value);
     accepted = int'(value);
-    for (int address = 16; address <= 28; address++) begin
+    for (int address = 16; address <= 29; address++) begin
       ring_read(address[7:0], status, value);
       if (status != RING_OK) begin
         fail($sformatf("counter %h answered status %0d (%s)", address, status, context_name));
@@ -1994,7 +1994,7 @@
       fail("activity on the flash or fill ports in the idle run");
     end
     check_counters("idle");
-    for (int address = 16; address <= 28; address++) begin
+    for (int address = 16; address <= 29; address++) begin
       ring_expect(address[7:0], RING_OK, 32'h0);
     end
   endtask
@@ -3249,6 +3249,153 @@
     check_counters("victims");
   endtask
 
+  // DEMANDS
+  task automatic expect_demands(input int low, input int high, input string context_name);
+    logic [1:0] status;
+    logic [31:0] value;
+    ring_read(REG_DEMANDS, status, value);
+    if (status != RING_OK || int'(value) < low || int'(value) > high) begin
+      fail($sformatf("DEMANDS read status %0d value %0d, expected OK with %0d to %0d (%s)", status, value, low, high,
+                     context_name));
+    end
+    $display("INFO DEMANDS %0d (%s)", value, context_name);
+  endtask
+
+  // Misses for pages A and B of one idle die. A's read is long, so B's request waits and replays when it ends.
+  task automatic demands_two_pages(input int die, input logic [28:0] page, input int tag_a, input int tag_b, input int low,
+                                   input int high);
+    flash.force_array[die] = 300;
+    push_request_tag(make_sector_address(page, die[4:0], 2'd0), 3, tag_a);
+    push_request_tag(make_sector_address(page + 29'd1, die[4:0], 2'd1), 5, tag_b);
+    wait_responses(4000, "two pages");
+    drain(150, 4000, "two pages");
+    expect_demands(low, high, $sformatf("pages A and B, tags %0d and %0d", tag_a, tag_b));
+  endtask
+
+  task automatic test_demands();
+    logic [1:0] status;
+    logic [31:0] value;
+    int previous;
+    int answered_ok;
+    real released;
+    watchdog_cycles = 30000;
+    start_run();
+
+    // Register access
+    expect_demands(0, 0, "after power-up");
+    ring_access(1'b1, REG_DEMANDS, 32'h0000_0040, status, value);
+    if (status != RING_NO_REGISTER) fail($sformatf("write to DEMANDS answered status %0d", status));
+    ring_expect(8'h1e, RING_NO_REGISTER, 32'h0);
+    ring_access(1'b1, 8'h1e, 32'h0000_0040, status, value);
+    if (status != RING_NO_REGISTER) fail($sformatf("write to 0x1E answered status %0d", status));
+    expect_demands(0, 0, "after writes");
+
+    // Misses on six idle dies, die 0 twice in a row, one hit and one wait on a prefetch read
+    push_hint(6, 29'h6006, 2, 8, 2000);
+    wait_filled(make_sector_address(29'h6006, 5'd6, 2'd2), 2000, "buffered sector");
+    flash.force_array[7] = 400;
+    push_hint(7, 29'h6007, 3, 8, 2000);
+    wait_read_sent(7, 400, "prefetch read");
+    wait_cycles(20);
+    push_request(make_sector_address(29'h6000, 5'd0, 2'd0), 1);
+    push_request(make_sector_address(29'h6000, 5'd0, 2'd0), 2);
+    for (int die = 1; die < 6; die++) begin
+      push_request(make_sector_address(29'h6000 + die, die[4:0], die[1:0]), die);
+    end
+    push_request(make_sector_address(29'h6006, 5'd6, 2'd2), 6);
+    push_request(make_sector_address(29'h6007, 5'd7, 2'd3), 7);
+    wait_responses(4000, "misses on several dies");
+    drain(150, 4000, "misses on several dies");
+    expect_demands(7, 7, "misses on several dies");
+    ring_access(1'b1, REG_DEMANDS, 32'h0, status, value);
+    if (status != RING_NO_REGISTER) fail($sformatf("write to DEMANDS answered status %0d", status));
+    expect_demands(7, 7, "after a write of 0");
+
+    // Request behind an expiry CANCEL, then a replay that misses again
+    flash.force_array[12] = 2000;
+    previous = op_count[OP_CANCEL];
+    push_hint(12, 29'h6200, 1, 8, 1);
+    wait_read_sent(12, 400, "read to cancel");
+    wait_cycles(10);
+    flash.pop_hold[4] = 1'b1;
+    wait_op(OP_CANCEL, previous, 1000, "expiry cancel");
+    push_request(make_sector_address(29'h6200, 5'd12, 2'd1), 8);
+    wait_cycles(150);
+    expect_demands(8, 8, "request behind a CANCEL");
+    flash.pop_hold[4] = 1'b0;
+    wait_responses(4000, "request behind a CANCEL");
+    drain(150, 4000, "request behind a CANCEL");
+    expect_demands(9, 9, "cancelled read without the sector");
+
+    // Full die queue: a demand read in flight and five demand entries on die 13, so a sixth page is refused.
+    // Channel 5 is left without credits (a READ and a CANCEL of dies 5 and 21 wait in its held FIFO), so no
+    // READ of die 13 can leave while its waiters replay after the first read ends.
+    flash.force_array[13] = 1200;
+    push_request(make_sector_address(29'h6300, 5'd13, 2'd0), 0);
+    wait_read_sent(13, 400, "first read of the full die");
+    wait_cycles(10);
+    flash.pop_hold[5] = 1'b1;
+    previous = op_count[OP_CANCEL];
+    push_hint(5, 29'h6400, 0, 8, 1);
+    push_hint(21, 29'h6400, 0, 8, 1);
+    wait_op(OP_CANCEL, previous + 1, 600, "credits of channel 5");
+    wait_cycles(40);
+    if (op_count[OP_CANCEL] != previous + 2) begin
+      fail($sformatf("%0d CANCEL commands hold channel 5, expected 2", op_count[OP_CANCEL] - previous));
+    end
+    for (int page = 1; page < 6; page++) begin
+      push_request(make_sector_address(29'h6300 + page, 5'd13, 2'(page % 4)), page);
+    end
+    wait_cycles(60);
+    push_request(make_sector_address(29'h6306, 5'd13, 2'd2), 6);
+    wait_cycles(150);
+    expect_demands(15, 15, "miss refused by a full die queue");
+    wait_filled(make_sector_address(29'h6300, 5'd13, 2'd0), 2000, "first read of the full die");
+    wait_cycles(150);
+    expect_demands(21, 21, "waiters replayed after the first read");
+    flash.pop_hold[5] = 1'b0;
+    wait_responses(8000, "full die queue");
+    drain(150, 8000, "full die queue");
+
+    // Each later read of die 13 replays the waiters left, and the one whose read has just left may find it in
+    // flight instead of missing again.
+    expect_demands(31, 36, "full die queue drained");
+
+    // Core reset
+    core_rst_n = 1'b0;
+    wait_ring_cycles(8);
+    ring_expect(REG_DEMANDS, RING_CORE_IN_RESET, 32'h0);
+    ring_access(1'b1, REG_DEMANDS, 32'h1, status, value);
+    if (status != RING_NO_REGISTER) fail($sformatf("write to DEMANDS in core reset answered status %0d", status));
+    wait_ring_cycles(12);
+    core_rst_n = 1'b1;
+    released = $realtime;
+    answered_ok = 0;
+    for (int attempt = 0; attempt < 8 && answered_ok < 2; attempt++) begin
+      ring_read(REG_DEMANDS, status, value);
+      if (value != 0 || !(status == RING_OK || status == RING_CORE_IN_RESET && $realtime - released < 80.0)) begin
+        fail($sformatf("DEMANDS read %0d after a core reset answered status %0d value %0d", attempt, status, value));
+      end
+      answered_ok = (status == RING_OK) ? answered_ok + 1 : 0;
+    end
+    if (answered_ok < 2) begin
+      fail("DEMANDS reads after a core reset never answered OK");
+    end
+    wait_ports_open("after core reset");
+    push_request(make_sector_address(29'h6500, 5'd13, 2'd3), 9);
+    wait_responses(3000, "miss after core reset");
+    drain(150, 3000, "miss after core reset");
+    expect_demands(1, 1, "miss after core reset");
+
+    // Example of the register map, suspend_enable = 0. Replays go lowest tag first, so with B's tag lower B
+    // misses again before its READ leaves. With A's tag lower, B's replay may find its read in flight.
+    configure(4'hd, 5'd16);
+    demands_two_pages(9, 29'h6100, 20, 4, 4, 4);
+    demands_two_pages(10, 29'h6110, 4, 20, 6, 7);
+    configure(4'hf, 5'd16);
+    check_counters("demands");
+  endtask
+
   // DEMANDS BEHIND SUSPENDED AND REFUSED READS
   // Commands of one die seen while command_watch is set, as op and page
   function automatic string die_sequence(input int die);
@@ -3662,6 +3809,7 @@
       "errors": test_errors();
       "random": test_random();
       "victims": test_victims();
+      "demands": test_demands();
       "suspended_demands": test_suspended_demands();
       "refused_demands": test_refused_demands();
       default: fail($sformatf("unknown test %s", test_name));
--- a/tb/frs_tb_pkg.sv
+++ b/tb/frs_tb_pkg.sv
@@ -43,6 +43,7 @@
   localparam logic [7:0] REG_HOST_HITS = 8'h1A;
   localparam logic [7:0] REG_HOST_ERRORS = 8'h1B;
   localparam logic [7:0] REG_SECTORS_FILLED = 8'h1C;
+  localparam logic [7:0] REG_DEMANDS = 8'h1D;
   localparam logic [31:0] ID_VALUE = 32'h46525301;
   localparam logic [3:0] NODE_ID = 4'h1;
 
