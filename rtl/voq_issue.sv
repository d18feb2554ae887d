// Conflict check and command decision
module voq_issue
  import voq_pkg::*;
#(
  parameter int NUM_BANKS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read_valid,
  input  logic [NUM_BANKS-1:0] read_lists,
  input  logic [BANK_W-1:0] read_bank,
  input  logic [ADDR_W-1:0] read_addr,
  input  logic [TAG_W-1:0] read_tag,
  output logic read_advance,
  input  logic write_valid,
  input  logic [NUM_BANKS-1:0] write_lists,
  input  logic [BANK_W-1:0] write_bank,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [1:0] write_entry,
  output logic write_issue,
  input  logic [NUM_BANKS-1:0] issued_banks,
  input  logic [NUM_BANKS-1:0] idle_next,
  output logic [NUM_BANKS-1:0] issue_banks,
  input  logic [NUM_BANKS-1:0] head_valid,
  input  logic [NUM_BANKS-1:0] listed,
  input  logic [NUM_BANKS-1:0] to_head,
  input  logic [NUM_BANKS-1:0] head_load,
  input  logic [RETRY_OCCUPANCY_W-1:0] retry_occupancy,
  output logic append,
  output logic [NUM_BANKS-1:0] head_issues,
  input  logic credit_ok,
  output logic credit_take,
  output logic cmd_valid,
  output logic cmd_write,
  output logic cmd_retry,
  output logic [BANK_W-1:0] cmd_bank,
  output logic [ADDR_W-1:0] cmd_addr,
  output logic [TAG_W-1:0] cmd_tag,
  output logic [1:0] cmd_entry,
  output logic ingress_hold,
  output logic read_deferred
);

  logic [NUM_BANKS-1:0] eligible_ahead;
  logic [NUM_BANKS-1:0] blocked_ahead;
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] blocked;
  logic [NUM_BANKS-1:1] priority_mask;
  logic [NUM_BANKS-1:0] masked;
  logic [NUM_BANKS-1:0] above_masked;
  logic [NUM_BANKS-1:0] above_eligible;
  logic [NUM_BANKS-1:0] grant;
  logic masked_any;
  logic retry_any;
  logic read_blocked;
  logic read_ready;
  logic read_side;
  logic last_write;
  logic take_read;
  logic take_write;
  logic issue_retry;
  logic issue_new;
  logic [READ_WAIT_W-1:0] read_wait;
  logic command_load;
  logic command_clock;

  // Mark every position above a set bit
  function automatic logic [NUM_BANKS-1:0] above_set(input logic [NUM_BANKS-1:0] value);
    logic [NUM_BANKS-1:0] above;
    above = value << 1;
    for (int step = 1; step < NUM_BANKS; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  // Check the banks one edge ahead; the last command's banks are added after the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_ahead <= '0;
      blocked_ahead <= '0;
    end else begin
      eligible_ahead <= idle_next & (head_valid | head_load);
      blocked_ahead <= ~idle_next | listed | to_head;
    end
  end

  assign eligible = eligible_ahead & ~issued_banks;
  assign blocked = blocked_ahead | issued_banks;

  // Check the new read against its bank
  assign read_blocked = |(read_lists & blocked);
  assign read_ready = read_valid & ~read_blocked;
  assign append = read_valid & read_blocked;

  // Pick an eligible retry head round-robin
  assign masked = eligible & {priority_mask, 1'b0};
  assign above_masked = above_set(masked);
  assign above_eligible = above_set(eligible);
  assign masked_any = |masked;
  assign retry_any = |eligible;
  assign grant = masked_any ? (masked & ~above_masked) : (eligible & ~above_eligible);

  // Alternate the read side with the oldest write
  assign read_side = retry_any | read_ready;
  assign take_read = credit_ok & read_side & (~write_valid | last_write);
  assign take_write = credit_ok & write_valid & (~read_side | ~last_write);
  assign issue_retry = take_read & retry_any;
  assign issue_new = take_read & ~retry_any;

  // Mark the banks of this cycle's command
  assign head_issues = grant & {NUM_BANKS{issue_retry}};
  assign issue_banks = head_issues | (read_lists & {NUM_BANKS{issue_new}}) | (write_lists & {NUM_BANKS{take_write}});
  assign read_advance = append | issue_new;
  assign write_issue = take_write;
  assign credit_take = take_read | take_write;

  // Rotate the priority past the granted head, remember the last winner; after reset the read side wins the first contest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      last_write <= 1'b1;
    end else begin
      if (issue_retry) begin
        priority_mask <= masked_any ? above_masked[NUM_BANKS-1:1] : above_eligible[NUM_BANKS-1:1];
      end
      if (take_read) begin
        last_write <= 1'b0;
      end else if (take_write) begin
        last_write <= 1'b1;
      end
    end
  end

  // Register the decided command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_retry <= 1'b0;
      read_deferred <= 1'b0;
    end else begin
      cmd_valid <= take_read | take_write;
      cmd_write <= take_write;
      cmd_retry <= issue_retry;
      read_deferred <= append;
    end
  end

  assign command_load = take_write | issue_new;

  voq_clock_gate u_command_gate (
    .clk(clk),
    .en(command_load),
    .scan_en(scan_en),
    .gclk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (take_write) begin
      cmd_bank <= write_bank;
      cmd_addr <= write_addr;
      cmd_tag <= '0;
      cmd_entry <= write_entry;
    end else begin
      cmd_bank <= read_bank;
      cmd_addr <= read_addr;
      cmd_tag <= read_tag;
    end
  end

  // Hold ingress when deferred reads starve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else if (cmd_valid && !cmd_write) begin
      read_wait <= '0;
    end else if (retry_occupancy != '0 && read_wait < READ_WAIT_W'(READ_WAIT_LIMIT)) begin
      read_wait <= read_wait + 1'b1;
    end
  end

  assign ingress_hold = read_wait == READ_WAIT_W'(READ_WAIT_LIMIT);

endmodule
