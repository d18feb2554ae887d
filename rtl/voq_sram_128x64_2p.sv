// Two-port retry SRAM
module voq_sram_128x64_2p (
  input  logic clk,
  input  logic scan_en,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // gate each port clock by its enable
  voq_clock_gate u_read_gate (
    .clk(clk),
    .en(ren),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  voq_clock_gate u_write_gate (
    .clk(clk),
    .en(wen),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(write_clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
