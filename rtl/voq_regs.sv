// Register file on the fabric clock
module voq_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] reg_index,
  output logic [31:0] reg_rdata,
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [18:0] cmd_wdata,
  output logic cmd_done,
  output logic cmd_error,
  input  voq_pkg::voq_cfg_t view,
  input  logic core_in_reset,
  input  logic core_loaded,
  input  logic core_idle,
  output logic cfg_write,
  output logic [2:0] cfg_write_index,
  output logic [18:0] cfg_write_data,
  input  logic cfg_write_done,
  input  logic cfg_write_error,
  output logic cnt_read,
  output logic [3:0] cnt_read_index,
  input  logic cnt_read_done,
  input  logic cnt_read_error,
  input  logic [31:0] cnt_read_data
);

  localparam logic [4:0] T_RC = 5'd4;
  localparam logic [4:0] FIRST_COUNTER = 5'd8;

  logic refused;
  logic low_t_rc;

  // serve reads from the view, status and the last snapshot
  always_comb begin
    case (reg_index)
      5'd0: reg_rdata = {31'd0, view.enable};
      5'd1: reg_rdata = {29'd0, core_loaded, core_in_reset, core_idle};
      5'd2: reg_rdata = {13'd0, view.seed0};
      5'd3: reg_rdata = {13'd0, view.seed1};
      5'd4: reg_rdata = {26'd0, view.t_rc};
      5'd5: reg_rdata = {24'd0, view.t_rfc};
      5'd6: reg_rdata = {26'd0, view.ctl_credits};
      5'd7: reg_rdata = {26'd0, view.egr_credits};
      default: reg_rdata = cnt_read_data;
    endcase
  end

  // refuse a row cycle below its floor here
  assign low_t_rc = (reg_index == T_RC) & (cmd_wdata[5:0] < voq_pkg::T_RC_MIN);

  // hand settings and counter reads to the crossings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      cfg_write <= 1'b0;
      cnt_read <= 1'b0;
    end else begin
      refused <= cmd_valid & cmd_write & low_t_rc;
      if (cmd_valid & cmd_write & ~low_t_rc) begin
        cfg_write <= 1'b1;
      end else if (cfg_write_done) begin
        cfg_write <= 1'b0;
      end
      if (cmd_valid & ~cmd_write) begin
        cnt_read <= 1'b1;
      end else if (cnt_read_done) begin
        cnt_read <= 1'b0;
      end
    end
  end

  assign cfg_write_index = reg_index[2:0];
  assign cfg_write_data = cmd_wdata;
  assign cnt_read_index = 4'(reg_index - FIRST_COUNTER);

  // report completion
  assign cmd_done = refused | cfg_write_done | cnt_read_done;
  assign cmd_error = refused | (cfg_write_done & cfg_write_error) | (cnt_read_done & cnt_read_error);

endmodule
