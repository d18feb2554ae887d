// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, inversions and the shift count come from the chain list
  `include "scan_chains.svh"

  localparam real TESTER_PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b1;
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

  // Run both clocks at the tester period, in phase
  always #(TESTER_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(TESTER_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  // Give bit t of a chain's pattern
  // The pattern starts alternating, then walks a single one to a place of its own in each chain, then runs
  // pseudo-random, so a chain that is one flop short or long, stuck or inverted differs from it.
  function automatic logic pattern_bit(int chain, int t);
    int unsigned mix;
    if (t < 32) begin
      return logic'((t + chain) % 2);
    end
    if (t < 64) begin
      return logic'(t - 32 == chain % 32);
    end
    mix = t * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  logic sent [CHAIN_COUNT][SHIFT_CYCLES + 1];
  logic seen [CHAIN_COUNT][SHIFT_CYCLES + 1];

  // Find the shift delay and polarity that a chain's output agrees, for the report of a failed chain
  function automatic string explain(int chain);
    int compared;
    bit agrees;
    for (int delay = 1; delay < SHIFT_CYCLES - 16; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        agrees = 1'b1;
        compared = 0;
        for (int t = delay; t <= SHIFT_CYCLES; t++) begin
          compared++;
          if (seen[chain][t] !== (sent[chain][t - delay] ^ logic'(polarity))) begin
            agrees = 1'b0;
            break;
          end
        end
        if (agrees && compared >= 16) begin
          return $sformatf("the output follows scan_in after %0d shifts%s", delay, polarity ? ", inverted" : "");
        end
      end
    end
    return "the output follows scan_in at no shift delay";
  endfunction

  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int first_bad [CHAIN_COUNT];
  int order_faults [CHAIN_COUNT];
  int passed;

  // Check every listed flop's output against its place in the chain list
  `include "scan_order.svh"

  initial begin
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns, scan_en high", CHAIN_COUNT, SHIFT_CYCLES,
             TESTER_PERIOD_NS);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain] = 0;
      order_faults[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      sent[chain][0] = pattern_bit(chain, 0);
      scan_in[chain] = sent[chain][0];
    end

    // Shift the patterns and record every output
    // After n rising edges, scan_out shows the bit sent before edge n - length + 1, inverted when the chain inverts.
    for (int n = 1; n <= SHIFT_CYCLES; n++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][n] = scan_out[chain];
        if (n >= CHAIN_LENGTH[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== (sent[chain][n - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = n;
            end
          end
        end
        sent[chain][n] = pattern_bit(chain, n);
        scan_in[chain] = sent[chain][n];
      end
      if (n % 200 == 0) begin
        $display("scan shift: %0d of %0d shift cycles done", n, SHIFT_CYCLES);
      end
    end

    // Report each chain
    // A chain passes when scan_out gives the pattern back after exactly its length and every listed flop holds the
    // bit that its place in the list calls for.
    count_order_faults(order_faults);
    passed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0 && order_faults[chain] == 0) begin
        passed++;
        $display("scan shift: chain %0d PASS (%0d flops%s, %0d bits compared at scan_out, every flop in its listed place)",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? ", inverting" : "",
                 SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1);
      end else begin
        $display("scan shift: chain %0d FAIL (%0d flops%s): %0d of %0d bits wrong at scan_out, %0d unknown, first at shift %0d; %s; %0d flops off their listed place",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? ", inverting" : "", mismatches[chain],
                 SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1, unknowns[chain], first_bad[chain], explain(chain),
                 order_faults[chain]);
      end
    end
    $display("scan shift: %0d of %0d chains pass", passed, CHAIN_COUNT);
    if (passed != CHAIN_COUNT) begin
      $error("scan shift: %0d chains fail", CHAIN_COUNT - passed);
    end
    $finish;
  end

endmodule
