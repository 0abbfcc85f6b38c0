// Main predictor: provider and alternate, target, return-stack action and override.
module bpu_main
  import bpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // CYCLE T
  input  logic              step,
  input  pred_t             l0_msg,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic              restart,
  output logic [45:0]       look_pc,

  // TABLE RESULTS, CYCLE T+2
  input  logic [5:0]        tage_hit,
  input  logic [17:0]       tage_ctr,
  input  logic [11:0]       tage_useful,
  input  logic [1:0]        bim_ctr,
  input  logic              btb_hit,
  input  logic              btb_way,
  input  btb_entry_t        btb_entry,
  input  logic              btb_lost,
  input  logic [45:0]       ras_top,

  input  logic              override_en,
  input  logic              ras_en,
  input  logic [3:0]        epoch,

  // CHECKPOINT AND RETURN STACK, CYCLE T+2
  output logic              st2_valid,
  output logic [SLOT_W-1:0] st2_slot,
  output train_t            st2_train,
  output logic              ras_act,
  output logic              ras_push,
  output logic              ras_pop,
  output logic [45:0]       ras_pc,
  output logic [45:0]       ras_seq,
  output logic [2:0]        ras_slot,

  // OVERRIDE, CYCLE T+3
  output logic              ovr_push,
  output pred_t             ovr_msg,

  // OVERRIDE RESTART, CYCLE T+4
  output logic              ovr_go,
  output logic [SLOT_W-1:0] ovr_slot,
  output logic [3:0]        ovr_id,
  output logic              ovr_taken,
  output logic [1:0]        ovr_kind,
  output logic [2:0]        ovr_exit,
  output logic [45:0]       ovr_target
);

  // PIPELINE
  typedef struct packed {
    logic [7:0] cond_slots;
    logic [ID_W-1:0] ckpt_id;
    logic [1:0] kind;
    logic taken;
    logic [2:0] exit_slot;
    logic [PC_W-1:0] next_pc;
    logic [PC_W-1:0] block_pc;
  } block_t;

  block_t s1_msg;
  block_t s2_msg;
  block_t s3_msg;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic [SLOT_W-1:0] s1_slot;
  logic [SLOT_W-1:0] s2_slot;
  logic [SLOT_W-1:0] s3_slot;
  logic [45:4] s2_seq_high;
  logic [45:0] s2_seq;

  // Every block in the pipeline at a restart cycle is cancelled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= step;
      s2_valid <= s1_valid && !restart;
      s3_valid <= s2_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    s1_msg.cond_slots <= l0_msg.cond_slots;
    s1_msg.ckpt_id <= l0_msg.ckpt_id;
    s1_msg.kind <= l0_msg.kind;
    s1_msg.taken <= l0_msg.taken;
    s1_msg.exit_slot <= l0_msg.exit_slot;
    s1_msg.next_pc <= l0_msg.next_pc;
    s1_msg.block_pc <= l0_msg.block_pc;
    s1_slot <= alloc_slot;
    s2_msg <= s1_msg;
    s2_slot <= s1_slot;
    s2_seq_high <= s1_msg.block_pc[45:4] + {41'd0, s1_msg.block_pc[3]};
    s3_msg <= s2_msg;
    s3_slot <= s2_slot;
  end

  assign look_pc = s1_msg.block_pc;

  // Bit 3 of the sequential pc is the inverse of the block's, so only the bits above are kept.
  assign s2_seq = {s2_seq_high, !s2_msg.block_pc[3], 3'b000};

  // PROVIDER AND ALTERNATE
  logic [2:0] provider;
  logic [2:0] alternate;
  logic [2:0] prov_ctr;
  logic [1:0] prov_useful;
  logic prov_dir;
  logic alt_dir;
  logic alt_used;
  logic tage_dir;

  always_comb begin
    provider = 3'd0;
    alternate = 3'd0;
    for (int i = 1; i <= TAGE_TABLES; i++) begin
      if (tage_hit[i - 1]) begin
        alternate = provider;
        provider = 3'(i);
      end
    end
  end

  always_comb begin
    prov_ctr = {1'b0, bim_ctr};
    prov_useful = 2'd0;
    prov_dir = bim_ctr[1];
    alt_dir = bim_ctr[1];
    for (int i = 1; i <= TAGE_TABLES; i++) begin
      if (provider == 3'(i)) begin
        prov_ctr = tage_ctr[3 * (i - 1) +: 3];
        prov_useful = tage_useful[2 * (i - 1) +: 2];
        prov_dir = tage_ctr[3 * (i - 1) + 2];
      end
      if (alternate == 3'(i)) begin
        alt_dir = tage_ctr[3 * (i - 1) + 2];
      end
    end
  end

  assign alt_used = (provider != 3'd0) && ((prov_ctr == 3'd3) || (prov_ctr == 3'd4))
                 && (prov_useful == 2'd0);
  assign tage_dir = alt_used ? alt_dir : prov_dir;

  // MAIN PREDICTION
  // Both outcomes are formed first, and the TAGE direction, which comes last, picks one.
  logic cond_exit;
  logic [45:0] target;
  pred_t if_taken;
  pred_t if_not_taken;
  pred_t fall_through;
  pred_t l0_pred;
  pred_t btb_pred;
  pred_t chosen;
  logic main_taken;
  logic [45:0] main_next;
  logic [2:0] main_exit;
  logic [1:0] main_kind;
  logic [7:0] main_cond;

  assign target = ((btb_entry.kind == TYPE_RET) && ras_en) ? ras_top
                : {s2_msg.block_pc[45:40], btb_entry.target};

  always_comb begin
    fall_through = '0;
    fall_through.next_pc = s2_seq;
    fall_through.exit_slot = 3'd7;
    fall_through.kind = TYPE_COND;
    l0_pred = '0;
    l0_pred.taken = s2_msg.taken;
    l0_pred.next_pc = s2_msg.next_pc;
    l0_pred.exit_slot = s2_msg.exit_slot;
    l0_pred.kind = s2_msg.kind;
    l0_pred.cond_slots = s2_msg.cond_slots;
    btb_pred = '0;
    btb_pred.taken = 1'b1;
    btb_pred.next_pc = target;
    btb_pred.exit_slot = btb_entry.exit_slot;
    btb_pred.kind = btb_entry.kind;
    btb_pred.cond_slots = btb_entry.cond_slots;
    if (btb_lost) begin
      // The lookup was lost, so level 0's prediction stands unless TAGE drops its conditional.
      cond_exit = s2_msg.taken && (s2_msg.kind == TYPE_COND);
      fall_through.cond_slots = s2_msg.cond_slots;
      if_taken = l0_pred;
      if_not_taken = cond_exit ? fall_through : l0_pred;
    end else if (btb_hit) begin
      cond_exit = btb_entry.kind == TYPE_COND;
      fall_through.cond_slots = btb_entry.cond_slots;
      if_taken = btb_pred;
      if_not_taken = cond_exit ? fall_through : btb_pred;
    end else begin
      cond_exit = 1'b0;
      if_taken = fall_through;
      if_not_taken = fall_through;
    end
  end

  assign chosen = tage_dir ? if_taken : if_not_taken;
  assign main_taken = chosen.taken;
  assign main_next = chosen.next_pc;
  assign main_exit = chosen.exit_slot;
  assign main_kind = chosen.kind;
  assign main_cond = chosen.cond_slots;

  // CHECKPOINT STATE
  assign st2_valid = s2_valid && !restart;
  assign st2_slot = s2_slot;

  always_comb begin
    st2_train.provider = provider;
    st2_train.prov_ctr = prov_ctr;
    st2_train.prov_useful = prov_useful;
    st2_train.useful = tage_useful;
    st2_train.alt_dir = alt_dir;
    st2_train.tage_dir = tage_dir;
    st2_train.bim_ctr = bim_ctr;
    st2_train.btb_hit = btb_hit;
    st2_train.btb_way = btb_way;
    st2_train.lookup_lost = btb_lost;
  end

  // RETURN-STACK ACTION
  logic act_taken;
  logic [1:0] act_kind;

  assign act_taken = override_en ? main_taken : s2_msg.taken;
  assign act_kind = override_en ? main_kind : s2_msg.kind;
  assign ras_act = st2_valid;
  assign ras_push = act_taken && (act_kind == TYPE_CALL);
  assign ras_pop = act_taken && (act_kind == TYPE_RET);
  assign ras_pc = s2_msg.block_pc;
  assign ras_seq = s2_seq;
  assign ras_slot = override_en ? main_exit : s2_msg.exit_slot;

  // COMPARE, CYCLE T+3
  logic m_taken;
  logic [45:0] m_next;
  logic [2:0] m_exit;
  logic [1:0] m_kind;
  logic [7:0] m_cond;
  logic [2:0] m_provider;
  logic [2:0] m_alternate;
  logic [2:0] m_confidence;
  logic [1:0] m_useful;
  logic m_alt_used;
  logic m_lost;
  logic differs;

  always_ff @(posedge clk) begin
    m_taken <= main_taken;
    m_next <= main_next;
    m_exit <= main_exit;
    m_kind <= main_kind;
    m_cond <= main_cond;
    m_provider <= provider;
    m_alternate <= alternate;
    m_confidence <= prov_ctr;
    m_useful <= prov_useful;
    m_alt_used <= alt_used;
    m_lost <= btb_lost;
  end

  assign differs = (m_taken != s3_msg.taken) || (m_next != s3_msg.next_pc);
  assign ovr_push = s3_valid && !restart && override_en && differs;

  always_comb begin
    ovr_msg = '0;
    ovr_msg.block_pc = s3_msg.block_pc;
    ovr_msg.next_pc = m_next;
    ovr_msg.exit_slot = m_exit;
    ovr_msg.taken = m_taken;
    ovr_msg.kind = m_kind;
    ovr_msg.ckpt_id = s3_msg.ckpt_id;
    ovr_msg.override = 1'b1;
    ovr_msg.provider = m_provider;
    ovr_msg.epoch = epoch;
    ovr_msg.cond_slots = m_cond;
    ovr_msg.confidence = m_confidence;
    ovr_msg.alt_provider = m_alternate;
    ovr_msg.useful = m_useful;
    ovr_msg.alt_used = m_alt_used;
    ovr_msg.lookup_lost = m_lost;
  end

  // OVERRIDE RESTART
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovr_go <= 1'b0;
    end else begin
      ovr_go <= ovr_push;
    end
  end

  always_ff @(posedge clk) begin
    if (ovr_push) begin
      ovr_slot <= s3_slot;
      ovr_id <= s3_msg.ckpt_id;
      ovr_taken <= m_taken;
      ovr_kind <= m_kind;
      ovr_exit <= m_exit;
      ovr_target <= m_next;
    end
  end

endmodule
