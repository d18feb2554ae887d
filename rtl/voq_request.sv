// Egress request port and slot allocation
module voq_request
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
  input  logic req_valid,
  output logic [NUM_PORTS-1:0] req_ready,
  input  logic [QID_W-1:0] req_qid,
  input  logic [SEQ_W-1:0] req_seq,
  input  logic [PORT_W-1:0] req_port,
  output logic [NUM_PORTS-1:0] alloc,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0] alloc_slot,
  input  logic [NUM_PORTS-1:0][FREE_W-1:0] free_slots,
  input  logic [1:0][RETRY_INDEX_W:0] retry_available,
  output logic read_valid,
  output logic [NUM_BANKS-1:0] read_lists,
  output logic [BANK_W-1:0] read_bank,
  output logic [ADDR_W-1:0] read_addr,
  output logic [TAG_W-1:0] read_tag,
  input  logic read_advance,
  output logic req_stall,
  output logic idle
);

  logic transfer;
  logic port_load;
  logic port_clock;
  logic skid_clock;
  logic read_clock;
  logic port_valid;
  logic [QID_W-1:0] port_qid;
  logic [SEQ_W-1:0] port_seq;
  logic [PORT_W-1:0] port_port;
  logic [BANK_W-1:0] port_bank;
  logic [ADDR_W-1:0] port_addr;
  logic skid_valid;
  logic [BANK_W-1:0] skid_bank;
  logic [ADDR_W-1:0] skid_addr;
  logic [PORT_W-1:0] skid_port;

  logic [BANK_W-1:0] next_bank;
  logic [ADDR_W-1:0] next_addr;
  logic [PORT_W-1:0] next_port;
  logic next_valid;
  logic issue_free;
  logic consume;
  logic port_hold;
  logic skid_load;
  logic port_valid_next;
  logic skid_valid_next;
  logic [TRACK_W-1:0] next_index;
  logic [NUM_BANKS-1:0] next_lists;

  logic [1:0] in_flight;
  logic retry_room;
  logic [NUM_PORTS-1:0] window_room;
  logic [NUM_PORTS-1:0] ready_next;

  assign transfer = req_valid & req_ready[req_port];

  // Hash the port stage; the skid keeps the hashed request
  voq_hash u_hash (
    .qid(port_qid),
    .seq(port_seq),
    .seed0(seed0),
    .seed1(seed1),
    .bank(port_bank),
    .addr(port_addr)
  );

  // Offer the older request to the issue stage
  assign next_valid = skid_valid | port_valid;
  assign next_bank = skid_valid ? skid_bank : port_bank;
  assign next_addr = skid_valid ? skid_addr : port_addr;
  assign next_port = skid_valid ? skid_port : port_port;
  assign issue_free = ~read_valid | read_advance;
  assign consume = issue_free & next_valid;

  // Move the port entry into the skid when the issue stage holds
  assign port_hold = port_valid & skid_valid & ~consume;
  assign skid_load = skid_valid ? consume : ~consume;
  assign port_valid_next = transfer | port_hold;
  assign skid_valid_next = skid_valid ? (~consume | port_valid) : (~consume & port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Load the port flops whenever some port is ready; a full port stage holds every ready low
  assign port_load = req_valid & (req_ready != '0);

  voq_clock_gate u_port_gate (
    .clk(clk),
    .en(port_load),
    .scan_en(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_qid <= req_qid;
    port_seq <= req_seq;
    port_port <= req_port;
  end

  voq_clock_gate u_skid_gate (
    .clk(clk),
    .en(skid_load),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_bank <= port_bank;
    skid_addr <= port_addr;
    skid_port <= port_port;
  end

  // Decode the tracked bank of the offered request
  assign next_index = next_bank[BANK_W-1 -: TRACK_W];

  always_comb begin
    for (int t = 0; t < NUM_BANKS; t++) begin
      next_lists[t] = next_index == TRACK_W'(t);
    end
  end

  // Allocate the window slot in request order
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      alloc[p] = consume & (next_port == PORT_W'(p));
    end
  end

  // Load the issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (issue_free) begin
      read_valid <= next_valid;
    end
  end

  voq_clock_gate u_read_gate (
    .clk(clk),
    .en(consume),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lists <= next_lists;
    read_bank <= next_bank;
    read_addr <= next_addr;
    read_tag <= {next_port, alloc_slot[next_port]};
  end

  // Keep room for every request still in flight
  assign in_flight = 2'(read_valid) + 2'(skid_valid) + 2'(port_valid);
  assign retry_room = (retry_available[0] >= (RETRY_INDEX_W + 1)'(in_flight) + (RETRY_INDEX_W + 1)'(2))
                    & (retry_available[1] >= (RETRY_INDEX_W + 1)'(in_flight) + (RETRY_INDEX_W + 1)'(2));

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      window_room[p] = free_slots[p] >= FREE_W'(2)
                                         + FREE_W'(skid_valid & (skid_port == PORT_W'(p)))
                                         + FREE_W'(port_valid & (port_port == PORT_W'(p)));
    end
  end

  assign ready_next = window_room
                    & {NUM_PORTS{retry_room & enable & cfg_loaded & ~(skid_valid_next & port_valid_next)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= '0;
      req_stall <= 1'b0;
    end else begin
      req_ready <= ready_next;
      req_stall <= req_valid & ~req_ready[req_port];
    end
  end

  assign idle = ~port_valid & ~skid_valid & ~read_valid;

  // Check that no transfer meets a full port stage
  always_ff @(posedge clk) begin
    if (rst_n && transfer) begin
      assert (!port_hold);
    end
  end

endmodule
