ECO 2: RETRY_HIGH_WATER restarts at its own snapshot, applied with patch -p1 to the copy that ECO 1's patches made

diff -ruN a/rtl/voq_cnt_sync.sv b/rtl/voq_cnt_sync.sv
--- a/rtl/voq_cnt_sync.sv
+++ b/rtl/voq_cnt_sync.sv
@@ -10,7 +10,9 @@
   input  logic core_clk,
   input  logic core_rst_n,
   input  logic scan_en,
-  input  logic [9:0][31:0] counts
+  input  logic [9:0][31:0] counts,
+  output logic core_snapshot,
+  output logic [3:0] core_snapshot_index
 );
 
   typedef enum logic [1:0] {
@@ -190,4 +192,8 @@
     snapshot <= selected;
   end
 
+  // tell the counters which one is taken
+  assign core_snapshot = busy;
+  assign core_snapshot_index = select;
+
 endmodule
diff -ruN a/rtl/voq_counters.sv b/rtl/voq_counters.sv
--- a/rtl/voq_counters.sv
+++ b/rtl/voq_counters.sv
@@ -4,6 +4,8 @@
   input  logic rst_n,
   input  voq_pkg::voq_events_t events,
   input  logic [8:0] retry_occupancy,
+  input  logic snapshot,
+  input  logic [3:0] snapshot_index,
   output logic [9:0][31:0] counts
 );
 
@@ -27,6 +29,7 @@
   logic [9:0][2:0] increment;
   logic [9:0][3:0] low_sum;
   logic [9:0] carry;
+  logic mark_restart;
 
   // register the events
   always_ff @(posedge clk) begin
@@ -83,6 +86,11 @@
     end
   end
 
+  // restart the high-water mark at its own snapshot
+  // The snapshot takes the mark at this edge, so the mark loads the occupancy that the edge compares and no sample is
+  // lost or counted twice.
+  assign mark_restart = snapshot & (snapshot_index == 4'(RETRY_HIGH_WATER));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       counts <= '0;
@@ -94,8 +102,8 @@
         end
       end
 
-      // keep the largest occupancy
-      if (occupancy_q > counts[RETRY_HIGH_WATER][8:0]) begin
+      // keep the largest occupancy since the last snapshot
+      if (mark_restart | (occupancy_q > counts[RETRY_HIGH_WATER][8:0])) begin
         counts[RETRY_HIGH_WATER] <= {23'd0, occupancy_q};
       end
     end
diff -ruN a/rtl/voq_slice.sv b/rtl/voq_slice.sv
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -66,6 +66,8 @@
   logic core_idle;
   voq_pkg::voq_events_t events;
   logic [9:0][31:0] counts;
+  logic counter_snapshot;
+  logic [3:0] counter_snapshot_index;
 
   logic write_enqueue;
   logic [TRACK_W-1:0] write_enqueue_index;
@@ -485,6 +487,8 @@
     .rst_n(core_reset_n),
     .events(events),
     .retry_occupancy(retry_occupancy),
+    .snapshot(counter_snapshot),
+    .snapshot_index(counter_snapshot_index),
     .counts(counts)
   );
 
@@ -521,7 +525,9 @@
     .core_clk(core_clk),
     .core_rst_n(core_reset_n),
     .scan_en(scan_en),
-    .counts(counts)
+    .counts(counts),
+    .core_snapshot(counter_snapshot),
+    .core_snapshot_index(counter_snapshot_index)
   );
 
   // Serve the registers on AHB-Lite
