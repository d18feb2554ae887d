// Egress reorder window
module voq_window #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  voq_pkg::voq_cfg_t cfg,
  input  logic cfg_loaded,
  input  logic alloc,
  output logic [5:0] alloc_slot,
  output logic [6:0] free_slots,
  input  logic issued,
  input  logic [5:0] issued_slot,
  input  logic rtn_valid,
  input  logic [5:0] rtn_slot,
  input  logic [511:0] rtn_data,
  output logic rtn_dropped,
  input  logic egr_credit,
  output logic egr_valid,
  output logic [511:0] egr_data,
  output logic credit_dropped,
  output logic credit_excess,
  output logic idle
);

  localparam logic [6:0] ALL_FREE = 7'(voq_pkg::WIN_DEPTH);
  localparam logic [5:0] CREDIT_MAX = 6'd63;

  logic [5:0] head;
  logic [63:0] present;
  logic [63:0] present_after;
  logic head_present;
  logic head_filled;
  logic head_present_next;
  logic [5:0] head_plus;
  logic [63:0] outstanding;
  logic credit_in;
  logic credit_added;
  logic [5:0] credit_count;
  logic read_pending;

  logic rtn_write;
  logic release_head;
  logic [7:0] rtn_group;
  logic [7:0] rtn_member;
  logic release_ready;
  logic [63:0] rtn_hit;
  logic [63:0] released_onehot;
  logic [5:0] released_slot;
  logic [63:0] issued_onehot;
  logic credit_kept;
  logic credit_full;
  logic [5:0] credit_next;
  logic [5:0] credit_more;
  logic [5:0] credit_less;
  logic [6:0] free_next;
  logic [6:0] free_less;
  logic [6:0] free_more;
  logic [5:0] alloc_plus;
  logic sram_ce;
  logic [5:0] sram_addr;
  logic [255:0] read_lo;
  logic [255:0] read_hi;
  logic egress_clk;

  // decode slot selects
  // The return is decoded in two groups of three bits, with the valid only in the upper group, so that the valid
  // flop sees few loads ahead of the macro clock gate.
  assign rtn_group = {8{rtn_valid}} & (8'd1 << rtn_slot[5:3]);
  assign rtn_member = 8'd1 << rtn_slot[2:0];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      rtn_hit[i] = rtn_group[i / 8] & rtn_member[i % 8];
    end
  end

  assign released_onehot = 64'd1 << released_slot;
  assign issued_onehot = 64'd1 << issued_slot;

  // accept returns of outstanding slots only
  assign rtn_write = rtn_valid & outstanding[rtn_slot];

  // release the head once its data is in and a credit is held
  // Any return, even one that is dropped, holds the release for its cycle, which keeps the tag lookup off this path.
  assign release_ready = head_present & (credit_count != 6'd0);
  assign release_head = release_ready & ~rtn_valid;

  // share the macro port, return write first
  // A dropped return still enables the macro and reads its slot. That read lands after the egress register has
  // taken the last released cell, and it keeps the tag lookup out of the clock gate enable.
  assign sram_ce = rtn_valid | release_ready;
  assign sram_addr = rtn_valid ? rtn_slot : head;

  voq_sram_64x256 u_data_lo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_ce),
    .we(rtn_write),
    .addr(sram_addr),
    .wdata(rtn_data[255:0]),
    .rdata(read_lo)
  );

  voq_sram_64x256 u_data_hi (
    .clk(clk),
    .scan_en(scan_en),
    .ce(sram_ce),
    .we(rtn_write),
    .addr(sram_addr),
    .wdata(rtn_data[511:256]),
    .rdata(read_hi)
  );

  // track slot state, each bit from its own select
  assign present_after = present | (rtn_hit & outstanding);
  assign head_plus = head + 6'd1;

  // clear a released slot one cycle late
  // Nothing reads the bit in between: the head has moved on, and the slot can't be issued again so soon.
  always_ff @(posedge clk) begin
    if (release_head) begin
      released_slot <= head;
    end
  end

  // look ahead at the next head, where no return can land in a release cycle
  assign head_filled = rtn_valid & (rtn_slot == head) & outstanding[head];
  assign head_present_next = release_head ? present[head_plus] : (head_present | head_filled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      outstanding <= '0;
      head_present <= 1'b0;
    end else begin
      present <= present_after & ~(released_onehot & {64{read_pending}});
      outstanding <= (outstanding & ~rtn_hit) | (issued_onehot & {64{issued}});
      head_present <= head_present_next;
    end
  end

  // move allocation and release pointers, late selects last
  assign alloc_plus = alloc_slot + 6'd1;
  assign free_less = free_slots - 7'd1;
  assign free_more = free_slots + 7'd1;

  always_comb begin
    case ({alloc, release_head})
      2'b10: free_next = free_less;
      2'b01: free_next = free_more;
      default: free_next = free_slots;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      alloc_slot <= '0;
      free_slots <= ALL_FREE;
    end else begin
      if (release_head) begin
        head <= head_plus;
      end
      if (alloc) begin
        alloc_slot <= alloc_plus;
      end
      free_slots <= free_next;
    end
  end

  // count egress credits, saturating
  assign credit_full = (credit_count == CREDIT_MAX) & ~release_head;
  assign credit_kept = credit_in & ~credit_full;
  assign credit_more = credit_count + 6'd1;
  assign credit_less = credit_count - 6'd1;

  always_comb begin
    case ({credit_kept, release_head})
      2'b10: credit_next = credit_more;
      2'b01: credit_next = credit_less;
      default: credit_next = credit_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_added <= 1'b0;
      credit_count <= '0;
      credit_dropped <= 1'b0;
      credit_excess <= 1'b0;
    end else begin
      credit_in <= egr_credit;
      credit_count <= credit_next;
      credit_dropped <= credit_in & credit_full;
      credit_added <= credit_kept;
      credit_excess <= credit_added & cfg_loaded & (credit_count > cfg.egr_credits);
    end
  end

  // flag dropped returns, egress valid and emptiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_dropped <= 1'b0;
      read_pending <= 1'b0;
      egr_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      rtn_dropped <= rtn_valid & ~outstanding[rtn_slot];
      read_pending <= release_head;
      egr_valid <= read_pending;
      idle <= (free_slots == ALL_FREE) & ~alloc & ~release_head & ~read_pending;
    end
  end

  // load the egress data only with a released cell
  voq_clock_gate u_egress_gate (
    .clk(clk),
    .en(read_pending),
    .scan_en(scan_en),
    .gclk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egr_data <= {read_hi, read_lo};
  end

endmodule
