// Counter snapshot crossing into the fabric clock
module voq_cnt_sync (
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_read,
  input  logic [3:0] fab_read_index,
  output logic fab_read_done,
  output logic fab_read_error,
  output logic [31:0] fab_read_data,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [9:0][31:0] counts
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST
  } fab_state_t;

  // fabric side state
  fab_state_t state;
  logic settle_long;
  logic [3:0] ack_history;
  logic request;
  logic [3:0] index;
  logic ack_sync;
  logic armed_sync;
  logic running_sync;

  // core side state
  logic request_sync;
  logic armed;
  logic ack;
  logic busy;
  logic [3:0] select;
  logic [31:0] snapshot;
  logic [31:0] selected;

  logic capture;
  logic data_clk;
  logic snapshot_clk;

  // bring core status into the fabric domain
  voq_sync u_ack_sync (
    .clk(fab_clk),
    .d(ack),
    .q(ack_sync)
  );

  voq_sync u_armed_sync (
    .clk(fab_clk),
    .d(armed),
    .q(armed_sync)
  );

  voq_sync u_running_sync (
    .clk(fab_clk),
    .d(core_rst_n),
    .q(running_sync)
  );

  // run the fabric side of the handshake
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= SETTLE;
      settle_long <= 1'b1;
      request <= 1'b0;
      index <= '0;
      fab_read_done <= 1'b0;
      fab_read_error <= 1'b0;
    end else begin
      fab_read_done <= 1'b0;
      fab_read_error <= 1'b0;
      case (state)

        // wait for the acknowledge to fall
        // After a fab reset, the core may still acknowledge the request that the reset dropped, so the acknowledge
        // must also have stayed low for the last four cycles before a new request can trust it.
        SETTLE: begin
          if (~ack_sync & (~settle_long | (ack_history == 4'd0))) begin
            settle_long <= 1'b0;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (fab_read) begin
            if (~running_sync) begin
              fab_read_done <= 1'b1;
              fab_read_error <= 1'b1;
              state <= SETTLE;
            end else if (armed_sync) begin
              request <= 1'b1;
              index <= fab_read_index;
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            fab_read_done <= 1'b1;
            state <= SETTLE;
          end else if (~armed_sync) begin
            request <= 1'b0;
            fab_read_done <= 1'b1;
            fab_read_error <= 1'b1;
            state <= SETTLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // keep the recent acknowledge, also through a reset
  always_ff @(posedge fab_clk) begin
    ack_history <= {ack_history[2:0], ack_sync};
  end

  // hold the snapshot for the read data
  assign capture = (state == REQUEST) & ack_sync;

  voq_clock_gate u_data_gate (
    .clk(fab_clk),
    .en(capture),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    fab_read_data <= snapshot;
  end

  // take the request into the core domain
  voq_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  // run the core side of the handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
      select <= '0;
    end else begin
      if (~request_sync) begin
        armed <= 1'b1;
      end
      if (armed & request_sync & ~ack & ~busy) begin
        busy <= 1'b1;
        select <= index;
      end
      if (busy) begin
        busy <= 1'b0;
        ack <= 1'b1;
      end else if (~request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // pick the requested counter
  always_comb begin
    if (select < 4'd10) begin
      selected = counts[select];
    end else begin
      selected = '0;
    end
  end

  // take the snapshot, held through a core reset
  voq_clock_gate u_snapshot_gate (
    .clk(core_clk),
    .en(busy),
    .scan_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= selected;
  end

endmodule
