// Two-clock register file macro with a gated write clock.
module bpu_sram_2clk (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic wclk;

  bpu_clock_gate u_wgate (
    .clk      (clk),
    .enable   (wen),
    .scan_mode(scan_mode),
    .gclk     (wclk)
  );

  fakeregfile_128x64 u_mem (
    .rdata_out(rdata),
    .raddr_in (raddr),
    .ren_in   (ren),
    .rclk     (clk),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask),
    .wen_in   (wen),
    .wclk     (wclk)
  );

endmodule
