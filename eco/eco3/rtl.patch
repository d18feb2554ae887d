ECO 3: the crossings learn of every core reset that meets a handshake, applied with patch -p1 to the copy that ECO 2's patches made

diff -ruN a/rtl/voq_cfg_sync.sv b/rtl/voq_cfg_sync.sv
--- a/rtl/voq_cfg_sync.sv
+++ b/rtl/voq_cfg_sync.sv
@@ -276,12 +276,16 @@
           end
         end
 
+        // A core reset that ends the load also refuses the write that waits behind it.
         RESULT: begin
           if (fetch) begin
             fab_view_valid <= 1'b1;
           end else if (by_write) begin
             fab_write_done <= 1'b1;
             fab_write_error <= aborted | refused_seen;
+          end else if (aborted & fab_write) begin
+            fab_write_done <= 1'b1;
+            fab_write_error <= 1'b1;
           end
           state <= SETTLE;
         end
@@ -305,8 +309,11 @@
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
