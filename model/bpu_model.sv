// Cycle model of the branch prediction unit, seen at its ports.
package bpu_model_pkg;
  import bpu_pkg::*;

  // CHECKPOINT SLOT
  typedef struct packed {
    bit live;
    bit cancelled;
    bit saved;
    bit [3:0] id;
    bit [45:0] pc;
    bit [7:0] path;
    bit [7:0] l0_index;
    bit [9:0] hist_ptr;
    bit [4:0] leaving;                 // o_1 to o_5
    bit [5:0][9:0] index_fold;
    bit [5:0][10:0] tag_fold;
    bit [4:0] ras_ptr;
    bit [45:0] ras_top;
    bit ras_saved;                     // pointer and top written in t+2
    bit [2:0] provider;
    bit [2:0] provider_ctr;
    bit [1:0] provider_useful;
    bit [5:0][1:0] useful;
    bit alt_dir;
    bit tage_dir;
    bit [1:0] bim_ctr;
    bit btb_hit;
    bit btb_way;
    bit lookup_lost;
    int seq;
    int alloc_mark;
    int step_cycle;
  } model_ckpt_t;

  // BLOCK IN THE MAIN PREDICTOR
  typedef struct packed {
    int seq;
    int step_cycle;
    int slot;
    bit cancelled;
    bit [45:0] pc;
    pred_t level0;
    bit [5:0][15:0] tage_entry;
    bit [5:0][10:0] tage_tag;
    bit [1:0] bim_ctr;
    bit lost;
    bit [1:0][63:0] btb_entry;
    pred_t main;
  } model_flight_t;

  // TABLE WRITES OF ONE UPDATE
  typedef struct packed {
    bit [5:0] tage_write;
    bit [5:0] useful_only;
    bit [5:0][9:0] tage_index;
    bit [5:0][15:0] tage_value;
    bit bim_write;
    bit [11:0] bim_index;
    bit [1:0] bim_value;
    bit l0_write;
    bit [7:0] l0_index;
    bit l0_taken;
    bit [63:0] l0_cand;
    bit [45:0] l0_writer;
  } model_train_t;

  typedef struct packed {
    bit way;
    bit [7:0] set;
    bit [63:0] entry;
  } model_btb_write_t;

  typedef struct packed {
    pred_t msg;
    int seq;
  } model_msg_t;

  // WHAT THE BENCH MAY ASK ABOUT A BLOCK
  typedef struct packed {
    int step_cycle;
    int queued;
    int last_transfer;
    int first_transfer;
    bit cancelled;
    bit overridden;
    bit [3:0] id;
    bit l0_valid;                      // level 0 selected a valid candidate
    bit l0_own;                        // and this block pc wrote it
    bit [7:0] l0_index;
    bit main_done;
    bit btb_hit;
    bit [2:0] btb_slot;
    bit [1:0] btb_kind;
    pred_t level0;
    pred_t main;
  } model_block_t;

  function automatic bit [45:0] next_window(bit [45:0] pc);
    return {pc[45:3] + 43'd1, 3'b000};
  endfunction

  // level-0 path term and target-buffer set
  function automatic bit [7:0] folded_window(bit [45:0] pc);
    return pc[10:3] ^ {5'd0, pc[2:0]};
  endfunction

  // target-buffer tag
  function automatic bit [9:0] target_tag(bit [45:0] pc);
    return {pc[17:11], pc[2:0]};
  endfunction

  function automatic bit [9:0] table_index(bit [45:0] pc, bit [9:0] fold);
    return pc[9:0] ^ pc[19:10] ^ fold;
  endfunction

  function automatic bit [10:0] table_tag(bit [45:0] pc, bit [10:0] fold);
    return pc[10:0] ^ pc[21:11] ^ fold;
  endfunction

  function automatic bit [9:0] shift_index_fold(bit [9:0] fold, bit h, bit leaving, int length);
    bit [9:0] result;
    result = {fold[8:0], fold[9]};
    result[0] = result[0] ^ h;
    result[length % 10] = result[length % 10] ^ leaving;
    return result;
  endfunction

  function automatic bit [10:0] shift_tag_fold(bit [10:0] fold, bit h, bit leaving, int length);
    bit [10:0] result;
    result = {fold[9:0], fold[10]};
    result[0] = result[0] ^ h;
    result[length % 11] = result[length % 11] ^ leaving;
    return result;
  endfunction

  function automatic bit [2:0] step3(bit [2:0] value, bit up);
    if (up) return value == 3'd7 ? value : value + 3'd1;
    return value == 3'd0 ? value : value - 3'd1;
  endfunction

  function automatic bit [1:0] step2(bit [1:0] value, bit up);
    if (up) return value == 2'd3 ? value : value + 2'd1;
    return value == 2'd0 ? value : value - 2'd1;
  endfunction

  class bpu_model;
    int depth;

    // RESET AND CYCLE
    bit in_reset;
    int release_edges;
    int cycle;

    // REGISTERS
    bit [2:0] ctrl;
    bit [31:0] blocks_count;
    bit [31:0] overrides_count;
    bit [31:0] redirects_count;
    bit redirect_to_count;             // registered redirect, counted and the queue dropped at the next edge
    bit [3:0] epoch;

    // TABLES
    bit [63:0] l0 [256][2];
    bit [45:0] l0_writer [256][2];     // statistics only
    bit [1:0] bim [4096];
    bit [15:0] tage [6][1024];
    bit [63:0] btb [2][256];
    bit btb_repl;

    // HISTORY
    bit hist [640];
    int hist_ptr;
    bit [9:0] index_fold [6];
    bit [10:0] tag_fold [6];

    // CHECKPOINTS
    model_ckpt_t ck [16];
    int slot_ptr;
    bit [3:0] id_counter;

    // LEVEL 0
    bit has_current;
    bit restart_flag;
    bit [45:0] cur_pc;
    bit cur_dir;
    bit [7:0] cur_lp;
    bit [7:0] cur_index;
    bit [63:0] l0_data [2];

    // RETURN STACK
    bit [45:0] ras [32];
    bit [4:0] ras_ptr;

    // MAIN PREDICTOR AND RESTARTS
    model_flight_t flight [$];
    bit redirect_reg_valid;
    rdr_t redirect_reg;
    bit redirect_kept_valid;
    rdr_t redirect_kept;
    bit override_restart_valid;
    int override_restart_cycle;
    int override_slot;
    pred_t override_msg;

    // UPDATE PIPELINE
    bit upd1_valid;
    upd_t upd1;
    bit upd2_valid;
    bit upd2_matched;
    upd_t upd2;
    model_ckpt_t upd2_ck;
    bit train_valid;
    model_train_t train;
    bit pending_valid;
    upd_t pending;
    bit [7:0] pending_index;
    model_btb_write_t btb_buffer [$];

    // EAST QUEUE
    model_msg_t east [$];

    // REGISTER WRITE IN PROGRESS
    bit write_active;
    int write_w;
    int write_s;
    bit [3:0] write_addr;
    bit [31:0] write_data;
    int writes_done;

    // BLOCKS FOR THE BENCH
    model_block_t blocks [int];
    int next_seq;

    // STATISTICS
    int alloc_total;
    int max_live_span;
    int lookups_lost;
    int ras_repairs;
    int ras_repairs_at [32];
    int btb_drain_and_write;
    int restores_matched;
    int restores_oldest;
    int restores_none;
    int restores_unsaved;              // of a checkpoint before its t+2
    int messages_dropped;
    int max_wrong_path;
    int full_wrong_paths;
    int overrides_full;
    int redirect_update_full;
    int error_count;
    string last_error;

    // CYCLE ACCOUNT OVER A WINDOW
    int account_from;
    int account_to;
    int cancel_cause;                  // 1 override, 2 redirect
    int account_steps;
    int account_restart;
    int account_ckpt_full;
    int account_queue_full;
    int account_idle;
    int account_cancelled [3];

    function new(int depth_value);
      depth = depth_value;
      next_seq = 1;
      alloc_total = 0;
      max_live_span = 0;
      lookups_lost = 0;
      ras_repairs = 0;
      foreach (ras_repairs_at[i]) ras_repairs_at[i] = 0;
      btb_drain_and_write = 0;
      restores_matched = 0;
      restores_oldest = 0;
      restores_none = 0;
      restores_unsaved = 0;
      messages_dropped = 0;
      max_wrong_path = 0;
      full_wrong_paths = 0;
      overrides_full = 0;
      redirect_update_full = 0;
      error_count = 0;
      account_from = -1;
      account_to = -1;
      cancel_cause = 0;
      account_steps = 0;
      account_restart = 0;
      account_ckpt_full = 0;
      account_queue_full = 0;
      account_idle = 0;
      account_cancelled = '{0, 0, 0};
      writes_done = 0;
      last_error = "";
      reset_assert();
    endfunction

    function bit in_account(int x);
      return x >= account_from && x < account_to;
    endfunction

    function void model_error(string text);
      error_count++;
      if (last_error == "") last_error = text;
    endfunction

    // RESET
    function void reset_assert();
      in_reset = 1;
      release_edges = 0;
      cycle = 0;
      ctrl = 3'd7;
      blocks_count = 0;
      overrides_count = 0;
      redirects_count = 0;
      redirect_to_count = 0;
      epoch = 0;
      foreach (l0[i, j]) l0[i][j] = '0;
      foreach (l0_writer[i, j]) l0_writer[i][j] = '0;
      foreach (bim[i]) bim[i] = '0;
      foreach (tage[i, j]) tage[i][j] = '0;
      foreach (btb[i, j]) btb[i][j] = '0;
      btb_repl = 0;
      foreach (hist[i]) hist[i] = 0;
      hist_ptr = 0;
      for (int i = 0; i < 6; i++) begin
        index_fold[i] = '0;
        tag_fold[i] = '0;
      end
      for (int i = 0; i < 16; i++) ck[i] = '0;
      slot_ptr = 0;
      id_counter = 0;
      has_current = 0;
      restart_flag = 0;
      cur_pc = '0;
      cur_dir = 0;
      cur_lp = '0;
      cur_index = '0;
      l0_data[0] = '0;
      l0_data[1] = '0;
      foreach (ras[i]) ras[i] = '0;
      ras_ptr = '0;
      flight.delete();
      redirect_reg_valid = 0;
      redirect_reg = '0;
      redirect_kept_valid = 0;
      redirect_kept = '0;
      override_restart_valid = 0;
      override_restart_cycle = 0;
      override_slot = 0;
      override_msg = '0;
      upd1_valid = 0;
      upd1 = '0;
      upd2_valid = 0;
      upd2_matched = 0;
      upd2 = '0;
      upd2_ck = '0;
      train_valid = 0;
      train = '0;
      pending_valid = 0;
      pending = '0;
      pending_index = '0;
      btb_buffer.delete();
      east.delete();
      write_active = 0;
      write_w = 0;
      write_s = 0;
      write_addr = '0;
      write_data = '0;
      foreach (blocks[seq]) blocks[seq].cancelled = 1;
    endfunction

    // OUTPUTS OF THE CURRENT CYCLE
    function bit quiet_ready(int x);
      return write_active && x >= write_w + 1 && x <= write_s - 1;
    endfunction

    function bit upd_ready_out();
      if (in_reset || cycle < SWEEP_CYCLES) return 0;
      return !quiet_ready(cycle);
    endfunction

    function bit pred_valid_out();
      return !in_reset && east.size() != 0;
    endfunction

    function pred_t pred_data_out();
      if (east.size() == 0) return '0;
      return east[0].msg;
    endfunction

    function int head_seq();
      if (east.size() == 0) return 0;
      return east[0].seq;
    endfunction

    function int live_count();
      int n = 0;
      for (int i = 0; i < depth; i++) if (ck[i].live) n++;
      return n;
    endfunction

    function bit busy();
      if (in_reset) return 0;
      return cycle < SWEEP_CYCLES || quiet_ready(cycle);
    endfunction

    function bit [31:0] reg_value(bit [3:0] addr);
      case (addr)
        REG_CTRL: return {29'd0, ctrl};
        REG_STATUS: return {22'd0, has_current, epoch, 4'(live_count()), busy()};
        REG_BLOCKS: return blocks_count;
        REG_OVERRIDES: return overrides_count;
        REG_REDIRECTS: return redirects_count;
        default: return 32'd0;
      endcase
    endfunction

    function bit is_live_id(bit [3:0] id);
      for (int i = 0; i < depth; i++) if (ck[i].live && ck[i].id == id) return 1;
      return 0;
    endfunction

    function int oldest_live_slot();
      for (int j = 0; j < depth; j++) begin
        int k = (slot_ptr + j) % depth;
        if (ck[k].live) return k;
      end
      return -1;
    endfunction

    // Cycle in which the oldest live block stepped, or -1 with none live.
    function int oldest_live_step();
      int k = oldest_live_slot();
      if (k < 0) return -1;
      if (!blocks.exists(ck[k].seq)) return 0;
      return blocks[ck[k].seq].step_cycle;
    endfunction

    // A block may be resolved once its override decision is past and none of its messages waits.
    function bit block_final(int seq);
      if (!blocks.exists(seq)) return 0;
      return cycle >= blocks[seq].step_cycle + 4 && blocks[seq].queued == 0;
    endfunction

    function void forget(int seq);
      if (blocks.exists(seq)) blocks.delete(seq);
    endfunction

    // Called during cycle w+1 of a register write, when upd_ready is first seen low.
    function void anchor_write(bit [3:0] addr, bit [31:0] data);
      write_active = 1;
      write_w = cycle - 1;
      write_addr = addr;
      write_data = data;
      if (addr == REG_INVAL && data[8:0] != 9'd0) write_s = write_w + 6 + SWEEP_CYCLES;
      else write_s = write_w + 6;
    endfunction

    // RETURN STACK
    function void ras_act(bit taken, bit [1:0] kind, bit [45:0] pc, bit [2:0] slot);
      if (!taken) return;
      if (kind == TYPE_CALL) begin
        ras_ptr = ras_ptr + 5'd1;
        ras[ras_ptr] = {pc[45:3], slot} + 46'd1;
      end else if (kind == TYPE_RET) begin
        ras_ptr = ras_ptr - 5'd1;
      end
    endfunction

    // A checkpoint restored before its block's t+2 holds another block's fields, and its own
    // block never acted on the stack, so the stack is left as it is.
    function void ras_restore(model_ckpt_t c);
      if (!c.ras_saved) begin
        restores_unsaved++;
        return;
      end
      if (ras[c.ras_ptr] != c.ras_top) begin
        ras_repairs++;
        ras_repairs_at[c.ras_ptr]++;
      end
      ras[c.ras_ptr] = c.ras_top;
      ras_ptr = c.ras_ptr;
    endfunction

    // CHECKPOINT FREEING
    function void free_slot(int k, bit cancel);
      int span;
      if (ck[k].live) begin
        span = alloc_total - ck[k].alloc_mark - 1;
        if (span > max_live_span) max_live_span = span;
        if (cancel && blocks.exists(ck[k].seq)) blocks[ck[k].seq].cancelled = 1;
        if (cancel && in_account(ck[k].step_cycle)) account_cancelled[cancel_cause]++;
      end
      ck[k].live = 0;
      if (cancel) ck[k].cancelled = 1;
    endfunction

    // Frees and cancels count slots from first on.
    function void cancel_range(int first, int count);
      for (int j = 0; j < count; j++) free_slot((first + j) % depth, 1);
    endfunction

    function void restart_level0(bit [45:0] after_pc, bit [7:0] after_lp, bit [45:0] target);
      bit [7:0] lp;
      lp = {after_lp[5:0], 2'b00} ^ folded_window(target);
      cur_lp = lp;
      cur_index = lp ^ after_pc[18:11];
      cur_pc = target;
      cur_dir = 0;
      has_current = 1;
      restart_flag = 1;
    endfunction

    function void restore_matched(int k, bit taken, bit [2:0] slot, bit [1:0] kind, bit [45:0] target);
      model_ckpt_t c;
      bit h;
      int younger;
      c = ck[k];
      h = taken ^ slot[0];
      hist_ptr = (int'(c.hist_ptr) + HIST_LEN - 1) % HIST_LEN;
      hist[hist_ptr] = h;
      for (int i = 0; i < 6; i++) begin
        bit leaving;
        leaving = i < 5 ? c.leaving[i] : c.saved;
        index_fold[i] = shift_index_fold(c.index_fold[i], h, leaving, hist_len(i + 1));
        tag_fold[i] = shift_tag_fold(c.tag_fold[i], h, leaving, hist_len(i + 1));
      end
      ras_restore(c);
      ras_act(taken, kind, c.pc, slot);
      younger = (slot_ptr - k - 1 + 2 * depth) % depth;
      cancel_range((k + 1) % depth, younger);
      if (younger > max_wrong_path) max_wrong_path = younger;
      if (younger == depth - 1) full_wrong_paths++;
      slot_ptr = (k + 1) % depth;
      id_counter = c.id + 4'd1;
      restart_level0(c.pc, c.path, target);
    endfunction

    function void restore_redirect(rdr_t r);
      int k = -1;
      for (int i = 0; i < depth; i++) if (ck[i].live && ck[i].id == r.ckpt_id) k = i;
      if (k >= 0) begin
        restores_matched++;
        restore_matched(k, r.taken, r.slot, r.kind, r.target);
      end else if (live_count() > 0) begin
        model_ckpt_t c;
        int younger;
        restores_oldest++;
        k = oldest_live_slot();
        c = ck[k];
        hist_ptr = int'(c.hist_ptr);
        for (int i = 0; i < 6; i++) begin
          index_fold[i] = c.index_fold[i];
          tag_fold[i] = c.tag_fold[i];
        end
        ras_restore(c);
        younger = (slot_ptr - k + depth) % depth;
        if (younger == 0) younger = depth;
        cancel_range(k, younger);
        if (younger - 1 > max_wrong_path) max_wrong_path = younger - 1;
        slot_ptr = k;
        id_counter = c.id;
        restart_level0(c.pc, c.path, r.target);
      end else begin
        restores_none++;
        restart_level0(cur_pc, cur_lp, r.target);
      end
    endfunction

    // MAIN PREDICTOR, CYCLE t+2
    function void main_stage(int fi);
      model_flight_t f;
      int provider;
      int alternate;
      bit [5:0] hit;
      bit [2:0] provider_ctr;
      bit [1:0] provider_useful;
      bit provider_dir;
      bit alt_dir;
      bit alt_used;
      bit tage_dir;
      bit btb_hit;
      bit btb_way;
      bit [63:0] entry;
      bit [45:0] top;
      pred_t m;
      pred_t act;
      int k;
      f = flight[fi];
      provider = 0;
      alternate = 0;
      for (int i = 0; i < 6; i++) hit[i] = f.tage_entry[i][15:5] == f.tage_tag[i];
      for (int i = 5; i >= 0; i--) begin
        if (hit[i]) begin
          if (provider == 0) provider = i + 1;
          else if (alternate == 0) alternate = i + 1;
        end
      end
      if (provider != 0) begin
        provider_ctr = f.tage_entry[provider - 1][4:2];
        provider_useful = f.tage_entry[provider - 1][1:0];
        provider_dir = provider_ctr >= 3'd4;
      end else begin
        provider_ctr = {1'b0, f.bim_ctr};
        provider_useful = 2'd0;
        provider_dir = f.bim_ctr >= 2'd2;
      end
      if (alternate != 0) alt_dir = f.tage_entry[alternate - 1][4:2] >= 3'd4;
      else alt_dir = f.bim_ctr >= 2'd2;
      alt_used = provider != 0 && (provider_ctr == 3'd3 || provider_ctr == 3'd4) && provider_useful == 2'd0;
      tage_dir = alt_used ? alt_dir : provider_dir;

      btb_hit = 0;
      btb_way = 0;
      entry = '0;
      if (!f.lost) begin
        if (f.btb_entry[0][63] && f.btb_entry[0][62:53] == target_tag(f.pc)) begin
          btb_hit = 1;
          entry = f.btb_entry[0];
        end else if (f.btb_entry[1][63] && f.btb_entry[1][62:53] == target_tag(f.pc)) begin
          btb_hit = 1;
          btb_way = 1;
          entry = f.btb_entry[1];
        end
      end
      top = ras[ras_ptr];

      m = '0;
      m.block_pc = f.pc;
      m.ckpt_id = f.level0.ckpt_id;
      m.override = 1'b1;
      m.provider = 3'(provider);
      m.confidence = provider_ctr;
      m.alt_provider = 3'(alternate);
      m.useful = provider_useful;
      m.alt_used = alt_used;
      m.lookup_lost = f.lost;
      if (f.lost) begin
        m.taken = f.level0.taken;
        m.next_pc = f.level0.next_pc;
        m.exit_slot = f.level0.exit_slot;
        m.kind = f.level0.kind;
        m.cond_slots = f.level0.cond_slots;
        if (f.level0.taken && f.level0.kind == TYPE_COND && !tage_dir) begin
          m.taken = 1'b0;
          m.next_pc = next_window(f.pc);
          m.exit_slot = 3'd7;
          m.kind = 2'd0;
        end
      end else if (btb_hit) begin
        m.cond_slots = entry[52:45];
        m.taken = entry[44:43] == TYPE_COND ? tage_dir : 1'b1;
        if (m.taken) begin
          m.kind = entry[44:43];
          m.exit_slot = entry[42:40];
          if (m.kind == TYPE_RET && ctrl[2]) m.next_pc = top;
          else m.next_pc = {f.pc[45:40], entry[39:0]};
        end else begin
          m.next_pc = next_window(f.pc);
          m.exit_slot = 3'd7;
          m.kind = 2'd0;
        end
      end else begin
        m.taken = 1'b0;
        m.next_pc = next_window(f.pc);
        m.exit_slot = 3'd7;
        m.kind = 2'd0;
        m.cond_slots = 8'd0;
      end
      flight[fi].main = m;
      if (blocks.exists(f.seq)) begin
        blocks[f.seq].main_done = 1;
        blocks[f.seq].main = m;
        blocks[f.seq].btb_hit = btb_hit;
        blocks[f.seq].btb_slot = entry[42:40];
        blocks[f.seq].btb_kind = entry[44:43];
      end

      k = f.slot;
      ck[k].ras_ptr = ras_ptr;
      ck[k].ras_top = top;
      ck[k].ras_saved = 1;
      ck[k].provider = 3'(provider);
      ck[k].provider_ctr = provider_ctr;
      ck[k].provider_useful = provider_useful;
      for (int i = 0; i < 6; i++) ck[k].useful[i] = f.tage_entry[i][1:0];
      ck[k].alt_dir = alt_dir;
      ck[k].tage_dir = tage_dir;
      ck[k].bim_ctr = f.bim_ctr;
      ck[k].btb_hit = btb_hit;
      ck[k].btb_way = btb_way;
      ck[k].lookup_lost = f.lost;

      act = ctrl[0] ? m : f.level0;
      ras_act(act.taken, act.kind, f.pc, act.exit_slot);
    endfunction

    // LEVEL 0 STEP
    function model_msg_t level0_step(int x);
      bit [63:0] c0;
      bit [63:0] c1;
      bit dir;
      l0_cand_t cand;
      bit [45:0] next_pc;
      bit [2:0] slot;
      bit [1:0] kind;
      bit [7:0] conds;
      bit next_dir;
      bit taken;
      int k;
      int new_ptr;
      bit saved;
      bit h;
      bit [7:0] new_lp;
      pred_t m;
      model_flight_t f;
      model_block_t info;
      model_msg_t result;

      c0 = l0_data[0];
      c1 = l0_data[1];
      dir = restart_flag ? c0[61] : cur_dir;
      cand = dir ? c1 : c0;
      if (cand.valid) begin
        next_pc = cand.next_pc;
        slot = cand.exit_slot;
        kind = cand.kind;
        conds = cand.cond_slots;
        next_dir = cand.next_dir;
        taken = dir;
      end else begin
        next_pc = next_window(cur_pc);
        slot = 3'd7;
        kind = 2'd0;
        conds = 8'd0;
        next_dir = 0;
        taken = 0;
      end

      // lookups with the folds from before the insertion
      f = '0;
      f.seq = next_seq;
      f.step_cycle = x;
      f.slot = slot_ptr;
      f.pc = cur_pc;
      for (int i = 0; i < 6; i++) begin
        f.tage_tag[i] = table_tag(cur_pc, tag_fold[i]);
        f.tage_entry[i] = tage[i][table_index(cur_pc, index_fold[i])];
      end
      f.bim_ctr = bim[cur_pc[11:0]];
      f.lost = btb_buffer.size() == 2;
      if (f.lost) lookups_lost++;
      else begin
        f.btb_entry[0] = btb[0][folded_window(cur_pc)];
        f.btb_entry[1] = btb[1][folded_window(cur_pc)];
      end

      // checkpoint
      k = slot_ptr;
      if (ck[k].live) model_error("a block is allocated into a live checkpoint");
      new_ptr = (hist_ptr + HIST_LEN - 1) % HIST_LEN;
      saved = ck[k].cancelled ? ck[k].saved : hist[new_ptr];
      ck[k].live = 1;
      ck[k].cancelled = 0;
      ck[k].saved = saved;
      ck[k].ras_saved = 0;
      ck[k].id = id_counter;
      ck[k].pc = cur_pc;
      ck[k].path = cur_lp;
      ck[k].l0_index = cur_index;
      ck[k].hist_ptr = 10'(hist_ptr);
      for (int i = 0; i < 5; i++) ck[k].leaving[i] = hist[(new_ptr + hist_len(i + 1)) % HIST_LEN];
      for (int i = 0; i < 6; i++) begin
        ck[k].index_fold[i] = index_fold[i];
        ck[k].tag_fold[i] = tag_fold[i];
      end
      ck[k].seq = next_seq;
      ck[k].alloc_mark = alloc_total;
      ck[k].step_cycle = x;

      // message
      m = '0;
      m.block_pc = cur_pc;
      m.next_pc = next_pc;
      m.exit_slot = slot;
      m.taken = taken;
      m.kind = kind;
      m.ckpt_id = id_counter;
      m.provider = 3'd7;
      m.epoch = epoch;
      m.cond_slots = conds;
      f.level0 = m;

      // history insertion
      h = taken ^ slot[0];
      for (int i = 0; i < 6; i++) begin
        bit leaving;
        leaving = i < 5 ? ck[k].leaving[i] : saved;
        index_fold[i] = shift_index_fold(index_fold[i], h, leaving, hist_len(i + 1));
        tag_fold[i] = shift_tag_fold(tag_fold[i], h, leaving, hist_len(i + 1));
      end
      hist[new_ptr] = h;
      hist_ptr = new_ptr;
      slot_ptr = (k + 1) % depth;
      id_counter = id_counter + 4'd1;
      alloc_total++;

      // successor
      new_lp = {cur_lp[5:0], 2'b00} ^ folded_window(next_pc);
      cur_index = new_lp ^ cur_pc[18:11];
      cur_lp = new_lp;
      cur_pc = next_pc;
      cur_dir = next_dir;
      restart_flag = 0;

      flight.push_back(f);
      info = '0;
      info.step_cycle = x;
      info.last_transfer = -1;
      info.first_transfer = -1;
      info.id = m.ckpt_id;
      info.l0_valid = cand.valid;
      info.l0_own = cand.valid && l0_writer[ck[k].l0_index][dir] == ck[k].pc;
      info.l0_index = ck[k].l0_index;
      info.level0 = m;
      blocks[next_seq] = info;
      result.msg = m;
      result.seq = next_seq;
      next_seq++;
      return result;
    endfunction

    // TRAINING, CYCLE u+2
    function void update_decide();
      model_train_t tw;
      model_ckpt_t c;
      bit d;
      bit [45:0] pc;
      int provider;
      bit [9:0] index [6];
      bit [10:0] tag [6];
      tw = '0;
      if (upd2_valid && ctrl[1] && upd2_matched) begin
        c = upd2_ck;
        d = upd2.taken;
        pc = upd2.block_pc;
        provider = int'(c.provider);
        for (int i = 0; i < 6; i++) begin
          index[i] = table_index(pc, c.index_fold[i]);
          tag[i] = table_tag(pc, c.tag_fold[i]);
        end
        if (provider != 0) begin
          bit provider_dir;
          bit [1:0] useful;
          provider_dir = c.provider_ctr >= 3'd4;
          useful = c.provider_useful;
          if (provider_dir != c.alt_dir) useful = step2(useful, provider_dir == d);
          tw.tage_write[provider - 1] = 1;
          tw.tage_index[provider - 1] = index[provider - 1];
          tw.tage_value[provider - 1] = {tag[provider - 1], step3(c.provider_ctr, d), useful};
        end else begin
          tw.bim_write = 1;
          tw.bim_index = pc[11:0];
          tw.bim_value = step2(c.bim_ctr, d);
        end
        if (c.tage_dir != d && provider < 6) begin
          int chosen = -1;
          for (int i = provider; i < 6; i++) if (chosen < 0 && c.useful[i] == 2'd0) chosen = i;
          if (chosen >= 0) begin
            tw.tage_write[chosen] = 1;
            tw.tage_index[chosen] = index[chosen];
            tw.tage_value[chosen] = {tag[chosen], d ? 3'd4 : 3'd3, 2'd0};
          end else begin
            for (int i = provider; i < 6; i++) begin
              tw.tage_write[i] = 1;
              tw.useful_only[i] = 1;
              tw.tage_index[i] = index[i];
              tw.tage_value[i] = {14'd0, c.useful[i] - 2'd1};
            end
          end
        end
        if (upd2.mispredicted && upd2.exit_valid && upd2.taken) begin
          model_btb_write_t bw;
          bw.set = folded_window(pc);
          bw.way = c.btb_hit ? c.btb_way : btb_repl;
          if (!c.btb_hit) btb_repl = !btb_repl;
          bw.entry = {1'b1, target_tag(pc), upd2.nt_slots, upd2.kind, upd2.exit_slot, upd2.next_pc[39:0]};
          btb_buffer.push_back(bw);
          if (btb_buffer.size() > 2) model_error("target-buffer write buffer overflow");
        end
      end
      if (upd2_valid) begin
        if (ctrl[1] && pending_valid) begin
          bit d_next;
          d_next = upd2.block_pc == pending.next_pc ? upd2.taken : 1'b0;
          tw.l0_write = 1;
          tw.l0_index = pending_index;
          tw.l0_taken = pending.taken;
          tw.l0_writer = pending.block_pc;
          tw.l0_cand = {2'b00, pending.taken, 1'b1, pending.nt_slots, d_next, pending.kind, pending.exit_slot, pending.next_pc};
        end
        pending_valid = upd2_matched;
        pending = upd2;
        pending_index = upd2_ck.l0_index;
      end
      train = tw;
      train_valid = upd2_valid;
    endfunction

    function void apply_train();
      if (!train_valid) return;
      for (int i = 0; i < 6; i++) begin
        if (train.tage_write[i]) begin
          if (train.useful_only[i]) tage[i][train.tage_index[i]][1:0] = train.tage_value[i][1:0];
          else tage[i][train.tage_index[i]] = train.tage_value[i];
        end
      end
      if (train.bim_write) bim[train.bim_index] = train.bim_value;
      if (train.l0_write) begin
        l0[train.l0_index][train.l0_taken] = train.l0_cand;
        l0_writer[train.l0_index][train.l0_taken] = train.l0_writer;
        l0[train.l0_index][!train.l0_taken][61] = train.l0_taken;
      end
      train_valid = 0;
    endfunction

    function void sweep(bit [8:0] mask);
      if (mask[0]) begin
        foreach (l0[i, j]) l0[i][j] = '0;
        foreach (l0_writer[i, j]) l0_writer[i][j] = '0;
      end
      if (mask[1]) foreach (bim[i]) bim[i] = '0;
      for (int t = 0; t < 6; t++) if (mask[2 + t]) for (int i = 0; i < 1024; i++) tage[t][i] = '0;
      if (mask[8]) foreach (btb[i, j]) btb[i][j] = '0;
    endfunction

    // ONE CLOCK EDGE
    function void clock(bit rst_pin, bit rdr_valid, rdr_t rdr, bit upd_valid, upd_t upd, bit pred_ready);
      if (!rst_pin) begin
        if (!in_reset) reset_assert();
        release_edges = 0;
        return;
      end
      if (in_reset) begin
        release_edges++;
        if (release_edges == 2) begin
          in_reset = 0;
          cycle = 0;
        end
        return;
      end
      run_cycle(rdr_valid, rdr, upd_valid, upd, pred_ready);
      cycle++;
    endfunction

    function void run_cycle(bit rdr_valid, rdr_t rdr, bit upd_valid, upd_t upd, bit pred_ready);
      int x;
      int live_start;
      int queue_start;
      bit ready;
      bit transfer;
      bit quiet_step;
      bit restart;
      bit redirect_restart;
      bit override_restart;
      int restored_slot;
      rdr_t rr;
      model_msg_t produced;
      bit produced_valid;
      model_msg_t stepped_msg;
      bit stepped;
      bit drained_alone;
      bit match_valid;
      int match_slot;
      model_ckpt_t match_ck;
      bit flush;

      x = cycle;
      live_start = live_count();
      queue_start = east.size();
      ready = upd_ready_out();
      transfer = queue_start != 0 && pred_ready;
      quiet_step = write_active && x >= write_w + 1 && x <= write_s;
      produced_valid = 0;
      produced = '0;
      stepped = 0;
      restored_slot = -1;

      // restart cycle
      redirect_restart = 0;
      override_restart = 0;
      rr = '0;
      if (x == SWEEP_CYCLES && redirect_kept_valid) begin
        redirect_restart = 1;
        rr = redirect_kept;
        redirect_kept_valid = 0;
      end
      if (redirect_reg_valid) begin
        redirect_restart = 1;
        rr = redirect_reg;
        redirect_reg_valid = 0;
      end
      if (override_restart_valid && override_restart_cycle == x) override_restart = 1;
      override_restart_valid = 0;
      restart = redirect_restart || override_restart;
      if (restart) begin
        for (int i = 0; i < flight.size(); i++) begin
          if (flight[i].step_cycle >= x - 3 && !flight[i].cancelled) begin
            flight[i].cancelled = 1;
            if (blocks.exists(flight[i].seq)) blocks[flight[i].seq].cancelled = 1;
          end
        end
      end
      if (redirect_restart) begin
        for (int i = 0; i < depth; i++) if (ck[i].live && ck[i].id == rr.ckpt_id) restored_slot = i;
        cancel_cause = 2;
        restore_redirect(rr);
      end else if (override_restart) begin
        cancel_cause = 1;
        restore_matched(override_slot, override_msg.taken, override_msg.exit_slot, override_msg.kind,
                        override_msg.next_pc);
      end
      cancel_cause = 0;

      // main predictor, t+3 then t+2
      for (int i = 0; i < flight.size(); i++) begin
        if (flight[i].step_cycle == x - 3 && !flight[i].cancelled) begin
          pred_t m;
          pred_t l;
          m = flight[i].main;
          l = flight[i].level0;
          if (ctrl[0] && (m.taken != l.taken || m.next_pc != l.next_pc)) begin
            m.epoch = epoch;
            produced.msg = m;
            produced.seq = flight[i].seq;
            produced_valid = 1;
            override_restart_valid = 1;
            override_restart_cycle = x + 1;
            override_slot = flight[i].slot;
            override_msg = m;
            if (blocks.exists(flight[i].seq)) blocks[flight[i].seq].overridden = 1;
            if (live_start == depth) overrides_full++;
          end
        end
      end
      for (int i = 0; i < flight.size(); i++) begin
        if (flight[i].step_cycle == x - 2 && !flight[i].cancelled) main_stage(i);
      end
      while (flight.size() != 0 && flight[0].step_cycle <= x - 3) void'(flight.pop_front());

      // update match of u+1 sees the restore of this cycle but not its allocation
      match_valid = upd1_valid;
      match_slot = -1;
      match_ck = '0;
      if (upd1_valid) begin
        for (int i = 0; i < depth; i++) if (ck[i].live && ck[i].id == upd1.ckpt_id) match_slot = i;
        if (match_slot >= 0) begin
          if (match_slot != oldest_live_slot()) model_error("an update names a block that is not the oldest live one");
          if (redirect_restart && match_slot == restored_slot && live_start == depth) redirect_update_full++;
          match_ck = ck[match_slot];
          free_slot(match_slot, 0);
        end
      end

      // level 0
      if (x >= SWEEP_CYCLES && !quiet_step && has_current && !restart && live_start < depth &&
          queue_start <= QUEUE_STEP_LIMIT) begin
        stepped = 1;
        stepped_msg = level0_step(x);
        if (!produced_valid) begin
          produced = stepped_msg;
          produced_valid = 1;
        end
      end
      if (in_account(x)) begin
        if (stepped) account_steps++;
        else if (restart) account_restart++;
        else if (live_start >= depth) account_ckpt_full++;
        else if (queue_start > QUEUE_STEP_LIMIT) account_queue_full++;
        else account_idle++;
      end

      // target-buffer write buffer: a lookup wins unless two writes wait
      drained_alone = btb_buffer.size() == 1 && !stepped;
      if (btb_buffer.size() != 0 && (!stepped || btb_buffer.size() == 2)) begin
        model_btb_write_t bw;
        bw = btb_buffer.pop_front();
        btb[bw.way][bw.set] = bw.entry;
      end

      // level-0 macros read the current index before this edge's writes
      l0_data[0] = l0[cur_index][0];
      l0_data[1] = l0[cur_index][1];

      // updates: writes of u+3, decision of u+2, then the match of u+1 found above
      apply_train();
      update_decide();
      if (drained_alone && btb_buffer.size() != 0) btb_drain_and_write++;
      upd2_valid = match_valid;
      upd2 = upd1;
      upd2_matched = match_slot >= 0;
      upd2_ck = match_ck;
      upd1_valid = upd_valid && ready;
      upd1 = upd;

      // east queue and counters
      flush = redirect_to_count;
      if (redirect_to_count) redirects_count++;
      redirect_to_count = rdr_valid;
      if (transfer) begin
        model_msg_t head;
        head = east.pop_front();
        if (blocks.exists(head.seq)) begin
          blocks[head.seq].queued--;
          blocks[head.seq].last_transfer = x;
          if (blocks[head.seq].first_transfer < 0) blocks[head.seq].first_transfer = x;
        end
        if (head.msg.override) overrides_count++;
        else blocks_count++;
      end

      // A registered redirect drops all but the message on offer and not taken.
      if (flush) begin
        while (east.size() > (transfer ? 0 : 1)) begin
          model_msg_t dropped;
          dropped = east.pop_back();
          if (blocks.exists(dropped.seq)) blocks[dropped.seq].queued--;
          messages_dropped++;
        end
        if (produced_valid) model_error("a message entered the east queue in the cycle after a redirect");
      end
      if (produced_valid) begin
        east.push_back(produced);
        if (blocks.exists(produced.seq)) blocks[produced.seq].queued++;
        if (east.size() > QUEUE_DEPTH) model_error("east queue overflow");
      end
      if (rdr_valid) begin
        epoch = epoch + 4'd1;
        if (x < SWEEP_CYCLES) begin
          redirect_kept_valid = 1;
          redirect_kept = rdr;
        end else begin
          redirect_reg_valid = 1;
          redirect_reg = rdr;
        end
      end

      // register write
      if (write_active && x == write_w + 5) begin
        case (write_addr)
          REG_CTRL: ctrl = write_data[2:0];
          REG_BLOCKS: blocks_count = write_data;
          REG_OVERRIDES: overrides_count = write_data;
          REG_REDIRECTS: redirects_count = write_data;
          default: ;
        endcase
      end
      if (write_active && write_addr == REG_INVAL && x == write_w + 6) sweep(write_data[8:0]);
      if (write_active && x == write_s) begin
        write_active = 0;
        writes_done++;
      end
    endfunction
  endclass

endpackage
