// Bimodal base predictor, 4096 two-bit counters in one macro.
module bpu_bimodal
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // LOOKUP, CYCLE T
  input  logic        step,
  input  logic [45:0] pc,
  input  logic [45:0] look_pc,
  output logic [1:0]  ctr,

  // SWEEP
  input  logic        sweep_wr,
  input  logic [6:0]  sweep_row,

  // TRAINING, CYCLE U+2
  input  logic        train_wr,
  input  logic [45:0] train_pc,
  input  logic [1:0]  train_ctr
);

  logic [63:0] rdata;

  always_ff @(posedge clk) begin
    ctr <= rdata[2 * look_pc[4:0] +: 2];
  end

  // TRAINING WRITE
  logic train_gclk;
  logic wen_q;
  logic [6:0] wrow_q;
  logic [4:0] wcolumn_q;
  logic [1:0] wvalue_q;

  bpu_clock_gate u_train_gate (
    .clk      (clk),
    .enable   (train_wr),
    .scan_mode(scan_mode),
    .gclk     (train_gclk)
  );

  always_ff @(posedge train_gclk) begin
    wrow_q <= train_pc[11:5];
    wcolumn_q <= train_pc[4:0];
    wvalue_q <= train_ctr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
    end else begin
      wen_q <= train_wr;
    end
  end

  // MACRO
  bpu_sram_2clk u_ram (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ren      (step),
    .raddr    (pc[11:5]),
    .rdata    (rdata),
    .wen      (sweep_wr || wen_q),
    .waddr    (sweep_wr ? sweep_row : wrow_q),
    .wdata    (sweep_wr ? 64'd0 : {32{wvalue_q}}),
    .wmask    (sweep_wr ? {64{1'b1}} : (64'h3 << (2 * wcolumn_q)))
  );

endmodule
