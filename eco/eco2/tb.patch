ECO 2: testbench, reference model and snapshot-edge assertion of RETRY_HIGH_WATER restarting at each read

diff -ruN a/tb/voq_mark_check.sv b/tb/voq_mark_check.sv
--- a/tb/voq_mark_check.sv
+++ b/tb/voq_mark_check.sv
@@ -0,0 +1,59 @@
+// Retry high-water mark at its snapshot edge
+module voq_mark_check (
+  input logic clk,
+  input logic rst_n,
+  input logic [8:0] retry_occupancy,
+  input logic snapshot,
+  input logic [3:0] snapshot_index,
+  input logic [9:0][31:0] counts
+);
+
+  localparam int RETRY_HIGH_WATER = 7;
+
+  logic [8:0] sample;
+  logic [31:0] expected;
+  logic expected_valid;
+  int restarts;
+  int raised;
+
+  // Follow the sample that the mark compares, and the mark that each edge must leave
+  // At the snapshot edge of index 7 the mark loads the sample that this edge compares. At every other edge it keeps
+  // the larger of the mark and the sample.
+  // An unknown reset before the synchronizer settles counts as reset.
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      sample <= '0;
+      expected_valid <= 1'b0;
+    end else begin
+      if (expected_valid) begin
+        assert (counts[RETRY_HIGH_WATER] == expected)
+          else $error("RETRY_HIGH_WATER mark %0d after the edge, %0d expected", counts[RETRY_HIGH_WATER], expected);
+      end
+      sample <= retry_occupancy;
+      expected_valid <= 1'b1;
+      if (snapshot && snapshot_index == 4'(RETRY_HIGH_WATER)) begin
+        expected <= {23'd0, sample};
+        restarts++;
+
+        // Report a snapshot edge whose sample is above the mark, the case that a restart to 0 would lose
+        if (sample > counts[RETRY_HIGH_WATER][8:0]) begin
+          raised++;
+          $display("mark check: snapshot %0d of RETRY_HIGH_WATER at a sample of %0d above the mark %0d, which the mark loads",
+                   restarts, sample, counts[RETRY_HIGH_WATER]);
+        end
+      end else begin
+        expected <= sample > counts[RETRY_HIGH_WATER][8:0] ? {23'd0, sample} : counts[RETRY_HIGH_WATER];
+      end
+    end
+  end
+
+endmodule
+
+bind voq_counters voq_mark_check u_mark_check (
+  .clk(clk),
+  .rst_n(rst_n),
+  .retry_occupancy(retry_occupancy),
+  .snapshot(snapshot),
+  .snapshot_index(snapshot_index),
+  .counts(counts)
+);
diff -ruN a/tb/voq_ref_model.sv b/tb/voq_ref_model.sv
--- a/tb/voq_ref_model.sv
+++ b/tb/voq_ref_model.sv
@@ -43,6 +43,44 @@
   int unsigned guard_least;
   int unsigned guard_most;
 
+  // Deferral record of each read, for RETRY_HIGH_WATER
+  // deferred_by is the latest decision edge at which the read can have been deferred, -1 while that is not certain.
+  typedef struct {
+    int unsigned serial;
+    int          tracked;
+    int          taken;
+    int          sent_at;
+    int          deferred_by;
+    int          dropped_at;
+  } mark_read_t;
+
+  // A read of RETRY_HIGH_WATER that ended with OKAY, and where its bounds start
+  typedef struct {
+    int address;
+    int ended;
+    int value;
+    int lower_from;
+    int upper_from;
+  } mark_access_t;
+
+  mark_read_t mark_reads [$];
+  int unsigned mark_first_serial;
+  int unsigned mark_open [$];
+  int mark_held [32];
+  int unsigned mark_open_sent_serial;
+  int mark_open_sent_edge;
+  int mark_core_rises [$];
+  int mark_core_falls [$];
+  int mark_fab_rises [$];
+  int mark_fab_falls [$];
+  mark_access_t mark_last;
+  bit mark_last_valid;
+  int mark_low;
+  int mark_high;
+  int mark_checked;
+  int mark_exact;
+  int mark_pairs;
+
   // Latest write of each index, and indices whose latest write was lost in a core reset
   logic [511:0] cells [bit [23:0]];
   bit unknown [bit [23:0]];
@@ -71,6 +109,15 @@
     core_valid = 0;
     guard_least = 0;
     guard_most = 0;
+    mark_first_serial = 0;
+    mark_open_sent_edge = -1000;
+    mark_last_valid = 0;
+    mark_checked = 0;
+    mark_exact = 0;
+    mark_pairs = 0;
+    for (int bank = 0; bank < 32; bank++) begin
+      mark_held[bank] = 0;
+    end
   endfunction
 
   // Take the limit's field
@@ -128,6 +175,317 @@
     view_valid = 1;
   endfunction
 
+  // Follow the deferred reads for RETRY_HIGH_WATER
+  // The sample that the mark compares at edge c counts a read deferred at decision edge d from c = d + 3 on, and a read
+  // whose command is seen at edge s up to c = s. A read seen at its fourth edge was sent at its first decision and never
+  // deferred. Any other read may have waited at the issue stage instead, so it is certain to be deferred only when the
+  // bench knows that its bank was busy at its first decision, or once a newer read has been sent before it, since new
+  // reads reach the decision in request order.
+  function void mark_take(int unsigned serial, int tracked, int taken);
+    mark_read_t entry;
+    if (mark_reads.size() == 0) begin
+      mark_first_serial = serial;
+    end
+    entry.serial = serial;
+    entry.tracked = tracked;
+    entry.taken = taken;
+    entry.sent_at = -1;
+    entry.deferred_by = -1;
+    entry.dropped_at = -1;
+    mark_reads.push_back(entry);
+    mark_open.push_back(serial);
+  endfunction
+
+  function int mark_index(int unsigned serial);
+    if (mark_reads.size() == 0 || serial < mark_first_serial || serial - mark_first_serial >= mark_reads.size()) begin
+      return -1;
+    end
+    return int'(serial - mark_first_serial);
+  endfunction
+
+  // Note a read command and what it proves about the older reads still open
+  function void mark_sent(int unsigned serial, int edge_seen);
+    int index;
+    while (mark_open.size() > 0 && mark_open[0] < serial) begin
+      index = mark_index(mark_open.pop_front());
+      if (index >= 0) begin
+        mark_reads[index].deferred_by = edge_seen - 3;
+        mark_held[mark_reads[index].tracked]++;
+      end
+    end
+    index = mark_index(serial);
+    if (index < 0) begin
+      return;
+    end
+    if (mark_open.size() > 0 && mark_open[0] == serial) begin
+      void'(mark_open.pop_front());
+      mark_open_sent_serial = serial;
+      mark_open_sent_edge = edge_seen;
+    end else if (mark_reads[index].deferred_by >= 0) begin
+      mark_held[mark_reads[index].tracked]--;
+    end
+    mark_reads[index].sent_at = edge_seen;
+  endfunction
+
+  // Say whether every read older than this one was decided by the given edge
+  function bit mark_older_decided(int unsigned serial, int decision);
+    if (mark_open.size() > 0 && mark_open[0] < serial) begin
+      return 0;
+    end
+    return !(mark_open_sent_serial < serial && mark_open_sent_edge - 2 > decision);
+  endfunction
+
+  function bit mark_is_open(int unsigned serial);
+    return mark_open.size() > 0 && mark_open[0] == serial;
+  endfunction
+
+  // Note a read certain to be deferred at its first decision
+  function void mark_defer(int unsigned serial, int decision);
+    int index;
+    index = mark_index(serial);
+    if (index < 0 || !mark_is_open(serial)) begin
+      return;
+    end
+    void'(mark_open.pop_front());
+    mark_reads[index].deferred_by = decision;
+    mark_held[mark_reads[index].tracked]++;
+  endfunction
+
+  // Follow the resets
+  // A core reset drops every deferred read and clears the mark. The edges are those at which the bench sees the pins.
+  function void mark_core_fall(int edge_seen);
+    foreach (mark_reads[index]) begin
+      if (mark_reads[index].sent_at < 0 && mark_reads[index].dropped_at < 0) begin
+        mark_reads[index].dropped_at = edge_seen;
+      end
+    end
+    mark_open.delete();
+    for (int bank = 0; bank < 32; bank++) begin
+      mark_held[bank] = 0;
+    end
+    mark_core_falls.push_back(edge_seen);
+  endfunction
+
+  function void mark_core_rise(int edge_seen);
+    mark_core_rises.push_back(edge_seen);
+  endfunction
+
+  function void mark_fab_fall(int edge_seen);
+    mark_fab_falls.push_back(edge_seen);
+  endfunction
+
+  function void mark_fab_rise(int edge_seen);
+    mark_fab_rises.push_back(edge_seen);
+  endfunction
+
+  static function int latest_before(int edges [$], int limit);
+    int found;
+    found = 0;
+    foreach (edges[index]) begin
+      if (edges[index] <= limit && edges[index] > found) begin
+        found = edges[index];
+      end
+    end
+    return found;
+  endfunction
+
+  static function bit any_between(int edges [$], int first, int last);
+    foreach (edges[index]) begin
+      if (edges[index] >= first && edges[index] <= last) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Bound the sample of every edge from first to last
+  function void mark_samples(int first, int last, ref int low [], ref int high []);
+    int low_step [];
+    int high_step [];
+    int size;
+    size = last - first + 1;
+    low = new[size];
+    high = new[size];
+    low_step = new[size + 1];
+    high_step = new[size + 1];
+    foreach (low_step[index]) begin
+      low_step[index] = 0;
+      high_step[index] = 0;
+    end
+    foreach (mark_reads[index]) begin
+      mark_read_t entry;
+      int start;
+      int stop;
+      entry = mark_reads[index];
+      if (!(entry.sent_at >= 0 && entry.sent_at == entry.taken + 4)) begin
+        start = entry.taken + 5;
+        stop = entry.sent_at >= 0 ? entry.sent_at : (entry.dropped_at >= 0 ? entry.dropped_at + 6 : last);
+        add_range(high_step, first, last, start, stop);
+      end
+      if (entry.deferred_by >= 0) begin
+        start = entry.deferred_by + 3;
+        stop = entry.sent_at >= 0 ? entry.sent_at : (entry.dropped_at >= 0 ? entry.dropped_at : last);
+        add_range(low_step, first, last, start, stop);
+      end
+    end
+    for (int index = 0; index < size; index++) begin
+      low[index] = (index > 0 ? low[index - 1] : 0) + low_step[index];
+      high[index] = (index > 0 ? high[index - 1] : 0) + high_step[index];
+    end
+  endfunction
+
+  static function void add_range(ref int step [], input int first, input int last, input int start, input int stop);
+    if (start < first) begin
+      start = first;
+    end
+    if (stop > last) begin
+      stop = last;
+    end
+    if (start > stop) begin
+      return;
+    end
+    step[start - first]++;
+    step[stop - first + 1]--;
+  endfunction
+
+  // Judge a read of RETRY_HIGH_WATER that ended with OKAY, and give what is wrong, or an empty string
+  // The read's snapshot edge lies after its address phase and before the end of its data phase. The bounds are those of
+  // the interface: at least the peak from the end of the last OKAY read (or the later rise of a reset) up to this
+  // read's address phase, at most the peak from the last OKAY read's address phase (or the later rise of core_rst_n) up
+  // to the end of this read. Two OKAY reads with no reset between them must also agree on one snapshot edge of the
+  // first: its interval then holds the samples before that edge and the next interval the samples from it on.
+  function string mark_judge(int address, int ended, logic [31:0] value);
+    mark_access_t access;
+    int core_rise;
+    int fab_rise;
+    int first;
+    int low [];
+    int high [];
+    string problem;
+    core_rise = latest_before(mark_core_rises, address);
+    fab_rise = latest_before(mark_fab_rises, address);
+    access.address = address;
+    access.ended = ended;
+    access.value = int'(value[8:0]);
+    access.lower_from = core_rise > fab_rise ? core_rise : fab_rise;
+    access.upper_from = core_rise;
+    if (mark_last_valid && mark_last.address >= core_rise) begin
+      if (mark_last.ended > access.lower_from) begin
+        access.lower_from = mark_last.ended;
+      end
+      access.upper_from = mark_last.address;
+    end
+
+    // Bound this read alone
+    first = access.upper_from < access.lower_from ? access.upper_from : access.lower_from;
+    if (mark_last_valid && mark_last.address >= core_rise && mark_last.lower_from < first) begin
+      first = mark_last.lower_from;
+    end
+    if (mark_last_valid && mark_last.address >= core_rise && mark_last.upper_from < first) begin
+      first = mark_last.upper_from;
+    end
+    mark_samples(first, ended, low, high);
+    mark_low = 0;
+    mark_high = 0;
+    for (int edge_at = access.lower_from; edge_at <= address; edge_at++) begin
+      if (low[edge_at - first] > mark_low) begin
+        mark_low = low[edge_at - first];
+      end
+    end
+    for (int edge_at = access.upper_from; edge_at <= ended; edge_at++) begin
+      if (high[edge_at - first] > mark_high) begin
+        mark_high = high[edge_at - first];
+      end
+    end
+    mark_checked++;
+    if (mark_low == mark_high) begin
+      mark_exact++;
+    end
+    problem = "";
+    if (value[31:9] != 0) begin
+      problem = $sformatf("RETRY_HIGH_WATER reads %h, bits 31:9 set", value);
+    end else if (access.value < mark_low || access.value > mark_high) begin
+      problem = $sformatf("RETRY_HIGH_WATER reads %0d, the deferred reads give %0d to %0d %s", access.value, mark_low,
+                          mark_high, $sformatf("(peak from edge %0d and to at most the peak from edge %0d to %0d)",
+                                               access.lower_from, access.upper_from, ended));
+    end
+
+    // Find a snapshot edge of the last read that both values allow
+    if (problem == "" && mark_last_valid && mark_last.address >= core_rise
+        && !any_between(mark_core_falls, mark_last.address, ended) && !any_between(mark_fab_falls, mark_last.address, ended)) begin
+      bit found;
+      found = 0;
+      mark_pairs++;
+      for (int snapshot = mark_last.address + 1; snapshot <= mark_last.ended && !found; snapshot++) begin
+        int before_low;
+        int before_high;
+        int after_low;
+        int after_high;
+        before_low = 0;
+        before_high = 0;
+        after_low = 0;
+        after_high = 0;
+        for (int edge_at = mark_last.lower_from; edge_at < snapshot; edge_at++) begin
+          before_low = low[edge_at - first] > before_low ? low[edge_at - first] : before_low;
+        end
+        for (int edge_at = mark_last.upper_from; edge_at < snapshot; edge_at++) begin
+          before_high = high[edge_at - first] > before_high ? high[edge_at - first] : before_high;
+        end
+        for (int edge_at = snapshot; edge_at <= address; edge_at++) begin
+          after_low = low[edge_at - first] > after_low ? low[edge_at - first] : after_low;
+        end
+        for (int edge_at = snapshot; edge_at <= ended; edge_at++) begin
+          after_high = high[edge_at - first] > after_high ? high[edge_at - first] : after_high;
+        end
+        found = mark_last.value >= before_low && mark_last.value <= before_high && access.value >= after_low
+                && access.value <= after_high;
+      end
+      if (!found) begin
+        problem = $sformatf("RETRY_HIGH_WATER reads %0d and then %0d, which no snapshot edge of the first read %s",
+                            mark_last.value, access.value,
+                            $sformatf("(edges %0d to %0d) explains: a sample lost or counted twice", mark_last.address,
+                                      mark_last.ended));
+      end
+    end
+    mark_last = access;
+    mark_last_valid = 1;
+    mark_prune();
+    return problem;
+  endfunction
+
+  // Give the lowest and the highest peak of the samples from first to last
+  function void mark_peak(int first, int last, output int low_peak, output int high_peak);
+    int low [];
+    int high [];
+    low_peak = 0;
+    high_peak = 0;
+    if (first > last) begin
+      return;
+    end
+    mark_samples(first, last, low, high);
+    foreach (low[index]) begin
+      low_peak = low[index] > low_peak ? low[index] : low_peak;
+      high_peak = high[index] > high_peak ? high[index] : high_peak;
+    end
+  endfunction
+
+  // Forget the reads that no later bound can reach
+  function void mark_prune();
+    int needed;
+    needed = mark_last.upper_from < mark_last.lower_from ? mark_last.upper_from : mark_last.lower_from;
+    while (mark_reads.size() > 0) begin
+      mark_read_t entry;
+      int stop;
+      entry = mark_reads[0];
+      stop = entry.sent_at >= 0 ? entry.sent_at : (entry.dropped_at >= 0 ? entry.dropped_at + 6 : -1);
+      if (stop < 0 || stop >= needed) begin
+        break;
+      end
+      void'(mark_reads.pop_front());
+      mark_first_serial++;
+    end
+  endfunction
+
   // Map a cell to the channel
   static function bit [4:0] fold5(bit [18:0] value);
     return value[4:0] ^ value[9:5] ^ value[14:10] ^ {1'b0, value[18:15]};
diff -ruN a/tb/voq_slice_tb.sv b/tb/voq_slice_tb.sv
--- a/tb/voq_slice_tb.sv
+++ b/tb/voq_slice_tb.sv
@@ -156,6 +156,10 @@
   real period_ns;
   string test_name;
   int seed;
+  // Left without an initial value on purpose: 0 in a run from the simulator's zero start, and filled in a run that
+  // starts from random or all-ones state, where the workload's figures are not the released ones (see test_workload).
+  // The plusarg start_fill clears it, so that it stays a variable rather than a constant of the build.
+  logic [31:0] start_fill;
   int errors;
   int cycle;
   bit finished;
@@ -320,6 +324,16 @@
   logic [31:0] burst_rdata [8];
   bit burst_error [8];
   int burst_waits [8];
+  int burst_address_edge [8];
+  int burst_end_edge [8];
+  bit burst_cut [8];
+
+  // Reads of RETRY_HIGH_WATER, and reads waiting for their first decision
+  int fab_falls;
+  int mark_serials [$];
+  int mark_taken [$];
+  int mark_certain;
+  int mark_values [$];
 
   // Core clock from the plusarg, fab clock at its own phase
   initial begin
@@ -429,6 +443,9 @@
   // Reset every partner with core_rst_n
   function automatic void reset_partners();
     model.core_reset();
+    model.mark_core_fall(cycle);
+    mark_serials.delete();
+    mark_taken.delete();
     model.limit_core_reset();
 
     // Expect the reset values until the load, and the bench's values after it only if the fab view was kept
@@ -682,6 +699,7 @@
         max_sent_serial = int'(entry.serial);
       end
       entry.sent = 1;
+      model.mark_sent(entry.serial, edge_now);
       compared_reads++;
       model.port_update(port, position, entry);
       pending_return.due = edge_now + $urandom_range(rtn_max, rtn_min);
@@ -874,6 +892,45 @@
     end
   endfunction
 
+  // Note a read that its first decision surely deferred
+  // Four edges after it was taken, a read not seen at the controller port was either deferred or held at the issue
+  // stage. It was surely deferred when every older read was decided before it and its tracked bank was busy, in a
+  // refresh window, or held deferred reads, since such a read joins the list whatever the credits and writes do.
+  function automatic void judge_deferral(int edge_now);
+    while (mark_taken.size() > 0 && mark_taken[0] <= edge_now - 4) begin
+      int serial;
+      int taken;
+      int decision;
+      int bank;
+      int index;
+      bit busy;
+      serial = mark_serials.pop_front();
+      taken = mark_taken.pop_front();
+      decision = taken + 2;
+      index = model.mark_index(serial);
+      if (taken != edge_now - 4 || index < 0 || !model.mark_is_open(serial)
+          || !model.mark_older_decided(serial, decision - 1)) begin
+        continue;
+      end
+      bank = model.mark_reads[index].tracked;
+      busy = model.mark_held[bank] > 0;
+      if (last_command_edge[bank] <= edge_now - 1 && decision - (last_command_edge[bank] - 2) >= 1
+          && decision - (last_command_edge[bank] - 2) <= last_command_t_rc[bank] - 1) begin
+        busy = 1;
+      end
+      foreach (ref_edges[bank][window]) begin
+        if (decision >= ref_edges[bank][window] + 2
+            && decision <= ref_edges[bank][window] + ref_lengths[bank][window] - 1) begin
+          busy = 1;
+        end
+      end
+      if (busy) begin
+        model.mark_defer(serial, decision);
+        mark_certain++;
+      end
+    end
+  endfunction
+
   // Sample, check and drive the core side at every edge
   always @(posedge core_clk) begin
     int edge_now;
@@ -888,6 +945,9 @@
     end else begin
       core_high_age++;
       core_low_age = 0;
+      if (core_high_age == 1) begin
+        model.mark_core_rise(edge_now);
+      end
       if (view_kept && core_high_age == ready_rise_cycles && load_settle == 32'h3FFF_FFFF) begin
         settle_load();
       end
@@ -979,6 +1039,9 @@
           fail($sformatf("port %0d took a 65th request", req_port));
         end
         void'(model.take_read(req_port, req_qid, req_seq, edge_now));
+        model.mark_take(model.read_serial - 1, tracked(model.bank_of(req_qid, req_seq)), edge_now);
+        mark_serials.push_back(int'(model.read_serial) - 1);
+        mark_taken.push_back(edge_now);
         foreach (req_fifo[position]) begin
           if (req_fifo[position].qid == req_qid && req_fifo[position].seq == req_seq && req_fifo[position].port == req_port) begin
             req_fifo.delete(position);
@@ -1070,6 +1133,7 @@
       end
 
       judge_latency(edge_now);
+      judge_deferral(edge_now);
 
       // Follow the guard's count
       // A read waits from its fourth edge, since it is deferred at its third.
@@ -1439,12 +1503,15 @@
       end
       if (fab_low_age == 1) begin
         model.limit_fab_reset();
+        model.mark_fab_fall(cycle);
+        fab_falls++;
       end
     end else begin
       fab_high_age++;
       fab_low_age = 0;
       if (fab_high_age == 1) begin
         model.limit_fab_reload();
+        model.mark_fab_rise(cycle);
       end
     end
     if (fab_low_age > 0) begin
@@ -1517,12 +1584,28 @@
     ahb_hsize = 3'($urandom);
   endtask
 
+  // Judge every read of RETRY_HIGH_WATER that ends with OKAY against the deferred reads
+  // A read that a fab reset cut off has no defined data, and one that ends with ERROR took no snapshot of its own.
+  function automatic void judge_mark_read(int index);
+    string problem;
+    if (burst_addr[index] != RETRY_HIGH_WATER || burst_write[index] || burst_size[index] != 3'd2 || burst_error[index]
+        || burst_cut[index]) begin
+      return;
+    end
+    problem = model.mark_judge(burst_address_edge[index], burst_end_edge[index], burst_rdata[index]);
+    mark_values.push_back(int'(burst_rdata[index]));
+    if (problem != "") begin
+      fail(problem);
+    end
+  endfunction
+
   // Run transfers back to back with pipelined address and data phases
   task automatic ahb_burst(int count, bit immediate);
     int presented;
     int in_data;
     int cycles;
     bit first_data;
+    int falls_at_address;
     if (!immediate) begin
       @(posedge fab_clk);
     end
@@ -1532,6 +1615,9 @@
       burst_rdata[index] = 'x;
       burst_error[index] = 0;
       burst_waits[index] = 0;
+      burst_address_edge[index] = -1;
+      burst_end_edge[index] = -1;
+      burst_cut[index] = 0;
     end
     presented = 0;
     in_data = -1;
@@ -1555,9 +1641,14 @@
       #0.3;
       cycles++;
       if (in_data >= 0) begin
+        if (!running || fab_falls != falls_at_address) begin
+          burst_cut[in_data] = 1;
+        end
         if (ready) begin
           burst_rdata[in_data] = read_data;
           burst_error[in_data] = response;
+          burst_end_edge[in_data] = cycle;
+          judge_mark_read(in_data);
           in_data = -1;
         end else begin
           if (!response) begin
@@ -1571,6 +1662,8 @@
       end
       if (ready && presented >= 0 && running) begin
         in_data = presented;
+        burst_address_edge[presented] = cycle;
+        falls_at_address = fab_falls;
         ahb_hwdata = burst_wdata[presented];
         first_data = 1;
         if (presented + 1 < count) begin
@@ -1871,6 +1964,461 @@
     end
   endtask
 
+  // Read RETRY_HIGH_WATER
+  task automatic read_mark(output logic [31:0] value);
+    reg_read(RETRY_HIGH_WATER, value, 0);
+  endtask
+
+  // Wait until every read taken has been sent, for at most the given cycles
+  task automatic wait_reads_sent(int limit);
+    for (int wait_index = 0; wait_index < limit && (model.unsent_reads() > 0 || req_fifo.size() > 0 || req_offered);
+         wait_index++) begin
+      @(posedge core_clk);
+    end
+    if (model.unsent_reads() > 0 || req_fifo.size() > 0 || req_offered) begin
+      fail($sformatf("%0d reads still unsent after %0d cycles", model.unsent_reads() + req_fifo.size(), limit));
+    end
+  endtask
+
+  // Defer a read in the cycle of a RETRY_HIGH_WATER snapshot
+  // Read X makes its tracked bank busy and Y is deferred behind it. R joins Y's list at the decision before Y leaves,
+  // so the occupancy is 1, then 2 at exactly one sample, then 1 until R leaves. Each trial moves the pattern by one
+  // core_clk cycle against read k, so the sample of 2 falls before, at and after read k's snapshot edge. It must count
+  // in exactly one of read k and read k + 1.
+  task automatic check_mark_at_snapshot();
+    cell_t cells [$];
+    int serial;
+    int in_access;
+    int in_first;
+    int in_second;
+    progress("defer a read in the cycle of a RETRY_HIGH_WATER snapshot, moving it across the read one cycle a trial");
+    cells_in_bank(11, 3, 700, cells);
+    foreach (cells[index]) begin
+      serial = push_write(cells[index].qid, cells[index].seq);
+    end
+    wait_writes_sent();
+    wait_cycles(40);
+    in_access = 0;
+    in_first = 0;
+    in_second = 0;
+    for (int offset = -30; offset <= 30; offset++) begin
+      logic [31:0] opening;
+      logic [31:0] first;
+      logic [31:0] second;
+      int unsigned x_serial;
+      int taken_x;
+      int address;
+      int ended;
+      int spike;
+      voq_ref_model::mark_read_t x_read;
+      voq_ref_model::mark_read_t y_read;
+      voq_ref_model::mark_read_t r_read;
+      read_mark(opening);
+      x_serial = model.read_serial;
+      fork
+        begin
+          wait_cycles(offset > 0 ? offset : 0);
+          push_read(cells[0].qid, cells[0].seq, 2'd0, -1, 0);
+          push_read(cells[1].qid, cells[1].seq, 2'd1, -1, 0);
+          for (int wait_index = 0; wait_index < 100 && model.mark_index(x_serial) < 0; wait_index++) begin
+            @(posedge core_clk);
+          end
+          taken_x = model.mark_index(x_serial) < 0 ? cycle : model.mark_reads[model.mark_index(x_serial)].taken;
+          push_read(cells[2].qid, cells[2].seq, 2'd2, -1, 0, taken_x + cfg_t_rc - 2);
+        end
+        begin
+          wait_cycles(offset < 0 ? -offset : 0);
+          read_mark(first);
+          address = burst_address_edge[0];
+          ended = burst_end_edge[0];
+        end
+      join
+      wait_reads_sent(300);
+      wait_cycles(8);
+      if (model.mark_index(x_serial) < 0 || model.mark_index(x_serial + 2) < 0) begin
+        fail("the reads around the snapshot were not taken");
+        break;
+      end
+      x_read = model.mark_reads[model.mark_index(x_serial)];
+      y_read = model.mark_reads[model.mark_index(x_serial + 1)];
+      r_read = model.mark_reads[model.mark_index(x_serial + 2)];
+      read_mark(second);
+
+      // Check that the pattern formed, then where its sample of 2 was counted
+      spike = r_read.taken + 5;
+      if (x_read.sent_at != x_read.taken + 4 || y_read.deferred_by != y_read.taken + 2
+          || r_read.deferred_by != r_read.taken + 2 || y_read.sent_at != spike) begin
+        fail($sformatf("the deferral at the snapshot did not form: X taken at %0d sent at %0d, Y %0d %0d, R %0d %0d",
+                       x_read.taken, x_read.sent_at, y_read.taken, y_read.sent_at, r_read.taken, r_read.sent_at));
+        continue;
+      end
+      if ((first == 2) == (second == 2) || first > 2 || second > 2) begin
+        fail($sformatf("RETRY_HIGH_WATER reads %0d and then %0d, but the one sample of 2 at edge %0d %s", first, second,
+                       spike, $sformatf("counts in exactly one read (read k from edge %0d to %0d)", address, ended)));
+      end
+      if (spike > address && spike <= ended) begin
+        in_access++;
+        if (first == 2) begin
+          in_first++;
+        end else if (second == 2) begin
+          in_second++;
+        end
+      end
+    end
+    $display("deferral at the snapshot: %0d trials put the sample of 2 within read k, %0d counted it in read k, %0d %s",
+             in_access, in_first, in_second, "in read k + 1");
+    if (in_first == 0 || in_second == 0) begin
+      fail("the sample of 2 never fell on both sides of a snapshot edge within read k");
+    end
+  endtask
+
+  // Restart RETRY_HIGH_WATER at each read: a large peak, then a small one, back-to-back reads, reads under traffic
+  task automatic check_mark_restart();
+    cell_t cells [$];
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] second;
+    int serial;
+    int highest;
+    int fell;
+    int nonzero;
+    write_channel = -1;
+    read_channel = -1;
+    reg_write(T_RC, 4, 0);
+    cells_in_bank(7, 50, 300, cells);
+    foreach (cells[index]) begin
+      serial = push_write(cells[index].qid, cells[index].seq);
+    end
+    wait_writes_sent();
+    wait_cycles(20);
+
+    // Defer 40 reads, read the mark, defer 4 and read it again
+    progress("defer 40 reads of one bank under its refresh window and read RETRY_HIGH_WATER, then defer 4 and read it again");
+    read_mark(value);
+    ref_bank_queue.push_back(7);
+    wait_cycles(3);
+    for (int index = 0; index < 40; index++) begin
+      push_read(cells[index].qid, cells[index].seq, 2'(index % 4), -1, 0);
+    end
+    wait_reads_sent(cfg_t_rfc + 400);
+    wait_cycles(10);
+    read_mark(first);
+    ref_bank_queue.push_back(7);
+    wait_cycles(3);
+    for (int index = 40; index < 44; index++) begin
+      push_read(cells[index].qid, cells[index].seq, 2'(index % 4), -1, 0);
+    end
+    wait_reads_sent(cfg_t_rfc + 100);
+    wait_cycles(10);
+    read_mark(second);
+    if (first != 40 || second != 4) begin
+      fail($sformatf("RETRY_HIGH_WATER reads %0d after 40 deferred reads and then %0d after 4 more, 40 and 4 expected %s",
+                     first, second, "(the second read returns only the peak since the first)"));
+    end
+
+    // Read twice back to back while 10 reads wait, then three times while reads are being deferred
+    progress("read RETRY_HIGH_WATER twice back to back while 10 reads wait, then three times while reads are deferred");
+    ref_bank_queue.push_back(7);
+    wait_cycles(3);
+    for (int index = 0; index < 10; index++) begin
+      push_read(cells[index].qid, cells[index].seq, 2'(index % 4), -1, 0);
+    end
+    wait_cycles(30);
+    for (int index = 0; index < 3; index++) begin
+      burst_addr[index] = RETRY_HIGH_WATER;
+      burst_write[index] = 0;
+      burst_size[index] = 3'd2;
+      burst_wdata[index] = $urandom;
+    end
+    ahb_burst(2, 0);
+    if (burst_error[0] || burst_error[1] || burst_rdata[0] != 10 || burst_rdata[1] != 10) begin
+      fail($sformatf("back-to-back reads of RETRY_HIGH_WATER with 10 reads deferred: %0d and %0d (%s, %s), 10 and 10 %s",
+                     burst_rdata[0], burst_rdata[1], burst_error[0] ? "ERROR" : "OKAY", burst_error[1] ? "ERROR" : "OKAY",
+                     "expected"));
+    end
+    fork
+      begin
+        for (int index = 10; index < 30; index++) begin
+          push_read(cells[index].qid, cells[index].seq, 2'(index % 4), -1, 0, cycle + 3 * (index - 10));
+        end
+      end
+      begin
+        wait_cycles(5);
+        ahb_burst(3, 0);
+      end
+    join
+    $display("back-to-back reads of RETRY_HIGH_WATER while reads are deferred: %0d, %0d, %0d", burst_rdata[0],
+             burst_rdata[1], burst_rdata[2]);
+    wait_reads_sent(cfg_t_rfc + 400);
+
+    // Read every 100 to 200 cycles under random traffic with refresh
+    // Every fourth read comes after the reads have stopped and drained, so its interval holds no deferral and it must
+    // return 0 whatever came before.
+    progress("read RETRY_HIGH_WATER every 100 to 200 cycles under deferral traffic, and after a quiet interval");
+    reg_write(T_RC, 24, 0);
+    read_mark(value);
+    ref_period = 97;
+    auto_writes = 1;
+    auto_reads = 1;
+    highest = 0;
+    fell = 0;
+    nonzero = 0;
+    for (int index = 0; index < 16; index++) begin
+      if (index % 4 == 3) begin
+        auto_reads = 0;
+        wait_reads_sent(3000);
+        wait_cycles(20);
+        read_mark(value);
+        wait_cycles(60);
+        read_mark(value);
+        if (value != 0) begin
+          fail($sformatf("RETRY_HIGH_WATER reads %0d after an interval with no read deferred, 0 expected", value));
+        end
+        auto_reads = 1;
+      end else begin
+        wait_cycles($urandom_range(200, 100));
+        read_mark(value);
+      end
+      if (int'(value) < highest) begin
+        fell++;
+      end
+      if (value > 0) begin
+        nonzero++;
+      end
+      highest = int'(value) > highest ? int'(value) : highest;
+    end
+    drain(4000);
+    ref_period = 0;
+    $display("RETRY_HIGH_WATER under deferral traffic: %0d reads above 0, %0d below an earlier read, highest %0d", nonzero,
+             fell, highest);
+    if (nonzero < 8) begin
+      fail($sformatf("RETRY_HIGH_WATER under deferral traffic: only %0d of 16 reads above 0", nonzero));
+    end
+  endtask
+
+  // Reset the core alone under deferral traffic, with reads of RETRY_HIGH_WATER before, across and after the reset
+  task automatic check_mark_core_reset();
+    logic [31:0] value;
+    int fall_edge;
+    int edges;
+    progress("reset the core alone under deferral traffic and read RETRY_HIGH_WATER in the first cycle after the reset");
+    reg_write(T_RC, 24, 0);
+    ref_period = 97;
+    auto_writes = 1;
+    auto_reads = 1;
+    wait_cycles(400);
+    read_mark(value);
+    wait_cycles(300);
+    expect_live = 0;
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b0;
+    wait_cycles(12);
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b1;
+    live_from = cycle + ready_rise_cycles;
+    expect_live = 1;
+    wait_cycles(4);
+    burst_addr[0] = RETRY_HIGH_WATER;
+    burst_write[0] = 0;
+    burst_size[0] = 3'd2;
+    burst_wdata[0] = $urandom;
+    ahb_burst(1, 1);
+    if (burst_error[0] ? burst_waits[0] != 0 : burst_waits[0] > 16) begin
+      fail($sformatf("RETRY_HIGH_WATER read in the first cycle after the core reset: %s after %0d wait states",
+                     burst_error[0] ? "ERROR" : "OKAY", burst_waits[0]));
+    end
+    $display("RETRY_HIGH_WATER read in the first cycle after the core reset: %s after %0d wait states%s",
+             burst_error[0] ? "ERROR" : "OKAY", burst_waits[0], burst_error[0] ? "" : $sformatf(", value %0d", burst_rdata[0]));
+
+    // Repeat the read at once until it ends with OKAY, which must be the peak since the reset ended
+    for (int attempt = 0; attempt < 8 && burst_error[0]; attempt++) begin
+      ahb_burst(1, 1);
+      if (burst_error[0] ? burst_waits[0] != 0 : burst_waits[0] > 16) begin
+        fail($sformatf("RETRY_HIGH_WATER read after the core reset: %s after %0d wait states",
+                       burst_error[0] ? "ERROR" : "OKAY", burst_waits[0]));
+      end
+    end
+    if (burst_error[0]) begin
+      fail("every read of RETRY_HIGH_WATER right after the core reset ended with ERROR");
+    end
+    $display("first OKAY read of RETRY_HIGH_WATER after the core reset: value %0d after %0d wait states", burst_rdata[0],
+             burst_waits[0]);
+    wait_for_load("after the core reset under deferral traffic", 1);
+    wait_cycles(ready_rise_cycles + 400);
+    read_mark(value);
+
+    // Reset the core while a read of RETRY_HIGH_WATER waits for its answer
+    progress("reset the core under deferral traffic while a read of RETRY_HIGH_WATER waits for the core's answer");
+    wait_cycles(300);
+    expect_live = 0;
+    burst_addr[0] = RETRY_HIGH_WATER;
+    burst_write[0] = 0;
+    burst_size[0] = 3'd2;
+    burst_wdata[0] = $urandom;
+    fork
+      begin
+        ahb_burst(1, 0);
+      end
+      begin
+        repeat (5) @(posedge fab_clk);
+        #0.5;
+        core_rst_n = 1'b0;
+        fall_edge = fab_edges;
+      end
+    join
+    edges = fab_edges - fall_edge;
+    if (burst_error[0] && edges > counter_abort_edges) begin
+      fail($sformatf("the read of RETRY_HIGH_WATER that waited as the core entered reset ended %0d fab_clk edges %s",
+                     edges, $sformatf("after core_rst_n fell (bound %0d)", counter_abort_edges)));
+    end
+    $display("RETRY_HIGH_WATER read at the core reset: %s after %0d wait states%s", burst_error[0] ? "ERROR" : "OKAY",
+             burst_waits[0], burst_error[0] ? "" : $sformatf(", value %0d", burst_rdata[0]));
+    wait_cycles(12);
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b1;
+    live_from = cycle + ready_rise_cycles;
+    expect_live = 1;
+    wait_for_load("after the core reset under a read of RETRY_HIGH_WATER", 1);
+    wait_cycles(ready_rise_cycles + 400);
+    read_mark(value);
+    drain(4000);
+    ref_period = 0;
+    read_mark(value);
+    check_counters(0, 3);
+    check_idle();
+  endtask
+
+  // Reset the fab side alone under deferral traffic, then cut reads of RETRY_HIGH_WATER off with fab resets
+  // Each trial defers 6 reads of one bank under its refresh window and lets them leave, so the interval since the last
+  // read has a peak of 6 and the occupancy is 0 when the next read starts. A fab reset cuts that read off a little
+  // later in each trial. The first read after the reset returns 0 when the core had answered the cut read, whose
+  // snapshot restarted the mark, and 6 when it had not. The peak before an answered read is never returned.
+  task automatic check_mark_fab_reset();
+    cell_t cells [$];
+    logic [31:0] value;
+    int serial;
+    int answered;
+    int unanswered;
+    int completed;
+    progress("reset the fab side alone under deferral traffic and read RETRY_HIGH_WATER in the first cycle after the reset");
+    ref_period = 97;
+    auto_writes = 1;
+    auto_reads = 1;
+    wait_cycles(400);
+    read_mark(value);
+    wait_cycles(300);
+    begin
+      int peak_low;
+      int peak_high;
+      int last_end;
+      last_end = burst_end_edge[0];
+      @(posedge fab_clk);
+      #1.1;
+      fab_rst_n = 1'b0;
+      wait_fab(10);
+      #0.6;
+      fab_rst_n = 1'b1;
+      wait_fab(3);
+      burst_addr[0] = RETRY_HIGH_WATER;
+      burst_write[0] = 0;
+      burst_size[0] = 3'd2;
+      burst_wdata[0] = $urandom;
+      ahb_burst(1, 1);
+      model.mark_peak(last_end, burst_address_edge[0], peak_low, peak_high);
+      if (burst_error[0] || burst_waits[0] > 16 || int'(burst_rdata[0]) < peak_low) begin
+        fail($sformatf("RETRY_HIGH_WATER read in the first cycle after a fab reset alone: %s after %0d wait states, %s",
+                       burst_error[0] ? "ERROR" : "OKAY", burst_waits[0],
+                       $sformatf("value %0d below the peak of at least %0d that the mark kept", burst_rdata[0], peak_low)));
+      end
+      $display("RETRY_HIGH_WATER read in the first cycle after a fab reset alone: %0d after %0d wait states %s",
+               burst_rdata[0], burst_waits[0], $sformatf("(peak since the last read %0d to %0d)", peak_low, peak_high));
+    end
+    drain(4000);
+    ref_period = 0;
+
+    // Cut reads off at moving points
+    progress("cut reads of RETRY_HIGH_WATER off with a fab reset, later in each trial, and read again after the reset");
+    cells_in_bank(13, 6, 720, cells);
+    foreach (cells[index]) begin
+      serial = push_write(cells[index].qid, cells[index].seq);
+    end
+    wait_writes_sent();
+    wait_cycles(20);
+    answered = 0;
+    unanswered = 0;
+    completed = 0;
+    for (int trial = 0; trial < 20; trial++) begin
+      int restart_end;
+      int cut_address;
+      int before_low;
+      int before_high;
+      int after_low;
+      int after_high;
+      bit cut;
+      read_mark(value);
+      restart_end = burst_end_edge[0];
+      ref_bank_queue.push_back(13);
+      wait_cycles(3);
+      foreach (cells[index]) begin
+        push_read(cells[index].qid, cells[index].seq, 2'(index % 4), -1, 0);
+      end
+      wait_reads_sent(cfg_t_rfc + 200);
+      wait_cycles(10);
+      burst_addr[0] = RETRY_HIGH_WATER;
+      burst_write[0] = 0;
+      burst_size[0] = 3'd2;
+      burst_wdata[0] = $urandom;
+      fork
+        begin
+          ahb_burst(1, 0);
+        end
+        begin
+          @(posedge fab_clk);
+          repeat (trial / 2 + 1) @(posedge fab_clk);
+          #(trial % 2 == 0 ? 0.9 : 2.9);
+          fab_rst_n = 1'b0;
+        end
+      join
+      cut_address = burst_address_edge[0];
+      cut = burst_cut[0];
+      if (!cut) begin
+        completed++;
+      end
+      wait_fab(10);
+      #0.6;
+      fab_rst_n = 1'b1;
+      model.mark_peak(restart_end, cut_address, before_low, before_high);
+      wait_fab(3);
+      ahb_burst(1, 1);
+      model.mark_peak(cut_address, burst_end_edge[0], after_low, after_high);
+      if (burst_error[0] || burst_waits[0] > 16) begin
+        fail($sformatf("RETRY_HIGH_WATER read after a fab reset: %s after %0d wait states", burst_error[0] ? "ERROR" : "OKAY",
+                       burst_waits[0]));
+      end else if (after_high >= before_low) begin
+        fail($sformatf("the trial of a read cut off by a fab reset has peaks %0d to %0d before and %0d to %0d after it",
+                       before_low, before_high, after_low, after_high));
+      end else if (cut) begin
+        if (int'(burst_rdata[0]) >= after_low && int'(burst_rdata[0]) <= after_high) begin
+          answered++;
+        end else if (int'(burst_rdata[0]) >= before_low && int'(burst_rdata[0]) <= before_high) begin
+          unanswered++;
+        end else begin
+          fail($sformatf("RETRY_HIGH_WATER reads %0d after a fab reset cut a read off, %s", burst_rdata[0],
+                         $sformatf("%0d to %0d (answered) or %0d to %0d (not answered) expected", after_low, after_high,
+                                   before_low, before_high)));
+        end
+      end
+    end
+    $display("reads of RETRY_HIGH_WATER cut off by a fab reset: %0d completed before it, %0d answered by the core %s",
+             completed, answered, $sformatf("(the mark restarted), %0d not answered", unanswered));
+    if (answered == 0) begin
+      fail("no read of RETRY_HIGH_WATER that a fab reset cut off after the core's answer restarted the mark");
+    end
+  endtask
+
   // Sustained workload with the throughput figure
   task automatic test_workload();
     real gbps;
@@ -1902,6 +2450,33 @@
       fail($sformatf("reads are %0.1f%% of the commands, under 45%%", share));
     end
 
+    // Compare seed 1 with the released figures at both periods
+    // The figures rest on the random sequence of the sign-off's bench build, so the simulator skips the compare.
+    // They also rest on the zero start: from a random or all-ones start the released databases give other figures too
+    // (1618 reads and a mark of 25 at 0.943 ns from all ones), so a run from such a start prints its figures and keeps
+    // only the throughput and read-share bounds.
+`ifdef VERILATOR
+    if (seed == 1 && start_fill != 0) begin
+      $display("workload figures from a filled start, not compared with the released ones: %0d writes, %0d reads, %s",
+               count_writes, count_reads, $sformatf("high water %0d, %0.1f Gb/s",
+               mark_values.size() > 0 ? mark_values[0] : -1, gbps));
+    end
+    if (seed == 1 && start_fill == 0 &&
+        (period_ns > 0.942 && period_ns < 0.944 || period_ns > 0.832 && period_ns < 0.834)) begin
+      string seen;
+      string released;
+      seen = $sformatf("%0d writes, %0d reads, high water %0d, %0.1f Gb/s, %0.1f%% reads", count_writes, count_reads,
+                       mark_values.size() > 0 ? mark_values[0] : -1, gbps, share);
+      released = period_ns > 0.9 ? "2096 writes, 1620 reads, high water 23, 542.0 Gb/s, 47.2% reads"
+                                 : "2110 writes, 1598 reads, high water 21, 613.2 Gb/s, 46.9% reads";
+      if (seen != released) begin
+        fail($sformatf("the workload at the reset values gives %s, released %s", seen, released));
+      end else begin
+        $display("workload figures as released: %s", seen);
+      end
+    end
+`endif
+
     // Read the limit's reset value
     progress("read READ_WAIT_LIMIT at its reset value, and the unmapped offset above it");
     reg_check(READ_WAIT_LIMIT, READ_WAIT_LIMIT_RESET);
@@ -1999,6 +2574,7 @@
       fail($sformatf("only %0d reads met the conditions of the latency bound", latency_checked));
     end
     $display("latency bound checked on %0d reads", latency_checked);
+    check_mark_at_snapshot();
 
     // Return a tag that nothing owns
     progress("return a tag that nothing owns");
@@ -2137,6 +2713,7 @@
       end
     end
     $display("retry list full for %0d cycles, high water %0d", retry_stop_cycles, value);
+    check_mark_restart();
     check_counters(0, 0);
     check_idle();
   endtask
@@ -2987,6 +3564,10 @@
 
     // Check the limit across core resets
     check_limit_core_reset();
+
+    // Check RETRY_HIGH_WATER across core resets
+    reg_write(READ_WAIT_LIMIT, 320, 0);
+    check_mark_core_reset();
   endtask
 
   // Write the limit right after a core reset
@@ -3568,6 +4149,11 @@
 
     // Check the limit across fab resets
     check_limit_fab_reset();
+
+    // Check RETRY_HIGH_WATER across fab resets
+    reg_write(READ_WAIT_LIMIT, 320, 0);
+    reg_write(T_RC, 14, 0);
+    check_mark_fab_reset();
   endtask
 
   // Fab reset alone with the limit programmed
@@ -4276,6 +4862,9 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if ($test$plusargs("start_fill")) begin
+      start_fill = 0;
+    end
     void'($urandom(seed));
     model = new(TRACKED_BANKS);
     errors = 0;
@@ -4463,6 +5052,8 @@
              wdata_checks);
     $display("checked ing_ready under the read-starvation guard in %0d cycles, and below its limit in %0d", guard_checks,
              open_checks);
+    $display("checked %0d reads of RETRY_HIGH_WATER against the deferred reads (%0d exact, %0d pairs), %0d reads surely %s",
+             model.mark_checked, model.mark_exact, model.mark_pairs, mark_certain, "deferred at their first decision");
     if (compared_writes == 0 || compared_cells == 0) begin
       fail("the test checked no traffic");
     end
