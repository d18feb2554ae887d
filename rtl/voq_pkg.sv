// Slice types and parameters
package voq_pkg;

  // Cell and command widths
  localparam int QID_W = 10;
  localparam int SEQ_W = 14;
  localparam int DATA_W = 512;
  localparam int BANK_W = 5;
  localparam int ADDR_W = 19;
  localparam int TAG_W = 8;
  localparam int SEED_W = 19;
  localparam int CHANNEL_BANKS = 32;

  // Egress ports and reorder windows
  localparam int NUM_PORTS = 4;
  localparam int PORT_W = 2;
  localparam int WIN_DEPTH = 64;
  localparam int SLOT_W = 6;
  localparam int FREE_W = 7;

  // Retry lists, per pseudo-channel
  localparam int RETRY_ENTRIES = 128;
  localparam int RETRY_INDEX_W = 7;
  localparam int RETRY_WORD_W = 64;
  localparam int RETRY_OCCUPANCY_W = 9;

  // Write queue behind the hash
  localparam int WRITE_QUEUE_DEPTH = 4;

  // Bank timing
  localparam int T_RC_W = 6;
  localparam int T_RFC_W = 8;
  localparam logic [T_RC_W-1:0] T_RC_MIN = 6'd4;

  // Credit counters
  localparam int CREDIT_W = 6;
  localparam logic [CREDIT_W-1:0] CREDIT_MAX = 6'd63;

  // Read-starvation guard
  localparam int READ_WAIT_W = 9;
  localparam int READ_WAIT_LIMIT = 320;

  // Configuration reset values
  localparam logic CFG_ENABLE_RESET = 1'b0;
  localparam logic [SEED_W-1:0] CFG_SEED0_RESET = 19'h00000;
  localparam logic [SEED_W-1:0] CFG_SEED1_RESET = 19'h7FFFF;
  localparam logic [T_RC_W-1:0] CFG_T_RC_RESET = 6'd16;
  localparam logic [T_RFC_W-1:0] CFG_T_RFC_RESET = 8'd200;
  localparam logic [CREDIT_W-1:0] CFG_CTL_CREDITS_RESET = 6'd32;
  localparam logic [CREDIT_W-1:0] CFG_EGR_CREDITS_RESET = 6'd8;

  // Configuration of the core
  typedef struct packed {
    logic enable;
    logic [18:0] seed0;
    logic [18:0] seed1;
    logic [5:0] t_rc;
    logic [7:0] t_rfc;
    logic [5:0] ctl_credits;
    logic [5:0] egr_credits;
  } voq_cfg_t;

  localparam voq_cfg_t CFG_RESET = '{
    enable: CFG_ENABLE_RESET,
    seed0: CFG_SEED0_RESET,
    seed1: CFG_SEED1_RESET,
    t_rc: CFG_T_RC_RESET,
    t_rfc: CFG_T_RFC_RESET,
    ctl_credits: CFG_CTL_CREDITS_RESET,
    egr_credits: CFG_EGR_CREDITS_RESET
  };

  // Credit bit 0 is the command credit, bits 1 to 4 are egress ports 0 to 3.
  typedef struct packed {
    logic write_issued;
    logic read_issued;
    logic read_deferred;
    logic retry_issued;
    logic ing_stall;
    logic req_stall;
    logic return_dropped;
    logic [4:0] credit_dropped;
    logic [4:0] credit_excess;
  } voq_events_t;

endpackage
