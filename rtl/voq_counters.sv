// Event counters
module voq_counters (
  input  logic clk,
  input  logic rst_n,
  input  voq_pkg::voq_events_t events,
  input  logic [8:0] retry_occupancy,
  output logic [9:0][31:0] counts
);

  localparam int WRITES = 0;
  localparam int READS = 1;
  localparam int DEFERRED = 2;
  localparam int RETRIES = 3;
  localparam int ING_STALLS = 4;
  localparam int REQ_STALLS = 5;
  localparam int DROPPED_RETURNS = 6;
  localparam int RETRY_HIGH_WATER = 7;
  localparam int DROPPED_CREDITS = 8;
  localparam int EXCESS_CREDITS = 9;

  voq_pkg::voq_events_t events_q;
  logic [8:0] occupancy_q;
  logic [2:0] dropped_sum;
  logic [2:0] excess_sum;
  logic [2:0] dropped_add;
  logic [2:0] excess_add;
  logic [9:0][2:0] increment;
  logic [9:0][3:0] low_sum;
  logic [9:0] carry;

  // register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      occupancy_q <= '0;
    end else begin
      events_q <= events;
      occupancy_q <= retry_occupancy;
    end
  end

  // add up credit events of one cycle
  always_comb begin
    dropped_add = '0;
    excess_add = '0;
    for (int i = 0; i < 5; i++) begin
      dropped_add = dropped_add + {2'd0, events_q.credit_dropped[i]};
      excess_add = excess_add + {2'd0, events_q.credit_excess[i]};
    end
  end

  // register the sums a cycle ahead of their counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_sum <= '0;
      excess_sum <= '0;
    end else begin
      dropped_sum <= dropped_add;
      excess_sum <= excess_add;
    end
  end

  // count in two halves
  // Each counter is split at bit 16 so that no adder is longer than 16 bits. The upper half takes the carry that the
  // lower half produces in the same cycle, found from the lower half's top bits and a 3-bit sum.
  always_comb begin
    increment[WRITES] = {2'd0, events_q.write_issued};
    increment[READS] = {2'd0, events_q.read_issued};
    increment[DEFERRED] = {2'd0, events_q.read_deferred};
    increment[RETRIES] = {2'd0, events_q.retry_issued};
    increment[ING_STALLS] = {2'd0, events_q.ing_stall};
    increment[REQ_STALLS] = {2'd0, events_q.req_stall};
    increment[DROPPED_RETURNS] = {2'd0, events_q.return_dropped};
    increment[RETRY_HIGH_WATER] = 3'd0;
    increment[DROPPED_CREDITS] = dropped_sum;
    increment[EXCESS_CREDITS] = excess_sum;
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      low_sum[i] = {1'b0, counts[i][2:0]} + {1'b0, increment[i]};
      carry[i] = (&counts[i][15:3]) & low_sum[i][3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        if (i != RETRY_HIGH_WATER) begin
          counts[i][15:0] <= counts[i][15:0] + {13'd0, increment[i]};
          counts[i][31:16] <= counts[i][31:16] + {15'd0, carry[i]};
        end
      end

      // keep the largest occupancy
      if (occupancy_q > counts[RETRY_HIGH_WATER][8:0]) begin
        counts[RETRY_HIGH_WATER] <= {23'd0, occupancy_q};
      end
    end
  end

endmodule
