ECO 1: READ_WAIT_LIMIT as a setting, applied to a copy of rtl/ with patch -p1

--- a/rtl/voq_ahb.sv
+++ b/rtl/voq_ahb.sv
@@ -32,8 +32,8 @@
   } state_t;
 
   localparam logic [5:0] LAST_SETTING = 6'd7;
-  localparam logic [5:0] LAST_COUNTER = 6'd17;
   localparam logic [5:0] STATUS = 6'd1;
+  localparam logic [5:0] READ_WAIT = 6'd18;
 
   state_t state;
   logic held_bad;
@@ -45,6 +45,8 @@
   logic accept;
   logic [5:0] word;
   logic unmapped;
+  logic setting;
+  logic held_setting;
   logic read_only;
   logic bad;
   logic dispatch;
@@ -58,15 +60,17 @@
 
   // classify the address phase
   assign word = ahb_haddr[7:2];
-  assign unmapped = (ahb_haddr[1:0] != 2'b00) | (word > LAST_COUNTER);
-  assign read_only = (word == STATUS) | (word > LAST_SETTING);
+  assign unmapped = (ahb_haddr[1:0] != 2'b00) | (word > READ_WAIT);
+  assign setting = (word <= LAST_SETTING) | (word == READ_WAIT);
+  assign read_only = (word == STATUS) | ~setting;
   assign bad = unmapped | (ahb_hsize != 3'b010) | (ahb_hwrite & read_only);
 
   // act now, or once the view has reloaded
   assign dispatch = (accept & view_valid) | ((state == VIEW) & view_valid);
   assign take_bad = accept ? bad : held_bad;
   assign take_write = accept ? ahb_hwrite : held_write;
-  assign take_immediate = accept ? (word <= LAST_SETTING) : ({1'b0, reg_index} <= LAST_SETTING);
+  assign held_setting = ({1'b0, reg_index} <= LAST_SETTING) | ({1'b0, reg_index} == READ_WAIT);
+  assign take_immediate = accept ? setting : held_setting;
 
   // refuse an access that needs the core while its reset is seen
   assign refused = take_bad | (core_in_reset & (take_write | ~take_immediate));
--- a/rtl/voq_cfg_sync.sv
+++ b/rtl/voq_cfg_sync.sv
@@ -111,6 +111,7 @@
   always_comb begin
     case (fab_write_index)
       3'd0: field_old = {18'd0, fab_view.enable};
+      3'd1: field_old = {10'd0, fab_view.read_wait_limit};
       3'd2: field_old = fab_view.seed0;
       3'd3: field_old = fab_view.seed1;
       3'd4: field_old = {13'd0, fab_view.t_rc};
@@ -126,6 +127,7 @@
     view_written = fab_view;
     case (fab_write_index)
       3'd0: view_written.enable = fab_write_data[0];
+      3'd1: view_written.read_wait_limit = fab_write_data[8:0];
       3'd2: view_written.seed0 = fab_write_data;
       3'd3: view_written.seed1 = fab_write_data;
       3'd4: view_written.t_rc = fab_write_data[5:0];
@@ -141,6 +143,7 @@
     view_restored = fab_view;
     case (fab_write_index)
       3'd0: view_restored.enable = backup[0];
+      3'd1: view_restored.read_wait_limit = backup[8:0];
       3'd2: view_restored.seed0 = backup;
       3'd3: view_restored.seed1 = backup;
       3'd4: view_restored.t_rc = backup[5:0];
--- a/rtl/voq_issue.sv
+++ b/rtl/voq_issue.sv
@@ -27,6 +27,7 @@
   input  logic [NUM_BANKS-1:0] to_head,
   input  logic [NUM_BANKS-1:0] head_load,
   input  logic [RETRY_OCCUPANCY_W-1:0] retry_occupancy,
+  input  logic [READ_WAIT_W-1:0] read_wait_limit,
   output logic append,
   output logic [NUM_BANKS-1:0] head_issues,
   input  logic credit_ok,
@@ -171,16 +172,17 @@
   end
 
   // Hold ingress when deferred reads starve
+  // The hold compares at or above the limit, so that a limit lowered below the running count closes it at once.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_wait <= '0;
     end else if (cmd_valid && !cmd_write) begin
       read_wait <= '0;
-    end else if (retry_occupancy != '0 && read_wait < READ_WAIT_W'(READ_WAIT_LIMIT)) begin
+    end else if (retry_occupancy != '0 && read_wait < read_wait_limit) begin
       read_wait <= read_wait + 1'b1;
     end
   end
 
-  assign ingress_hold = read_wait == READ_WAIT_W'(READ_WAIT_LIMIT);
+  assign ingress_hold = read_wait >= read_wait_limit;
 
 endmodule
--- a/rtl/voq_pkg.sv
+++ b/rtl/voq_pkg.sv
@@ -38,7 +38,7 @@
 
   // Read-starvation guard
   localparam int READ_WAIT_W = 9;
-  localparam int READ_WAIT_LIMIT = 320;
+  localparam logic [READ_WAIT_W-1:0] READ_WAIT_MIN = 9'd1;
 
   // Configuration reset values
   localparam logic CFG_ENABLE_RESET = 1'b0;
@@ -48,9 +48,12 @@
   localparam logic [T_RFC_W-1:0] CFG_T_RFC_RESET = 8'd200;
   localparam logic [CREDIT_W-1:0] CFG_CTL_CREDITS_RESET = 6'd32;
   localparam logic [CREDIT_W-1:0] CFG_EGR_CREDITS_RESET = 6'd8;
+  localparam logic [READ_WAIT_W-1:0] CFG_READ_WAIT_LIMIT_RESET = 9'd320;
 
   // Configuration of the core
+  // READ_WAIT_LIMIT leads, so that the other fields keep their bit positions.
   typedef struct packed {
+    logic [READ_WAIT_W-1:0] read_wait_limit;
     logic enable;
     logic [18:0] seed0;
     logic [18:0] seed1;
@@ -61,6 +64,7 @@
   } voq_cfg_t;
 
   localparam voq_cfg_t CFG_RESET = '{
+    read_wait_limit: CFG_READ_WAIT_LIMIT_RESET,
     enable: CFG_ENABLE_RESET,
     seed0: CFG_SEED0_RESET,
     seed1: CFG_SEED1_RESET,
--- a/rtl/voq_regs.sv
+++ b/rtl/voq_regs.sv
@@ -27,9 +27,14 @@
 
   localparam logic [4:0] T_RC = 5'd4;
   localparam logic [4:0] FIRST_COUNTER = 5'd8;
+  localparam logic [4:0] READ_WAIT = 5'd18;
+
+  // STATUS takes no write, so its index carries READ_WAIT_LIMIT into the crossing.
+  localparam logic [2:0] READ_WAIT_SLOT = 3'd1;
 
   logic refused;
   logic low_t_rc;
+  logic low_limit;
 
   // serve reads from the view, status and the last snapshot
   always_comb begin
@@ -42,12 +47,14 @@
       5'd5: reg_rdata = {24'd0, view.t_rfc};
       5'd6: reg_rdata = {26'd0, view.ctl_credits};
       5'd7: reg_rdata = {26'd0, view.egr_credits};
+      5'd18: reg_rdata = {23'd0, view.read_wait_limit};
       default: reg_rdata = cnt_read_data;
     endcase
   end
 
-  // refuse a row cycle below its floor here
+  // refuse a row cycle or a read wait limit below its floor here
   assign low_t_rc = (reg_index == T_RC) & (cmd_wdata[5:0] < voq_pkg::T_RC_MIN);
+  assign low_limit = (reg_index == READ_WAIT) & (cmd_wdata[8:0] < voq_pkg::READ_WAIT_MIN);
 
   // hand settings and counter reads to the crossings
   always_ff @(posedge clk) begin
@@ -56,8 +63,8 @@
       cfg_write <= 1'b0;
       cnt_read <= 1'b0;
     end else begin
-      refused <= cmd_valid & cmd_write & low_t_rc;
-      if (cmd_valid & cmd_write & ~low_t_rc) begin
+      refused <= cmd_valid & cmd_write & (low_t_rc | low_limit);
+      if (cmd_valid & cmd_write & ~low_t_rc & ~low_limit) begin
         cfg_write <= 1'b1;
       end else if (cfg_write_done) begin
         cfg_write <= 1'b0;
@@ -70,7 +77,7 @@
     end
   end
 
-  assign cfg_write_index = reg_index[2:0];
+  assign cfg_write_index = (reg_index == READ_WAIT) ? READ_WAIT_SLOT : reg_index[2:0];
   assign cfg_write_data = cmd_wdata;
   assign cnt_read_index = 4'(reg_index - FIRST_COUNTER);
 
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -300,6 +300,7 @@
     .to_head(to_head),
     .head_load(head_load),
     .retry_occupancy(retry_occupancy),
+    .read_wait_limit(cfg.read_wait_limit),
     .append(append),
     .head_issues(head_issues),
     .credit_ok(credit_ok),
