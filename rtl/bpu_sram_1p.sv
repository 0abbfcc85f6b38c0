// Single-port 256 x 64 memory macro.
module bpu_sram_1p (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_mem (
    .rd_out (rdata),
    .addr_in(addr),
    .ce_in  (ce),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk)
  );

endmodule
