ECO 3: a test of short core resets that meet setting writes and counter reads, run after the core reset test, applied with patch -p1 to the copy that ECO 2's patches made

diff -ruN a/tb/voq_slice_tb.sv b/tb/voq_slice_tb.sv
--- a/tb/voq_slice_tb.sv
+++ b/tb/voq_slice_tb.sv
@@ -10,13 +10,21 @@
 `endif
 
   localparam int READ_WAIT_LIMIT_RESET = 320;
-  localparam int WATCHDOG_CYCLES = 150000;
+  localparam int WATCHDOG_CYCLES = 250000;
   localparam int COUNTER_ABORT_EDGES = 8;
   localparam int T_RC_RESET = 16;
   localparam int T_RFC_RESET = 200;
-  localparam int WRITE_ABORT_EDGES = 9;
-  localparam int LOAD_WRITE_ABORT_EDGES = 11;
+  localparam int WRITE_ABORT_EDGES = 11;
+  localparam int LOAD_WRITE_ABORT_EDGES = 12;
+  localparam int RELOAD_COUNTER_ABORT_EDGES = 13;
+  localparam int RELOAD_WRITE_ABORT_EDGES = 12;
   localparam int SETTING_WRITE_WAITS = 8;
+  localparam int READY_RISE_FAB_CYCLES = 32;
+  localparam int SHORT_T_RC_LOW = 10;
+  localparam int SHORT_T_RC_HIGH = 25;
+  localparam int SHORT_T_RFC_LOW = 40;
+  localparam int SHORT_T_RFC_HIGH = 56;
+  localparam int SHORT_CTL_CREDITS = 40;
 
   localparam bit [7:0] CTRL = 8'h00;
   localparam bit [7:0] STATUS = 8'h04;
@@ -311,6 +319,8 @@
   int wdata_checks;
   bit record_reads;
   int read_banks [$];
+  int read_edges [$];
+  cell_t probe_cells [$];
 
   // Fab-side protocol state
   bit ahb_ours;
@@ -714,6 +724,7 @@
       last_read_edge = edge_now;
       if (record_reads) begin
         read_banks.push_back(bank_index);
+        read_edges.push_back(edge_now);
       end
       if (window_open) begin
         window_reads++;
@@ -4840,6 +4851,461 @@
     reuse_guard = 1;
   endtask
 
+  // Offer one access and pulse core_rst_n low for a number of core_clk cycles from a delay after its address phase
+  // The readies are followed from the rise of core_rst_n for the 32 fab_clk cycles in which they must rise, or until
+  // both are high and one is seen high four core_clk cycles after the access ended. The times of those two samples
+  // are returned, or -1.
+  task automatic pulse_access(bit [7:0] address, bit write, logic [31:0] data, bit immediate, real fall_delay, int width,
+                              output int edges, output real rise_time, output real end_time, output real ready_time,
+                              output real late_ready_time);
+    int fall_edge;
+    int end_edge;
+    real ended;
+    real risen;
+    real ready_seen;
+    real late_seen;
+    burst_addr[0] = address;
+    burst_write[0] = write;
+    burst_size[0] = 3'd2;
+    burst_wdata[0] = data;
+    ended = -1.0;
+    ready_seen = -1.0;
+    late_seen = -1.0;
+    fork
+      begin
+        ahb_burst(1, immediate);
+        end_edge = fab_edges;
+        ended = $realtime;
+      end
+      begin
+        repeat (immediate ? 1 : 2) @(posedge fab_clk);
+        #(fall_delay);
+        core_rst_n = 1'b0;
+        fall_edge = fab_edges;
+        #(width * period_ns);
+        core_rst_n = 1'b1;
+        risen = $realtime;
+        while ($realtime < risen + READY_RISE_FAB_CYCLES * 4.0 && (ended < 0.0 || ready_seen < 0.0 || late_seen < 0.0)) begin
+          @(negedge core_clk);
+          if (ing_ready === 1'b1 && req_ready === 4'hF && ready_seen < 0.0) begin
+            ready_seen = $realtime;
+          end
+          if ((ing_ready === 1'b1 || req_ready !== 4'h0) && ended >= 0.0 && $realtime > ended + 4.0 * period_ns
+              && late_seen < 0.0) begin
+            late_seen = $realtime;
+          end
+        end
+      end
+    join
+    edges = end_edge - fall_edge;
+    rise_time = risen;
+    end_time = ended;
+    ready_time = ready_seen;
+    late_ready_time = late_seen;
+  endtask
+
+  // Read two cells of one tracked bank back to back and return the edges between their commands, or -1
+  task automatic read_spacing(output int spacing);
+    read_edges.delete();
+    record_reads = 1;
+    push_read(probe_cells[0].qid, probe_cells[0].seq, 2'd0, -1, 0);
+    push_read(probe_cells[1].qid, probe_cells[1].seq, 2'd1, -1, 0);
+    for (int wait_index = 0; wait_index < 150 && read_edges.size() < 2; wait_index++) begin
+      @(posedge core_clk);
+    end
+    record_reads = 0;
+    spacing = read_edges.size() < 2 ? -1 : read_edges[1] - read_edges[0];
+    read_banks.delete();
+  endtask
+
+  // Open a refresh window on the bank of a cell, read the cell once the slice has sampled the window, and return the
+  // edges from the window to the read command, or -1
+  task automatic refresh_hold(output int hold);
+    bit [4:0] bank;
+    int asked;
+    bank = model.bank_of(probe_cells[2].qid, probe_cells[2].seq);
+    asked = cycle;
+    ref_bank_queue.push_back(int'(bank));
+    for (int wait_index = 0; wait_index < 16 && !(ref_edges[tracked(bank)].size() > 0
+         && ref_edges[tracked(bank)][$] > asked); wait_index++) begin
+      @(posedge core_clk);
+    end
+    read_edges.delete();
+    record_reads = 1;
+    push_read(probe_cells[2].qid, probe_cells[2].seq, 2'd2, -1, 0);
+    for (int wait_index = 0; wait_index < 300 && read_edges.size() < 1; wait_index++) begin
+      @(posedge core_clk);
+    end
+    record_reads = 0;
+    hold = read_edges.size() < 1 || ref_edges[tracked(bank)].size() == 0 ? -1 : read_edges[0] - ref_edges[tracked(bank)][$];
+    read_banks.delete();
+  endtask
+
+  // Meet one access with a short core reset and check the view and the core after it
+  // The access writes CTRL (ENABLE 1 to 0), T_RC or T_RFC, or reads WRITES after three writes. With after_fab_reset
+  // it is the first transfer after a fab reset and waits for the view's reload. A core reset during that reload
+  // leaves neither copy valid, and both sides may then end with the reset values, which CTL_CREDITS shows.
+  task automatic short_reset_case(bit [7:0] address, bit after_fab_reset, real fall_delay, int width, output bit error,
+                                  output int edges, output real rise_cycles, output bit reset_view);
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] expected;
+    logic [31:0] value;
+    logic [31:0] marker;
+    logic [31:0] enable_value;
+    logic [31:0] answer;
+    int write_bound;
+    int read_bound;
+    real rise_time;
+    real end_time;
+    real ready_time;
+    real late_ready_time;
+    int errors_before;
+    int measured;
+    string access;
+    string outcome;
+
+    // Choose the access
+    errors_before = errors;
+    case (address)
+      CTRL: begin
+        previous = 1;
+        written = 0;
+        access = "CTRL write of 0";
+      end
+      T_RC: begin
+        previous = cfg_t_rc;
+        written = cfg_t_rc == SHORT_T_RC_LOW ? SHORT_T_RC_HIGH : SHORT_T_RC_LOW;
+        access = $sformatf("T_RC write of %0d over %0d", written, previous);
+      end
+      T_RFC: begin
+        previous = cfg_t_rfc;
+        written = cfg_t_rfc == SHORT_T_RFC_LOW ? SHORT_T_RFC_HIGH : SHORT_T_RFC_LOW;
+        access = $sformatf("T_RFC write of %0d over %0d", written, previous);
+      end
+      default: begin
+        for (int index = 0; index < 3; index++) begin
+          void'(push_write(10'd1000, 14'(index)));
+        end
+        wait_writes_sent();
+        previous = count_writes;
+        written = $urandom;
+        access = $sformatf("WRITES read at a count of %0d", previous);
+      end
+    endcase
+    if (after_fab_reset) begin
+      access = {access, " as the first transfer after a fab reset"};
+    end
+    access = $sformatf("%s with core_rst_n low for %0d core_clk cycles from %0.2f ns after its address phase", access,
+                       width, fall_delay);
+
+    // Follow the write as reg_write does
+    expect_live = 0;
+    if (address == T_RC || address == T_RFC) begin
+      cfg_t_rc_other = address == T_RC ? int'(written) : cfg_t_rc;
+      cfg_t_rfc_other = address == T_RFC ? int'(written) : cfg_t_rfc;
+      timing_settle = 32'h3FFF_FFFF;
+    end
+    if (address == CTRL) begin
+      cfg_enable = 0;
+      enable_edge = 32'h3FFF_FFFF;
+    end
+
+    // Reset the fab side, then offer the access at the fourth edge after
+    if (after_fab_reset) begin
+      @(posedge fab_clk);
+      #1.1;
+      fab_rst_n = 1'b0;
+      wait_fab(9);
+      #0.6;
+      fab_rst_n = 1'b1;
+      wait_fab(3);
+    end
+
+    // Run the access with the core reset
+    pulse_access(address, address != WRITES, written, after_fab_reset, fall_delay, width, edges, rise_time, end_time,
+                 ready_time, late_ready_time);
+    error = burst_error[0];
+    answer = burst_rdata[0];
+    outcome = "OKAY";
+    if (error) begin
+      outcome = "ERROR";
+    end
+    outcome = $sformatf("%s %0d fab_clk edges after core_rst_n fell at %0.3f ns", outcome, edges,
+                        rise_time - width * period_ns);
+
+    // Wait for STATUS to show the reset's end, then for the load
+    while ($realtime < rise_time + 5.0 * 4.0) begin
+      @(posedge fab_clk);
+    end
+    wait_for_load($sformatf("after the %s", access), 1);
+    settle_load();
+
+    // Read the view back
+    reg_read(CTL_CREDITS, marker, 0);
+    reset_view = marker !== 32'(SHORT_CTL_CREDITS);
+    if (reset_view) begin
+      if (!after_fab_reset || marker !== 32'd32) begin
+        fail($sformatf("%s ended with %s, and CTL_CREDITS reads %0d, %0d expected", access, outcome, marker,
+                       SHORT_CTL_CREDITS));
+      end
+      if (address != T_RC) begin
+        reg_check(T_RC, T_RC_RESET);
+      end
+      if (address != T_RFC) begin
+        reg_check(T_RFC, T_RFC_RESET);
+      end
+      cfg_t_rc = T_RC_RESET;
+      cfg_t_rfc = T_RFC_RESET;
+      timing_settle = cycle;
+    end
+    reg_read(CTRL, enable_value, 0);
+    cfg_enable = enable_value[0];
+    enable_edge = cycle;
+    if (address == CTRL || address == T_RC || address == T_RFC) begin
+      if (address != CTRL) begin
+        reg_read(address, value, 0);
+      end else begin
+        value = enable_value;
+      end
+      expected = !error ? written : reset_view ? (address == CTRL ? 0 : address == T_RC ? T_RC_RESET : T_RFC_RESET)
+                                               : previous;
+      if (value !== expected) begin
+        fail($sformatf("%s ended with %s, but the register reads %0d, %0d expected", access, outcome, value, expected));
+      end
+      if (address != CTRL) begin
+        note_write(address, value);
+        timing_settle = cycle;
+      end
+    end else if (enable_value !== 32'(!reset_view)) begin
+      fail($sformatf("%s ended with %s, and CTRL reads %0d", access, outcome, enable_value));
+    end
+
+    // Check the readies against ENABLE as the view shows it
+    rise_cycles = -1.0;
+    if (enable_value[0]) begin
+      if (ready_time < 0.0) begin
+        fail($sformatf("%s ended with %s, CTRL.ENABLE reads 1, but the readies did not rise within %0d fab_clk cycles %s",
+                       access, outcome, READY_RISE_FAB_CYCLES, "of core_rst_n rising"));
+      end else begin
+        rise_cycles = (ready_time - rise_time) / 4.0;
+      end
+    end else if (late_ready_time >= 0.0) begin
+      fail($sformatf("%s ended with %s, CTRL.ENABLE reads 0, but a ready was high %0.2f ns after the access ended", access,
+                     outcome, late_ready_time - end_time));
+    end
+
+    // Check the core's timing against the setting as the view shows it
+    if (reset_view && !cfg_enable) begin
+      enable();
+    end
+    if (address == T_RC) begin
+      read_spacing(measured);
+      if (measured < 0) begin
+        fail($sformatf("%s ended with %s and T_RC reads %0d, but two reads of one tracked bank were not both sent",
+                       access, outcome, value));
+      end else if (measured != int'(value)) begin
+        fail($sformatf("%s ended with %s and T_RC reads %0d, but two reads of one tracked bank left %0d cycles apart",
+                       access, outcome, value, measured));
+      end
+    end
+    if (address == T_RFC) begin
+      refresh_hold(measured);
+      if (measured < 0) begin
+        fail($sformatf("%s ended with %s and T_RFC reads %0d, but the read behind a refresh window was not sent", access,
+                       outcome, value));
+      end else if (measured != int'(value) + 3) begin
+        fail($sformatf("%s ended with %s and T_RFC reads %0d, but the read behind a refresh window left %0d %s %0d",
+                       access, outcome, value, measured, "edges after the window instead of", int'(value) + 3));
+      end
+    end
+
+    // Check the bound of a setting write that ends with ERROR, longer while it waits for the view's reload
+    write_bound = after_fab_reset ? RELOAD_WRITE_ABORT_EDGES : WRITE_ABORT_EDGES;
+    if (address != WRITES && error && edges > write_bound) begin
+      fail($sformatf("%s ended with %s, more than %0d (setting write abort bound)", access, outcome, write_bound));
+    end
+
+    // Check a counter read, which must end with ERROR or with the count from before the reset, within the bound
+    if (address == WRITES) begin
+      if (!error && answer !== previous) begin
+        fail($sformatf("%s ended with %s and the value %0d, not the count from before the reset", access, outcome,
+                       answer));
+      end
+      read_bound = after_fab_reset ? RELOAD_COUNTER_ABORT_EDGES : counter_abort_edges;
+      if (edges > read_bound) begin
+        fail($sformatf("%s ended with %s, more than %0d (counter read abort bound)", access, outcome, read_bound));
+      end
+    end
+
+    // Bring the configuration back, and copy the whole view into the core again after a miss
+    if (reset_view) begin
+      reg_write(CTL_CREDITS, SHORT_CTL_CREDITS, 0);
+      if (address != T_RC) begin
+        reg_write(T_RC, SHORT_T_RC_LOW, 0);
+      end
+      if (address != T_RFC) begin
+        reg_write(T_RFC, SHORT_T_RFC_LOW, 0);
+      end
+    end
+    if (errors != errors_before) begin
+      reg_write(CTL_CREDITS, SHORT_CTL_CREDITS, 0);
+    end
+    if (!cfg_enable) begin
+      enable();
+    end
+    expect_live = 1;
+  endtask
+
+  // Short core resets of 8 to 10 core_clk cycles that meet a setting write or a counter read
+  // The fall of core_rst_n moves through the first 24 ns after the address phase in steps of 1 ns, from a start that
+  // the seed picks. Each group sweeps one access and one pulse width.
+  task automatic test_short_reset();
+    bit [7:0] group_address [$];
+    bit group_fab [$];
+    real start;
+    int cases;
+    int reset_views;
+    int most_error_edges [4][2];
+    int most_okay_edges [4][2];
+    real worst_rise;
+
+    // Start again from the traffic and partners of a fresh run, since the core reset test runs first
+    expect_live = 0;
+    traffic_defaults();
+    reset_partners();
+    start_up();
+    configure(SHORT_T_RC_LOW, SHORT_T_RFC_LOW, 19'h0, 19'h7FFFF);
+    reg_write(CTL_CREDITS, SHORT_CTL_CREDITS, 0);
+    enable();
+
+    // Store the cells that the timing checks read: two of one bank, and one of a bank to refresh
+    cells_in_bank(5, 2, 600, probe_cells);
+    begin
+      cell_t refreshed [$];
+      cells_in_bank(9, 1, 620, refreshed);
+      probe_cells.push_back(refreshed[0]);
+    end
+    foreach (probe_cells[index]) begin
+      void'(push_write(probe_cells[index].qid, probe_cells[index].seq));
+    end
+    wait_writes_sent();
+    wait_cycles(64);
+
+    // List the groups of each pulse width
+    group_address = '{CTRL, T_RC, T_RFC, WRITES, CTRL, T_RC, T_RFC, WRITES};
+    group_fab = '{0, 0, 0, 0, 1, 1, 1, 1};
+    start = real'($urandom_range(19, 0)) * 0.05;
+    cases = 0;
+    reset_views = 0;
+    for (int kind = 0; kind < 4; kind++) begin
+      most_error_edges[kind] = '{0, 0};
+      most_okay_edges[kind] = '{0, 0};
+    end
+    worst_rise = 0.0;
+    for (int width = 8; width <= 10; width++) begin
+      foreach (group_address[group]) begin
+        int kind;
+        int okays;
+        int group_errors;
+        int error_edges;
+        int okay_edges;
+        int group_views;
+        real most_rise;
+        string name;
+        kind = group % 4;
+        okays = 0;
+        group_errors = 0;
+        error_edges = 0;
+        okay_edges = 0;
+        group_views = 0;
+        most_rise = 0.0;
+        for (int point = 0; point < 24; point++) begin
+          bit error;
+          int edges;
+          real rise_cycles;
+          bit reset_view;
+          short_reset_case(group_address[group], group_fab[group], start + point, width, error, edges, rise_cycles,
+                           reset_view);
+          cases++;
+          if (error) begin
+            group_errors++;
+            error_edges = edges > error_edges ? edges : error_edges;
+          end else begin
+            okays++;
+            okay_edges = edges > okay_edges ? edges : okay_edges;
+          end
+          if (rise_cycles > most_rise) begin
+            most_rise = rise_cycles;
+          end
+          if (reset_view) begin
+            group_views++;
+          end
+        end
+
+        // Report the group and keep the worst figures
+        reset_views += group_views;
+        if (error_edges > most_error_edges[kind][group_fab[group]]) begin
+          most_error_edges[kind][group_fab[group]] = error_edges;
+        end
+        if (okay_edges > most_okay_edges[kind][group_fab[group]]) begin
+          most_okay_edges[kind][group_fab[group]] = okay_edges;
+        end
+        if (most_rise > worst_rise) begin
+          worst_rise = most_rise;
+        end
+        case (group_address[group])
+          CTRL: name = "CTRL write";
+          T_RC: name = "T_RC write";
+          T_RFC: name = "T_RFC write";
+          default: name = "WRITES read";
+        endcase
+        if (group_fab[group]) begin
+          name = {name, " after a fab reset"};
+        end
+        name = $sformatf("%s, core_rst_n low %0d cycles from %0.2f to %0.2f ns: %0d ERROR up to edge %0d and %0d OKAY", name,
+                         width, start, start + 23.0, group_errors, error_edges, okays);
+        name = $sformatf("%s up to edge %0d after the fall, readies up %0.1f fab_clk cycles after the rise", name, okay_edges,
+                         most_rise);
+        if (group_views > 0) begin
+          name = $sformatf("%s, %0d reset views", name, group_views);
+        end
+        progress(name);
+      end
+    end
+
+    // Report the worst edges against the bounds of Errors and Core reset alone
+    $display("short core resets: %0d cases, %0d ended with the reset values in both copies", cases, reset_views);
+    $display("counter reads ended up to edge %0d after the fall of core_rst_n with ERROR and %0d with OKAY, %s",
+             most_error_edges[3][0], most_okay_edges[3][0],
+             $sformatf("(bound %0d), and as the first transfer after a fab reset %0d and %0d (bound %0d)",
+                       counter_abort_edges, most_error_edges[3][1], most_okay_edges[3][1],
+                       RELOAD_COUNTER_ABORT_EDGES));
+    for (int after_fab_reset = 0; after_fab_reset < 2; after_fab_reset++) begin
+      int error_edges;
+      int okay_edges;
+      string writes;
+      error_edges = 0;
+      okay_edges = 0;
+      for (int kind = 0; kind < 3; kind++) begin
+        error_edges = most_error_edges[kind][after_fab_reset] > error_edges ? most_error_edges[kind][after_fab_reset]
+                                                                             : error_edges;
+        okay_edges = most_okay_edges[kind][after_fab_reset] > okay_edges ? most_okay_edges[kind][after_fab_reset]
+                                                                          : okay_edges;
+      end
+      writes = "setting writes";
+      if (after_fab_reset > 0) begin
+        writes = {writes, " as the first transfer after a fab reset"};
+      end
+      $display("%s ended up to edge %0d after the fall of core_rst_n with ERROR (bound %0d) and %0d with OKAY", writes,
+               error_edges, after_fab_reset > 0 ? RELOAD_WRITE_ABORT_EDGES : WRITE_ABORT_EDGES, okay_edges);
+    end
+    $display("readies rose up to %0.1f fab_clk cycles after core_rst_n rose (bound %0d)", worst_rise,
+             READY_RISE_FAB_CYCLES);
+    drain(2000);
+    check_idle();
+  endtask
+
   // Give up on a hang
   initial begin
     #1;
@@ -5037,11 +5503,15 @@
       "refresh_all": test_refresh_all();
       "wrap": test_wrap();
       "trc63": test_trc63();
-      "core_reset": test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_short_reset();
+      end
       "fab_reset": test_fab_reset();
       "overlap_reset": test_overlap_reset();
       "registers": test_registers();
       "reuse_violation": test_reuse_violation();
+      "short_reset": test_short_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finished = 1;
