ECO 1: testbench and reference model of READ_WAIT_LIMIT

diff -ruN a/tb/voq_ref_model.sv b/tb/voq_ref_model.sv
--- a/tb/voq_ref_model.sv
+++ b/tb/voq_ref_model.sv
@@ -32,6 +32,17 @@
   bit [18:0] seed1;
   int unsigned tracked_banks;
 
+  // Read wait limit, view and core copy
+  int unsigned limit_reset;
+  int unsigned limit_view;
+  int unsigned limit_core;
+  bit view_valid;
+  bit core_valid;
+
+  // Guard count, lowest and highest
+  int unsigned guard_least;
+  int unsigned guard_most;
+
   // Latest write of each index, and indices whose latest write was lost in a core reset
   logic [511:0] cells [bit [23:0]];
   bit unknown [bit [23:0]];
@@ -53,6 +64,68 @@
     for (int port = 0; port < 4; port++) begin
       next_slot[port] = 0;
     end
+    limit_reset = 320;
+    limit_view = limit_reset;
+    limit_core = limit_reset;
+    view_valid = 0;
+    core_valid = 0;
+    guard_least = 0;
+    guard_most = 0;
+  endfunction
+
+  // Take the limit's field
+  static function int unsigned limit_field(bit [31:0] data);
+    return int'(data[8:0]);
+  endfunction
+
+  // Take a completed write
+  function void take_limit(bit [31:0] data);
+    if (limit_field(data) != 0) begin
+      limit_view = limit_field(data);
+      limit_core = limit_field(data);
+    end
+  endfunction
+
+  // Follow a core reset and load
+  function void limit_core_reset();
+    core_valid = 0;
+    limit_core = limit_reset;
+    guard_clear();
+  endfunction
+
+  function void limit_load();
+    if (!view_valid) begin
+      limit_view = limit_reset;
+      view_valid = 1;
+    end
+    limit_core = limit_view;
+    core_valid = 1;
+  endfunction
+
+  // Count a cycle without a read
+  // The count stops at the limit, and a limit written below it keeps it where it is.
+  function void guard_step(int unsigned limit_low, int unsigned limit_high);
+    if (guard_least < limit_low) begin
+      guard_least++;
+    end
+    if (guard_most < limit_high) begin
+      guard_most++;
+    end
+  endfunction
+
+  function void guard_clear();
+    guard_least = 0;
+    guard_most = 0;
+  endfunction
+
+  // Follow a fab reset and reload
+  function void limit_fab_reset();
+    view_valid = 0;
+  endfunction
+
+  function void limit_fab_reload();
+    limit_view = core_valid ? limit_core : limit_reset;
+    view_valid = 1;
   endfunction
 
   // Map a cell to the channel
diff -ruN a/tb/voq_slice_tb.sv b/tb/voq_slice_tb.sv
--- a/tb/voq_slice_tb.sv
+++ b/tb/voq_slice_tb.sv
@@ -9,7 +9,7 @@
   localparam int TRACKED_BANKS = 32;
 `endif
 
-  localparam int READ_WAIT_LIMIT = 320;
+  localparam int READ_WAIT_LIMIT_RESET = 320;
   localparam int WATCHDOG_CYCLES = 150000;
   localparam int COUNTER_ABORT_EDGES = 8;
   localparam int T_RC_RESET = 16;
@@ -36,6 +36,7 @@
   localparam bit [7:0] RETRY_HIGH_WATER = 8'h3C;
   localparam bit [7:0] DROPPED_CREDITS = 8'h40;
   localparam bit [7:0] EXCESS_CREDITS = 8'h44;
+  localparam bit [7:0] READ_WAIT_LIMIT = 8'h48;
 
   // Design ports
   logic core_clk;
@@ -264,11 +265,26 @@
   int max_sent_serial;
   int last_read_edge;
   bit gap_check;
-  int gap_limit;
   int writes_while_waiting;
   int most_writes_while_waiting;
   bit guard_ready_before;
   int guard_checks;
+  int limit_other;
+  int limit_settle;
+  int limit_change_edge;
+  bit limit_written;
+  bit guard_waiting;
+  int closed_edge;
+  int writes_allowance;
+  int wait_limit_peak;
+  int most_gap;
+  int open_checks;
+  bit open_reported;
+  int lowered_edge;
+  int lowered_rise_edge;
+  int lowered_wait;
+  int raised_edge;
+  int raised_open_edge;
   int contested_checked;
   int count_writes;
   int count_reads;
@@ -384,14 +400,36 @@
     return cycle < load_settle && T_RFC_RESET > value ? T_RFC_RESET : value;
   endfunction
 
+  // Bound the limit in the core
+  // A write of it may still cross to the core, and until the load after a core reset the guard runs on 320.
+  function automatic int wait_limit_low();
+    int value;
+    value = cycle < limit_settle && limit_other < int'(model.limit_core) ? limit_other : int'(model.limit_core);
+    if (cycle < load_settle && int'(model.limit_view) < value) begin
+      value = int'(model.limit_view);
+    end
+    return cycle < load_settle && READ_WAIT_LIMIT_RESET < value ? READ_WAIT_LIMIT_RESET : value;
+  endfunction
+
+  function automatic int wait_limit_high();
+    int value;
+    value = cycle < limit_settle && limit_other > int'(model.limit_core) ? limit_other : int'(model.limit_core);
+    if (cycle < load_settle && int'(model.limit_view) > value) begin
+      value = int'(model.limit_view);
+    end
+    return cycle < load_settle && READ_WAIT_LIMIT_RESET > value ? READ_WAIT_LIMIT_RESET : value;
+  endfunction
+
   // Note that the core now runs on the configuration that the bench knows
   function automatic void settle_load();
     load_settle = cycle;
+    model.limit_load();
   endfunction
 
   // Reset every partner with core_rst_n
   function automatic void reset_partners();
     model.core_reset();
+    model.limit_core_reset();
 
     // Expect the reset values until the load, and the bench's values after it only if the fab view was kept
     load_settle = 32'h3FFF_FFFF;
@@ -652,6 +690,9 @@
       returns.push_back(pending_return);
       count_reads++;
       last_command_read = 1;
+      if (gap_check && edge_now - last_read_edge > most_gap) begin
+        most_gap = edge_now - last_read_edge;
+      end
       last_read_edge = edge_now;
       if (record_reads) begin
         read_banks.push_back(bank_index);
@@ -1030,58 +1071,140 @@
 
       judge_latency(edge_now);
 
+      // Follow the guard's count
+      // A read waits from its fourth edge, since it is deferred at its third.
+      guard_waiting = 0;
+      for (int port = 0; port < 4; port++) begin
+        for (int position = 0; position < model.port_size(port); position++) begin
+          if (!model.port_entry(port, position).sent && model.port_entry(port, position).taken <= edge_now - 4) begin
+            guard_waiting = 1;
+          end
+        end
+      end
+      if (ctl_cmd_valid === 1'b1 && ctl_cmd_write === 1'b0) begin
+        model.guard_clear();
+      end else if (guard_waiting) begin
+        model.guard_step(wait_limit_low(), wait_limit_high());
+      end
+
       // Count the throughput window and the starvation guard
       if (window_open) begin
         window_cycles++;
       end
       if (gap_check && model.unsent_reads() > 0) begin
         bit waiting;
-        waiting = 0;
-        for (int port = 0; port < 4; port++) begin
-          for (int position = 0; position < model.port_size(port); position++) begin
-            if (!model.port_entry(port, position).sent && model.port_entry(port, position).taken <= edge_now - 4) begin
-              waiting = 1;
-            end
-          end
-        end
-        if (waiting && edge_now - last_read_edge > gap_limit) begin
+        bit closed;
+        waiting = guard_waiting;
+
+        // Keep the released bound
+        if (!limit_written && waiting && edge_now - last_read_edge > READ_WAIT_LIMIT_RESET + 63 + 16) begin
           fail($sformatf("no read sent for %0d cycles while a read was deferred", edge_now - last_read_edge));
           last_read_edge = edge_now;
         end
 
+        // Bound the wait after the guard closes
+        // The guard is surely closed once the lowest count that the bench allows reaches the highest limit.
+        closed = model.guard_least >= wait_limit_high();
+        if (!closed || !waiting) begin
+          closed_edge = 0;
+        end else if (closed_edge == 0) begin
+          closed_edge = edge_now;
+        end
+        if (closed_edge > 0 && edge_now > closed_edge + t_rc_high() + 16) begin
+          fail($sformatf("no read sent for %0d cycles while a read was deferred, %0d after the guard closed %s",
+                         edge_now - last_read_edge, edge_now - closed_edge,
+                         $sformatf("(read wait limit %0d, T_RC %0d)", wait_limit_high(), t_rc_high())));
+          last_read_edge = edge_now;
+          closed_edge = 0;
+        end
+
         // Check that the guard holds ing_ready low once it has counted its limit, allowing a few edges for the deferral
         // and the registers
-        if (waiting && edge_now - last_read_edge > READ_WAIT_LIMIT + 8) begin
+        if (waiting && (closed_edge > 0 && edge_now > closed_edge + 8
+                        || !limit_written && edge_now - last_read_edge > READ_WAIT_LIMIT_RESET + 8)) begin
           guard_checks++;
           if (ing_ready === 1'b1 && guard_ready_before) begin
-            fail($sformatf("ing_ready high although no read was sent for %0d cycles while a read waited",
-                           edge_now - last_read_edge));
+            fail($sformatf("ing_ready high although no read was sent for %0d cycles while a read waited (read wait limit %0d)",
+                           edge_now - last_read_edge, wait_limit_high()));
           end
           guard_ready_before = ing_ready === 1'b1;
         end else begin
           guard_ready_before = 0;
         end
 
+        // Check ing_ready below the limit
+        // The slice clears its count at the read's issue decision, up to two edges before the bench sees the read, and
+        // ing_ready is a flop, so the check keeps four edges from the limit and three from the read. Two writes or fewer
+        // leave room in the write queue, and they drain once ing_ready falls.
+        if (ing_ready === 1'b1) begin
+          open_reported = 0;
+        end
+        if (edge_now - last_read_edge >= 3 && model.guard_most + 4 < wait_limit_low() && edge_now >= limit_change_edge + 4
+            && cfg_enable && core_high_age > ready_rise_cycles) begin
+          open_checks++;
+          if (ing_ready !== 1'b1 && model.writes.size() <= 2 && !open_reported) begin
+            open_reported = 1;
+            fail($sformatf("ing_ready low with %0d writes waiting at a count of at most %0d, below the read wait limit %0d",
+                           model.writes.size(), model.guard_most, wait_limit_low()));
+          end
+        end
+
         // Count the writes that pass a waiting read: the guard's limit, the write decided in the cycle of the deferral,
         // and the writes taken before ing_ready falls (four in the write queue, one in the port flops, one at the edge
-        // at which the registered ready falls)
+        // at which the registered ready falls), and as many again for each raise that opens the guard
+        if (wait_limit_high() > wait_limit_peak) begin
+          wait_limit_peak = wait_limit_high();
+        end
         if (waiting && ctl_cmd_valid && ctl_cmd_write) begin
           writes_while_waiting++;
           if (writes_while_waiting > most_writes_while_waiting) begin
             most_writes_while_waiting = writes_while_waiting;
           end
-          if (writes_while_waiting == READ_WAIT_LIMIT + 7 + 1) begin
-            fail($sformatf("%0d writes sent while a read waited", writes_while_waiting));
+          if (writes_while_waiting == wait_limit_peak + writes_allowance + 7 + 1) begin
+            fail($sformatf("%0d writes sent while a read waited (read wait limit %0d)", writes_while_waiting,
+                           wait_limit_peak));
           end
         end
         if (!waiting || (ctl_cmd_valid && !ctl_cmd_write)) begin
           writes_while_waiting = 0;
+          writes_allowance = 0;
+          wait_limit_peak = 0;
         end
       end else begin
         last_read_edge = edge_now;
         writes_while_waiting = 0;
+        writes_allowance = 0;
+        wait_limit_peak = 0;
+        closed_edge = 0;
         guard_ready_before = 0;
       end
+
+      // Judge a lowered and a raised limit
+      // ing_ready may rise one edge before the read reaches the port, because the count clears at the issue decision.
+      if (lowered_edge > 0) begin
+        if (ctl_cmd_valid === 1'b1 && ctl_cmd_write === 1'b0) begin
+          lowered_wait = edge_now - lowered_edge;
+          if (lowered_rise_edge > 0 && lowered_rise_edge < edge_now - 3) begin
+            fail($sformatf("ing_ready rose %0d cycles after a limit below the count was taken, %0d cycles before a read",
+                           lowered_rise_edge - lowered_edge, edge_now - lowered_rise_edge));
+          end
+          lowered_edge = 0;
+        end else if (edge_now - lowered_edge > t_rc_high() + 16) begin
+          fail($sformatf("no read sent within %0d cycles of a limit below the count (T_RC %0d + 16)", edge_now - lowered_edge,
+                         t_rc_high()));
+          lowered_wait = edge_now - lowered_edge;
+          lowered_edge = 0;
+        end else if (ing_ready === 1'b1 && lowered_rise_edge == 0) begin
+          lowered_rise_edge = edge_now;
+        end
+      end
+      if (raised_edge > 0) begin
+        if (ctl_cmd_valid === 1'b1 && ctl_cmd_write === 1'b0) begin
+          raised_edge = 0;
+        end else if (ing_ready === 1'b1 && raised_open_edge == 0) begin
+          raised_open_edge = edge_now;
+        end
+      end
       if (ing_valid && !ing_ready && model.writes.size() <= 2 && cfg_enable && core_high_age > ready_rise_cycles) begin
         guard_cycles++;
       end
@@ -1314,9 +1437,15 @@
       if (fab_low_age >= 3) begin
         fab_seen_reset = 1;
       end
+      if (fab_low_age == 1) begin
+        model.limit_fab_reset();
+      end
     end else begin
       fab_high_age++;
       fab_low_age = 0;
+      if (fab_high_age == 1) begin
+        model.limit_fab_reload();
+      end
     end
     if (fab_low_age > 0) begin
       ahb_phase = 0;
@@ -1484,6 +1613,14 @@
       HASH_SEED1: set_seeds(model.seed0, data[18:0]);
       T_RC: cfg_t_rc = int'(data[5:0]);
       T_RFC: cfg_t_rfc = int'(data[7:0]);
+      READ_WAIT_LIMIT: begin
+        if (writes_while_waiting > 0 && voq_ref_model::limit_field(data) > model.limit_core) begin
+          writes_allowance += 8;
+        end
+        model.take_limit(data);
+        limit_change_edge = cycle;
+        limit_written = 1;
+      end
       default: ;
     endcase
   endtask
@@ -1499,6 +1636,10 @@
       cfg_enable = cfg_enable && data[0];
       enable_edge = 32'h3FFF_FFFF;
     end
+    if (address == READ_WAIT_LIMIT) begin
+      limit_other = voq_ref_model::limit_field(data) == 0 ? int'(model.limit_core) : voq_ref_model::limit_field(data);
+      limit_settle = 32'h3FFF_FFFF;
+    end
     burst_addr[0] = address;
     burst_write[0] = 1;
     burst_size[0] = 3'd2;
@@ -1519,6 +1660,9 @@
     if (address == T_RC || address == T_RFC) begin
       timing_settle = cycle;
     end
+    if (address == READ_WAIT_LIMIT) begin
+      limit_settle = cycle;
+    end
   endtask
 
   task automatic reg_read(bit [7:0] address, output logic [31:0] data, input bit expect_error, input bit immediate = 0,
@@ -1731,6 +1875,7 @@
   task automatic test_workload();
     real gbps;
     real share;
+    logic [31:0] value;
     start_up();
 
     // Keep T_RC at NUM_BANKS / 2 or below, where the throughput target applies
@@ -1756,6 +1901,11 @@
     if (share < 45.0) begin
       fail($sformatf("reads are %0.1f%% of the commands, under 45%%", share));
     end
+
+    // Read the limit's reset value
+    progress("read READ_WAIT_LIMIT at its reset value, and the unmapped offset above it");
+    reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
+    reg_read(8'h4C, value, 1);
   endtask
 
   // Latency of isolated reads, same-edge pairs and unexpected return tags
@@ -2501,7 +2651,6 @@
     wait_cycles(100);
     auto_reads = 1;
     gap_check = 1;
-    gap_limit = READ_WAIT_LIMIT + 63 + 16;
     writes_while_waiting = 0;
     reads_before = count_reads;
     wait_cycles(2500);
@@ -2532,6 +2681,196 @@
     drain(4000);
     check_counters(0, 0);
     check_idle();
+
+    // Measure the bound at three limits
+    reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
+    reg_write(T_RC, 63, 0);
+    check_wait_limit(40, 2500);
+    check_wait_limit(1, 1000);
+    check_wait_limit(511, 3000);
+
+    // Write the limit mid-count
+    check_limit_lowered(480, 60);
+    check_limit_raised(100, 400);
+    check_counters(0, 0);
+    check_idle();
+  endtask
+
+  // Start write-heavy traffic at T_RC 63
+  // Writes of one queue keep every bank busy, so reads leave mainly when the guard stops the writes. The controller
+  // grants a credit in every cycle and sends no refresh window, as the starvation bound asks.
+  task automatic heavy_traffic_on();
+    ref_period = 0;
+    ctl_credit_delay = 1;
+    queue_count = 1;
+    queue_base = 5;
+    auto_writes = 1;
+    wait_cycles(100);
+    auto_reads = 1;
+    writes_while_waiting = 0;
+    gap_check = 1;
+  endtask
+
+  task automatic heavy_traffic_off();
+    gap_check = 0;
+    drain(4000);
+    queue_count = 64;
+    queue_base = 0;
+    ctl_credit_delay = 2;
+  endtask
+
+  // Say whether a read waited long
+  function automatic bit read_waited(int cycles);
+    return gap_check && model.unsent_reads() > 0 && cycle - last_read_edge >= cycles;
+  endfunction
+
+  // Report the guard of a phase
+  task automatic report_guard(string phase, int guard_before, int checks_before, int reads_before, int cycles_before);
+    int bound;
+    bound = int'(model.limit_core) + t_rc_high() + 16;
+    $display("%s: read wait limit %0d, %0d reads in %0d cycles, longest wait %0d cycles (bound %0d), %s", phase,
+             model.limit_core, count_reads - reads_before, cycle - cycles_before, most_gap, bound,
+             $sformatf("ing_ready held low by the guard for %0d cycles", guard_cycles - guard_before));
+    if (guard_cycles == guard_before) begin
+      fail($sformatf("%s: the read-starvation guard never held ing_ready low at read wait limit %0d", phase, model.limit_core));
+    end
+    if (guard_checks == checks_before) begin
+      fail($sformatf("%s: no read waited long enough to check ing_ready under read wait limit %0d", phase, model.limit_core));
+    end
+  endtask
+
+  // Measure the bound at one limit
+  task automatic check_wait_limit(int limit, int cycles);
+    int guard_before;
+    int checks_before;
+    int reads_before;
+    int cycles_before;
+    progress($sformatf("read wait limit %0d: write-heavy traffic at T_RC 63 for %0d cycles", limit, cycles));
+    reg_write(READ_WAIT_LIMIT, limit, 0);
+    reg_check(READ_WAIT_LIMIT, limit);
+    heavy_traffic_on();
+    most_gap = 0;
+    guard_before = guard_cycles;
+    checks_before = guard_checks;
+    reads_before = count_reads;
+    cycles_before = cycle;
+    wait_cycles(cycles);
+    report_guard($sformatf("read wait limit %0d", limit), guard_before, checks_before, reads_before, cycles_before);
+    $display("FIGURE read_wait_longest_at_limit_%0d %0d", limit, most_gap);
+    heavy_traffic_off();
+  endtask
+
+  // Lower the limit below the count
+  task automatic check_limit_lowered(int high, int low);
+    int checked;
+    int reads_before;
+    int waited;
+    progress($sformatf("lower the read wait limit from %0d to %0d while a read waits longer than %0d cycles", high, low, low));
+    reg_write(READ_WAIT_LIMIT, high, 0);
+    heavy_traffic_on();
+    checked = 0;
+    for (int attempt = 0; attempt < 6 && checked < 3; attempt++) begin
+      for (int wait_index = 0; wait_index < 3000 && !read_waited(low + 60); wait_index++) begin
+        @(posedge core_clk);
+      end
+      if (!read_waited(low + 60)) begin
+        continue;
+      end
+      waited = cycle - last_read_edge;
+      reads_before = count_reads;
+      reg_write(READ_WAIT_LIMIT, low, 0);
+
+      // Judge writes that no read overtook
+      if (count_reads != reads_before) begin
+        $display("a read left while the lowered limit crossed to the core, so this attempt is not judged");
+      end else begin
+        lowered_rise_edge = 0;
+        lowered_edge = cycle;
+        while (lowered_edge > 0) begin
+          @(posedge core_clk);
+        end
+        checked++;
+        $display("read wait limit lowered from %0d to %0d after %0d cycles of waiting: a read left %0d cycles after %s",
+                 high, low, waited, lowered_wait, $sformatf("the write ended (bound %0d)", t_rc_high() + 16));
+      end
+      reg_write(READ_WAIT_LIMIT, high, 0);
+    end
+    if (checked == 0) begin
+      fail($sformatf("no read waited above the lowered read wait limit %0d while the limit was written", low));
+    end
+    heavy_traffic_off();
+  endtask
+
+  // Raise the limit under the guard
+  // Every write goes to the bank of the waiting read, so the bank stays busy for T_RC after the guard stops the writes
+  // and the raised limit reaches the core before the read can leave.
+  task automatic check_limit_raised(int low, int high);
+    cell_t probe [$];
+    cell_t stream [$];
+    int checked;
+    int reads_before;
+    int waited;
+    int start_edge;
+    int end_edge;
+    progress($sformatf("raise the read wait limit from %0d to %0d while the guard holds ing_ready low", low, high));
+    ref_period = 0;
+    ctl_credit_delay = 1;
+    checked = 0;
+    for (int round = 0; round < 3; round++) begin
+      int bank;
+      bank = 3 + 9 * round;
+      reg_write(READ_WAIT_LIMIT, low, 0);
+      cells_in_bank(bank, 1, 40, probe);
+      cells_in_bank(bank, high + 150, 100, stream);
+      void'(push_write(probe[0].qid, probe[0].seq));
+      wait_writes_sent();
+      wait_cycles(70);
+
+      // Stream writes into the bank
+      gap_check = 1;
+      foreach (stream[index]) begin
+        void'(push_write(stream[index].qid, stream[index].seq));
+      end
+      wait_cycles(8);
+      push_read(probe[0].qid, probe[0].seq, 2'(round), -1, 0);
+      for (int wait_index = 0; wait_index < 1000 && !(read_waited(low + 10) && ing_ready === 1'b0 && model.writes.size() <= 2);
+           wait_index++) begin
+        @(posedge core_clk);
+      end
+      if (!(read_waited(low + 10) && ing_ready === 1'b0)) begin
+        fail($sformatf("the guard did not hold ing_ready low at read wait limit %0d with every write in bank %0d", low, bank));
+      end else begin
+        waited = cycle - last_read_edge;
+        start_edge = last_read_edge;
+        reads_before = count_reads;
+        reg_write(READ_WAIT_LIMIT, high, 0);
+        if (count_reads != reads_before) begin
+          fail($sformatf("a read left while the raised read wait limit crossed to the core, %0d cycles after the guard closed",
+                         cycle - last_read_edge - low));
+        end else begin
+          raised_open_edge = 0;
+          raised_edge = cycle;
+          end_edge = cycle;
+          while (raised_edge > 0 && cycle - last_read_edge < high + 200) begin
+            @(posedge core_clk);
+          end
+          checked++;
+          if (raised_open_edge == 0) begin
+            fail($sformatf("ing_ready stayed low after the read wait limit was raised from %0d to %0d at a count of about %0d",
+                           low, high, waited));
+          end else begin
+            $display("read wait limit raised from %0d to %0d after %0d cycles of waiting: ing_ready rose %0d cycles after %s",
+                     low, high, waited, raised_open_edge - end_edge, $sformatf("the write ended, and the read left %0d %s",
+                     last_read_edge - start_edge, "cycles after it began to wait"));
+          end
+          raised_edge = 0;
+        end
+      end
+      wait_writes_sent();
+      gap_check = 0;
+      drain(3000);
+    end
+    ctl_credit_delay = 2;
   endtask
 
   // Core reset alone in mid-traffic with a full egress receiver
@@ -2645,6 +2984,178 @@
     // Reset the core in mid-traffic while a counter read waits for the core's answer
     progress("reset the core in mid-traffic while a counter read waits for the core's answer");
     check_read_at_reset();
+
+    // Check the limit across core resets
+    check_limit_core_reset();
+  endtask
+
+  // Write the limit right after a core reset
+  // The write ends with ERROR without wait states while STATUS still shows the reset, else with OKAY after the load.
+  task automatic write_limit_after_reset(logic [31:0] data);
+    int previous;
+    previous = int'(model.limit_view);
+    limit_other = voq_ref_model::limit_field(data);
+    limit_settle = 32'h3FFF_FFFF;
+    burst_addr[0] = READ_WAIT_LIMIT;
+    burst_write[0] = 1;
+    burst_size[0] = 3'd2;
+    burst_wdata[0] = data;
+    ahb_burst(1, 1);
+    if (burst_error[0] ? burst_waits[0] != 0 : burst_waits[0] > 16) begin
+      fail($sformatf("READ_WAIT_LIMIT write in the first cycle after the core reset: %s after %0d wait states",
+                     burst_error[0] ? "ERROR" : "OKAY", burst_waits[0]));
+    end
+    if (!burst_error[0]) begin
+      note_write(READ_WAIT_LIMIT, data);
+    end
+    limit_settle = cycle;
+    $display("READ_WAIT_LIMIT write of %0d in the first cycle after the core reset: %s after %0d wait states, %0d held before",
+             voq_ref_model::limit_field(data), burst_error[0] ? "ERROR" : "OKAY", burst_waits[0], previous);
+  endtask
+
+  // Run guarded write-heavy traffic
+  task automatic guarded_traffic(string phase, int cycles);
+    int guard_before;
+    int checks_before;
+    int reads_before;
+    int cycles_before;
+    heavy_traffic_on();
+    most_gap = 0;
+    guard_before = guard_cycles;
+    checks_before = guard_checks;
+    reads_before = count_reads;
+    cycles_before = cycle;
+    wait_cycles(cycles);
+    report_guard(phase, guard_before, checks_before, reads_before, cycles_before);
+  endtask
+
+  // Core reset alone with the limit programmed
+  task automatic check_limit_core_reset();
+    logic [31:0] value;
+    int edges;
+    bit waiting;
+    real jitter;
+    progress("program READ_WAIT_LIMIT to 60 and run write-heavy traffic at T_RC 63");
+    reg_write(T_RC, 63, 0);
+    reg_write(READ_WAIT_LIMIT, 60, 0);
+    reg_check(READ_WAIT_LIMIT, 60);
+    ctl_buffers = 48;
+    guarded_traffic("before the core reset", 1200);
+
+    // Reset the core mid-traffic
+    progress("reset the core in mid-traffic: a READ_WAIT_LIMIT write is refused without wait states and the view keeps 60");
+    gap_check = 0;
+    expect_live = 0;
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b0;
+    wait_cycles(30);
+    reg_check(STATUS, 32'h2, 32'h6);
+    reg_write(READ_WAIT_LIMIT, 200, 1, 0, 0);
+    reg_read(READ_WAIT_LIMIT, value, 0, 0, 0);
+    if (value !== 32'd60) begin
+      fail($sformatf("READ_WAIT_LIMIT reads %0d during the core reset, 60 expected", value));
+    end
+
+    // Write in the first cycle after
+    progress("release the core reset and write READ_WAIT_LIMIT in the first cycle after it");
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b1;
+    live_from = cycle + ready_rise_cycles;
+    expect_live = 1;
+    wait_cycles(4);
+    write_limit_after_reset(90);
+    wait_for_load("after the core reset under write-heavy traffic", 1);
+    reg_check(READ_WAIT_LIMIT, model.limit_view);
+    wait_cycles(ready_rise_cycles + 10);
+    guarded_traffic("after the core reset", 1200);
+    heavy_traffic_off();
+
+    // Write behind the configuration load
+    // Release core_rst_n at the core_clk edge that lets the core leave reset before fab_clk edge 1, so the slave takes
+    // the write at edge 3 and the crossing starts the load at edge 4, ahead of the write, as in the abort bounds above.
+    progress("write READ_WAIT_LIMIT while the core loads its configuration: the write waits for the load and is taken");
+    begin
+      real core_edge;
+      real core_period;
+      real start;
+      expect_live = 0;
+      @(posedge core_clk);
+      #0.3;
+      core_rst_n = 1'b0;
+      wait_cycles(12);
+      @(posedge core_clk);
+      core_edge = $realtime;
+      @(posedge core_clk);
+      core_period = $realtime - core_edge;
+      @(posedge fab_clk);
+      start = $realtime;
+      @(posedge core_clk);
+      while ($realtime + 3.0 * core_period < start + 4.0 - 0.0005) begin
+        @(posedge core_clk);
+      end
+      #0.3;
+      core_rst_n = 1'b1;
+      live_from = cycle + ready_rise_cycles;
+      expect_live = 1;
+      wait_fab(2);
+      limit_other = 150;
+      limit_settle = 32'h3FFF_FFFF;
+      burst_addr[0] = READ_WAIT_LIMIT;
+      burst_write[0] = 1;
+      burst_size[0] = 3'd2;
+      burst_wdata[0] = 32'd150;
+      ahb_burst(1, 1);
+      if (burst_error[0] || burst_waits[0] <= SETTING_WRITE_WAITS || burst_waits[0] > 16) begin
+        fail($sformatf("READ_WAIT_LIMIT write behind the configuration load: %s after %0d wait states, %s",
+                       burst_error[0] ? "ERROR" : "OKAY", burst_waits[0],
+                       $sformatf("OKAY after more than %0d and at most 16 expected", SETTING_WRITE_WAITS)));
+      end
+      if (!burst_error[0]) begin
+        note_write(READ_WAIT_LIMIT, 32'd150);
+      end
+      limit_settle = cycle;
+      $display("READ_WAIT_LIMIT write behind the configuration load: %s after %0d wait states",
+               burst_error[0] ? "ERROR" : "OKAY", burst_waits[0]);
+    end
+    wait_for_load("after the core reset with a write behind the load", 1);
+    reg_check(READ_WAIT_LIMIT, 150);
+    wait_cycles(ready_rise_cycles + 10);
+    guarded_traffic("after a write behind the load", 1200);
+    heavy_traffic_off();
+
+    // Write as the core enters reset
+    // The write reaches the crossing at the fifth edge, at which its request leaves for the core. Up to 0.6 ns later
+    // the core has not answered, and its reset takes effect before it can.
+    progress("write READ_WAIT_LIMIT while the core enters reset: ERROR within the bound of a setting write");
+    expect_live = 0;
+    jitter = real'($urandom_range(10, 0)) / 10.0;
+    limit_other = 33;
+    limit_settle = 32'h3FFF_FFFF;
+    write_with_fall(32'd33, 0, 4, 4.1 + 0.5 * jitter, edges, waiting, READ_WAIT_LIMIT);
+    limit_settle = cycle;
+    if (!waiting || !burst_error[0] || edges > WRITE_ABORT_EDGES) begin
+      fail($sformatf("READ_WAIT_LIMIT write as the core entered reset: %s, %s after %0d wait states, %s",
+                     waiting ? "waiting" : "not waiting", burst_error[0] ? "ERROR" : "OKAY", burst_waits[0],
+                     $sformatf("%0d fab_clk edges after core_rst_n fell (bound %0d)", edges, WRITE_ABORT_EDGES)));
+    end
+    $display("READ_WAIT_LIMIT write at the core reset: %s after %0d wait states, %0d fab_clk edges after core_rst_n fell",
+             burst_error[0] ? "ERROR" : "OKAY", burst_waits[0], edges);
+    reg_check(READ_WAIT_LIMIT, 150);
+    wait_cycles(12);
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b1;
+    live_from = cycle + ready_rise_cycles;
+    expect_live = 1;
+    wait_for_load("after the reset under the READ_WAIT_LIMIT write", 1);
+    reg_check(READ_WAIT_LIMIT, 150);
+    wait_cycles(ready_rise_cycles + 10);
+    guarded_traffic("after a write that the core reset met", 1000);
+    heavy_traffic_off();
+    check_counters(0, 3);
+    check_idle();
   endtask
 
   // A counter read that waits on the core when its reset begins must end with ERROR within COUNTER_ABORT_EDGES
@@ -2787,9 +3298,9 @@
   // Offer a CTL_CREDITS write and lower core_rst_n a given delay after a given number of fab_clk edges, then count the
   // fab_clk edges from the fall to the edge that ends the response
   task automatic write_with_fall(logic [31:0] data, bit immediate, int fall_edges, real fall_delay, output int edges,
-                                 output bit waiting);
+                                 output bit waiting, input bit [7:0] address = CTL_CREDITS);
     int fall_edge;
-    burst_addr[0] = CTL_CREDITS;
+    burst_addr[0] = address;
     burst_write[0] = 1;
     burst_size[0] = 3'd2;
     burst_wdata[0] = data;
@@ -3054,10 +3565,79 @@
     drain(3000);
     check_counters(0, 0);
     check_idle();
+
+    // Check the limit across fab resets
+    check_limit_fab_reset();
+  endtask
+
+  // Fab reset alone with the limit programmed
+  task automatic check_limit_fab_reset();
+    logic [31:0] value;
+    progress("program READ_WAIT_LIMIT to 70 and run write-heavy traffic at T_RC 63 across a fab reset alone");
+    reg_write(T_RC, 63, 0);
+    reg_write(READ_WAIT_LIMIT, 70, 0);
+    guarded_traffic("before the fab reset", 800);
+
+    // Reset the fab side mid-traffic
+    @(posedge fab_clk);
+    #1.1;
+    fab_rst_n = 1'b0;
+    wait_fab(10);
+    #0.6;
+    fab_rst_n = 1'b1;
+    wait_fab(3);
+    burst_addr[0] = READ_WAIT_LIMIT;
+    burst_write[0] = 0;
+    burst_size[0] = 3'd2;
+    ahb_burst(1, 1);
+    if (burst_error[0] || burst_waits[0] > 16 || burst_rdata[0] !== 32'd70) begin
+      fail($sformatf("READ_WAIT_LIMIT read in the first cycle after the fab reset: %s after %0d wait states, value %0d, %s",
+                     burst_error[0] ? "ERROR" : "OKAY", burst_waits[0], burst_rdata[0], "70 expected"));
+    end
+    $display("READ_WAIT_LIMIT read in the first cycle after the fab reset: %0d after %0d wait states", burst_rdata[0],
+             burst_waits[0]);
+    guarded_traffic("across and after the fab reset", 800);
+
+    // Reset the fab side mid-write
+    progress("reset the fab side while a READ_WAIT_LIMIT write waits: the guard follows the reloaded view");
+    limit_other = 150;
+    limit_settle = 32'h3FFF_FFFF;
+    fork
+      begin
+        burst_addr[0] = READ_WAIT_LIMIT;
+        burst_write[0] = 1;
+        burst_size[0] = 3'd2;
+        burst_wdata[0] = 32'd150;
+        ahb_burst(1, 0);
+      end
+      begin
+        @(posedge fab_clk);
+        @(posedge fab_clk);
+        #0.9;
+        fab_rst_n = 1'b0;
+      end
+    join
+    wait_fab(10);
+    #0.6;
+    fab_rst_n = 1'b1;
+    wait_fab(1);
+    reg_read(READ_WAIT_LIMIT, value, 0, 0, 17);
+    if (value != 70 && value != 150) begin
+      fail($sformatf("READ_WAIT_LIMIT reads %0d after a fab reset during its write, 70 or 150 expected", value));
+    end
+    if (value == 150) begin
+      note_write(READ_WAIT_LIMIT, value);
+    end
+    limit_settle = cycle;
+    $display("READ_WAIT_LIMIT after a fab reset during its write: %0d", value);
+    guarded_traffic("after the fab reset during the write", 1200);
+    heavy_traffic_off();
+    check_counters(0, 0);
+    check_idle();
   endtask
 
   // Wait for the load after overlapping resets and take the view, which is either the programmed one or the reset one
-  task automatic adopt_view(bit [18:0] seed0, int t_rc, int t_rfc);
+  task automatic adopt_view(bit [18:0] seed0, int t_rc, int t_rfc, int limit);
     logic [31:0] value;
     wait_for_load("after overlapping resets", 0);
     reg_read(HASH_SEED0, value, 0);
@@ -3066,12 +3646,16 @@
       reg_check(CTRL, 1);
       reg_check(T_RC, t_rc);
       reg_check(T_RFC, t_rfc);
+      reg_check(READ_WAIT_LIMIT, limit);
+      model.take_limit(limit);
     end else begin
       reg_check(HASH_SEED0, 0);
       reg_check(HASH_SEED1, 32'h7FFFF);
       reg_check(CTRL, 0);
       reg_check(T_RC, 16);
       reg_check(T_RFC, 200);
+      reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
+      model.take_limit(READ_WAIT_LIMIT_RESET);
       set_seeds(19'h0, 19'h7FFFF);
       cfg_t_rc = 16;
       cfg_t_rfc = 200;
@@ -3104,9 +3688,12 @@
     end
     reg_check(CTRL, 0);
     reg_check(T_RC, 16);
+    reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
     reg_read(WRITES, value, 1, 0, 0);
     reg_write(T_RC, 20, 1, 0, 0);
     reg_check(T_RC, 16);
+    reg_write(READ_WAIT_LIMIT, 20, 1, 0, 0);
+    reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
     wait_fab(20);
     #0.3;
     core_rst_n = 1'b1;
@@ -3114,6 +3701,7 @@
     wait_for_load("after overlapping resets", 0);
     settle_load();
     configure(10, 100, 19'h31337, 19'h7FFFF);
+    reg_write(READ_WAIT_LIMIT, 100, 0);
     enable();
     auto_writes = 1;
     ref_period = 71;
@@ -3146,6 +3734,7 @@
     reg_check(CTRL, 0);
     reg_check(HASH_SEED0, 0);
     reg_check(T_RC, 16);
+    reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
     cfg_enable = 0;
     enable_edge = cycle;
     cfg_t_rc = 16;
@@ -3155,6 +3744,7 @@
     expect_live = 1;
     wait_cycles(100);
     configure(12, 90, 19'h0BEEF, 19'h7FFFF);
+    reg_write(READ_WAIT_LIMIT, 90, 0);
     enable();
     wait_cycles(600);
 
@@ -3174,7 +3764,7 @@
     #0.5;
     fab_rst_n = 1'b1;
     wait_fab(2);
-    adopt_view(19'h0BEEF, 12, 90);
+    adopt_view(19'h0BEEF, 12, 90, 90);
     auto_writes = 1;
     wait_cycles(100);
     auto_reads = 1;
@@ -3190,6 +3780,7 @@
       drain(3000);
       reg_write(CTRL, 0, 0);
       configure(12, 90, 19'h0BEEF, 19'h7FFFF);
+      reg_write(READ_WAIT_LIMIT, 90, 0);
       enable();
       expect_live = 0;
     end
@@ -3206,7 +3797,7 @@
     #0.3;
     core_rst_n = 1'b1;
     wait_fab(2);
-    adopt_view(19'h0BEEF, 12, 90);
+    adopt_view(19'h0BEEF, 12, 90, 90);
     auto_writes = 1;
     wait_cycles(100);
     auto_reads = 1;
@@ -3216,6 +3807,14 @@
     // Offers stood from the first cycle after the reset, so the stall counts may differ by the synchronizer's cycles
     check_counters(0, 3);
     check_idle();
+
+    // Run on the view's limit
+    progress($sformatf("run write-heavy traffic at T_RC 63 on the read wait limit of %0d that the view shows", model.limit_view));
+    reg_write(T_RC, 63, 0);
+    guarded_traffic("after the overlapping resets", 1200);
+    heavy_traffic_off();
+    check_counters(0, 3);
+    check_idle();
   endtask
 
   // Registers, errors and counters
@@ -3273,6 +3872,10 @@
     for (bit [7:0] address = WRITES; address <= EXCESS_CREDITS; address += 4) begin
       reg_check(address, 0);
     end
+    reg_read(READ_WAIT_LIMIT, value, 0, 0, 0);
+    if (value !== READ_WAIT_LIMIT_RESET) begin
+      fail($sformatf("READ_WAIT_LIMIT reads %0d after reset, %0d expected", value, READ_WAIT_LIMIT_RESET));
+    end
 
     // Write every setting and read it back
     progress("write every setting and read it back");
@@ -3287,6 +3890,63 @@
     reg_write(CTRL, 32'hFFFF_FFFE, 0);
     reg_check(CTRL, 0);
 
+    // Write the limit and read it back
+    progress("write READ_WAIT_LIMIT with bits above its field and read it back, and see that no other setting moves");
+    reg_write(READ_WAIT_LIMIT, 32'hFFFF_FFFF, 0);
+    reg_check(READ_WAIT_LIMIT, 32'h1FF);
+    reg_write(READ_WAIT_LIMIT, 32'hA5A5_A5A5, 0);
+    reg_check(READ_WAIT_LIMIT, 32'h1A5);
+    reg_write(READ_WAIT_LIMIT, 32'h5A5A_5A5A, 0);
+    reg_check(READ_WAIT_LIMIT, 32'h05A);
+    for (int index = 0; index < 8; index++) begin
+      if (index != 1) begin
+        reg_check(settings[index], index == 0 ? 32'h0 : (32'h5A5A_5A5A | (index == 4 ? 32'h4 : 32'h0)) & masks[index]);
+      end
+    end
+    reg_write(HASH_SEED0, 32'h0000_0155, 0);
+    reg_check(READ_WAIT_LIMIT, 32'h05A);
+    reg_check(HASH_SEED0, 32'h0000_0155);
+    reg_write(HASH_SEED0, 32'h5A5A_5A5A, 0);
+
+    // Refuse a limit of 0
+    progress("refuse READ_WAIT_LIMIT of 0, also with bits above the field set, and keep the value");
+    reg_write(READ_WAIT_LIMIT, 32'h0, 1);
+    reg_check(READ_WAIT_LIMIT, 32'h05A);
+    reg_write(READ_WAIT_LIMIT, 32'h0000_0200, 1);
+    reg_write(READ_WAIT_LIMIT, 32'hFFFF_FE00, 1);
+    reg_check(READ_WAIT_LIMIT, 32'h05A);
+    reg_write(READ_WAIT_LIMIT, 32'h0000_0201, 0);
+    reg_check(READ_WAIT_LIMIT, 32'h1);
+
+    // Refuse STATUS, narrow and misaligned writes
+    // The limit takes the crossing's write index of STATUS, which takes no write.
+    progress("refuse writes to STATUS and narrow or misaligned accesses at 0x48, and keep the limit");
+    reg_write(STATUS, 32'h0000_0155, 1);
+    reg_check(READ_WAIT_LIMIT, 32'h1);
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        burst_addr[0] = READ_WAIT_LIMIT;
+        burst_write[0] = 1;
+        burst_size[0] = 3'(size);
+        burst_wdata[0] = 32'h77;
+        ahb_burst(1, 0);
+        if (!burst_error[0]) begin
+          fail($sformatf("READ_WAIT_LIMIT write with HSIZE %0d was not refused", size));
+        end
+        burst_write[0] = 0;
+        ahb_burst(1, 0);
+        if (!burst_error[0]) begin
+          fail($sformatf("READ_WAIT_LIMIT read with HSIZE %0d was not refused", size));
+        end
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      reg_write(8'(READ_WAIT_LIMIT + offset), 32'h77, 1);
+      reg_read(8'(READ_WAIT_LIMIT + offset), value, 1);
+    end
+    reg_check(READ_WAIT_LIMIT, 32'h1);
+    reg_write(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET, 0);
+
     // Refuse T_RC below 4 and seeds while enabled
     progress("refuse T_RC below 4 and seeds while enabled");
     reg_write(T_RC, 3, 1);
@@ -3299,6 +3959,9 @@
     reg_write(HASH_SEED1, 32'h12345, 1);
     reg_write(HASH_SEED0, 32'h12345, 1);
     reg_check(HASH_SEED1, 32'h25A5A);
+    reg_write(READ_WAIT_LIMIT, 32'h12345, 0);
+    reg_check(READ_WAIT_LIMIT, 32'h145);
+    reg_check(HASH_SEED0, 32'h25A5A);
     reg_write(CTRL, 0, 0);
 
     // Refuse writes to read-only registers, unmapped offsets and narrow sizes
@@ -3310,7 +3973,7 @@
     end
     for (int index = 0; index < 6; index++) begin
       bit [7:0] address;
-      address = index < 3 ? 8'(8'h48 + 8'(index * 4)) : (index == 3 ? 8'h80 : (index == 4 ? 8'hFC : 8'hC4));
+      address = index < 3 ? 8'(8'h4C + 8'(index * 4)) : (index == 3 ? 8'h80 : (index == 4 ? 8'hFC : 8'hC4));
       reg_write(address, 32'h1, 1);
       reg_read(address, value, 1);
     end
@@ -3360,8 +4023,53 @@
     end
     cfg_t_rc = 33;
     cfg_t_rfc = 77;
+
+    // Pipeline transfers at 0x48 and 0x4C
+    progress("run pipelined transfers at 0x48 and 0x4C with errors among them");
+    burst_addr = '{READ_WAIT_LIMIT, READ_WAIT_LIMIT, 8'h4C, 8'h4C, READ_WAIT_LIMIT, READ_WAIT_LIMIT, T_RC, STATUS};
+    burst_write = '{1, 0, 1, 0, 1, 0, 0, 0};
+    burst_size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
+    burst_wdata = '{32'h1C8, 32'd0, 32'd9, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
+    ahb_burst(8, 0);
+    for (int index = 0; index < 8; index++) begin
+      if (burst_error[index] != (index == 2 || index == 3 || index == 4)) begin
+        fail($sformatf("pipelined transfer %0d at offset 0x%0h: ERROR %0d", index, burst_addr[index], burst_error[index]));
+      end
+    end
+    if (burst_rdata[1] !== 32'h1C8 || burst_rdata[5] !== 32'h1C8 || burst_rdata[6] !== 32'd33 || burst_rdata[7][2:0] !== 3'b101) begin
+      fail($sformatf("pipelined transfers at 0x48: data %h %h %h %h", burst_rdata[1], burst_rdata[5], burst_rdata[6],
+                     burst_rdata[7]));
+    end
+    model.take_limit(32'h1C8);
     check_write_wait_states();
 
+    // Count a limit write's wait states
+    begin
+      int expected;
+      expected = SETTING_WRITE_WAITS;
+      if ($value$plusargs("setting_write_waits=%d", expected)) begin
+        $display("READ_WAIT_LIMIT write wait states expected set to %0d instead of %0d", expected, SETTING_WRITE_WAITS);
+      end
+      progress("pipeline READ_WAIT_LIMIT writes: each ends after the wait states of a setting write");
+      burst_addr = '{READ_WAIT_LIMIT, T_RC, READ_WAIT_LIMIT, READ_WAIT_LIMIT, T_RFC, T_RFC, T_RFC, T_RFC};
+      burst_write = '{1, 1, 1, 1, 1, 1, 1, 1};
+      burst_size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
+      burst_wdata = '{32'h1C8, 32'd33, 32'h1C8, 32'd320, 32'd77, 32'd77, 32'd77, 32'd77};
+      ahb_burst(4, 0);
+      for (int index = 0; index < 4; index++) begin
+        if (burst_error[index] || burst_waits[index] != expected) begin
+          fail($sformatf("pipelined write %0d to offset 0x%0h ended with %s after %0d wait states, %s", index,
+                         burst_addr[index], burst_error[index] ? "ERROR" : "OKAY", burst_waits[index],
+                         $sformatf("OKAY after %0d expected (read wait limit write wait states)", expected)));
+        end
+      end
+      $display("pipelined READ_WAIT_LIMIT and T_RC writes: %0d, %0d, %0d and %0d wait states (expected %0d)",
+               burst_waits[0], burst_waits[1], burst_waits[2], burst_waits[3], expected);
+      model.take_limit(32'd320);
+      reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
+      reg_check(T_RC, 32'd33);
+    end
+
     // Run traffic with stalls and count them
     progress("run traffic with stalls and count them");
     configure(16, 200, 19'h0F00D, 19'h7FFFF);
@@ -3616,8 +4324,23 @@
     last_unsent_edge = 0;
     last_read_edge = 0;
     gap_check = 0;
-    gap_limit = 0;
     writes_while_waiting = 0;
+    limit_other = READ_WAIT_LIMIT_RESET;
+    limit_settle = 0;
+    limit_change_edge = 0;
+    limit_written = 0;
+    guard_waiting = 0;
+    closed_edge = 0;
+    writes_allowance = 0;
+    wait_limit_peak = 0;
+    most_gap = 0;
+    open_checks = 0;
+    open_reported = 0;
+    lowered_edge = 0;
+    lowered_rise_edge = 0;
+    lowered_wait = 0;
+    raised_edge = 0;
+    raised_open_edge = 0;
     most_writes_while_waiting = 0;
     guard_ready_before = 0;
     guard_checks = 0;
@@ -3738,6 +4461,8 @@
     $display("checked %0d reads that met only writes to other banks against one lost turn", contested_checked);
     $display("checked the readies against their margins in %0d cycles, ctl_wdata between write commands in %0d", ready_checks,
              wdata_checks);
+    $display("checked ing_ready under the read-starvation guard in %0d cycles, and below its limit in %0d", guard_checks,
+             open_checks);
     if (compared_writes == 0 || compared_cells == 0) begin
       fail("the test checked no traffic");
     end
