// Ingress write port and write queue
module voq_ingress
  import voq_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  localparam int TRACK_W = $clog2(NUM_BANKS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic cfg_loaded,
  input  logic [SEED_W-1:0] seed0,
  input  logic [SEED_W-1:0] seed1,
  input  logic hold,
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [QID_W-1:0] ing_qid,
  input  logic [SEQ_W-1:0] ing_seq,
  input  logic [DATA_W-1:0] ing_data,
  output logic enqueue,
  output logic [TRACK_W-1:0] enqueue_index,
  output logic head_valid,
  output logic [NUM_BANKS-1:0] head_lists,

  output logic [BANK_W-1:0] head_bank,
  output logic [ADDR_W-1:0] head_addr,
  output logic [1:0] head_entry,
  input  logic pop,
  input  logic [1:0] issue_entry,
  output logic [DATA_W-1:0] issue_data,
  output logic ing_stall,
  output logic idle
);

  logic transfer;
  logic port_valid;
  logic [QID_W-1:0] port_qid;
  logic [SEQ_W-1:0] port_seq;
  logic [1:0] port_entry;
  logic port_clock;

  logic [BANK_W-1:0] hashed_bank;
  logic [ADDR_W-1:0] hashed_addr;
  logic [1:0] fill_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [BANK_W-1:0] entry_bank [WRITE_QUEUE_DEPTH];
  logic [ADDR_W-1:0] entry_addr [WRITE_QUEUE_DEPTH];
  logic [DATA_W-1:0] entry_data [WRITE_QUEUE_DEPTH];
  logic [TRACK_W-1:0] head_index;

  assign transfer = ing_valid & ing_ready;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  voq_clock_gate u_port_gate (
    .clk(clk),
    .en(transfer),
    .scan_en(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_qid <= ing_qid;
    port_seq <= ing_seq;
    port_entry <= fill_pointer;
  end

  // Hash ahead of the queue, so the pending count rises at once
  voq_hash u_hash (
    .qid(port_qid),
    .seq(port_seq),
    .seed0(seed0),
    .seed1(seed1),
    .bank(hashed_bank),
    .addr(hashed_addr)
  );

  assign enqueue = port_valid;
  assign enqueue_index = hashed_bank[BANK_W-1 -: TRACK_W];

  // Take the data straight into its queue entry, and the address one edge later
  for (genvar i = 0; i < WRITE_QUEUE_DEPTH; i++) begin : g_entry
    logic fill;
    logic load;
    logic entry_clock;
    logic [DATA_W-1:0] data_q;

    assign fill = transfer & (fill_pointer == 2'(i));
    assign load = port_valid & (port_entry == 2'(i));

    always_ff @(posedge clk) begin
      if (load) begin
        entry_bank[i] <= hashed_bank;
        entry_addr[i] <= hashed_addr;
      end
    end

    voq_clock_gate u_entry_gate (
      .clk(clk),
      .en(fill),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= ing_data;
    end

    assign entry_data[i] = data_q;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (transfer) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(port_valid) - 3'(pop);
    end
  end

  // Offer the oldest write
  assign head_valid = count != '0;
  assign head_bank = entry_bank[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign head_entry = read_pointer;
  assign head_index = head_bank[BANK_W-1 -: TRACK_W];

  always_comb begin
    for (int t = 0; t < NUM_BANKS; t++) begin
      head_lists[t] = head_index == TRACK_W'(t);
    end
  end

  assign issue_data = entry_data[issue_entry];

  // Keep room for the port stage and two more transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
      ing_stall <= 1'b0;
    end else begin
      ing_ready <= enable & cfg_loaded & ~hold & (count + 3'(port_valid) <= 3'd2);
      ing_stall <= ing_valid & ~ing_ready;
    end
  end

  assign idle = ~port_valid & (count == '0);

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == '0));
      assert (!(port_valid && !pop && count == 3'(WRITE_QUEUE_DEPTH)));
    end
  end

endmodule
