// Branch prediction unit of one core, with level 0, TAGE, target buffer and return stack.
module conwy_bpu
  import bpu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         upd_valid,
  input  logic [111:0] upd_data,
  output logic         upd_ready,
  input  logic         rdr_valid,
  input  logic [55:0]  rdr_data,
  output logic         pred_valid,
  output logic [127:0] pred_data,
  input  logic         pred_ready,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;

  bpu_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n    (core_rst_n)
  );

  bpu_reset_sync u_rst_cfg (
    .clk      (clk_cfg),
    .rst_pin_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n    (cfg_rst_n)
  );

  // The handshake outputs get synchronizers of their own, so that their
  // reset gate is not at the end of the synchronous reset's buffer tree.
  logic core_gate_n;
  logic cfg_gate_n;

  bpu_reset_sync u_rst_core_gate (
    .clk      (clk_core),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n    (core_gate_n)
  );

  bpu_reset_sync u_rst_cfg_gate (
    .clk      (clk_cfg),
    .rst_pin_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n    (cfg_gate_n)
  );

  // The core reset also clears the acknowledge's clk_cfg side, because the core
  // side's clear is a pulse that clk_cfg may miss.
  logic cfg_core_rst_n;

  bpu_reset_sync u_rst_core_cfg (
    .clk      (clk_cfg),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n    (cfg_core_rst_n)
  );

  // NETS
  logic upd_valid_q;
  upd_t upd_q;
  logic rdr_go;
  rdr_t rdr_cur;
  logic redirect_received;
  logic [3:0] epoch;

  logic step;
  pred_t l0_msg;
  logic hist_bit;
  logic [45:0] cur_pc;
  logic [45:0] look_pc;
  logic [7:0] cur_lp;
  logic [7:0] cur_idx;
  logic has_current;

  logic [9:0] hist_ptr;
  logic [6:1] leave;

  logic [SLOT_W-1:0] alloc_slot;
  logic [3:0] alloc_id;
  logic saved_bit;
  logic [CKPT_DEPTH-1:0] slot_gclk;
  logic ckpt_full;
  logic [3:0] live_count;

  logic restart;
  logic [45:0] restart_target;
  logic restart_from_ckpt;
  logic [7:0] restart_lp;
  logic [7:0] restart_pc;
  logic restore;
  logic restore_insert;
  logic restore_bit;
  logic [9:0] restore_ptr;
  logic [CKPT_DEPTH-1:0] restore_sel;
  logic [6:1] restore_leave;
  logic [4:0] restore_ras_ptr;
  logic [45:0] restore_ras_top;
  logic restore_ras;
  logic restore_push;
  logic restore_pop;
  logic [45:0] restore_block_pc;
  logic [2:0] restore_slot;

  logic [5:0] tage_hit;
  logic [17:0] tage_ctr;
  logic [11:0] tage_useful;
  logic [1:0] bim_ctr;
  logic btb_hit;
  logic btb_way;
  btb_entry_t btb_entry;
  logic btb_lost;

  logic [4:0] ras_ptr;
  logic [45:0] ras_top;

  logic st2_valid;
  logic [SLOT_W-1:0] st2_slot;
  train_t st2_train;
  logic ras_act;
  logic ras_push;
  logic ras_pop;
  logic [45:0] ras_pc;
  logic [45:0] ras_seq;
  logic [2:0] ras_slot;
  logic ovr_push;
  pred_t ovr_msg;
  logic ovr_go;
  logic [SLOT_W-1:0] ovr_slot;
  logic [3:0] ovr_id;
  logic ovr_taken;
  logic [1:0] ovr_kind;
  logic [2:0] ovr_exit;
  logic [45:0] ovr_target;

  logic upd_check;
  logic [3:0] upd_id;
  logic upd_match;
  logic [CKPT_DEPTH-1:0] upd_sel;
  train_t upd_train;
  logic [7:0] upd_l0_idx;
  logic [CKPT_DEPTH-1:0] train_sel;
  logic [45:0] train_pc;
  logic [5:0] tage_wr;
  logic [5:0] tage_useful_only;
  logic [17:0] tage_train_ctr;
  logic [11:0] tage_train_useful;
  logic bim_wr;
  logic [1:0] bim_train_ctr;
  logic btb_wr;
  logic btb_train_hit;
  logic btb_train_way;
  btb_entry_t btb_train_entry;
  logic l0_wr;
  logic [7:0] l0_train_idx;
  logic l0_train_dir;
  logic [63:0] l0_train_entry;

  logic wr_start;
  logic wr_inval;
  logic [8:0] inval_mask;
  logic wr_apply;
  logic wr_done;
  logic busy;
  logic sweep;
  logic boot_sweep;
  logic [8:0] sweep_wr;
  logic [7:0] sweep_row;
  logic run_en;

  logic queue_busy;
  logic xfer_block;
  logic xfer_override;

  logic override_en;
  logic train_en;
  logic ras_en;

  logic cfg_req_held;
  logic cfg_write_held;
  logic [3:0] cfg_addr_held;
  logic [31:0] cfg_wdata_held;
  logic core_ack;
  logic [31:0] core_rdata;

  // WEST EDGE
  bpu_west_in u_west (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .upd_valid   (upd_valid),
    .upd_data    (upd_data),
    .rdr_valid   (rdr_valid),
    .rdr_data    (rdr_data),
    .upd_valid_q (upd_valid_q),
    .upd_q       (upd_q),
    .boot_sweep  (boot_sweep),
    .rdr_go      (rdr_go),
    .rdr_cur     (rdr_cur),
    .rdr_received(redirect_received),
    .epoch       (epoch)
  );

  // LEVEL 0
  bpu_l0 u_l0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .run_en           (run_en),
    .ckpt_full        (ckpt_full),
    .queue_busy       (queue_busy),
    .step             (step),
    .restart          (restart),
    .restart_target   (restart_target),
    .restart_from_ckpt(restart_from_ckpt),
    .restart_lp       (restart_lp),
    .restart_pc       (restart_pc),
    .epoch            (epoch),
    .alloc_id         (alloc_id),
    .msg              (l0_msg),
    .hist_bit         (hist_bit),
    .pc               (cur_pc),
    .lp               (cur_lp),
    .idx              (cur_idx),
    .has_current      (has_current),
    .sweep            (sweep),
    .sweep_wr         (sweep_wr[0]),
    .sweep_row        (sweep_row[6:0]),
    .train_wr         (l0_wr),
    .train_idx        (l0_train_idx),
    .train_dir        (l0_train_dir),
    .train_entry      (l0_train_entry)
  );

  // HISTORY AND CHECKPOINTS
  bpu_history u_hist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .step          (step),
    .hist_bit      (hist_bit),
    .restore       (restore),
    .restore_insert(restore_insert),
    .restore_bit   (restore_bit),
    .restore_ptr   (restore_ptr),
    .ptr           (hist_ptr),
    .leave         (leave)
  );

  bpu_ckpt u_ckpt (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .lp               (cur_lp),
    .l0_idx           (cur_idx),
    .hist_ptr         (hist_ptr),
    .leave            (leave[5:1]),
    .buf_bit          (leave[6]),
    .alloc_slot       (alloc_slot),
    .alloc_id         (alloc_id),
    .saved_bit        (saved_bit),
    .slot_gclk        (slot_gclk),
    .full             (ckpt_full),
    .live_count       (live_count),
    .st2_valid        (st2_valid),
    .st2_slot         (st2_slot),
    .ras_ptr          (ras_ptr),
    .ras_top          (ras_top),
    .st2_train        (st2_train),
    .rdr_go           (rdr_go),
    .rdr              (rdr_cur),
    .ovr_go           (ovr_go),
    .ovr_slot         (ovr_slot),
    .ovr_id           (ovr_id),
    .ovr_taken        (ovr_taken),
    .ovr_kind         (ovr_kind),
    .ovr_exit         (ovr_exit),
    .ovr_target       (ovr_target),
    .restart          (restart),
    .restart_target   (restart_target),
    .restart_from_ckpt(restart_from_ckpt),
    .restart_lp       (restart_lp),
    .restart_pc       (restart_pc),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_ptr      (restore_ptr),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave),
    .restore_ras_ptr  (restore_ras_ptr),
    .restore_ras_top  (restore_ras_top),
    .restore_ras      (restore_ras),
    .restore_push     (restore_push),
    .restore_pop      (restore_pop),
    .restore_block_pc (restore_block_pc),
    .restore_slot     (restore_slot),
    .upd_check        (upd_check),
    .upd_id           (upd_id),
    .upd_match        (upd_match),
    .upd_sel          (upd_sel),
    .upd_train        (upd_train),
    .upd_l0_idx       (upd_l0_idx)
  );

  // TAGGED TABLES

  bpu_tage_table #(
    .TABLE(1)
  ) u_t1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .hist_bit         (hist_bit),
    .leave            (leave[1]),
    .slot_gclk        (slot_gclk),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave[1]),
    .hit              (tage_hit[0]),
    .ctr              (tage_ctr[2:0]),
    .useful           (tage_useful[1:0]),
    .sweep_wr         (sweep_wr[2]),
    .sweep_row        (sweep_row[6:0]),
    .train_sel        (train_sel),
    .train_pc         (train_pc),
    .train_wr         (tage_wr[0]),
    .train_useful_only(tage_useful_only[0]),
    .train_ctr        (tage_train_ctr[2:0]),
    .train_useful     (tage_train_useful[1:0])
  );

  bpu_tage_table #(
    .TABLE(2)
  ) u_t2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .hist_bit         (hist_bit),
    .leave            (leave[2]),
    .slot_gclk        (slot_gclk),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave[2]),
    .hit              (tage_hit[1]),
    .ctr              (tage_ctr[5:3]),
    .useful           (tage_useful[3:2]),
    .sweep_wr         (sweep_wr[3]),
    .sweep_row        (sweep_row[6:0]),
    .train_sel        (train_sel),
    .train_pc         (train_pc),
    .train_wr         (tage_wr[1]),
    .train_useful_only(tage_useful_only[1]),
    .train_ctr        (tage_train_ctr[5:3]),
    .train_useful     (tage_train_useful[3:2])
  );

  bpu_tage_table #(
    .TABLE(3)
  ) u_t3 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .hist_bit         (hist_bit),
    .leave            (leave[3]),
    .slot_gclk        (slot_gclk),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave[3]),
    .hit              (tage_hit[2]),
    .ctr              (tage_ctr[8:6]),
    .useful           (tage_useful[5:4]),
    .sweep_wr         (sweep_wr[4]),
    .sweep_row        (sweep_row[6:0]),
    .train_sel        (train_sel),
    .train_pc         (train_pc),
    .train_wr         (tage_wr[2]),
    .train_useful_only(tage_useful_only[2]),
    .train_ctr        (tage_train_ctr[8:6]),
    .train_useful     (tage_train_useful[5:4])
  );

  bpu_tage_table #(
    .TABLE(4)
  ) u_t4 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .hist_bit         (hist_bit),
    .leave            (leave[4]),
    .slot_gclk        (slot_gclk),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave[4]),
    .hit              (tage_hit[3]),
    .ctr              (tage_ctr[11:9]),
    .useful           (tage_useful[7:6]),
    .sweep_wr         (sweep_wr[5]),
    .sweep_row        (sweep_row[6:0]),
    .train_sel        (train_sel),
    .train_pc         (train_pc),
    .train_wr         (tage_wr[3]),
    .train_useful_only(tage_useful_only[3]),
    .train_ctr        (tage_train_ctr[11:9]),
    .train_useful     (tage_train_useful[7:6])
  );

  bpu_tage_table #(
    .TABLE(5)
  ) u_t5 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .hist_bit         (hist_bit),
    .leave            (leave[5]),
    .slot_gclk        (slot_gclk),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave[5]),
    .hit              (tage_hit[4]),
    .ctr              (tage_ctr[14:12]),
    .useful           (tage_useful[9:8]),
    .sweep_wr         (sweep_wr[6]),
    .sweep_row        (sweep_row[6:0]),
    .train_sel        (train_sel),
    .train_pc         (train_pc),
    .train_wr         (tage_wr[4]),
    .train_useful_only(tage_useful_only[4]),
    .train_ctr        (tage_train_ctr[14:12]),
    .train_useful     (tage_train_useful[9:8])
  );

  bpu_tage_table #(
    .TABLE(6)
  ) u_t6 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .pc               (cur_pc),
    .hist_bit         (hist_bit),
    .leave            (saved_bit),
    .slot_gclk        (slot_gclk),
    .restore          (restore),
    .restore_insert   (restore_insert),
    .restore_bit      (restore_bit),
    .restore_sel      (restore_sel),
    .restore_leave    (restore_leave[6]),
    .hit              (tage_hit[5]),
    .ctr              (tage_ctr[17:15]),
    .useful           (tage_useful[11:10]),
    .sweep_wr         (sweep_wr[7]),
    .sweep_row        (sweep_row[6:0]),
    .train_sel        (train_sel),
    .train_pc         (train_pc),
    .train_wr         (tage_wr[5]),
    .train_useful_only(tage_useful_only[5]),
    .train_ctr        (tage_train_ctr[17:15]),
    .train_useful     (tage_train_useful[11:10])
  );

  // BIMODAL AND TARGET BUFFER
  bpu_bimodal u_bim (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .step     (step),
    .pc       (cur_pc),
    .look_pc  (look_pc),
    .ctr      (bim_ctr),
    .sweep_wr (sweep_wr[1]),
    .sweep_row(sweep_row[6:0]),
    .train_wr (bim_wr),
    .train_pc (train_pc),
    .train_ctr(bim_train_ctr)
  );

  bpu_btb u_btb (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .step       (step),
    .pc         (cur_pc),
    .look_pc    (look_pc),
    .hit        (btb_hit),
    .way        (btb_way),
    .entry      (btb_entry),
    .lost       (btb_lost),
    .sweep_wr   (sweep_wr[8]),
    .sweep_set  (sweep_row),
    .train_wr   (btb_wr),
    .train_pc   (train_pc),
    .train_hit  (btb_train_hit),
    .train_way  (btb_train_way),
    .train_entry(btb_train_entry)
  );

  // MAIN PREDICTOR AND RETURN STACK
  bpu_main u_main (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .step       (step),
    .l0_msg     (l0_msg),
    .alloc_slot (alloc_slot),
    .restart    (restart),
    .look_pc    (look_pc),
    .tage_hit   (tage_hit),
    .tage_ctr   (tage_ctr),
    .tage_useful(tage_useful),
    .bim_ctr    (bim_ctr),
    .btb_hit    (btb_hit),
    .btb_way    (btb_way),
    .btb_entry  (btb_entry),
    .btb_lost   (btb_lost),
    .ras_top    (ras_top),
    .override_en(override_en),
    .ras_en     (ras_en),
    .epoch      (epoch),
    .st2_valid  (st2_valid),
    .st2_slot   (st2_slot),
    .st2_train  (st2_train),
    .ras_act    (ras_act),
    .ras_push   (ras_push),
    .ras_pop    (ras_pop),
    .ras_pc     (ras_pc),
    .ras_seq    (ras_seq),
    .ras_slot   (ras_slot),
    .ovr_push   (ovr_push),
    .ovr_msg    (ovr_msg),
    .ovr_go     (ovr_go),
    .ovr_slot   (ovr_slot),
    .ovr_id     (ovr_id),
    .ovr_taken  (ovr_taken),
    .ovr_kind   (ovr_kind),
    .ovr_exit   (ovr_exit),
    .ovr_target (ovr_target)
  );

  bpu_ras u_ras (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .act_valid    (ras_act),
    .act_push     (ras_push),
    .act_pop      (ras_pop),
    .act_pc       (ras_pc),
    .act_seq      (ras_seq),
    .act_slot     (ras_slot),
    .restore      (restore),
    .restore_stack(restore_ras),
    .restore_ptr  (restore_ras_ptr),
    .restore_top  (restore_ras_top),
    .restore_push (restore_push),
    .restore_pop  (restore_pop),
    .restore_pc   (restore_block_pc),
    .restore_slot (restore_slot),
    .ptr          (ras_ptr),
    .top          (ras_top)
  );

  // UPDATE
  bpu_update u_update (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .gate_n          (core_gate_n),
    .scan_mode       (scan_mode),
    .upd_valid_q     (upd_valid_q),
    .upd_q           (upd_q),
    .upd_ready       (upd_ready),
    .upd_check       (upd_check),
    .upd_id          (upd_id),
    .upd_match       (upd_match),
    .upd_sel         (upd_sel),
    .upd_train       (upd_train),
    .upd_l0_idx      (upd_l0_idx),
    .train_en        (train_en),
    .train_sel       (train_sel),
    .train_pc        (train_pc),
    .tage_wr         (tage_wr),
    .tage_useful_only(tage_useful_only),
    .tage_ctr        (tage_train_ctr),
    .tage_useful     (tage_train_useful),
    .bim_wr          (bim_wr),
    .bim_ctr         (bim_train_ctr),
    .btb_wr          (btb_wr),
    .btb_hit         (btb_train_hit),
    .btb_way         (btb_train_way),
    .btb_entry       (btb_train_entry),
    .l0_wr           (l0_wr),
    .l0_idx          (l0_train_idx),
    .l0_dir          (l0_train_dir),
    .l0_entry        (l0_train_entry),
    .wr_start        (wr_start),
    .wr_inval        (wr_inval),
    .inval_mask      (inval_mask),
    .wr_apply        (wr_apply),
    .wr_done         (wr_done),
    .busy            (busy),
    .sweep           (sweep),
    .boot_sweep      (boot_sweep),
    .sweep_wr        (sweep_wr),
    .sweep_row       (sweep_row),
    .run_en          (run_en)
  );

  // EAST EDGE
  bpu_east_out u_east (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .gate_n       (core_gate_n),
    .l0_push      (step),
    .l0_msg       (l0_msg),
    .ovr_push     (ovr_push),
    .ovr_msg      (ovr_msg),
    .flush        (redirect_received),
    .pred_ready   (pred_ready),
    .pred_valid   (pred_valid),
    .pred_data    (pred_data),
    .queue_busy   (queue_busy),
    .xfer_block   (xfer_block),
    .xfer_override(xfer_override)
  );

  // REGISTER PORT
  bpu_cfg_port u_cfg_port (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .gate_n    (cfg_gate_n),
    .core_rst_n(cfg_core_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .req       (cfg_req_held),
    .write     (cfg_write_held),
    .addr      (cfg_addr_held),
    .wdata     (cfg_wdata_held),
    .core_ack  (core_ack),
    .core_rdata(core_rdata)
  );

  bpu_cfg_regs u_cfg_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req              (cfg_req_held),
    .write            (cfg_write_held),
    .addr             (cfg_addr_held),
    .wdata            (cfg_wdata_held),
    .ack              (core_ack),
    .rdata            (core_rdata),
    .busy             (busy),
    .wr_start         (wr_start),
    .wr_inval         (wr_inval),
    .inval_mask       (inval_mask),
    .wr_apply         (wr_apply),
    .wr_done          (wr_done),
    .xfer_block       (xfer_block),
    .xfer_override    (xfer_override),
    .redirect_received(redirect_received),
    .live_count       (live_count),
    .epoch            (epoch),
    .has_current      (has_current),
    .override_en      (override_en),
    .train_en         (train_en),
    .ras_en           (ras_en)
  );

endmodule
