// AHB-Lite slave
module voq_ahb (
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input  logic view_valid,
  input  logic core_in_reset,
  output logic [4:0] reg_index,
  input  logic [31:0] reg_rdata,
  output logic cmd_valid,
  output logic cmd_write,
  output logic [18:0] cmd_wdata,
  input  logic cmd_done,
  input  logic cmd_error
);

  typedef enum logic [2:0] {
    IDLE,
    VIEW,
    DATA,
    WAIT,
    ERROR
  } state_t;

  localparam logic [5:0] LAST_SETTING = 6'd7;
  localparam logic [5:0] LAST_COUNTER = 6'd17;
  localparam logic [5:0] STATUS = 6'd1;

  state_t state;
  logic held_bad;
  logic held_write;
  logic first_data;
  logic ready_q;
  logic error_q;

  logic accept;
  logic [5:0] word;
  logic unmapped;
  logic read_only;
  logic bad;
  logic dispatch;
  logic take_bad;
  logic take_write;
  logic take_immediate;
  logic refused;

  // take a transfer when the bus is ready
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & ready_q;

  // classify the address phase
  assign word = ahb_haddr[7:2];
  assign unmapped = (ahb_haddr[1:0] != 2'b00) | (word > LAST_COUNTER);
  assign read_only = (word == STATUS) | (word > LAST_SETTING);
  assign bad = unmapped | (ahb_hsize != 3'b010) | (ahb_hwrite & read_only);

  // act now, or once the view has reloaded
  assign dispatch = (accept & view_valid) | ((state == VIEW) & view_valid);
  assign take_bad = accept ? bad : held_bad;
  assign take_write = accept ? ahb_hwrite : held_write;
  assign take_immediate = accept ? (word <= LAST_SETTING) : ({1'b0, reg_index} <= LAST_SETTING);

  // refuse an access that needs the core while its reset is seen
  assign refused = take_bad | (core_in_reset & (take_write | ~take_immediate));

  // step the slave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b1;
      error_q <= 1'b0;
      held_bad <= 1'b0;
      held_write <= 1'b0;
      first_data <= 1'b0;
      reg_index <= '0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      first_data <= accept;

      // hold the address phase
      if (accept) begin
        held_bad <= bad;
        held_write <= ahb_hwrite;
        reg_index <= word[4:0];
      end

      case (state)
        VIEW,
        IDLE: begin
          ready_q <= 1'b1;
          error_q <= 1'b0;
          if (dispatch) begin
            if (refused) begin
              ready_q <= 1'b0;
              error_q <= 1'b1;
              state <= ERROR;
            end else if (take_immediate & ~take_write) begin
              state <= IDLE;
            end else begin
              ready_q <= 1'b0;
              state <= DATA;
            end
          end else if (accept) begin
            ready_q <= 1'b0;
            state <= VIEW;
          end else if (state == VIEW) begin
            ready_q <= 1'b0;
          end
        end

        // pass the access on
        DATA: begin
          cmd_valid <= 1'b1;
          cmd_write <= held_write;
          state <= WAIT;
        end

        WAIT: begin
          if (cmd_done) begin
            if (cmd_error) begin
              error_q <= 1'b1;
              state <= ERROR;
            end else begin
              ready_q <= 1'b1;
              state <= IDLE;
            end
          end
        end

        // finish the two-cycle error response
        ERROR: begin
          ready_q <= 1'b1;
          error_q <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture the write data in the first data phase cycle
  always_ff @(posedge clk) begin
    if (first_data) begin
      cmd_wdata <= ahb_hwdata[18:0];
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = error_q;
  assign ahb_hrdata = reg_rdata;

endmodule
