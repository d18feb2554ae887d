// Bank busy timers and pending writes
module voq_bank_state
  import voq_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  localparam int TRACK_W = $clog2(NUM_BANKS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [T_RC_W-1:0] t_rc,
  input  logic [T_RFC_W-1:0] t_rfc,
  input  logic [NUM_BANKS-1:0] issue_banks,
  input  logic write_enqueue,
  input  logic [TRACK_W-1:0] write_enqueue_index,
  input  logic write_issued,
  input  logic [TRACK_W-1:0] write_issued_index,
  input  logic refresh_valid,
  input  logic [TRACK_W-1:0] refresh_index,
  input  logic refresh_all,
  output logic [NUM_BANKS-1:0] issued_banks,
  output logic [NUM_BANKS-1:0] idle_next
);

  logic [NUM_BANKS-1:0] refresh_banks;
  logic [T_RC_W-1:0] row_load;
  logic [T_RFC_W-1:0] refresh_load;
  logic refresh_holds;

  // Map the refresh to tracked banks
  always_comb begin
    for (int t = 0; t < NUM_BANKS; t++) begin
      refresh_banks[t] = refresh_valid & (refresh_all | (refresh_index == TRACK_W'(t)));
    end
  end

  // Register the load values next to the timers; a bank is decided again T_RC edges after a command and T_RFC edges
  // after a refresh is applied, because the decision reads the timer stored one edge earlier
  always_ff @(posedge clk) begin
    row_load <= t_rc - T_RC_W'(2);
    refresh_load <= (t_rfc == '0) ? '0 : t_rfc - 1'b1;
    refresh_holds <= t_rfc > T_RFC_W'(1);
  end

  // Run the row cycle and the refresh window as two timers; the bank is busy until both are 0, which is their maximum
  for (genvar t = 0; t < NUM_BANKS; t++) begin : g_bank
    logic [T_RC_W-1:0] row_timer;
    logic [T_RC_W-1:0] row_counted;
    logic [T_RFC_W-1:0] refresh_timer;
    logic [T_RFC_W-1:0] refresh_counted;
    logic [2:0] pending_count;
    logic [2:0] pending_next;
    logic pending;
    logic enqueue_here;
    logic issue_here;

    assign row_counted = (row_timer == '0) ? '0 : row_timer - 1'b1;
    assign refresh_counted = (refresh_timer == '0) ? '0 : refresh_timer - 1'b1;

    // Take the issue into the row timer one edge late, as T_RC - 2, which is the same count as T_RC - 1 at the issue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued_banks[t] <= 1'b0;
        row_timer <= '0;
        refresh_timer <= '0;
      end else begin
        issued_banks[t] <= issue_banks[t];
        if (issued_banks[t] && row_load >= row_timer) begin
          row_timer <= row_load;
        end else begin
          row_timer <= row_counted;
        end
        if (refresh_banks[t] && refresh_load >= refresh_timer) begin
          refresh_timer <= refresh_load;
        end else begin
          refresh_timer <= refresh_counted;
        end
      end
    end

    // Count writes between hash and issue; the issue lowers the count one edge late, as it holds the bank busy
    assign enqueue_here = write_enqueue & (write_enqueue_index == TRACK_W'(t));
    assign issue_here = write_issued & (write_issued_index == TRACK_W'(t));

    always_comb begin
      pending_next = pending_count;
      if (enqueue_here && !issue_here) begin
        pending_next = pending_count + 1'b1;
      end
      if (issue_here && !enqueue_here) begin
        pending_next = pending_count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_count <= '0;
      end else begin
        pending_count <= pending_next;
      end
    end

    assign pending = pending_count != '0;

    // Free at the next edge unless a command issues to it now
    assign idle_next[t] = (row_timer <= T_RC_W'(1))
                        & (refresh_timer <= T_RFC_W'(1))
                        & ~issued_banks[t]
                        & ~(refresh_banks[t] & refresh_holds)
                        & ~pending
                        & ~enqueue_here;
  end

endmodule
