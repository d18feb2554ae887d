// Controller command, return and refresh port
module voq_ctl_port
  import voq_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  localparam int TRACK_W = $clog2(NUM_BANKS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_loaded,
  input  logic [CREDIT_W-1:0] ctl_credits,
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic cmd_retry,
  input  logic [BANK_W-1:0] cmd_bank,
  input  logic [ADDR_W-1:0] cmd_addr,
  input  logic [TAG_W-1:0] cmd_tag,
  input  logic [BANK_W-1:0] retry_bank,
  input  logic [ADDR_W-1:0] retry_addr,
  input  logic [TAG_W-1:0] retry_tag,
  input  logic [DATA_W-1:0] write_data,
  input  logic credit_take,
  output logic credit_ok,
  output logic ctl_cmd_valid,
  output logic ctl_cmd_write,
  output logic [BANK_W-1:0] ctl_cmd_bank,
  output logic [ADDR_W-1:0] ctl_cmd_addr,
  output logic [TAG_W-1:0] ctl_cmd_tag,
  output logic [DATA_W-1:0] ctl_wdata,
  input  logic ctl_cmd_credit,
  input  logic ctl_rtn_valid,
  input  logic [TAG_W-1:0] ctl_rtn_tag,
  input  logic [DATA_W-1:0] ctl_rtn_data,
  input  logic ctl_ref_valid,
  input  logic [BANK_W-1:0] ctl_ref_bank,
  input  logic ctl_ref_all,
  output logic [NUM_PORTS-1:0] issued,
  output logic [SLOT_W-1:0] issued_slot,
  output logic [NUM_PORTS-1:0] rtn_valid,
  output logic [NUM_PORTS-1:0][SLOT_W-1:0] rtn_slot,
  output logic [DATA_W-1:0] rtn_data,
  output logic refresh_valid,
  output logic [TRACK_W-1:0] refresh_index,
  output logic refresh_all,
  output logic credit_dropped,
  output logic credit_excess
);

  logic command_clock;
  logic wdata_load;
  logic wdata_clock;
  logic credit_pulse;
  logic [CREDIT_W-1:0] credit_count;
  logic credit_full;
  logic credit_kept;
  logic [CREDIT_W-1:0] credit_next;
  logic [NUM_PORTS-1:0] return_port;
  logic return_clock;

  // Drive the command from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_cmd_valid <= 1'b0;
      ctl_cmd_write <= 1'b0;
    end else begin
      ctl_cmd_valid <= cmd_valid;
      if (cmd_valid) begin
        ctl_cmd_write <= cmd_write;
      end
    end
  end

  voq_clock_gate u_command_gate (
    .clk(clk),
    .en(cmd_valid),
    .scan_en(scan_en),
    .gclk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (cmd_retry) begin
      ctl_cmd_bank <= retry_bank;
      ctl_cmd_addr <= retry_addr;
      ctl_cmd_tag <= retry_tag;
    end else begin
      ctl_cmd_bank <= cmd_bank;
      ctl_cmd_addr <= cmd_addr;
      ctl_cmd_tag <= cmd_tag;
    end
  end

  // Load write data only with a write command
  assign wdata_load = cmd_valid & cmd_write;

  voq_clock_gate u_wdata_gate (
    .clk(clk),
    .en(wdata_load),
    .scan_en(scan_en),
    .gclk(wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    ctl_wdata <= write_data;
  end

  // Mark the slot of each read sent
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      issued[p] = ctl_cmd_valid & ~ctl_cmd_write & (ctl_cmd_tag[TAG_W-1 -: PORT_W] == PORT_W'(p));
    end
  end

  assign issued_slot = ctl_cmd_tag[SLOT_W-1:0];

  // Count command credits, saturating at the hardware maximum
  assign credit_full = credit_count == CREDIT_MAX;
  assign credit_kept = credit_pulse & ~(credit_full & ~credit_take);
  assign credit_next = credit_count + CREDIT_W'(credit_kept) - CREDIT_W'(credit_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credit_count <= '0;
      credit_ok <= 1'b0;
      credit_dropped <= 1'b0;
      credit_excess <= 1'b0;
    end else begin
      credit_pulse <= ctl_cmd_credit;
      credit_count <= credit_next;
      credit_ok <= credit_next != '0;
      credit_dropped <= credit_pulse & credit_full & ~credit_take;
      credit_excess <= credit_kept & cfg_loaded & (credit_next > ctl_credits);
    end
  end

  // Capture returns into one valid and slot flop per window, decoding the port on the way in
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_port[p] = ctl_rtn_valid & (ctl_rtn_tag[TAG_W-1 -: PORT_W] == PORT_W'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_valid <= '0;
    end else begin
      rtn_valid <= return_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (return_port[p]) begin
        rtn_slot[p] <= ctl_rtn_tag[SLOT_W-1:0];
      end
    end
  end

  voq_clock_gate u_return_gate (
    .clk(clk),
    .en(ctl_rtn_valid),
    .scan_en(scan_en),
    .gclk(return_clock)
  );

  always_ff @(posedge return_clock) begin
    rtn_data <= ctl_rtn_data;
  end

  // Capture refresh windows by tracked bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid <= 1'b0;
    end else begin
      refresh_valid <= ctl_ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    refresh_index <= ctl_ref_bank[BANK_W-1 -: TRACK_W];
    refresh_all <= ctl_ref_all;
  end

endmodule
