// Four-state reset bench
`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real FAB_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 5;
  localparam int FAB_CYCLES_AFTER = 150;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [9:0] ing_qid = '0;
  logic [13:0] ing_seq = '0;
  logic [511:0] ing_data = '0;
  logic req_valid = 1'b0;
  logic [3:0] req_ready;
  logic [9:0] req_qid = '0;
  logic [13:0] req_seq = '0;
  logic [1:0] req_port = '0;
  logic egr0_valid;
  logic [511:0] egr0_data;
  logic egr0_credit = 1'b0;
  logic egr1_valid;
  logic [511:0] egr1_data;
  logic egr1_credit = 1'b0;
  logic egr2_valid;
  logic [511:0] egr2_data;
  logic egr2_credit = 1'b0;
  logic egr3_valid;
  logic [511:0] egr3_data;
  logic egr3_credit = 1'b0;
  logic ctl_cmd_valid;
  logic ctl_cmd_write;
  logic [4:0] ctl_cmd_bank;
  logic [18:0] ctl_cmd_addr;
  logic [7:0] ctl_cmd_tag;
  logic [511:0] ctl_wdata;
  logic ctl_cmd_credit = 1'b0;
  logic ctl_rtn_valid = 1'b0;
  logic [7:0] ctl_rtn_tag = '0;
  logic [511:0] ctl_rtn_data = '0;
  logic ctl_ref_valid = 1'b0;
  logic [4:0] ctl_ref_bank = '0;
  logic ctl_ref_all = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  voq_slice dut (.*);

  // Run both clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  int faults = 0;
  int core_samples = 0;
  int fab_samples = 0;
  bit core_checking = 1'b0;
  bit fab_checking = 1'b0;
  bit done = 1'b0;

  // Report one wrong output, the first few of each kind
  task automatic fault(string phase, string name, string value, string expected);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("reset sim: FAIL at %0.3f ns (%s): %s is %s, expected %s", $realtime, phase, name, value, expected);
    end
  endtask

  // Judge the core outputs at every falling edge
  // They must be known once the reset has acted, and stay at their reset values: the readies stay low, since ENABLE
  // stays 0 after the configuration has loaded, and no command or egress cell leaves without traffic.
  always @(negedge core_clk) begin
    string phase;
    phase = core_rst_n ? "after core reset" : "in core reset";
    if (core_checking && !done) begin
      core_samples++;
      if (ing_ready !== 1'b0) fault(phase, "ing_ready", $sformatf("%b", ing_ready), "0");
      if (req_ready !== 4'b0000) fault(phase, "req_ready", $sformatf("%b", req_ready), "0000");
      if (egr0_valid !== 1'b0) fault(phase, "egr0_valid", $sformatf("%b", egr0_valid), "0");
      if (egr1_valid !== 1'b0) fault(phase, "egr1_valid", $sformatf("%b", egr1_valid), "0");
      if (egr2_valid !== 1'b0) fault(phase, "egr2_valid", $sformatf("%b", egr2_valid), "0");
      if (egr3_valid !== 1'b0) fault(phase, "egr3_valid", $sformatf("%b", egr3_valid), "0");
      if (ctl_cmd_valid !== 1'b0) fault(phase, "ctl_cmd_valid", $sformatf("%b", ctl_cmd_valid), "0");
      if ($isunknown(ctl_cmd_write)) fault(phase, "ctl_cmd_write", $sformatf("%b", ctl_cmd_write), "0 or 1");
    end
  end

  // Judge the AHB outputs at every falling edge of fab_clk
  always @(negedge fab_clk) begin
    string phase;
    phase = fab_rst_n ? "after fab reset" : "in fab reset";
    if (fab_checking && !done) begin
      fab_samples++;
      if (ahb_hreadyout !== 1'b1) fault(phase, "ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "1");
      if (ahb_hresp !== 1'b0) fault(phase, "ahb_hresp", $sformatf("%b", ahb_hresp), "0");
    end
  end

  // See that the outputs start unknown, as the four-state start gives
  initial begin
    #(CORE_PERIOD_NS / 8.0);
    if ($isunknown({ing_ready, req_ready, egr0_valid, egr1_valid, egr2_valid, egr3_valid, ctl_cmd_valid, ctl_cmd_write,
                    ahb_hreadyout, ahb_hresp})) begin
      $display("reset sim: control outputs unknown at the start");
    end else begin
      faults++;
      $display("reset sim: FAIL, every control output is known at the start, so the run did not start from X");
    end
  end

  // Read STATUS once the outputs are judged, to see that the core has loaded its configuration
  // Without the load the readies would stay low for the wrong reason, so bit 2 must be set and bit 1 clear.
  task automatic read_status();
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 8'h04;
    ahb_hsize = 3'b010;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 8'h00;
    ahb_hsize = 3'b000;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 20) begin
      @(negedge fab_clk);
      waited++;
    end
    $display("reset sim: STATUS reads %h after %0d wait states", ahb_hrdata, waited);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata[2:1] !== 2'b10) begin
      faults++;
      $display("reset sim: FAIL, STATUS shows no loaded configuration with the core out of reset (hresp %b)", ahb_hresp);
    end
  endtask

  // Hold the core reset, then release it
  // The synchronizer takes two edges, so the outputs are judged from a few edges into the reset on. With +fab_first
  // the core stays in reset until the fab domain has left it.
  initial begin
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    if ($test$plusargs("fab_first")) begin
      wait (fab_rst_n);
      repeat (RESET_CYCLES) @(posedge core_clk);
    end
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    $display("reset sim: core_rst_n released at %0.3f ns", $realtime);
  end

  // Hold the fab reset, then release it
  initial begin
    repeat (SETTLE_CYCLES) @(posedge fab_clk);
    fab_checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge fab_clk);
    #(FAB_PERIOD_NS / 4.0);
    fab_rst_n = 1'b1;
    $display("reset sim: fab_rst_n released at %0.3f ns", $realtime);
  end

  // Run on after both resets and give the verdict
  initial begin
    $display("reset sim: both resets low for %0d cycles of their clocks, %s released first", RESET_CYCLES,
             $test$plusargs("fab_first") ? "fab_rst_n" : "core_rst_n");
    wait (core_rst_n && fab_rst_n);
    repeat (FAB_CYCLES_AFTER) @(posedge fab_clk);
    done = 1'b1;
    read_status();
    $display("reset sim: %0d core and %0d fab samples judged, %0d faults", core_samples, fab_samples, faults);
    if (faults == 0 && core_samples > 0 && fab_samples > 0) begin
      $display("reset sim: PASS");
    end else begin
      $error("reset sim: FAIL");
    end
    $finish;
  end

endmodule
