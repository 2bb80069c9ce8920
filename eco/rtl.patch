--- a/rtl/frs.sv
+++ b/rtl/frs.sv
@@ -269,6 +269,7 @@
   logic       ev_host_error;
   logic       ev_sector_filled;
   logic       ev_evict_dropped;
+  logic       ev_demand_accepted;
 
   // QUEUE AND TRACKING UNITS
   frs_sched #(
@@ -345,6 +346,7 @@
     .ev_read_issued(ev_read_issued),
     .ev_suspend(ev_suspend),
     .ev_cancel(ev_cancel),
+    .ev_demand_accepted(ev_demand_accepted),
     .queue_busy_next(queue_busy_next),
     .track_busy_next(track_busy_next)
   );
@@ -499,6 +501,7 @@
     .ev_host_error(ev_host_error),
     .ev_sector_filled(ev_sector_filled),
     .ev_evict_dropped(ev_evict_dropped),
+    .ev_demand_accepted(ev_demand_accepted),
     .busy_next(regs_busy_next),
     .config_load(config_load),
     .config_load_ctrl(config_load_ctrl),
--- a/rtl/frs_demand_enq.sv
+++ b/rtl/frs_demand_enq.sv
@@ -22,6 +22,7 @@
   output logic       demand_enq_accepted,
   output logic       mark_valid,
   output logic [4:0] mark_die,
+  output logic       accepted_event,       // an answer registered with the accepted flag set
 
   output logic       busy
 );
@@ -89,6 +90,8 @@
     end
   end
 
+  assign accepted_event = demand_enq_ack && demand_enq_accepted;
+
   assign busy = demand_enq_valid || (state != STATE_IDLE) || mark_valid;
 
 endmodule
--- a/rtl/frs_regs.sv
+++ b/rtl/frs_regs.sv
@@ -20,6 +20,7 @@
   input  logic        ev_host_error,
   input  logic        ev_sector_filled,
   input  logic        ev_evict_dropped,
+  input  logic        ev_demand_accepted,
   output logic        busy_next,                 // the counters need the block clock next cycle
 
   // CONFIGURATION COPY
@@ -38,7 +39,7 @@
   output logic [31:0] snapshot_value
 );
 
-  localparam int COUNTERS = 13;
+  localparam int COUNTERS = 14;
 
   // COUNTER INDICES
   localparam int HINTS_ACCEPTED = 0;
@@ -54,14 +55,16 @@
   localparam int HOST_HITS = 10;
   localparam int HOST_ERRORS = 11;
   localparam int SECTORS_FILLED = 12;
+  localparam int DEMANDS = 13;
 
   // EVENT REGISTER
   // Events are taken on the ungated clock, because a unit may signal one in a
   // cycle in which the block gate is still closed.
-  logic [19:0] events_next;
-  logic [19:0] events;
+  logic [20:0] events_next;
+  logic [20:0] events;
 
   assign events_next = {
+    ev_demand_accepted,
     ev_hint_accepted,
     ev_hint_merged,
     ev_hint_dropped_full,
@@ -105,6 +108,7 @@
     increment[HOST_HITS] = {4'd0, events[2]};
     increment[HOST_ERRORS] = {4'd0, events[1]};
     increment[SECTORS_FILLED] = {4'd0, events[0]};
+    increment[DEMANDS] = {4'd0, events[20]};
   end
 
   // COUNTERS
@@ -129,7 +133,7 @@
     end
   end
 
-  // Indices 13 to 15 never arrive, because the ring node answers unlisted addresses itself.
+  // Indices 14 and 15 never arrive, because the ring node answers unlisted addresses itself.
   always_comb begin
     snapshot_value = '0;
     for (int i = 0; i < COUNTERS; i++) begin
--- a/rtl/frs_ring_node.sv
+++ b/rtl/frs_ring_node.sv
@@ -32,7 +32,7 @@
   localparam logic [7:0] ADDRESS_PREFETCH_LIMIT = 8'h02;
   localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;
   localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
-  localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h1C;
+  localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h1D;
   localparam logic [31:0] BLOCK_ID = 32'h4652_5301;
   localparam logic [3:0] CTRL_RESET = 4'hF;
   localparam logic [4:0] PREFETCH_LIMIT_RESET = 5'd16;
--- a/rtl/frs_sched.sv
+++ b/rtl/frs_sched.sv
@@ -88,7 +88,8 @@
   output logic                             ev_hint_replaced,
   output logic                             ev_read_issued,
   output logic                             ev_suspend,
-  output logic                             ev_cancel
+  output logic                             ev_cancel,
+  output logic                             ev_demand_accepted
 );
 
   // HINT INTAKE
@@ -183,6 +184,7 @@
     .demand_enq_accepted(demand_enq_accepted),
     .mark_valid(mark_valid),
     .mark_die(mark_die),
+    .accepted_event(ev_demand_accepted),
     .busy(demand_busy)
   );
 
