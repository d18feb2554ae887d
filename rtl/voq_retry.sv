// Deferred read lists
module voq_retry
  import voq_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  localparam int TRACK_W = $clog2(NUM_BANKS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic append,
  input  logic [NUM_BANKS-1:0] append_lists,
  input  logic [BANK_W-1:0] append_bank,
  input  logic [ADDR_W-1:0] append_addr,
  input  logic [TAG_W-1:0] append_tag,
  input  logic [NUM_BANKS-1:0] head_issues,
  input  logic deferred,
  input  logic retried,
  output logic [NUM_BANKS-1:0] head_valid,
  output logic [NUM_BANKS-1:0] listed,
  output logic [NUM_BANKS-1:0] to_head,
  output logic [NUM_BANKS-1:0] head_load,
  output logic [BANK_W-1:0] issued_bank,
  output logic [ADDR_W-1:0] issued_addr,
  output logic [TAG_W-1:0] issued_tag,
  output logic [1:0][RETRY_INDEX_W:0] available,
  output logic [RETRY_OCCUPANCY_W-1:0] occupancy
);

  localparam int PC_LISTS = NUM_BANKS / 2;
  localparam int WORD_W = TAG_W + ADDR_W + RETRY_INDEX_W;
  localparam bit PAIRED = NUM_BANKS < CHANNEL_BANKS;

  localparam int HALF_ENTRIES = RETRY_ENTRIES / 2;

  typedef logic [RETRY_INDEX_W-1:0] index_t;
  typedef logic [RETRY_INDEX_W-2:0] half_index_t;
  typedef logic [HALF_ENTRIES-1:0] map_t;

  // Word of a deferred read, as stored in the low bits of an entry
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [ADDR_W-1:0] addr;
    index_t next;
  } word_t;

  logic [NUM_BANKS-1:0] refilling;
  logic [NUM_BANKS-1:0] more;
  word_t head_word [NUM_BANKS];
  index_t tail [NUM_BANKS];

  logic append_pc;
  logic [NUM_BANKS-1:0] to_sram;
  logic [NUM_BANKS-1:0] refill_start;
  logic append_sram;
  logic refill_bypass;
  index_t append_tail;
  word_t append_word;

  logic write_valid_q;
  logic write_pc_q;
  index_t write_address_q;
  word_t write_word_q;

  logic [1:0] issue_pc_q;
  logic refill_valid_q;
  logic refill_bypass_q;
  logic [NUM_BANKS-1:0] issued_q;
  logic issued_pc;
  logic [TRACK_W-1:0] issued_index;
  index_t issued_next;
  index_t issued_tail;
  word_t issued_word;
  index_t free_index;
  logic [1:0] free_valid_q;
  index_t free_index_q;

  logic land_valid_q;
  logic land_pc_q;
  logic land_bypass_q;
  logic [NUM_BANKS-1:0] land_lists_q;
  word_t bypass_word_q;
  word_t land_word;
  logic write_bank0;

  logic [1:0] spare_valid;
  index_t spare [2];
  logic [1:0] refill_read;
  logic [1:0] write_enable;
  logic [1:0][RETRY_WORD_W-1:0] read_data;

  // Find the lowest set bit of a free map
  function automatic map_t lowest_one(input map_t value);
    map_t below;
    below = value << 1;
    for (int step = 1; step < HALF_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~below;
  endfunction

  function automatic half_index_t encode(input map_t onehot);
    half_index_t index;
    index = '0;
    for (int i = 0; i < HALF_ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | half_index_t'(i);
      end
    end
    return index;
  endfunction

  assign append_pc = append_bank[BANK_W-1];

  // Sort the append into head or stored entry
  assign to_head = append_lists & ~listed & {NUM_BANKS{append}};
  assign to_sram = append_lists & listed & {NUM_BANKS{append}};
  assign refill_start = head_issues & (more | to_sram);
  assign append_sram = |to_sram;
  assign refill_bypass = |(head_issues & ~more & to_sram);

  always_comb begin
    append_tail = '0;
    for (int t = 0; t < NUM_BANKS; t++) begin
      if (append_lists[t]) begin
        append_tail = append_tail | tail[t];
      end
    end
  end

  always_comb begin
    append_word.tag = append_tag;
    append_word.addr = append_addr;
    append_word.next = spare[append_pc];
  end

  // Register the append write into the tail entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= append_sram;
    end
  end

  always_ff @(posedge clk) begin
    if (append_sram) begin
      write_pc_q <= append_pc;
      write_address_q <= append_tail;
      write_word_q <= append_word;
    end
  end

  // Register the head issue for refill and free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pc_q <= '0;
      refill_valid_q <= 1'b0;
      refill_bypass_q <= 1'b0;
      issued_q <= '0;
    end else begin
      issue_pc_q[0] <= |head_issues[PC_LISTS-1:0];
      issue_pc_q[1] <= |head_issues[NUM_BANKS-1:PC_LISTS];
      refill_valid_q <= |refill_start;
      refill_bypass_q <= refill_bypass;
      issued_q <= head_issues;
    end
  end

  // Select the issued list's head and links
  always_comb begin
    issued_word = '0;
    issued_tail = '0;
    for (int t = 0; t < NUM_BANKS; t++) begin
      if (issued_q[t]) begin
        issued_word = issued_word | head_word[t];
        issued_tail = issued_tail | tail[t];
      end
    end
  end

  assign issued_next = issued_word.next;
  assign issued_pc = issue_pc_q[1];
  assign free_index = refill_valid_q ? issued_next : issued_tail;
  assign issued_addr = issued_word.addr;
  assign issued_tag = issued_word.tag;

  always_comb begin
    issued_index = '0;
    for (int t = 0; t < NUM_BANKS; t++) begin
      if (issued_q[t]) begin
        issued_index = issued_index | TRACK_W'(t);
      end
    end
  end

  // Keep the low bank bit beside the word where two banks share a list
  if (PAIRED) begin : g_pair
    logic write_bank0_q;
    logic bypass_bank0_q;
    logic land_bank0;
    logic [NUM_BANKS-1:0] head_bank0;

    always_ff @(posedge clk) begin
      if (append_sram) begin
        write_bank0_q <= append_bank[0];
      end
    end

    always_ff @(posedge clk) begin
      if (refill_bypass_q) begin
        bypass_bank0_q <= write_bank0_q;
      end
    end

    assign write_bank0 = write_bank0_q;
    assign land_bank0 = land_bypass_q ? bypass_bank0_q : read_data[land_pc_q][WORD_W];
    assign issued_bank = {issued_index, |(issued_q & head_bank0)};

    always_ff @(posedge clk) begin
      for (int t = 0; t < NUM_BANKS; t++) begin
        if (to_head[t]) begin
          head_bank0[t] <= append_bank[0];
        end else if (head_load[t]) begin
          head_bank0[t] <= land_bank0;
        end
      end
    end
  end else begin : g_single
    assign write_bank0 = 1'b0;
    assign issued_bank = issued_index;
  end

  // Read the next entry, or take the write of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= refill_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid_q) begin
      land_pc_q <= issued_pc;
      land_bypass_q <= refill_bypass_q;
      land_lists_q <= issued_q;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_bypass_q) begin
      bypass_word_q <= write_word_q;
    end
  end

  assign land_word = land_bypass_q ? bypass_word_q : word_t'(read_data[land_pc_q][WORD_W-1:0]);

  // Return the entry read into the head, or the reserved tail of an emptied list, one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= issue_pc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_pc_q != '0) begin
      free_index_q <= free_index;
    end
  end

  // Update each list
  for (genvar t = 0; t < NUM_BANKS; t++) begin : g_list
    logic land_here;
    logic head_clock;
    word_t head_word_q;

    assign land_here = land_valid_q & land_lists_q[t];
    assign head_load[t] = to_head[t] | land_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[t] <= 1'b0;
        refilling[t] <= 1'b0;
        listed[t] <= 1'b0;
        more[t] <= 1'b0;
      end else begin
        head_valid[t] <= head_load[t] | (head_valid[t] & ~head_issues[t]);
        refilling[t] <= refill_start[t] | (refilling[t] & ~land_here);
        listed[t] <= head_load[t] | (head_valid[t] & ~head_issues[t]) | refill_start[t] | (refilling[t] & ~land_here);
        if (to_head[t]) begin
          more[t] <= 1'b0;
        end else if (to_sram[t]) begin
          more[t] <= 1'b1;
        end else if (land_here) begin
          more[t] <= land_word.next != tail[t];
        end
      end
    end

    // Gate the head word clock by its load
    voq_clock_gate u_head_gate (
      .clk(clk),
      .en(head_load[t]),
      .scan_en(scan_en),
      .gclk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (to_head[t]) begin
        head_word_q <= append_word;
      end else begin
        head_word_q <= land_word;
      end
    end

    assign head_word[t] = head_word_q;

    always_ff @(posedge clk) begin
      if (append_lists[t] && append) begin
        tail[t] <= spare[append_pc];
      end
    end
  end

  // Keep the free entries of each pseudo-channel in two halves, each with one spare entry found ahead of use
  for (genvar pc = 0; pc < 2; pc++) begin : g_pool
    map_t free_map [2];
    map_t lowest [2];
    map_t freed;
    half_index_t spare_half [2];
    logic [1:0] spare_valid_half;
    logic [1:0] take;
    logic [1:0] free_here;
    logic consume;
    logic [RETRY_INDEX_W:0] available_pc;

    assign consume = append & (append_pc == 1'(pc));
    assign take[0] = consume & spare_valid_half[0];
    assign take[1] = consume & ~spare_valid_half[0];
    assign free_here[0] = free_valid_q[pc] & ~free_index_q[RETRY_INDEX_W-1];
    assign free_here[1] = free_valid_q[pc] & free_index_q[RETRY_INDEX_W-1];
    assign lowest[0] = lowest_one(free_map[0]);
    assign lowest[1] = lowest_one(free_map[1]);
    assign freed = map_t'(1) << free_index_q[RETRY_INDEX_W-2:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int h = 0; h < 2; h++) begin
          free_map[h] <= '1;
          spare_valid_half[h] <= 1'b0;
          spare_half[h] <= '0;
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (take[h] || !spare_valid_half[h]) begin
            if (free_map[h] != '0) begin
              spare_valid_half[h] <= 1'b1;
              spare_half[h] <= encode(lowest[h]);
              free_map[h] <= (free_map[h] & ~lowest[h]) | (free_here[h] ? freed : '0);
            end else if (free_here[h]) begin
              spare_valid_half[h] <= 1'b1;
              spare_half[h] <= free_index_q[RETRY_INDEX_W-2:0];
            end else begin
              spare_valid_half[h] <= 1'b0;
            end
          end else if (free_here[h]) begin
            free_map[h] <= free_map[h] | freed;
          end
        end
      end
    end

    // Count the free entries, spares included
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        available_pc <= (RETRY_INDEX_W + 1)'(RETRY_ENTRIES);
      end else if (consume && !free_valid_q[pc]) begin
        available_pc <= available_pc - 1'b1;
      end else if (free_valid_q[pc] && !consume) begin
        available_pc <= available_pc + 1'b1;
      end
    end

    assign spare_valid[pc] = |spare_valid_half;
    assign spare[pc] = spare_valid_half[0] ? {1'b0, spare_half[0]} : {1'b1, spare_half[1]};
    assign available[pc] = available_pc;
    assign refill_read[pc] = refill_valid_q & ~refill_bypass_q & issue_pc_q[pc];
    assign write_enable[pc] = write_valid_q & (write_pc_q == 1'(pc));
  end

  // Write appended entries, read refills
  voq_sram_128x64_2p u_list_pc0 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(refill_read[0]),
    .raddr(issued_next),
    .rdata(read_data[0]),
    .wen(write_enable[0]),
    .waddr(write_address_q),
    .wdata(RETRY_WORD_W'({write_bank0, write_word_q}))
  );

  voq_sram_128x64_2p u_list_pc1 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(refill_read[1]),
    .raddr(issued_next),
    .rdata(read_data[1]),
    .wen(write_enable[1]),
    .waddr(write_address_q),
    .wdata(RETRY_WORD_W'({write_bank0, write_word_q}))
  );

  // Count deferred reads one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (deferred && !retried) begin
      occupancy <= occupancy + 1'b1;
    end else if (retried && !deferred) begin
      occupancy <= occupancy - 1'b1;
    end
  end

  // Check the pool and the reserved entries
  always_ff @(posedge clk) begin
    if (rst_n && append) begin
      assert (spare_valid[append_pc]);
    end
    if (rst_n && write_valid_q && refill_valid_q && !refill_bypass_q && write_pc_q == issued_pc) begin
      assert (write_address_q != issued_next);
    end
  end

endmodule
