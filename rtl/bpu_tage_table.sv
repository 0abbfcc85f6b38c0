// One tagged table: folded histories, their checkpoint copies, lookup and training write.
module bpu_tage_table
  import bpu_pkg::*;
#(
  parameter int TABLE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // LOOKUP AND INSERTION, CYCLE T
  input  logic                  step,
  input  logic [45:0]           pc,
  input  logic                  hist_bit,
  input  logic                  leave,
  input  logic [CKPT_DEPTH-1:0] slot_gclk,

  // RESTORE
  input  logic                  restore,
  input  logic                  restore_insert,
  input  logic                  restore_bit,
  input  logic [CKPT_DEPTH-1:0] restore_sel,
  input  logic                  restore_leave,

  // RESULT, CYCLE T+2
  output logic                  hit,
  output logic [2:0]            ctr,
  output logic [1:0]            useful,

  // SWEEP
  input  logic                  sweep_wr,
  input  logic [6:0]            sweep_row,

  // TRAINING, CYCLE U+2
  input  logic [CKPT_DEPTH-1:0] train_sel,
  input  logic [45:0]           train_pc,
  input  logic                  train_wr,
  input  logic                  train_useful_only,
  input  logic [2:0]            train_ctr,
  input  logic [1:0]            train_useful
);

  localparam int LENGTH = hist_len(TABLE);
  localparam int IDX_SHIFT = LENGTH % IDX_FOLD_W;
  localparam int TAG_SHIFT = LENGTH % TAG_FOLD_W;

  logic [IDX_FOLD_W-1:0] idx_fold;
  logic [TAG_FOLD_W-1:0] tag_fold;
  logic [IDX_FOLD_W+TAG_FOLD_W-1:0] copy [CKPT_DEPTH];

  // FOLDS
  function automatic logic [IDX_FOLD_W-1:0] idx_step(input logic [IDX_FOLD_W-1:0] fold,
                                                     input logic bit_in, input logic bit_out);
    idx_step = {fold[IDX_FOLD_W-2:0], fold[IDX_FOLD_W-1]} ^ IDX_FOLD_W'(bit_in)
             ^ (IDX_FOLD_W'(bit_out) << IDX_SHIFT);
  endfunction

  function automatic logic [TAG_FOLD_W-1:0] tag_step(input logic [TAG_FOLD_W-1:0] fold,
                                                     input logic bit_in, input logic bit_out);
    tag_step = {fold[TAG_FOLD_W-2:0], fold[TAG_FOLD_W-1]} ^ TAG_FOLD_W'(bit_in)
             ^ (TAG_FOLD_W'(bit_out) << TAG_SHIFT);
  endfunction

  logic [IDX_FOLD_W+TAG_FOLD_W-1:0] restored;
  logic [IDX_FOLD_W+TAG_FOLD_W-1:0] trained;

  always_comb begin
    restored = '0;
    trained = '0;
    for (int k = 0; k < CKPT_DEPTH; k++) begin
      restored = restored | (copy[k] & {(IDX_FOLD_W + TAG_FOLD_W){restore_sel[k]}});
      trained = trained | (copy[k] & {(IDX_FOLD_W + TAG_FOLD_W){train_sel[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_fold <= '0;
      tag_fold <= '0;
    end else if (restore) begin
      if (restore_insert) begin
        idx_fold <= idx_step(restored[IDX_FOLD_W-1:0], restore_bit, restore_leave);
        tag_fold <= tag_step(restored[IDX_FOLD_W+:TAG_FOLD_W], restore_bit, restore_leave);
      end else begin
        idx_fold <= restored[IDX_FOLD_W-1:0];
        tag_fold <= restored[IDX_FOLD_W+:TAG_FOLD_W];
      end
    end else if (step) begin
      idx_fold <= idx_step(idx_fold, hist_bit, leave);
      tag_fold <= tag_step(tag_fold, hist_bit, leave);
    end
  end

  // Copies are taken from before the block's insertion.
  for (genvar k = 0; k < CKPT_DEPTH; k++) begin : g_copy
    logic [IDX_FOLD_W+TAG_FOLD_W-1:0] copy_q;

    always_ff @(posedge slot_gclk[k]) begin
      copy_q <= {tag_fold, idx_fold};
    end

    assign copy[k] = copy_q;
  end

  // LOOKUP
  logic [9:0] look_idx;
  logic [10:0] look_tag;
  logic [2:0] entry_q;
  logic [10:0] tag_q;
  logic [63:0] rdata [2];
  logic [127:0] row;
  tage_entry_t selected;

  assign look_idx = pc[9:0] ^ pc[19:10] ^ idx_fold;
  assign look_tag = pc[10:0] ^ pc[21:11] ^ tag_fold;

  always_ff @(posedge clk) begin
    entry_q <= look_idx[2:0];
    tag_q <= look_tag;
  end

  assign row = {rdata[1], rdata[0]};
  assign selected = tage_entry_t'(row[16 * entry_q +: 16]);

  always_ff @(posedge clk) begin
    hit <= selected.tag == tag_q;
    ctr <= selected.ctr;
    useful <= selected.useful;
  end

  // TRAINING WRITE
  logic [9:0] train_idx;
  logic [10:0] train_tag;
  logic train_gclk;
  logic [6:0] wrow_q;
  logic [1:0] wentry_q;
  logic [15:0] wvalue_q;
  logic useful_only_q;
  logic [1:0] wen_q;

  assign train_idx = train_pc[9:0] ^ train_pc[19:10] ^ trained[IDX_FOLD_W-1:0];
  assign train_tag = train_pc[10:0] ^ train_pc[21:11] ^ trained[IDX_FOLD_W+:TAG_FOLD_W];

  bpu_clock_gate u_train_gate (
    .clk      (clk),
    .enable   (train_wr),
    .scan_mode(scan_mode),
    .gclk     (train_gclk)
  );

  always_ff @(posedge train_gclk) begin
    wrow_q <= train_idx[9:3];
    wentry_q <= train_idx[1:0];
    wvalue_q <= {train_tag, train_ctr, train_useful};
    useful_only_q <= train_useful_only;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 2'd0;
    end else begin
      wen_q <= {train_wr && train_idx[2], train_wr && !train_idx[2]};
    end
  end

  logic [63:0] entry_mask;
  assign entry_mask = (useful_only_q ? 64'h3 : 64'hffff) << (16 * wentry_q);

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    bpu_sram_2clk u_ram (
      .clk      (clk),
      .scan_mode(scan_mode),
      .ren      (step),
      .raddr    (look_idx[9:3]),
      .rdata    (rdata[m]),
      .wen      (sweep_wr || wen_q[m]),
      .waddr    (sweep_wr ? sweep_row : wrow_q),
      .wdata    (sweep_wr ? 64'd0 : {4{wvalue_q}}),
      .wmask    (sweep_wr ? {64{1'b1}} : entry_mask)
    );
  end

endmodule
