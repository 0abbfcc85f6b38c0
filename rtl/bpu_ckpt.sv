// Checkpoint slots: allocation, restore selection, id match and free.
module bpu_ckpt
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // ALLOCATION, CYCLE T
  input  logic                  step,
  input  logic [45:0]           pc,
  input  logic [7:0]            lp,
  input  logic [7:0]            l0_idx,
  input  logic [9:0]            hist_ptr,
  input  logic [5:1]            leave,
  input  logic                  buf_bit,
  output logic [SLOT_W-1:0]     alloc_slot,
  output logic [3:0]            alloc_id,
  output logic                  saved_bit,
  output logic [CKPT_DEPTH-1:0] slot_gclk,
  output logic                  full,
  output logic [3:0]            live_count,

  // CYCLE T+2
  input  logic                  st2_valid,
  input  logic [SLOT_W-1:0]     st2_slot,
  input  logic [4:0]            ras_ptr,
  input  logic [45:0]           ras_top,
  input  train_t                st2_train,

  // RESTART SOURCES
  input  logic                  rdr_go,
  input  rdr_t                  rdr,
  input  logic                  ovr_go,
  input  logic [SLOT_W-1:0]     ovr_slot,
  input  logic [3:0]            ovr_id,
  input  logic                  ovr_taken,
  input  logic [1:0]            ovr_kind,
  input  logic [2:0]            ovr_exit,
  input  logic [45:0]           ovr_target,

  // RESTART
  output logic                  restart,
  output logic [45:0]           restart_target,
  output logic                  restart_from_ckpt,
  output logic [7:0]            restart_lp,
  output logic [7:0]            restart_pc,

  // RESTORE
  output logic                  restore,
  output logic                  restore_insert,
  output logic                  restore_bit,
  output logic [9:0]            restore_ptr,
  output logic [CKPT_DEPTH-1:0] restore_sel,
  output logic [6:1]            restore_leave,
  output logic [4:0]            restore_ras_ptr,
  output logic [45:0]           restore_ras_top,
  output logic                  restore_ras,
  output logic                  restore_push,
  output logic                  restore_pop,
  output logic [45:0]           restore_block_pc,
  output logic [2:0]            restore_slot,

  // UPDATE, CYCLE U+1
  input  logic                  upd_check,
  input  logic [3:0]            upd_id,
  output logic                  upd_match,
  output logic [CKPT_DEPTH-1:0] upd_sel,
  output train_t                upd_train,
  output logic [7:0]            upd_l0_idx
);

  localparam int D = CKPT_DEPTH;

  logic [D-1:0] live;
  logic [D-1:0] cancelled;
  logic [D-1:0] saved;
  logic [D-1:0] ras_saved;              // return-stack fields written in t+2
  logic [SLOT_W-1:0] alloc_q;
  logic [3:0] id_ctr;

  // Fields written in t
  logic [3:0] slot_id [D];
  logic [45:0] slot_pc [D];
  logic [7:0] slot_lp [D];
  logic [7:0] slot_idx [D];
  logic [9:0] slot_ptr [D];
  logic [5:1] slot_leave [D];

  // Fields written in t+2
  logic [4:0] slot_ras_ptr [D];
  logic [45:0] slot_ras_top [D];
  train_t slot_train [D];

  // OCCUPANCY
  logic [D-1:0] alloc_sel;

  always_comb begin
    live_count = '0;
    for (int k = 0; k < D; k++) begin
      live_count = live_count + {3'd0, live[k]};
    end
  end

  assign full = &live;

  for (genvar k = 0; k < D; k++) begin : g_alloc_sel
    assign alloc_sel[k] = step && (alloc_q == SLOT_W'(k));
  end

  assign alloc_slot = alloc_q;
  assign alloc_id = id_ctr;

  always_comb begin
    saved_bit = buf_bit;
    for (int k = 0; k < D; k++) begin
      if (alloc_q == SLOT_W'(k) && cancelled[k]) begin
        saved_bit = saved[k];
      end
    end
  end

  // SLOT BANKS
  logic [D-1:0] late_gclk;
  logic [D-1:0] late_sel;

  for (genvar k = 0; k < D; k++) begin : g_slot
    bpu_clock_gate u_alloc_gate (
      .clk      (clk),
      .enable   (alloc_sel[k]),
      .scan_mode(scan_mode),
      .gclk     (slot_gclk[k])
    );

    assign late_sel[k] = st2_valid && (st2_slot == SLOT_W'(k));

    bpu_clock_gate u_late_gate (
      .clk      (clk),
      .enable   (late_sel[k]),
      .scan_mode(scan_mode),
      .gclk     (late_gclk[k])
    );

    logic [3:0] id_q;
    logic [45:0] pc_q;
    logic [7:0] lp_q;
    logic [7:0] idx_q;
    logic [9:0] ptr_q;
    logic [5:1] leave_q;
    logic [4:0] ras_ptr_q;
    logic [45:0] ras_top_q;
    train_t train_q;

    always_ff @(posedge slot_gclk[k]) begin
      id_q <= id_ctr;
      pc_q <= pc;
      lp_q <= lp;
      idx_q <= l0_idx;
      ptr_q <= hist_ptr;
      leave_q <= leave;
    end

    always_ff @(posedge late_gclk[k]) begin
      ras_ptr_q <= ras_ptr;
      ras_top_q <= ras_top;
      train_q <= st2_train;
    end

    assign slot_id[k] = id_q;
    assign slot_pc[k] = pc_q;
    assign slot_lp[k] = lp_q;
    assign slot_idx[k] = idx_q;
    assign slot_ptr[k] = ptr_q;
    assign slot_leave[k] = leave_q;
    assign slot_ras_ptr[k] = ras_ptr_q;
    assign slot_ras_top[k] = ras_top_q;
    assign slot_train[k] = train_q;
  end

  // RESTORE SELECTION
  logic [D-1:0] rdr_hit;
  logic [D-1:0] oldest;
  logic [D-1:0] ovr_sel;
  logic [3:0] oldest_id;
  logic rdr_matched;
  logic any_live;
  logic outcome_taken;
  logic [1:0] outcome_kind;
  logic [2:0] outcome_slot;

  // The oldest live id is the id counter less the live count. It is kept in a register that
  // advances when an update names the oldest block. A restore without a match frees that block
  // first, and a matched restore never frees it, so the register needs no freed mask.
  logic oldest_freed;

  assign oldest_freed = upd_check && any_live && (upd_id == oldest_id)
                     && !(restore && !restore_insert);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_id <= '0;
    end else if (oldest_freed) begin
      oldest_id <= oldest_id + 4'd1;
    end
  end

  for (genvar k = 0; k < D; k++) begin : g_match
    assign rdr_hit[k] = live[k] && (slot_id[k] == rdr.ckpt_id);
    assign oldest[k] = live[k] && (slot_id[k] == oldest_id);
    assign ovr_sel[k] = ovr_slot == SLOT_W'(k);
  end

  assign rdr_matched = |rdr_hit;
  assign any_live = |live;

  // A redirect wins over the restart of an override in the same cycle.
  always_comb begin
    restore = 1'b0;
    restore_insert = 1'b0;
    restore_sel = '0;
    outcome_taken = ovr_taken;
    outcome_kind = ovr_kind;
    outcome_slot = ovr_exit;
    if (rdr_go) begin
      restore = any_live;
      restore_insert = rdr_matched;
      restore_sel = rdr_matched ? rdr_hit : oldest;
      outcome_taken = rdr.taken;
      outcome_kind = rdr.kind;
      outcome_slot = rdr.slot;
    end else if (ovr_go) begin
      restore = 1'b1;
      restore_insert = 1'b1;
      restore_sel = ovr_sel;
    end
  end

  assign restart = rdr_go || ovr_go;
  assign restart_target = rdr_go ? rdr.target : ovr_target;
  assign restart_from_ckpt = restore;
  assign restore_bit = outcome_taken ^ outcome_slot[0];
  assign restore_push = restore_insert && outcome_taken && (outcome_kind == TYPE_CALL);
  assign restore_pop = restore_insert && outcome_taken && (outcome_kind == TYPE_RET);
  assign restore_slot = outcome_slot;

  // RESTORED FIELDS
  logic [3:0] sel_id;
  logic [SLOT_W-1:0] sel_slot;
  logic [45:0] sel_pc;
  logic [7:0] sel_lp;

  // The restored id needs no slot mux: a match has the redirect's id, and the oldest slot has
  // the id counter less the live count.
  always_comb begin
    if (!rdr_go) begin
      sel_id = ovr_id;
    end else if (rdr_matched) begin
      sel_id = rdr.ckpt_id;
    end else begin
      sel_id = oldest_id;
    end
  end

  always_comb begin
    sel_slot = '0;
    sel_pc = '0;
    sel_lp = '0;
    restore_ptr = '0;
    restore_leave = '0;
    restore_ras_ptr = '0;
    restore_ras_top = '0;
    for (int k = 0; k < D; k++) begin
      if (restore_sel[k]) begin
        sel_slot = sel_slot | SLOT_W'(k);
        sel_pc = sel_pc | slot_pc[k];
        sel_lp = sel_lp | slot_lp[k];
        restore_ptr = restore_ptr | slot_ptr[k];
        restore_leave = restore_leave | {saved[k], slot_leave[k]};
        restore_ras_ptr = restore_ras_ptr | slot_ras_ptr[k];
        restore_ras_top = restore_ras_top | slot_ras_top[k];
      end
    end
  end

  // A slot restored before its own block's t+2 still holds an earlier block's
  // stack fields. Its block never acted on the stack, which is left as it is.
  assign restore_ras = |(restore_sel & ras_saved);

  assign restart_lp = sel_lp;
  assign restart_pc = sel_pc[18:11];
  assign restore_block_pc = sel_pc;

  // FREED BY THE RESTORE
  // Live ids are consecutive, so a slot is younger when its distance from the restored id is
  // below the distance of the id counter. Without a match every live slot is freed.
  logic [3:0] span;
  logic [D-1:0] freed;

  assign span = id_ctr - sel_id;

  for (genvar k = 0; k < D; k++) begin : g_freed
    logic [3:0] distance;
    assign distance = slot_id[k] - sel_id;
    assign freed[k] = restore && live[k]
                   && (!restore_insert || ((distance != 4'd0) && (distance < span)));
  end

  // UPDATE MATCH
  // The slot data is selected by the id alone, and only the match flag waits for the restore.
  for (genvar k = 0; k < D; k++) begin : g_update
    assign upd_sel[k] = upd_check && live[k] && (slot_id[k] == upd_id);
  end

  assign upd_match = |(upd_sel & ~freed);

  always_comb begin
    upd_train = '0;
    upd_l0_idx = '0;
    for (int k = 0; k < D; k++) begin
      if (upd_sel[k]) begin
        upd_train = upd_train | slot_train[k];
        upd_l0_idx = upd_l0_idx | slot_idx[k];
      end
    end
  end

  // CONTROL STATE
  logic [SLOT_W-1:0] next_slot;

  assign next_slot = (alloc_q == SLOT_W'(D - 1)) ? '0 : alloc_q + SLOT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      cancelled <= '0;
      ras_saved <= '0;
      alloc_q <= '0;
      id_ctr <= '0;
    end else begin
      live <= (live & ~freed & ~upd_sel) | alloc_sel;
      cancelled <= (cancelled | freed) & ~alloc_sel;
      ras_saved <= (ras_saved & ~alloc_sel) | late_sel;
      if (restore) begin
        if (restore_insert) begin
          alloc_q <= (sel_slot == SLOT_W'(D - 1)) ? '0 : sel_slot + SLOT_W'(1);
          id_ctr <= sel_id + 4'd1;
        end else begin
          alloc_q <= sel_slot;
          id_ctr <= sel_id;
        end
      end else if (step) begin
        alloc_q <= next_slot;
        id_ctr <= id_ctr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < D; k++) begin
      if (alloc_sel[k] && !cancelled[k]) begin
        saved[k] <= buf_bit;
      end
    end
  end

endmodule
