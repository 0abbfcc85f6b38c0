// Level-0 ahead predictor, stepping one block a cycle over four macros.
module bpu_l0
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // STEP CONDITIONS
  input  logic        run_en,
  input  logic        ckpt_full,
  input  logic        queue_busy,
  output logic        step,

  // RESTART
  input  logic        restart,
  input  logic [45:0] restart_target,
  input  logic        restart_from_ckpt,
  input  logic [7:0]  restart_lp,
  input  logic [7:0]  restart_pc,

  // CURRENT BLOCK
  input  logic [3:0]  epoch,
  input  logic [3:0]  alloc_id,
  output pred_t       msg,
  output logic        hist_bit,
  output logic [45:0] pc,
  output logic [7:0]  lp,
  output logic [7:0]  idx,
  output logic        has_current,

  // SWEEP
  input  logic        sweep,
  input  logic        sweep_wr,
  input  logic [6:0]  sweep_row,

  // TRAINING WRITE
  input  logic        train_wr,
  input  logic [7:0]  train_idx,
  input  logic        train_dir,
  input  logic [63:0] train_entry
);

  logic [45:0] pc_q;
  logic [7:0] lp_q;
  logic [7:0] idx_q;
  logic dir_q;
  logic restart_q;
  logic current_q;

  logic [63:0] rdata [4];
  l0_cand_t cand0;
  l0_cand_t cand1;
  l0_cand_t chosen;
  logic dir;
  logic [45:0] seq_pc;
  logic [7:0] idx_base;
  logic [7:0] idx_seq;
  logic [7:0] idx_cand0;
  logic [7:0] idx_cand1;
  logic [7:0] idx_next;
  logic [45:0] pc_next;
  logic [7:0] lp_next;
  logic dir_next;
  logic taken;
  logic [2:0] exit_slot;

  logic [7:0] base_lp;
  logic [7:0] base_pc;
  logic [7:0] lp_restart;
  logic [7:0] idx_restart;
  logic [7:0] raddr;

  // LOOP
  assign cand0 = l0_cand_t'(idx_q[7] ? rdata[2] : rdata[0]);
  assign cand1 = l0_cand_t'(idx_q[7] ? rdata[3] : rdata[1]);
  assign dir = restart_q ? cand0.own_dir : dir_q;
  assign chosen = dir ? cand1 : cand0;

  // Index terms that need no macro data are formed from registers.
  assign seq_pc = {pc_q[45:3] + 43'd1, 3'b000};
  assign idx_base = {lp_q[5:0], 2'b00} ^ pc_q[18:11];
  assign idx_seq = idx_base ^ window_fold(seq_pc);
  assign idx_cand0 = cand0.valid ? (idx_base ^ window_fold(cand0.next_pc)) : idx_seq;
  assign idx_cand1 = cand1.valid ? (idx_base ^ window_fold(cand1.next_pc)) : idx_seq;
  assign idx_next = dir ? idx_cand1 : idx_cand0;

  assign pc_next = chosen.valid ? chosen.next_pc : seq_pc;
  assign lp_next = {lp_q[5:0], 2'b00} ^ window_fold(pc_next);
  assign dir_next = chosen.valid && chosen.next_dir;
  assign taken = chosen.valid && dir;
  assign exit_slot = chosen.valid ? chosen.exit_slot : 3'd7;
  assign hist_bit = taken ^ exit_slot[0];

  assign step = current_q && run_en && !restart && !ckpt_full && !queue_busy;

  // RESTART INDEX
  assign base_lp = restart_from_ckpt ? restart_lp : lp_q;
  assign base_pc = restart_from_ckpt ? restart_pc : pc_q[18:11];
  assign lp_restart = {base_lp[5:0], 2'b00} ^ window_fold(restart_target);
  assign idx_restart = lp_restart ^ base_pc;

  always_comb begin
    if (restart) begin
      raddr = idx_restart;
    end else if (step) begin
      raddr = idx_next;
    end else begin
      raddr = idx_q;
    end
  end

  // LOOP STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_q <= '0;
      lp_q <= '0;
      idx_q <= '0;
      dir_q <= 1'b0;
      restart_q <= 1'b0;
      current_q <= 1'b0;
    end else if (restart) begin
      pc_q <= restart_target;
      lp_q <= lp_restart;
      idx_q <= idx_restart;
      restart_q <= 1'b1;
      current_q <= 1'b1;
    end else if (step) begin
      pc_q <= pc_next;
      lp_q <= lp_next;
      idx_q <= idx_next;
      dir_q <= dir_next;
      restart_q <= 1'b0;
    end
  end

  assign pc = pc_q;
  assign lp = lp_q;
  assign idx = idx_q;
  assign has_current = current_q;

  // MESSAGE
  always_comb begin
    msg = '0;
    msg.block_pc = pc_q;
    msg.next_pc = pc_next;
    msg.exit_slot = exit_slot;
    msg.taken = taken;
    msg.kind = chosen.valid ? chosen.kind : TYPE_COND;
    msg.ckpt_id = alloc_id;
    msg.override = 1'b0;
    msg.provider = 3'd7;
    msg.epoch = epoch;
    msg.cond_slots = chosen.valid ? chosen.cond_slots : 8'd0;
  end

  // TRAINING WRITE REGISTERS
  logic train_gclk;
  logic [1:0] bank_wen_q;
  logic wdir_q;
  logic [6:0] row_q;
  logic [59:0] data_q;

  bpu_clock_gate u_train_gate (
    .clk      (clk),
    .enable   (train_wr),
    .scan_mode(scan_mode),
    .gclk     (train_gclk)
  );

  always_ff @(posedge train_gclk) begin
    row_q <= train_idx[6:0];
    data_q <= train_entry[59:0];
    wdir_q <= train_dir;
  end

  // The candidate of the block's direction gets the whole entry, the other one only bit 61.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wen_q <= 2'd0;
    end else begin
      bank_wen_q <= {train_wr && train_idx[7], train_wr && !train_idx[7]};
    end
  end

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic full;
    logic wen;
    logic [6:0] waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    assign full = wdir_q == (m % 2 == 1);
    assign wen = sweep_wr || bank_wen_q[m / 2];
    assign waddr = sweep_wr ? sweep_row : row_q;
    assign wdata = sweep_wr ? 64'd0 : {2'b00, wdir_q, 1'b1, data_q};
    assign wmask = (sweep_wr || full) ? {64{1'b1}} : (64'd1 << 61);

    bpu_sram_2clk u_ram (
      .clk      (clk),
      .scan_mode(scan_mode),
      .ren      (!sweep),
      .raddr    (raddr[6:0]),
      .rdata    (rdata[m]),
      .wen      (wen),
      .waddr    (waddr),
      .wdata    (wdata),
      .wmask    (wmask)
    );
  end

endmodule
