// Configuration crossing into the core
module voq_cfg_sync (
  input  logic fab_clk,
  input  logic fab_rst_n,
  output voq_pkg::voq_cfg_t fab_view,
  output logic fab_view_valid,
  input  logic fab_write,
  input  logic [2:0] fab_write_index,
  input  logic [18:0] fab_write_data,
  output logic fab_write_done,
  output logic fab_write_error,
  output logic fab_core_in_reset,
  output logic fab_core_loaded,
  output logic fab_core_idle,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic core_idle,
  output voq_pkg::voq_cfg_t cfg,
  output logic cfg_loaded
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RESULT
  } fab_state_t;

  // fabric side state
  fab_state_t state;
  logic settle_long;
  logic [3:0] ack_history;
  logic request;
  logic fetch;
  logic by_write;
  logic seed_write;
  logic aborted;
  logic fetched_valid;
  logic refused_seen;
  logic [18:0] backup;
  logic ack_sync;
  logic armed_sync;
  logic loaded_sync;
  logic running_sync;
  logic idle_sync;

  // core side state
  logic request_sync;
  logic armed;
  logic ack;
  logic busy;
  logic core_fetch;
  logic core_seed;
  logic refused;
  logic idle_q;
  logic copy_valid;
  voq_pkg::voq_cfg_t copy;
  voq_pkg::voq_cfg_t reply;
  logic reply_valid;

  logic view_load;
  voq_pkg::voq_cfg_t view_next;
  voq_pkg::voq_cfg_t view_written;
  voq_pkg::voq_cfg_t view_restored;
  logic [18:0] field_old;
  logic refuse;
  logic copy_load;
  logic copy_enable;
  logic reply_load;
  logic reply_clk;
  logic view_clk;
  logic copy_clk;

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

  voq_sync u_loaded_sync (
    .clk(fab_clk),
    .d(copy_valid),
    .q(loaded_sync)
  );

  voq_sync u_running_sync (
    .clk(fab_clk),
    .d(core_rst_n),
    .q(running_sync)
  );

  voq_sync u_idle_sync (
    .clk(fab_clk),
    .d(idle_q),
    .q(idle_sync)
  );

  assign fab_core_in_reset = ~running_sync;
  assign fab_core_loaded = loaded_sync;
  assign fab_core_idle = idle_sync;

  // read the field that a write replaces
  always_comb begin
    case (fab_write_index)
      3'd0: field_old = {18'd0, fab_view.enable};
      3'd2: field_old = fab_view.seed0;
      3'd3: field_old = fab_view.seed1;
      3'd4: field_old = {13'd0, fab_view.t_rc};
      3'd5: field_old = {11'd0, fab_view.t_rfc};
      3'd6: field_old = {13'd0, fab_view.ctl_credits};
      3'd7: field_old = {13'd0, fab_view.egr_credits};
      default: field_old = '0;
    endcase
  end

  // replace one field with the written value
  always_comb begin
    view_written = fab_view;
    case (fab_write_index)
      3'd0: view_written.enable = fab_write_data[0];
      3'd2: view_written.seed0 = fab_write_data;
      3'd3: view_written.seed1 = fab_write_data;
      3'd4: view_written.t_rc = fab_write_data[5:0];
      3'd5: view_written.t_rfc = fab_write_data[7:0];
      3'd6: view_written.ctl_credits = fab_write_data[5:0];
      3'd7: view_written.egr_credits = fab_write_data[5:0];
      default: view_written = fab_view;
    endcase
  end

  // put back the field of a refused or aborted write
  always_comb begin
    view_restored = fab_view;
    case (fab_write_index)
      3'd0: view_restored.enable = backup[0];
      3'd2: view_restored.seed0 = backup;
      3'd3: view_restored.seed1 = backup;
      3'd4: view_restored.t_rc = backup[5:0];
      3'd5: view_restored.t_rfc = backup[7:0];
      3'd6: view_restored.ctl_credits = backup[5:0];
      3'd7: view_restored.egr_credits = backup[5:0];
      default: view_restored = fab_view;
    endcase
  end

  // choose the next view
  always_comb begin
    view_load = 1'b0;
    view_next = voq_pkg::CFG_RESET;
    case (state)
      IDLE: begin
        if (~fab_view_valid & ~armed_sync & ~running_sync) begin
          view_load = 1'b1;
        end else if (fab_view_valid & loaded_sync & fab_write & running_sync & armed_sync) begin
          view_load = 1'b1;
          view_next = view_written;
        end
      end
      REQUEST: begin
        if (ack_sync & fetch) begin
          view_load = 1'b1;
          view_next = reply;
        end
      end
      RESULT: begin
        if (fetch & (aborted | ~fetched_valid)) begin
          view_load = 1'b1;
        end else if (by_write & (aborted | refused_seen)) begin
          view_load = 1'b1;
          view_next = view_restored;
        end
      end
      default: begin
        view_load = 1'b0;
      end
    endcase
  end

  voq_clock_gate u_view_gate (
    .clk(fab_clk),
    .en(view_load),
    .scan_en(scan_en),
    .gclk(view_clk)
  );

  always_ff @(posedge view_clk) begin
    fab_view <= view_next;
  end

  // run the fabric side of the handshake
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= SETTLE;
      settle_long <= 1'b1;
      request <= 1'b0;
      fetch <= 1'b0;
      by_write <= 1'b0;
      seed_write <= 1'b0;
      aborted <= 1'b0;
      fetched_valid <= 1'b0;
      refused_seen <= 1'b0;
      backup <= '0;
      fab_view_valid <= 1'b0;
      fab_write_done <= 1'b0;
      fab_write_error <= 1'b0;
    end else begin
      fab_write_done <= 1'b0;
      fab_write_error <= 1'b0;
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
          if (~fab_view_valid) begin
            if (armed_sync) begin
              request <= 1'b1;
              fetch <= 1'b1;
              by_write <= 1'b0;
              seed_write <= 1'b0;
              state <= REQUEST;
            end else if (~running_sync) begin
              fab_view_valid <= 1'b1;
            end
          end else if (armed_sync & ~loaded_sync) begin
            request <= 1'b1;
            fetch <= 1'b0;
            by_write <= 1'b0;
            seed_write <= 1'b0;
            state <= REQUEST;
          end else if (fab_write) begin
            if (~running_sync) begin
              fab_write_done <= 1'b1;
              fab_write_error <= 1'b1;
              state <= SETTLE;
            end else if (armed_sync) begin
              request <= 1'b1;
              backup <= field_old;
              fetch <= 1'b0;
              by_write <= 1'b1;
              seed_write <= (fab_write_index == 3'd2) | (fab_write_index == 3'd3);
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            aborted <= 1'b0;
            fetched_valid <= reply_valid;
            refused_seen <= refused;
            state <= RESULT;
          end else if (~armed_sync) begin
            request <= 1'b0;
            aborted <= 1'b1;
            state <= RESULT;
          end
        end

        RESULT: begin
          if (fetch) begin
            fab_view_valid <= 1'b1;
          end else if (by_write) begin
            fab_write_done <= 1'b1;
            fab_write_error <= aborted | refused_seen;
          end
          state <= SETTLE;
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

  // take the request into the core domain
  voq_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  // decide a seed write against the live settings
  assign refuse = ~core_fetch & core_seed & (copy.enable | ~idle_q);
  assign copy_load = busy & request_sync & ~core_fetch & ~refuse;

  // run the core side of the handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
      core_fetch <= 1'b0;
      core_seed <= 1'b0;
      copy_valid <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      idle_q <= core_idle;
      if (~request_sync) begin
        armed <= 1'b1;
      end
      if (armed & request_sync & ~ack & ~busy) begin
        busy <= 1'b1;
        core_fetch <= fetch;
        core_seed <= seed_write;
      end
      if (busy) begin
        busy <= 1'b0;
        ack <= 1'b1;
      end else if (~request_sync) begin
        ack <= 1'b0;
      end
      if (copy_load) begin
        copy_valid <= 1'b1;
      end
    end
  end

  // hold the answers through a core reset
  always_ff @(posedge core_clk) begin
    if (busy) begin
      refused <= refuse;
    end
  end

  // keep the reply to a fetch apart from the copy, which a core reset changes
  assign reply_load = busy & core_fetch;

  voq_clock_gate u_reply_gate (
    .clk(core_clk),
    .en(reply_load),
    .scan_en(scan_en),
    .gclk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply <= copy;
    reply_valid <= copy_valid;
  end

  // load the core copy from the held view, or reset it
  assign copy_enable = copy_load | ~core_rst_n;

  voq_clock_gate u_copy_gate (
    .clk(core_clk),
    .en(copy_enable),
    .scan_en(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      copy <= voq_pkg::CFG_RESET;
    end else begin
      copy <= fab_view;
    end
  end

  assign cfg = copy;
  assign cfg_loaded = copy_valid;

endmodule
