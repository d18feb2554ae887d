// VOQ buffer steering slice
module voq_slice #(
  parameter int NUM_BANKS = 32
) (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [9:0] ing_qid,
  input  logic [13:0] ing_seq,
  input  logic [511:0] ing_data,
  input  logic req_valid,
  output logic [3:0] req_ready,
  input  logic [9:0] req_qid,
  input  logic [13:0] req_seq,
  input  logic [1:0] req_port,
  output logic egr0_valid,
  output logic [511:0] egr0_data,
  input  logic egr0_credit,
  output logic egr1_valid,
  output logic [511:0] egr1_data,
  input  logic egr1_credit,
  output logic egr2_valid,
  output logic [511:0] egr2_data,
  input  logic egr2_credit,
  output logic egr3_valid,
  output logic [511:0] egr3_data,
  input  logic egr3_credit,
  output logic ctl_cmd_valid,
  output logic ctl_cmd_write,
  output logic [4:0] ctl_cmd_bank,
  output logic [18:0] ctl_cmd_addr,
  output logic [7:0] ctl_cmd_tag,
  output logic [511:0] ctl_wdata,
  input  logic ctl_cmd_credit,
  input  logic ctl_rtn_valid,
  input  logic [7:0] ctl_rtn_tag,
  input  logic [511:0] ctl_rtn_data,
  input  logic ctl_ref_valid,
  input  logic [4:0] ctl_ref_bank,
  input  logic ctl_ref_all,
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp
);

  localparam int TRACK_W = $clog2(NUM_BANKS);

  logic core_reset_n;
  logic fab_reset_n;

  voq_pkg::voq_cfg_t cfg;
  logic cfg_loaded;
  logic core_idle;
  voq_pkg::voq_events_t events;
  logic [9:0][31:0] counts;

  logic write_enqueue;
  logic [TRACK_W-1:0] write_enqueue_index;
  logic write_valid;
  logic [NUM_BANKS-1:0] write_lists;
  logic [4:0] write_bank;
  logic [18:0] write_addr;
  logic [1:0] write_entry;
  logic write_issue;
  logic [511:0] write_data;
  logic ingress_hold;
  logic ingress_stall;
  logic ingress_idle;

  logic [3:0] alloc;
  logic [3:0][5:0] alloc_slot;
  logic [3:0][6:0] free_slots;
  logic read_valid;
  logic [NUM_BANKS-1:0] read_lists;
  logic [4:0] read_bank;
  logic [18:0] read_addr;
  logic [7:0] read_tag;
  logic read_advance;
  logic request_stall;
  logic request_idle;

  logic [NUM_BANKS-1:0] issued_banks;
  logic [NUM_BANKS-1:0] idle_next;
  logic [NUM_BANKS-1:0] to_head;
  logic [NUM_BANKS-1:0] head_load;
  logic [NUM_BANKS-1:0] issue_banks;
  logic [NUM_BANKS-1:0] head_valid;
  logic [NUM_BANKS-1:0] listed;
  logic [NUM_BANKS-1:0] head_issues;
  logic append;
  logic [4:0] retry_bank;
  logic [18:0] retry_addr;
  logic [7:0] retry_tag;
  logic [1:0][7:0] retry_available;
  logic [8:0] retry_occupancy;

  logic credit_ok;
  logic credit_take;
  logic cmd_valid;
  logic cmd_write;
  logic cmd_retry;
  logic [4:0] cmd_bank;
  logic [18:0] cmd_addr;
  logic [7:0] cmd_tag;
  logic [1:0] cmd_entry;
  logic read_deferred;
  logic ctl_credit_dropped;
  logic ctl_credit_excess;

  logic [3:0] issued;
  logic [5:0] issued_slot;
  logic [3:0] rtn_valid;
  logic [3:0][5:0] rtn_slot;
  logic [511:0] rtn_data;
  logic refresh_valid;
  logic [TRACK_W-1:0] refresh_index;
  logic refresh_all;

  logic [3:0] egr_credit;
  logic [3:0] egr_valid;
  logic [3:0][511:0] egr_data;
  logic [3:0] rtn_dropped;
  logic [3:0] egr_credit_dropped;
  logic [3:0] egr_credit_excess;
  logic [3:0] window_idle;

  logic fab_view_valid;
  voq_pkg::voq_cfg_t fab_view;
  logic fab_core_in_reset;
  logic fab_core_loaded;
  logic fab_core_idle;
  logic [4:0] reg_index;
  logic [31:0] reg_rdata;
  logic reg_cmd_valid;
  logic reg_cmd_write;
  logic [18:0] reg_cmd_wdata;
  logic reg_cmd_done;
  logic reg_cmd_error;
  logic cfg_write;
  logic [2:0] cfg_write_index;
  logic [18:0] cfg_write_data;
  logic cfg_write_done;
  logic cfg_write_error;
  logic cnt_read;
  logic [3:0] cnt_read_index;
  logic cnt_read_done;
  logic cnt_read_error;
  logic [31:0] cnt_read_data;

  // Synchronize the resets
  voq_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_reset_n)
  );

  voq_sync #(.WIDTH(1)) u_fab_reset_sync (
    .clk(fab_clk),
    .d(fab_rst_n),
    .q(fab_reset_n)
  );

  // Leave the scan chains to layout
  assign scan_out = '0;

  // Take writes into the queue
  voq_ingress #(.NUM_BANKS(NUM_BANKS)) u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enable(cfg.enable),
    .cfg_loaded(cfg_loaded),
    .seed0(cfg.seed0),
    .seed1(cfg.seed1),
    .hold(ingress_hold),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_qid(ing_qid),
    .ing_seq(ing_seq),
    .ing_data(ing_data),
    .enqueue(write_enqueue),
    .enqueue_index(write_enqueue_index),
    .head_valid(write_valid),
    .head_lists(write_lists),
    .head_bank(write_bank),
    .head_addr(write_addr),
    .head_entry(write_entry),
    .pop(write_issue),
    .issue_entry(cmd_entry),
    .issue_data(write_data),
    .ing_stall(ingress_stall),
    .idle(ingress_idle)
  );

  // Take read requests and allocate slots
  voq_request #(.NUM_BANKS(NUM_BANKS)) u_request (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enable(cfg.enable),
    .cfg_loaded(cfg_loaded),
    .seed0(cfg.seed0),
    .seed1(cfg.seed1),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_qid(req_qid),
    .req_seq(req_seq),
    .req_port(req_port),
    .alloc(alloc),
    .alloc_slot(alloc_slot),
    .free_slots(free_slots),
    .retry_available(retry_available),
    .read_valid(read_valid),
    .read_lists(read_lists),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .read_tag(read_tag),
    .read_advance(read_advance),
    .req_stall(request_stall),
    .idle(request_idle)
  );

  // Track bank timers and pending writes
  voq_bank_state #(.NUM_BANKS(NUM_BANKS)) u_bank_state (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .t_rc(cfg.t_rc),
    .t_rfc(cfg.t_rfc),
    .issue_banks(issue_banks),
    .write_enqueue(write_enqueue),
    .write_enqueue_index(write_enqueue_index),
    .write_issued(cmd_valid & cmd_write),
    .write_issued_index(cmd_bank[4 -: TRACK_W]),
    .refresh_valid(refresh_valid),
    .refresh_index(refresh_index),
    .refresh_all(refresh_all),
    .issued_banks(issued_banks),
    .idle_next(idle_next)
  );

  // Keep deferred reads per bank
  voq_retry #(.NUM_BANKS(NUM_BANKS)) u_retry (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .append(append),
    .append_lists(read_lists),
    .append_bank(read_bank),
    .append_addr(read_addr),
    .append_tag(read_tag),
    .head_issues(head_issues),
    .deferred(read_deferred),
    .retried(cmd_valid & cmd_retry),
    .head_valid(head_valid),
    .listed(listed),
    .to_head(to_head),
    .head_load(head_load),
    .issued_bank(retry_bank),
    .issued_addr(retry_addr),
    .issued_tag(retry_tag),
    .available(retry_available),
    .occupancy(retry_occupancy)
  );

  // Decide one command a cycle
  voq_issue #(.NUM_BANKS(NUM_BANKS)) u_issue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_lists(read_lists),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .read_tag(read_tag),
    .read_advance(read_advance),
    .write_valid(write_valid),
    .write_lists(write_lists),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_entry(write_entry),
    .write_issue(write_issue),
    .issued_banks(issued_banks),
    .idle_next(idle_next),
    .issue_banks(issue_banks),
    .head_valid(head_valid),
    .listed(listed),
    .to_head(to_head),
    .head_load(head_load),
    .retry_occupancy(retry_occupancy),
    .append(append),
    .head_issues(head_issues),
    .credit_ok(credit_ok),
    .credit_take(credit_take),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_retry(cmd_retry),
    .cmd_bank(cmd_bank),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .cmd_entry(cmd_entry),
    .ingress_hold(ingress_hold),
    .read_deferred(read_deferred)
  );

  // Drive the controller port
  voq_ctl_port #(.NUM_BANKS(NUM_BANKS)) u_ctl_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_loaded(cfg_loaded),
    .ctl_credits(cfg.ctl_credits),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_retry(cmd_retry),
    .cmd_bank(cmd_bank),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .retry_bank(retry_bank),
    .retry_addr(retry_addr),
    .retry_tag(retry_tag),
    .write_data(write_data),
    .credit_take(credit_take),
    .credit_ok(credit_ok),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd_write(ctl_cmd_write),
    .ctl_cmd_bank(ctl_cmd_bank),
    .ctl_cmd_addr(ctl_cmd_addr),
    .ctl_cmd_tag(ctl_cmd_tag),
    .ctl_wdata(ctl_wdata),
    .ctl_cmd_credit(ctl_cmd_credit),
    .ctl_rtn_valid(ctl_rtn_valid),
    .ctl_rtn_tag(ctl_rtn_tag),
    .ctl_rtn_data(ctl_rtn_data),
    .ctl_ref_valid(ctl_ref_valid),
    .ctl_ref_bank(ctl_ref_bank),
    .ctl_ref_all(ctl_ref_all),
    .issued(issued),
    .issued_slot(issued_slot),
    .rtn_valid(rtn_valid),
    .rtn_slot(rtn_slot),
    .rtn_data(rtn_data),
    .refresh_valid(refresh_valid),
    .refresh_index(refresh_index),
    .refresh_all(refresh_all),
    .credit_dropped(ctl_credit_dropped),
    .credit_excess(ctl_credit_excess)
  );

  // Release cells in order per egress port
  assign egr_credit = {egr3_credit, egr2_credit, egr1_credit, egr0_credit};

  voq_window #(.PORT(0)) u_window_0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded),
    .alloc(alloc[0]),
    .alloc_slot(alloc_slot[0]),
    .free_slots(free_slots[0]),
    .issued(issued[0]),
    .issued_slot(issued_slot),
    .rtn_valid(rtn_valid[0]),
    .rtn_slot(rtn_slot[0]),
    .rtn_data(rtn_data),
    .rtn_dropped(rtn_dropped[0]),
    .egr_credit(egr_credit[0]),
    .egr_valid(egr_valid[0]),
    .egr_data(egr_data[0]),
    .credit_dropped(egr_credit_dropped[0]),
    .credit_excess(egr_credit_excess[0]),
    .idle(window_idle[0])
  );

  voq_window #(.PORT(1)) u_window_1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded),
    .alloc(alloc[1]),
    .alloc_slot(alloc_slot[1]),
    .free_slots(free_slots[1]),
    .issued(issued[1]),
    .issued_slot(issued_slot),
    .rtn_valid(rtn_valid[1]),
    .rtn_slot(rtn_slot[1]),
    .rtn_data(rtn_data),
    .rtn_dropped(rtn_dropped[1]),
    .egr_credit(egr_credit[1]),
    .egr_valid(egr_valid[1]),
    .egr_data(egr_data[1]),
    .credit_dropped(egr_credit_dropped[1]),
    .credit_excess(egr_credit_excess[1]),
    .idle(window_idle[1])
  );

  voq_window #(.PORT(2)) u_window_2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded),
    .alloc(alloc[2]),
    .alloc_slot(alloc_slot[2]),
    .free_slots(free_slots[2]),
    .issued(issued[2]),
    .issued_slot(issued_slot),
    .rtn_valid(rtn_valid[2]),
    .rtn_slot(rtn_slot[2]),
    .rtn_data(rtn_data),
    .rtn_dropped(rtn_dropped[2]),
    .egr_credit(egr_credit[2]),
    .egr_valid(egr_valid[2]),
    .egr_data(egr_data[2]),
    .credit_dropped(egr_credit_dropped[2]),
    .credit_excess(egr_credit_excess[2]),
    .idle(window_idle[2])
  );

  voq_window #(.PORT(3)) u_window_3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded),
    .alloc(alloc[3]),
    .alloc_slot(alloc_slot[3]),
    .free_slots(free_slots[3]),
    .issued(issued[3]),
    .issued_slot(issued_slot),
    .rtn_valid(rtn_valid[3]),
    .rtn_slot(rtn_slot[3]),
    .rtn_data(rtn_data),
    .rtn_dropped(rtn_dropped[3]),
    .egr_credit(egr_credit[3]),
    .egr_valid(egr_valid[3]),
    .egr_data(egr_data[3]),
    .credit_dropped(egr_credit_dropped[3]),
    .credit_excess(egr_credit_excess[3]),
    .idle(window_idle[3])
  );

  assign egr0_valid = egr_valid[0];
  assign egr0_data = egr_data[0];
  assign egr1_valid = egr_valid[1];
  assign egr1_data = egr_data[1];
  assign egr2_valid = egr_valid[2];
  assign egr2_data = egr_data[2];
  assign egr3_valid = egr_valid[3];
  assign egr3_data = egr_data[3];

  // Report an empty datapath
  assign core_idle = ingress_idle & request_idle & ~cmd_valid & (retry_occupancy == '0) & (&window_idle);

  // Collect events for the counters
  always_comb begin
    events.write_issued = cmd_valid & cmd_write;
    events.read_issued = cmd_valid & ~cmd_write;
    events.read_deferred = read_deferred;
    events.retry_issued = cmd_valid & cmd_retry;
    events.ing_stall = ingress_stall;
    events.req_stall = request_stall;
    events.return_dropped = |rtn_dropped;
    events.credit_dropped = {egr_credit_dropped, ctl_credit_dropped};
    events.credit_excess = {egr_credit_excess, ctl_credit_excess};
  end

  voq_counters u_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .events(events),
    .retry_occupancy(retry_occupancy),
    .counts(counts)
  );

  // Cross configuration and counters between the clocks
  voq_cfg_sync u_cfg_sync (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .fab_view(fab_view),
    .fab_view_valid(fab_view_valid),
    .fab_write(cfg_write),
    .fab_write_index(cfg_write_index),
    .fab_write_data(cfg_write_data),
    .fab_write_done(cfg_write_done),
    .fab_write_error(cfg_write_error),
    .fab_core_in_reset(fab_core_in_reset),
    .fab_core_loaded(fab_core_loaded),
    .fab_core_idle(fab_core_idle),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_idle(core_idle),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded)
  );

  voq_cnt_sync u_cnt_sync (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .fab_read(cnt_read),
    .fab_read_index(cnt_read_index),
    .fab_read_done(cnt_read_done),
    .fab_read_error(cnt_read_error),
    .fab_read_data(cnt_read_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .counts(counts)
  );

  // Serve the registers on AHB-Lite
  voq_regs u_regs (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .reg_index(reg_index),
    .reg_rdata(reg_rdata),
    .cmd_valid(reg_cmd_valid),
    .cmd_write(reg_cmd_write),
    .cmd_wdata(reg_cmd_wdata),
    .cmd_done(reg_cmd_done),
    .cmd_error(reg_cmd_error),
    .view(fab_view),
    .core_in_reset(fab_core_in_reset),
    .core_loaded(fab_core_loaded),
    .core_idle(fab_core_idle),
    .cfg_write(cfg_write),
    .cfg_write_index(cfg_write_index),
    .cfg_write_data(cfg_write_data),
    .cfg_write_done(cfg_write_done),
    .cfg_write_error(cfg_write_error),
    .cnt_read(cnt_read),
    .cnt_read_index(cnt_read_index),
    .cnt_read_done(cnt_read_done),
    .cnt_read_error(cnt_read_error),
    .cnt_read_data(cnt_read_data)
  );

  voq_ahb u_ahb (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .view_valid(fab_view_valid),
    .core_in_reset(fab_core_in_reset),
    .reg_index(reg_index),
    .reg_rdata(reg_rdata),
    .cmd_valid(reg_cmd_valid),
    .cmd_write(reg_cmd_write),
    .cmd_wdata(reg_cmd_wdata),
    .cmd_done(reg_cmd_done),
    .cmd_error(reg_cmd_error)
  );

endmodule
