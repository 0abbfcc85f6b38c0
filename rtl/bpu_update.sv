// Training decisions, sweeps and the quiet sequence of a register write.
module bpu_update
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_n,       // falls with the reset pin, for the handshake
  input  logic                  scan_mode,

  // UPDATE PORT
  input  logic                  upd_valid_q,
  input  upd_t                  upd_q,
  output logic                  upd_ready,

  // CHECKPOINT, CYCLE U+1
  output logic                  upd_check,
  output logic [3:0]            upd_id,
  input  logic                  upd_match,
  input  logic [CKPT_DEPTH-1:0] upd_sel,
  input  train_t                upd_train,
  input  logic [7:0]            upd_l0_idx,

  input  logic                  train_en,

  // TABLE WRITES, CYCLE U+2
  output logic [CKPT_DEPTH-1:0] train_sel,
  output logic [45:0]           train_pc,
  output logic [5:0]            tage_wr,
  output logic [5:0]            tage_useful_only,
  output logic [17:0]           tage_ctr,
  output logic [11:0]           tage_useful,
  output logic                  bim_wr,
  output logic [1:0]            bim_ctr,
  output logic                  btb_wr,
  output logic                  btb_hit,
  output logic                  btb_way,
  output btb_entry_t            btb_entry,
  output logic                  l0_wr,
  output logic [7:0]            l0_idx,
  output logic                  l0_dir,
  output logic [63:0]           l0_entry,

  // REGISTER WRITE SEQUENCE
  input  logic                  wr_start,
  input  logic                  wr_inval,
  input  logic [8:0]            inval_mask,
  output logic                  wr_apply,
  output logic                  wr_done,
  output logic                  busy,

  // SWEEP AND STEP ENABLE
  output logic                  sweep,
  output logic                  boot_sweep,
  output logic [8:0]            sweep_wr,
  output logic [7:0]            sweep_row,
  output logic                  run_en
);

  // QUIET AND SWEEP
  logic quiet_q;
  logic [2:0] seq_q;
  logic sweep_q;
  logic [7:0] count_q;
  logic [8:0] tables_q;
  logic ready_q;
  logic ready_d;
  logic sweep_end;
  logic quiet_next;
  logic sweep_next;
  logic inval_sweep;

  // An invalidate with no table selected has no sweep.
  assign wr_apply = quiet_q && !sweep_q && (seq_q == 3'd5);
  assign inval_sweep = wr_apply && wr_inval && (inval_mask != 9'd0);
  assign sweep_end = sweep_q && (count_q == 8'd255);
  assign wr_done = (wr_apply && !inval_sweep) || (sweep_end && quiet_q);
  assign quiet_next = (quiet_q && !wr_done) || wr_start;
  assign sweep_next = (sweep_q && !sweep_end) || inval_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
      seq_q <= 3'd0;
      sweep_q <= 1'b1;
      count_q <= 8'd0;
      tables_q <= {9{1'b1}};
      ready_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      quiet_q <= quiet_next;
      ready_q <= !quiet_next && !sweep_next;
      ready_d <= ready_q;
      if (wr_start) begin
        seq_q <= 3'd1;
      end else if (quiet_q && !sweep_q && (seq_q != 3'd5)) begin
        seq_q <= seq_q + 3'd1;
      end
      sweep_q <= sweep_next;
      if (inval_sweep) begin
        count_q <= 8'd0;
        tables_q <= inval_mask;
      end else if (sweep_q) begin
        count_q <= count_q + 8'd1;
      end
    end
  end

  assign upd_ready = ready_q && gate_n;
  assign run_en = ready_q && ready_d;
  assign busy = quiet_q || sweep_q;
  assign sweep = sweep_q;
  assign boot_sweep = sweep_q && !quiet_q;
  assign sweep_row = count_q;
  assign sweep_wr[7:0] = {8{sweep_q && !count_q[7]}} & tables_q[7:0];
  assign sweep_wr[8] = sweep_q && tables_q[8];

  // CYCLE U+1
  logic accepted;

  assign accepted = upd_valid_q && ready_d;
  assign upd_check = accepted;
  assign upd_id = upd_q.ckpt_id;

  logic stage_gclk;
  logic s2_valid;
  logic s2_match;
  upd_t s2_upd;
  logic [CKPT_DEPTH-1:0] s2_sel;
  train_t s2_train;
  logic [7:0] s2_l0_idx;

  bpu_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (accepted),
    .scan_mode(scan_mode),
    .gclk     (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    s2_match <= upd_match;
    s2_upd <= upd_q;
    s2_sel <= upd_sel;
    s2_train <= upd_train;
    s2_l0_idx <= upd_l0_idx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= accepted;
    end
  end

  // CYCLE U+2: TAGGED TABLES AND BIMODAL
  logic trains;
  logic outcome;
  logic [2:0] provider;
  logic prov_right;
  logic [2:0] prov_ctr_new;
  logic [1:0] prov_useful_new;
  logic [5:0] above;
  logic [5:0] free_entry;
  logic [5:0] allocate;
  logic [5:0] decay;
  logic need_alloc;

  assign trains = s2_valid && s2_match && train_en;
  assign outcome = s2_upd.taken;
  assign provider = s2_train.provider;
  assign prov_right = s2_train.prov_ctr[2] == outcome;
  assign train_sel = s2_sel;
  assign train_pc = s2_upd.block_pc;

  always_comb begin
    prov_ctr_new = s2_train.prov_ctr;
    if (outcome && (s2_train.prov_ctr != 3'd7)) begin
      prov_ctr_new = s2_train.prov_ctr + 3'd1;
    end else if (!outcome && (s2_train.prov_ctr != 3'd0)) begin
      prov_ctr_new = s2_train.prov_ctr - 3'd1;
    end
  end

  always_comb begin
    prov_useful_new = s2_train.prov_useful;
    if (s2_train.prov_ctr[2] != s2_train.alt_dir) begin
      if (prov_right && (s2_train.prov_useful != 2'd3)) begin
        prov_useful_new = s2_train.prov_useful + 2'd1;
      end else if (!prov_right && (s2_train.prov_useful != 2'd0)) begin
        prov_useful_new = s2_train.prov_useful - 2'd1;
      end
    end
  end

  assign need_alloc = trains && (s2_train.tage_dir != outcome) && (provider != 3'd6);

  for (genvar i = 0; i < TAGE_TABLES; i++) begin : g_above
    assign above[i] = provider < 3'(i + 1);
    assign free_entry[i] = above[i] && (s2_train.useful[2 * i +: 2] == 2'd0);
  end

  // Lowest free table above the provider
  assign allocate = free_entry & ~(free_entry - 6'd1) & {6{need_alloc}};
  assign decay = above & {6{need_alloc && (free_entry == 6'd0)}};

  for (genvar i = 0; i < TAGE_TABLES; i++) begin : g_tage
    logic is_provider;
    assign is_provider = trains && (provider == 3'(i + 1));
    assign tage_wr[i] = is_provider || allocate[i] || decay[i];
    assign tage_useful_only[i] = decay[i];
    assign tage_ctr[3 * i +: 3] = is_provider ? prov_ctr_new : (outcome ? 3'd4 : 3'd3);
    assign tage_useful[2 * i +: 2] = is_provider ? prov_useful_new
                                   : (decay[i] ? s2_train.useful[2 * i +: 2] - 2'd1 : 2'd0);
  end

  always_comb begin
    bim_ctr = s2_train.bim_ctr;
    if (outcome && (s2_train.bim_ctr != 2'd3)) begin
      bim_ctr = s2_train.bim_ctr + 2'd1;
    end else if (!outcome && (s2_train.bim_ctr != 2'd0)) begin
      bim_ctr = s2_train.bim_ctr - 2'd1;
    end
  end

  assign bim_wr = trains && (provider == 3'd0);

  // CYCLE U+2: TARGET BUFFER
  // A lost lookup has no hit information, so its write goes to the replacement way.
  assign btb_wr = trains && s2_upd.mispredicted && s2_upd.exit_valid && s2_upd.taken;
  assign btb_hit = s2_train.btb_hit && !s2_train.lookup_lost;
  assign btb_way = s2_train.btb_way;

  always_comb begin
    btb_entry.valid = 1'b1;
    btb_entry.tag = {s2_upd.block_pc[17:11], s2_upd.block_pc[2:0]};
    btb_entry.cond_slots = s2_upd.nt_slots;
    btb_entry.kind = s2_upd.kind;
    btb_entry.exit_slot = s2_upd.exit_slot;
    btb_entry.target = s2_upd.next_pc[39:0];
  end

  // CYCLE U+2: LEVEL 0
  // A block's entry waits for the next update, whose direction its candidate carries.
  logic pend_valid;
  logic pend_gclk;
  logic pend_load;
  logic [45:0] pend_next_pc;
  logic [7:0] pend_slots;
  logic [1:0] pend_kind;
  logic [2:0] pend_exit;
  logic pend_taken;
  logic [7:0] pend_idx;
  l0_cand_t written;

  assign pend_load = s2_valid && s2_match;

  bpu_clock_gate u_pend_gate (
    .clk      (clk),
    .enable   (pend_load),
    .scan_mode(scan_mode),
    .gclk     (pend_gclk)
  );

  always_ff @(posedge pend_gclk) begin
    pend_next_pc <= s2_upd.next_pc;
    pend_slots <= s2_upd.nt_slots;
    pend_kind <= s2_upd.kind;
    pend_exit <= s2_upd.exit_slot;
    pend_taken <= s2_upd.taken;
    pend_idx <= s2_l0_idx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (s2_valid) begin
      pend_valid <= s2_match;
    end
  end

  always_comb begin
    written.unused = 2'd0;
    written.own_dir = pend_taken;
    written.valid = 1'b1;
    written.cond_slots = pend_slots;
    written.next_dir = (s2_upd.block_pc == pend_next_pc) && outcome;
    written.kind = pend_kind;
    written.exit_slot = pend_exit;
    written.next_pc = pend_next_pc;
  end

  assign l0_wr = s2_valid && pend_valid && train_en;
  assign l0_idx = pend_idx;
  assign l0_dir = pend_taken;
  assign l0_entry = written;

endmodule
