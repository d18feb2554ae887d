ECO 3: the crossings refuse what a short core reset meets, applied with patch -p1 to the copy that ECO 2's patches made

diff -ruN a/rtl/voq_cfg_sync.sv b/rtl/voq_cfg_sync.sv
--- a/rtl/voq_cfg_sync.sv
+++ b/rtl/voq_cfg_sync.sv
@@ -64,6 +64,7 @@
   voq_pkg::voq_cfg_t view_written;
   voq_pkg::voq_cfg_t view_restored;
   logic [18:0] field_old;
+  logic load_cut;
   logic refuse;
   logic copy_load;
   logic copy_enable;
@@ -107,6 +108,10 @@
   assign fab_core_loaded = loaded_sync;
   assign fab_core_idle = idle_sync;
 
+  // note a reload or load that a core reset cut off, or that a core reset followed before the fab domain closed it
+  // A setting write that waited behind it is refused, because the core reset met the write while it waited.
+  assign load_cut = aborted & ~by_write;
+
   // read the field that a write replaces
   always_comb begin
     case (fab_write_index)
@@ -163,7 +168,7 @@
         if (~fab_view_valid & ~armed_sync & ~running_sync) begin
           view_load = 1'b1;
         end else if (fab_view_valid & loaded_sync & fab_write & running_sync & armed_sync) begin
-          view_load = 1'b1;
+          view_load = ~load_cut;
           view_next = view_written;
         end
       end
@@ -223,6 +228,9 @@
         // After a fab reset, the core may still acknowledge the request that the reset dropped, so the acknowledge
         // must also have stayed low for the last four cycles before a new request can trust it.
         SETTLE: begin
+          if (~running_sync & ~by_write) begin
+            aborted <= 1'b1;
+          end
           if (~ack_sync & (~settle_long | (ack_history == 4'd0))) begin
             settle_long <= 1'b0;
             state <= IDLE;
@@ -230,6 +238,9 @@
         end
 
         IDLE: begin
+          if (~fab_write) begin
+            aborted <= 1'b0;
+          end
           if (~fab_view_valid) begin
             if (armed_sync) begin
               request <= 1'b1;
@@ -240,6 +251,11 @@
             end else if (~running_sync) begin
               fab_view_valid <= 1'b1;
             end
+          end else if (fab_write & (~running_sync | load_cut)) begin
+            fab_write_done <= 1'b1;
+            fab_write_error <= 1'b1;
+            aborted <= 1'b0;
+            state <= SETTLE;
           end else if (armed_sync & ~loaded_sync) begin
             request <= 1'b1;
             fetch <= 1'b0;
@@ -247,11 +263,7 @@
             seed_write <= 1'b0;
             state <= REQUEST;
           end else if (fab_write) begin
-            if (~running_sync) begin
-              fab_write_done <= 1'b1;
-              fab_write_error <= 1'b1;
-              state <= SETTLE;
-            end else if (armed_sync) begin
+            if (armed_sync) begin
               request <= 1'b1;
               backup <= field_old;
               fetch <= 1'b0;
@@ -265,7 +277,7 @@
         REQUEST: begin
           if (ack_sync) begin
             request <= 1'b0;
-            aborted <= 1'b0;
+            aborted <= ~running_sync & ~by_write;
             fetched_valid <= reply_valid;
             refused_seen <= refused;
             state <= RESULT;
@@ -283,6 +295,9 @@
             fab_write_done <= 1'b1;
             fab_write_error <= aborted | refused_seen;
           end
+          if (~running_sync & ~by_write) begin
+            aborted <= 1'b1;
+          end
           state <= SETTLE;
         end
 
@@ -305,8 +320,11 @@
     .q(request_sync)
   );
 
-  // decide a seed write against the live settings
-  assign refuse = ~core_fetch & core_seed & (copy.enable | ~idle_q);
+  // decide a seed write against the live settings, and refuse every write to a copy that a reset made invalid
+  // A write's request can reach the core after a core reset that the fab domain has not yet seen. Only a load, which
+  // the fab domain starts once it sees the copy invalid, may then fill the copy. The kind of request is held while the
+  // request is up, as the view is.
+  assign refuse = ~core_fetch & ((core_seed & (copy.enable | ~idle_q)) | (by_write & ~copy_valid));
   assign copy_load = busy & request_sync & ~core_fetch & ~refuse;
 
   // run the core side of the handshake
diff -ruN a/rtl/voq_cnt_sync.sv b/rtl/voq_cnt_sync.sv
--- a/rtl/voq_cnt_sync.sv
+++ b/rtl/voq_cnt_sync.sv
@@ -2,6 +2,7 @@
 module voq_cnt_sync (
   input  logic fab_clk,
   input  logic fab_rst_n,
+  input  logic fab_core_loaded,
   input  logic fab_read,
   input  logic [3:0] fab_read_index,
   output logic fab_read_done,
@@ -87,9 +88,12 @@
           end
         end
 
+        // Refuse the read while the core is in reset or has not loaded its configuration since. The loaded flag falls
+        // with every core reset and rises only after a load that starts once the reset is seen here, so a reset too
+        // short for the reset status to still show it is refused too, not answered with a snapshot from after it.
         IDLE: begin
           if (fab_read) begin
-            if (~running_sync) begin
+            if (~running_sync | ~fab_core_loaded) begin
               fab_read_done <= 1'b1;
               fab_read_error <= 1'b1;
               state <= SETTLE;
diff -ruN a/rtl/voq_slice.sv b/rtl/voq_slice.sv
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -517,6 +517,7 @@
   voq_cnt_sync u_cnt_sync (
     .fab_clk(fab_clk),
     .fab_rst_n(fab_reset_n),
+    .fab_core_loaded(fab_core_loaded),
     .fab_read(cnt_read),
     .fab_read_index(cnt_read_index),
     .fab_read_done(cnt_read_done),
