// Self-checking top-level testbench of the branch prediction unit.
`timescale 1ns / 100fs

package bpu_tb_pkg;
  import bpu_pkg::*;
  import bpu_model_pkg::folded_window;

  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(longint'(next()) % longint'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // BRANCH KINDS AND PATTERNS
  localparam int BR_COND = 1;
  localparam int BR_JUMP = 2;
  localparam int BR_CALL = 3;
  localparam int BR_RET = 4;
  localparam int BR_IJUMP = 5;
  localparam int BR_IRET = 6;

  localparam int PAT_ALWAYS = 0;
  localparam int PAT_NEVER = 1;
  localparam int PAT_LOOP = 2;
  localparam int PAT_BIAS = 3;
  localparam int PAT_SEQ = 4;
  localparam int PAT_ALT = 5;

  typedef struct packed {
    bit [2:0] kind;
    bit [45:0] target;
    bit [2:0] pattern;
    bit [15:0] param;
  } branch_t;

  typedef struct packed {
    bit exit_valid;
    bit [7:0] nt_slots;
    bit [1:0] kind;
    bit taken;
    bit [2:0] exit_slot;
    bit [45:0] next_pc;
  } outcome_t;

  typedef string string_queue_t [$];

  function automatic bit [45:0] pc_at(longint window, int slot);
    return {window[42:0], slot[2:0]};
  endfunction

  // Synthetic program that the back end executes along the predicted path.
  class bpu_program;
    branch_t branches [longint];
    int counts [longint];
    bit [45:0] targets [$];
    bit [45:0] call_stack [$];
    bit [45:0] entry;
    bit [45:0] handler;
    bit [45:0] iret_pc;
    bit in_handler;
    longint handler_window;
    bit [45:0] ras_cond_block;             // block of f's conditional
    bit [45:0] ras_return_block;           // block of f's real return
    bit [45:0] ras_leaf_block;             // g, called on f's wrong path
    tb_random rng;

    function new(tb_random source);
      rng = source;
      in_handler = 0;
      handler_window = 64'h3F00;
      handler = pc_at(handler_window, 0);
      ras_cond_block = '1;
      ras_return_block = '1;
      ras_leaf_block = '1;
    endfunction

    function void add(bit [45:0] pc, int kind, bit [45:0] target, int pattern, int param);
      branch_t b;
      b.kind = 3'(kind);
      b.target = target;
      b.pattern = 3'(pattern);
      b.param = 16'(param);
      branches[longint'(pc)] = b;
    endfunction

    function void add_ijump(bit [45:0] pc, bit [45:0] t0, bit [45:0] t1, bit [45:0] t2);
      int base;
      base = targets.size();
      targets.push_back(t0);
      targets.push_back(t1);
      targets.push_back(t2);
      add(pc, BR_IJUMP, '0, 0, base);
    endfunction

    function void clear_window(longint window);
      for (int s = 0; s < 8; s++) if (branches.exists(longint'(pc_at(window, s)))) branches.delete(longint'(pc_at(window, s)));
    endfunction

    function bit is_handler(bit [45:0] pc);
      return longint'(pc[45:3]) >= handler_window && longint'(pc[45:3]) < handler_window + 2;
    endfunction

    function void restart();
      call_stack.delete();
      in_handler = 0;
    endfunction

    function bit cond_taken(longint key, branch_t b);
      int n;
      n = counts.exists(key) ? counts[key] : 0;
      counts[key] = n + 1;
      case (int'(b.pattern))
        PAT_ALWAYS: return 1;
        PAT_NEVER: return 0;
        PAT_LOOP: return (n % int'(b.param)) != int'(b.param) - 1;
        PAT_BIAS: return rng.below(100) < int'(b.param);
        PAT_SEQ: return b.param[n % 16];
        default: return n[0];
      endcase
    endfunction

    function outcome_t run_block(bit [45:0] pc);
      outcome_t o;
      o = '0;
      for (int s = int'(pc[2:0]); s < 8; s++) begin
        longint key;
        branch_t b;
        key = longint'(pc_at(longint'(pc[45:3]), s));
        if (!branches.exists(key)) continue;
        b = branches[key];
        if (int'(b.kind) == BR_COND && !cond_taken(key, b)) begin
          o.nt_slots[s] = 1'b1;
          if (s == 7) o.exit_valid = 1'b1;
          continue;
        end
        o.taken = 1'b1;
        o.exit_valid = 1'b1;
        o.exit_slot = 3'(s);
        case (int'(b.kind))
          BR_COND: begin
            o.kind = TYPE_COND;
            o.next_pc = b.target;
          end
          BR_JUMP: begin
            o.kind = TYPE_JUMP;
            o.next_pc = b.target;
          end
          BR_CALL: begin
            o.kind = TYPE_CALL;
            o.next_pc = b.target;
            call_stack.push_back(pc_at(longint'(pc[45:3]), s) + 46'd1);
            if (call_stack.size() > 64) void'(call_stack.pop_front());
          end
          BR_RET: begin
            o.kind = TYPE_RET;
            if (call_stack.size() != 0) o.next_pc = call_stack.pop_back();
            else o.next_pc = entry;
          end
          BR_IJUMP: begin
            int n;
            int index;
            n = counts.exists(key) ? counts[key] : 0;
            counts[key] = n + 1;
            index = int'(b.param) + n % 3;
            o.kind = TYPE_JUMP;
            o.next_pc = targets[index];
          end
          default: begin
            o.kind = TYPE_JUMP;
            o.next_pc = iret_pc;
            in_handler = 0;
          end
        endcase
        return o;
      end
      o.exit_slot = 3'd7;
      o.next_pc = {pc[45:3] + 43'd1, 3'b000};
      return o;
    endfunction

    bit learnable = 0;                     // deterministic conditionals only
    bit sustained = 0;                     // only what the unit follows at one block a cycle

    // Loops of the learnable program are short (2 to 6 trips) or long (16 to 64), about half each.
    // A sustained loop is a single block that runs 2 or 3 times, which the four-block path still decides.
    function int loop_trips(tb_random g, int short_span);
      int long_loop;
      int trips;
      if (sustained) return 2 + g.below(2);
      if (!learnable) begin
        trips = 2 + g.below(short_span);
        return trips;
      end
      long_loop = g.below(2);
      if (long_loop != 0) trips = 16 + g.below(49);
      else trips = 2 + g.below(5);
      return trips;
    endfunction

    function int pick_pattern(tb_random g, output int param);
      int c;
      if (sustained) begin
        param = 0;
        return g.chance(50) ? PAT_ALWAYS : PAT_NEVER;
      end
      c = g.below(100);
      param = 0;
      if (learnable) begin
        if (c < 45) begin
          param = 2 + g.below(5);
          return PAT_LOOP;
        end
        if (c < 60) return PAT_ALT;
        if (c < 80) return PAT_ALWAYS;
        return PAT_NEVER;
      end
      if (c < 30) begin
        param = 2 + g.below(5);
        return PAT_LOOP;
      end
      if (c < 55) begin
        param = int'(g.next() & 32'hFFFF);
        return PAT_SEQ;
      end
      if (c < 70) begin
        param = g.chance(50) ? 8 : 92;
        return PAT_BIAS;
      end
      if (c < 80) return PAT_ALT;
      if (c < 90) return PAT_ALWAYS;
      return PAT_NEVER;
    endfunction

    // Main loop over a few windows that calls functions with loops, conditionals and nested calls.
    // Each draw is taken into a variable of its own, so every simulator builds the same program.
    function void build_general(tb_random g, int n_funcs, int n_main);
      longint main_window;
      longint fbase [16];
      int fsize [16];
      int pattern;
      int param;
      int a;
      int b;
      int c;
      int d;
      int resume;
      bit looped;
      main_window = 64'h200;
      entry = pc_at(main_window, 0);
      for (int i = 0; i < n_funcs; i++) begin
        fbase[i] = 64'h1000 + longint'(i) * 64'h53;
        fsize[i] = 2 + g.below(3);
      end
      for (int i = 0; i < n_funcs; i++) begin
        for (int w = 0; w < fsize[i]; w++) begin
          longint window;
          window = fbase[i] + longint'(w);
          looped = 0;
          if (w == fsize[i] - 1) begin
            a = g.below(5);
            add(pc_at(window, 3 + a), BR_RET, '0, 0, 0);
            continue;
          end
          c = g.below(10);
          if (c < 3 && i + 1 < n_funcs) begin
            a = g.below(4);
            b = g.below(n_funcs - i - 1);
            add(pc_at(window, a), BR_CALL, pc_at(fbase[i + 1 + b], 0), 0, 0);
          end else if (c < 6) begin
            pattern = pick_pattern(g, param);
            a = g.below(4);
            b = g.below(fsize[i] - w - 1);
            d = g.below(3);
            add(pc_at(window, a), BR_COND, pc_at(window + 1 + longint'(b), d), pattern, param);
          end else if (c < 8 && w > 0) begin
            a = g.below(4);
            b = g.below(w);
            d = loop_trips(g, 4);
            if (sustained) add(pc_at(window, 4 + a), BR_COND, pc_at(window, 0), PAT_LOOP, d);
            else add(pc_at(window, 4 + a), BR_COND, pc_at(fbase[i] + longint'(b), 0), PAT_LOOP, d);
            looped = 1;
          end
          if (g.chance(30)) begin
            pattern = pick_pattern(g, param);
            if (!learnable && !sustained) begin
              pattern = PAT_SEQ;
              param = int'(g.next() & 32'hFFFF);
            end
            // a later conditional never branches, so the loop's block keeps one exit
            if (sustained && looped) pattern = PAT_NEVER;
            a = g.below(3);
            b = g.below(4);
            add(pc_at(window, 5 + a), BR_COND, pc_at(window + 1, b), pattern, param);
          end
        end
      end
      for (int w = 0; w < n_main; w++) begin
        longint window;
        window = main_window + longint'(w);
        resume = 0;
        if (w == n_main - 1) begin
          add(pc_at(window, 6), BR_JUMP, entry, 0, 0);
          continue;
        end
        if (g.chance(60)) begin
          a = g.below(5);
          b = g.below(n_funcs);
          add(pc_at(window, a), BR_CALL, pc_at(fbase[b], 0), 0, 0);
          resume = a + 1;
        end
        if (g.chance(35)) begin
          if (w > 1 && g.chance(50)) begin
            a = g.below(2);
            b = g.below(w);
            d = loop_trips(g, 3);
            if (sustained) add(pc_at(window, 5 + a), BR_COND, pc_at(window, resume), PAT_LOOP, d);
            else add(pc_at(window, 5 + a), BR_COND, pc_at(main_window + longint'(b), 0), PAT_LOOP, d);
          end else begin
            pattern = pick_pattern(g, param);
            a = g.below(2);
            b = g.below(4);
            add(pc_at(window, 5 + a), BR_COND, pc_at(window + 1, b), pattern, param);
          end
        end
      end
    endfunction

    // Interrupt handler: a conditional, then a return to the interrupted block.
    function void build_handler();
      add(pc_at(handler_window, 3), BR_COND, pc_at(handler_window + 1, 1), PAT_BIAS, 50);
      add(pc_at(handler_window + 1, 4), BR_IRET, '0, 0, 0);
    endfunction

    // A function in another 2^42-byte region, called from the main loop.
    function void build_far_call();
      longint far_window;
      far_window = (64'h5 << 37) | 64'h480;
      add(pc_at(far_window, 2), BR_COND, pc_at(far_window + 1, 0), PAT_SEQ, 16'hB3C5);
      add(pc_at(far_window + 1, 5), BR_RET, '0, 0, 0);
      add(pc_at(64'h201, 7), BR_CALL, pc_at(far_window, 0), 0, 0);
    endfunction

    // f's conditional usually falls into a return. When it is taken but predicted not taken,
    // the wrong path returns to the caller and calls g before the redirect arrives.
    // Target-buffer sets of the blocks that the program can start: windows with a branch, targets and return points.
    function bit set_used(bit [7:0] set);
      foreach (branches[key]) begin
        bit [45:0] pc;
        int kind;
        pc = 46'(key);
        kind = int'(branches[key].kind);
        if (folded_window({pc[45:3], 3'b000}) == set) return 1;
        if ((kind == BR_COND || kind == BR_JUMP || kind == BR_CALL) && folded_window(branches[key].target) == set) return 1;
        if (kind == BR_CALL && folded_window(pc + 46'd1) == set) return 1;
      end
      return 0;
    endfunction

    function bit [7:0] window_set(longint window);
      return folded_window(pc_at(window, 0));
    endfunction

    function void build_ras_case();
      longint caller;
      longint f_window;
      longint g_window;
      caller = 64'h203;
      g_window = 64'h2480;
      f_window = 64'h2400;
      // a target-buffer set of its own for each of f's blocks
      for (int j = 0; j < 32; j++) begin
        f_window = 64'h2400 + longint'(j);
        if (!set_used(window_set(f_window)) && !set_used(window_set(f_window + 1)) &&
            !set_used(window_set(f_window + 4)) && window_set(f_window) != window_set(g_window) &&
            window_set(f_window + 1) != window_set(g_window) && window_set(f_window + 4) != window_set(g_window)) break;
      end
      clear_window(caller);
      add(pc_at(caller, 1), BR_CALL, pc_at(f_window, 0), 0, 0);
      add(pc_at(caller, 4), BR_CALL, pc_at(g_window, 0), 0, 0);
      add(pc_at(f_window, 2), BR_COND, pc_at(f_window + 4, 0), PAT_BIAS, 30);
      add(pc_at(f_window + 1, 1), BR_RET, '0, 0, 0);
      add(pc_at(f_window + 4, 3), BR_RET, '0, 0, 0);
      add(pc_at(g_window, 2), BR_RET, '0, 0, 0);
      ras_cond_block = pc_at(f_window, 0);
      ras_return_block = pc_at(f_window + 4, 0);
      ras_leaf_block = pc_at(g_window, 0);
    endfunction

    // Recursion through three windows to the given depth, calling f and g at every level, so that
    // f's wrong path overwrites and the restore repairs every return-stack entry.
    function void build_ras_recursion(int levels);
      longint r_window;
      r_window = 64'h2540;
      for (int j = 0; j < 64; j++) begin
        r_window = 64'h2540 + 3 * longint'(j);
        if (!set_used(window_set(r_window)) && !set_used(window_set(r_window + 1)) &&
            !set_used(window_set(r_window + 2))) break;
      end
      add(pc_at(r_window, 1), BR_CALL, ras_cond_block, 0, 0);
      add(pc_at(r_window, 4), BR_CALL, ras_leaf_block, 0, 0);
      add(pc_at(r_window + 1, 2), BR_COND, pc_at(r_window + 2, 0), PAT_LOOP, levels);
      add(pc_at(r_window + 1, 5), BR_RET, '0, 0, 0);
      add(pc_at(r_window + 2, 0), BR_CALL, pc_at(r_window, 0), 0, 0);
      add(pc_at(r_window + 2, 3), BR_RET, '0, 0, 0);
      add(pc_at(64'h203, 6), BR_CALL, pc_at(r_window, 0), 0, 0);
    endfunction

    // Return-stack walk: a driver calls a chain of 32 levels twice, then jumps to the entry.
    // Level k calls a function of its own whose conditional at slot 2 is taken only on the second
    // pass and jumps to the leaf. The first pass writes the function's return into the target buffer,
    // so on the second the main predictor takes the return, and the wrong path pops, calls the leaf
    // from the level and overwrites the entry that the restore repairs, one pointer deeper per level.
    // Level k holds windows base + 8k and base + 8k + 1, so no target-buffer set holds more than
    // two of the walk's blocks.
    longint ras_walk_loop = -1;            // key of the driver's loop conditional

    function bit [45:0] build_ras_walk();
      longint base;
      longint level;
      longint leaf;
      longint driver;
      base = 64'h4000;
      leaf = base + 3;
      driver = base + 6;
      for (int k = 0; k < 32; k++) begin
        level = base + 8 * longint'(k);
        add(pc_at(level, 1), BR_CALL, pc_at(level + 1, 0), 0, 0);
        add(pc_at(level, 4), BR_CALL, pc_at(leaf, 0), 0, 0);
        if (k < 31) add(pc_at(level, 6), BR_CALL, pc_at(level + 8, 0), 0, 0);
        add(pc_at(level, 7), BR_RET, '0, 0, 0);
        add(pc_at(level + 1, 2), BR_COND, pc_at(leaf, 0), PAT_SEQ, 16'h0002);
        add(pc_at(level + 1, 5), BR_RET, '0, 0, 0);
      end
      add(pc_at(leaf, 0), BR_RET, '0, 0, 0);
      add(pc_at(driver, 0), BR_CALL, pc_at(base, 0), 0, 0);
      add(pc_at(driver, 3), BR_COND, pc_at(driver, 0), PAT_LOOP, 2);
      add(pc_at(driver, 6), BR_JUMP, entry, 0, 0);
      ras_walk_loop = longint'(pc_at(driver, 3));
      return pc_at(driver, 0);
    endfunction

    function bit ras_walk_done();
      return counts.exists(ras_walk_loop) && counts[ras_walk_loop] >= 2;
    endfunction

    // Loop of windows whose conditionals at slot 0 go either way at random to the next window.
    // Every block then inserts history bit 1, so each block keeps one index and tag in every table.
    function bit [45:0] build_flat_history(int windows, int trips);
      longint base;
      base = 64'h3840;
      for (int j = 0; j < windows; j++) add(pc_at(base + longint'(j), 0), BR_COND, pc_at(base + longint'(j) + 1, 0), PAT_BIAS, 50);
      add(pc_at(base + longint'(windows), 0), BR_COND, pc_at(base, 0), PAT_LOOP, trips);
      add(pc_at(base + longint'(windows) + 1, 0), BR_JUMP, entry, 0, 0);
      return pc_at(base, 0);
    endfunction

    // Chain of indirect jumps whose targets rotate, so every block is mispredicted and taken.
    function void build_burst(tb_random g);
      longint base [12];
      for (int i = 0; i < 12; i++) base[i] = 64'h5000 + longint'(i) * 64'h11;
      for (int i = 0; i < 12; i++) begin
        add_ijump(pc_at(base[i], g.below(8)), pc_at(base[(i + 1) % 12], 0), pc_at(base[(i + 5) % 12], 0),
                  pc_at(base[(i + 7) % 12], 0));
      end
      entry = pc_at(base[0], 0);
    endfunction

    // Calls four deep from a loop: main calls L1, L1 calls L2, L2 calls L3, and L3's first block
    // calls the leaf f. Every block has a target-buffer set of its own. The handler returns at once.
    bit [45:0] nest_block;                 // L3's block that calls f

    function bit [45:0] build_nest();
      longint main_window;
      longint level [3];
      longint leaf;
      main_window = 64'h610;
      for (int i = 0; i < 3; i++) level[i] = 64'h620 + 64'h10 * longint'(i);
      leaf = 64'h650;
      handler_window = 64'h660;
      handler = pc_at(handler_window, 0);
      add(pc_at(main_window, 1), BR_CALL, pc_at(level[0], 0), 0, 0);
      add(pc_at(main_window, 6), BR_JUMP, pc_at(main_window, 0), 0, 0);
      add(pc_at(level[0], 1), BR_CALL, pc_at(level[1], 0), 0, 0);
      add(pc_at(level[0], 5), BR_RET, '0, 0, 0);
      add(pc_at(level[1], 1), BR_CALL, pc_at(level[2], 0), 0, 0);
      add(pc_at(level[1], 5), BR_RET, '0, 0, 0);
      add(pc_at(level[2], 2), BR_CALL, pc_at(leaf, 0), 0, 0);
      add(pc_at(level[2], 6), BR_RET, '0, 0, 0);
      add(pc_at(leaf, 3), BR_RET, '0, 0, 0);
      add(pc_at(handler_window, 4), BR_IRET, '0, 0, 0);
      nest_block = pc_at(level[2], 0);
      entry = pc_at(main_window, 0);
      return entry;
    endfunction

    // THROUGHPUT RULES
    int rule_block_pcs;
    int rule_indices;
    int rule_crowded_set;                  // most taken-exit blocks in one target-buffer set
    int rule_depth;                        // deepest call nesting
    bit [7:0] rule_path [$];               // level-0 index of each block from the boot

    // Steps the program from its entry as a trained level 0 follows it and returns the first rule
    // that a visit breaks, or an empty string. The boot restart forms its index from pc 0 and path 0.
    function string check_sustained(int steps);
      bit [59:0] candidate [int];
      bit [4:0] exit_of [longint];
      bit direction_of [longint];
      bit [45:0] jump_target [longint];
      bit block_seen [longint];
      bit index_seen [int];
      int taken_in_set [256];
      bit [45:0] pc;
      bit [45:0] previous;
      bit [7:0] path;
      bit [7:0] index;
      bit [7:0] history;
      bit waiting;
      int waiting_key;
      bit [58:0] waiting_fields;
      outcome_t o;
      string broken;

      foreach (branches[key]) begin
        int kind;
        kind = int'(branches[key].kind);
        if (kind == BR_IJUMP || kind == BR_IRET) return $sformatf("jump at %h has more than one target", 46'(key));
      end

      counts.delete();
      call_stack.delete();
      in_handler = 0;
      rule_path.delete();
      foreach (taken_in_set[i]) taken_in_set[i] = 0;
      rule_depth = 0;
      pc = entry;
      previous = '0;
      path = '0;
      history = '0;
      waiting = 0;
      broken = "";
      for (int n = 0; n < steps && broken == ""; n++) begin
        bit [59:0] needed;
        longint context_key;

        // level-0 index and block outcome
        path = {path[5:0], 2'b00} ^ folded_window(pc);
        index = path ^ previous[18:11];
        rule_path.push_back(index);
        index_seen[int'(index)] = 1;
        block_seen[longint'(pc)] = 1;
        o = run_block(pc);
        if (call_stack.size() > rule_depth) rule_depth = call_stack.size();

        // candidate of the block before, completed by this block's direction
        if (waiting) begin
          needed = {waiting_fields, o.taken};
          if (candidate.exists(waiting_key) && candidate[waiting_key] != needed)
            broken = $sformatf("block %h needs another candidate at level-0 index %h, direction %0d", previous,
                               8'(waiting_key >> 1), waiting_key & 1);
          candidate[waiting_key] = needed;
        end

        // one exit per block, its set, region and target
        if (o.taken) begin
          if (!exit_of.exists(longint'(pc))) begin
            exit_of[longint'(pc)] = {o.kind, o.exit_slot};
            taken_in_set[int'(folded_window(pc))]++;
          end else if (exit_of[longint'(pc)] != {o.kind, o.exit_slot}) begin
            broken = $sformatf("block %h leaves by two branches", pc);
          end
          if (o.next_pc[45:40] != pc[45:40]) broken = $sformatf("block %h leaves its region", pc);
          if (o.kind == TYPE_JUMP) begin
            if (jump_target.exists(longint'(pc)) && jump_target[longint'(pc)] != o.next_pc)
              broken = $sformatf("jump of block %h has two targets", pc);
            jump_target[longint'(pc)] = o.next_pc;
          end
        end
        if (taken_in_set[int'(folded_window(pc))] > 2)
          broken = $sformatf("three blocks that leave taken share target-buffer set %h", folded_window(pc));
        if (rule_depth > 32) broken = "calls nest deeper than 32";

        // direction from the block pc and the last eight history bits
        context_key = longint'({pc, history});
        if (direction_of.exists(context_key) && direction_of[context_key] != o.taken)
          broken = $sformatf("block %h goes both ways after history %b", pc, history);
        direction_of[context_key] = o.taken;

        waiting = 1;
        waiting_key = int'({index, o.taken});
        waiting_fields = {o.next_pc, o.exit_slot, o.kind, o.nt_slots};
        history = {history[6:0], o.taken ^ o.exit_slot[0]};
        previous = pc;
        pc = o.next_pc;
      end

      rule_block_pcs = block_seen.num();
      rule_indices = index_seen.num();
      rule_crowded_set = 0;
      foreach (taken_in_set[i]) if (taken_in_set[i] > rule_crowded_set) rule_crowded_set = taken_in_set[i];
      counts.delete();
      call_stack.delete();
      return broken;
    endfunction
  endclass

endpackage

module conwy_bpu_tb;
  import bpu_pkg::*;
  import bpu_model_pkg::*;
  import bpu_tb_pkg::*;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic upd_valid = 1'b0;
  logic [111:0] upd_data = '0;
  wire upd_ready;
  logic rdr_valid = 1'b0;
  logic [55:0] rdr_data = '0;
  wire pred_valid;
  wire [127:0] pred_data;
  logic pred_ready = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  conwy_bpu dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .rdr_valid(rdr_valid),
    .rdr_data(rdr_data),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .pred_ready(pred_ready),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0667;
  real cfg_period_ns = 10.0;
  real core_high_ns = 0.533;
  real core_low_ns = 0.534;
  bit settings_read = 0;

  function automatic void read_settings();
    if (settings_read) return;
    settings_read = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
  endfunction

  // CLOCKS
  real last_cfg_rise = 0.0;

  initial begin
    read_settings();
    clk_core = 1'b0;
    #(0.25);
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // clk_core's edges lie on the picosecond grid and clk_cfg's half a
  // picosecond off it, so that no edge of one clock falls at the time of an
  // edge of the other. The bench's processes woken by the two clocks (the
  // register host on clk_cfg, the back end and the test sequences on
  // clk_core) then never run in the same time step, and their order cannot
  // depend on the simulator.
  initial begin
    clk_cfg = 1'b0;
    #(3.3005);
    forever begin
      #(cfg_period_ns / 2.0) clk_cfg = 1'b1;
      last_cfg_rise = $realtime;
      #(cfg_period_ns / 2.0) clk_cfg = 1'b0;
    end
  end

  // BENCH STATE
  bpu_model model = new(CKPT_DEPTH);
  bpu_program prog;
  tb_random rng;
  tb_random prog_rng;
  int depth;
  bit failed = 0;
  bit reset_seen = 0;
  longint core_edges = 0;
  longint cfg_edges = 0;

  // back-end knobs
  bit traffic_on = 0;
  int lat_min = 8;
  int lat_max = 8;
  int ready_pct = 100;
  int interrupt_pct = 0;
  int bogus_pct = 0;
  int wait_full_pct = 0;
  bit wait_full_exact = 0;               // also wait out an override restart in the redirect's cycle
  int upd_delay_max = 0;
  int update_lag = 0;
  bit burst_mode = 0;
  bit east_held_in_bursts = 0;
  int hold_until = 0;

  // directed cases: sixteen redirects over a held queue, and a restore before its block's t+2
  bit wrap_on = 0;
  int wrap_boot = 0;
  int wrap_first = 0;
  int wrap_release = 0;
  int wrap_sent = 0;
  int wrap_queued = 0;
  bit [45:0] wrap_pc = '0;
  bit early_armed = 0;
  int early_variant = 1;
  int early_second_at = -1;
  int early_step_check_at = -1;
  int early_returns = 0;
  int early_returns_ok = 0;
  int early_placed [3];
  int early_misses = 0;

  // fetch target queue of the back end
  typedef struct packed {
    int seq;
    pred_t msg;
    int first;
    int last;
    int due;
    bit resolved;
    bit wait_full;
    int resolve_cycle;
    upd_t update;
  } ftq_entry_t;

  typedef struct packed {
    upd_t data;
    int earliest;
  } upd_entry_t;

  typedef struct packed {
    int at;
    bit [45:0] target;
  } boot_t;

  ftq_entry_t ftq [$];
  upd_entry_t uq [$];
  boot_t boots [$];
  bit [3:0] ftq_epoch = 0;
  bit discard_next = 0;                  // the message on offer in r+1 and not taken
  bit upd_held = 0;
  upd_t upd_current = '0;
  bit [45:0] exec_pc = '0;
  int last_redirect = -100;
  int last_upd_taken = -100;
  bit awaiting_new_path = 0;
  bit second_bogus = 0;
  bit follow_up_bogus = 0;
  bit bursting = 0;
  bit dummy_update_at_zero = 0;
  int ready_low_run = 0;

  // statistics
  int window_start = 0;
  int window_end = 0;
  int window_blocks = 0;
  int override_latency_max = 0;
  int override_latency_count = 0;
  int redirect_latency_max = 0;
  int redirect_latency_count = 0;
  int redirects_sent = 0;
  int mispredict_redirects = 0;
  int interrupts_sent = 0;
  int bogus_sent = 0;
  int bogus_none_live = 0;
  int bogus_with_update = 0;
  int bogus_follow_ups = 0;
  int blocks_executed = 0;
  int discard_early = 0;
  int discard_late = 0;
  int overrides_seen = 0;
  int lost_overrides = 0;
  int ras_case_repairs_seen = 0;
  int ras_case_returns_ok = 0;
  int ras_repairs_at_cond = -1;
  int status_checks = 0;
  int core_resets = 0;
  int cfg_resets = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int reset_checks = 0;
  int mispredicts_by_kind [5];

  // workload breakdown, blocks delivered in the window
  int good_plain = 0;
  int good_l0_miss = 0;
  int good_l0_alias = 0;
  int good_l0_stale = 0;
  int bad_override = 0;
  int bad_cold = 0;
  int bad_direction = 0;
  int bad_btb_miss = 0;
  int bad_foreign = 0;                   // hit on the entry of another block
  int bad_other_exit = 0;
  int bad_return = 0;
  int bad_target = 0;
  int bad_rest = 0;
  int bad_overridden = 0;
  bit exits_seen [longint];
  bit block_pcs [longint];
  bit taken_pcs [longint];
  bit l0_indices [int];

  // sustained run, cycles of the window by cause
  bit sustained_run = 0;
  int steps_seen = 0;
  int lost_override_restart = 0;
  int lost_redirect_restart = 0;
  int lost_ckpt_full = 0;
  int lost_queue_full = 0;
  int lost_sweep = 0;
  int lost_register = 0;
  int lost_no_block = 0;
  int lost_lookup_redirects = 0;

  // REPORTING
  function automatic void fail(string text);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, time %0t)", text, test_name, $realtime);
    $finish;
  endfunction

  function automatic void mismatch(int x, string field, logic [63:0] expected, logic [63:0] got);
    $display("MISMATCH cycle %0d field %s expected %h got %h", x, field, expected, got);
  endfunction

  function automatic bit compare_pred(int x, pred_t e, logic [127:0] raw);
    pred_t g;
    bit bad;
    g = raw;
    bad = 0;
    if (g.block_pc !== e.block_pc) begin mismatch(x, "block_pc", 64'(e.block_pc), 64'(g.block_pc)); bad = 1; end
    if (g.next_pc !== e.next_pc) begin mismatch(x, "next_pc", 64'(e.next_pc), 64'(g.next_pc)); bad = 1; end
    if (g.exit_slot !== e.exit_slot) begin mismatch(x, "exit_slot", 64'(e.exit_slot), 64'(g.exit_slot)); bad = 1; end
    if (g.taken !== e.taken) begin mismatch(x, "taken", 64'(e.taken), 64'(g.taken)); bad = 1; end
    if (g.kind !== e.kind) begin mismatch(x, "type", 64'(e.kind), 64'(g.kind)); bad = 1; end
    if (g.ckpt_id !== e.ckpt_id) begin mismatch(x, "ckpt_id", 64'(e.ckpt_id), 64'(g.ckpt_id)); bad = 1; end
    if (g.override !== e.override) begin mismatch(x, "override", 64'(e.override), 64'(g.override)); bad = 1; end
    if (g.provider !== e.provider) begin mismatch(x, "provider", 64'(e.provider), 64'(g.provider)); bad = 1; end
    if (g.epoch !== e.epoch) begin mismatch(x, "epoch", 64'(e.epoch), 64'(g.epoch)); bad = 1; end
    if (g.cond_slots !== e.cond_slots) begin mismatch(x, "cond_slots", 64'(e.cond_slots), 64'(g.cond_slots)); bad = 1; end
    if (g.confidence !== e.confidence) begin mismatch(x, "confidence", 64'(e.confidence), 64'(g.confidence)); bad = 1; end
    if (g.alt_provider !== e.alt_provider) begin mismatch(x, "alt_provider", 64'(e.alt_provider), 64'(g.alt_provider)); bad = 1; end
    if (g.useful !== e.useful) begin mismatch(x, "useful", 64'(e.useful), 64'(g.useful)); bad = 1; end
    if (g.alt_used !== e.alt_used) begin mismatch(x, "alt_used", 64'(e.alt_used), 64'(g.alt_used)); bad = 1; end
    if (g.lookup_lost !== e.lookup_lost) begin mismatch(x, "lookup_lost", 64'(e.lookup_lost), 64'(g.lookup_lost)); bad = 1; end
    return bad;
  endfunction

  // REGISTER PORT HOST
  localparam int HOST_IDLE = 0;
  localparam int HOST_REQ = 1;
  localparam int HOST_RELEASE = 2;

  int host_state = HOST_IDLE;
  bit host_start = 0;
  bit host_done = 0;
  bit host_is_write = 0;
  bit [3:0] host_addr = '0;
  bit [31:0] host_wdata = '0;
  bit [31:0] host_rdata = '0;
  real host_req_time = 0.0;
  bit host_start_at_cfg_zero = 0;
  bit host_zero_write = 0;
  bit [3:0] host_zero_addr = '0;
  bit [31:0] host_zero_wdata = '0;
  bit write_anchored = 0;
  bit ready_at_anchor = 0;
  bit write_completed = 0;
  real write_ack_time = 0.0;
  bit reset_during_transfer = 0;
  bit busy_during_read = 0;
  longint withdraw_until = -1;
  bit [31:0] read_values [$];
  int cfg_release_edges = 0;
  bit cfg_in_reset = 0;
  int cfg_cycle = 0;

  function automatic bit write_may_be_pending();
    if (write_anchored) return 0;
    if (host_state == HOST_REQ && host_is_write) return 1;
    return core_edges <= withdraw_until;
  endfunction

  function automatic void collect_read_value();
    bit [31:0] v;
    if (host_state != HOST_REQ || host_is_write) return;
    if (model.in_reset || model.busy()) busy_during_read = 1;
    v = model.reg_value(host_addr);
    if (read_values.size() == 0 || read_values[read_values.size() - 1] != v) read_values.push_back(v);
  endfunction

  function automatic void host_begin(bit write, bit [3:0] addr, bit [31:0] data);
    host_is_write = write;
    host_addr = addr;
    host_wdata = data;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    host_state = HOST_REQ;
    host_req_time = $realtime;
    host_done = 0;
    write_anchored = 0;
    write_completed = 0;
    reset_during_transfer = 0;
    busy_during_read = model.in_reset || model.busy();
    read_values.delete();
    read_values.push_back(model.reg_value(addr));
  endfunction

  always @(negedge clk_cfg) begin
    if (!failed) begin
      if (!rst_cfg_n) begin
        cfg_in_reset = 1;
        cfg_release_edges = 0;
      end else begin
        if (reset_seen && $isunknown(cfg_ack)) fail("cfg_ack is unknown");
        if (reset_seen && cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail("cfg_rdata is unknown while cfg_ack is high");
        if (!cfg_in_reset) cfg_cycle++;
        host_step();
      end
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (rst_cfg_n && cfg_in_reset) begin
      cfg_release_edges++;
      if (cfg_release_edges == 2) begin
        cfg_in_reset = 0;
        cfg_cycle = -1;
      end
    end
  end

  function automatic void host_step();
    if (cfg_in_reset) begin
      if (cfg_ack !== 1'b0) fail("cfg_ack is not low while the register port is in reset");
      return;
    end
    case (host_state)
      HOST_IDLE: begin
        if (cfg_ack !== 1'b0) fail("cfg_ack is high with no request");
        if (host_start_at_cfg_zero && cfg_cycle == 0) begin
          host_start_at_cfg_zero = 0;
          host_begin(host_zero_write, host_zero_addr, host_zero_wdata);
        end else if (host_start) begin
          host_start = 0;
          host_begin(host_is_write, host_addr, host_wdata);
        end
      end
      HOST_REQ: begin
        if (cfg_ack === 1'b1) begin
          host_rdata = cfg_rdata;
          if (host_is_write) begin
            if (!write_completed) fail($sformatf("write to %0d acknowledged before the unit applied it", host_addr));
            if (!reset_during_transfer && ($realtime - write_ack_time > 6.0 * cfg_period_ns))
              fail($sformatf("write to %0d acknowledged %0.1f ns after the core side", host_addr, $realtime - write_ack_time));
            writes_checked++;
          end else begin
            bit found;
            found = 0;
            foreach (read_values[i]) if (read_values[i] == host_rdata) found = 1;
            if (!found) begin
              $display("MISMATCH cfg read of register %0d: got %h, expected one of %p", host_addr, host_rdata, read_values);
              fail("cfg_rdata");
            end
            // A read waits for writes and sweeps to end, so the busy bit is never seen.
            if (host_addr == REG_STATUS && host_rdata[0] !== 1'b0) fail("STATUS[0] read 1 at the port");
            if (!reset_during_transfer && !busy_during_read && $realtime - host_req_time > 9.0 * cfg_period_ns)
              fail($sformatf("read of %0d took %0.1f ns", host_addr, $realtime - host_req_time));
            reads_checked++;
          end
          cfg_req = 1'b0;
          host_state = HOST_RELEASE;
        end
      end
      default: begin
        if (cfg_ack === 1'b1) begin
          if (cfg_rdata !== host_rdata && !host_is_write) fail("cfg_rdata changed while cfg_ack was high");
        end else begin
          host_state = HOST_IDLE;
          host_done = 1;
        end
      end
    endcase
  endfunction

  task automatic cfg_access(bit write, bit [3:0] addr, bit [31:0] data, output bit [31:0] rdata);
    wait (host_state == HOST_IDLE && !host_start);
    host_is_write = write;
    host_addr = addr;
    host_wdata = data;
    host_done = 0;
    host_start = 1;
    wait (host_done);
    rdata = host_rdata;
  endtask

  task automatic cfg_write_reg(bit [3:0] addr, bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1, addr, data, unused);
  endtask

  task automatic cfg_read_reg(bit [3:0] addr, output bit [31:0] data);
    cfg_access(0, addr, 32'd0, data);
  endtask

  // BACK END
  function automatic int latency();
    if (lat_max <= lat_min) return lat_min;
    return lat_min + rng.below(lat_max - lat_min + 1);
  endfunction

  function automatic void send_redirect(int x, rdr_t r);
    rdr_valid = 1'b1;
    rdr_data = r;
    ftq_epoch = ftq_epoch + 4'd1;
    last_redirect = x;
    awaiting_new_path = x >= SWEEP_CYCLES - 1;
    redirects_sent++;
    foreach (ftq[i]) model.forget(ftq[i].seq);
    ftq.delete();
  endfunction

  function automatic void fire_head_redirect(int x);
    ftq_entry_t e;
    rdr_t r;
    e = ftq.pop_front();
    r = '0;
    r.target = e.update.next_pc;
    r.ckpt_id = e.msg.ckpt_id;
    r.taken = e.update.taken;
    r.kind = e.update.kind;
    r.slot = e.update.exit_slot;
    model.forget(e.seq);
    send_redirect(x, r);
    uq.push_back('{data: e.update, earliest: x + (upd_delay_max > 0 ? rng.below(upd_delay_max + 1) : 0)});
    mispredict_redirects++;
  endfunction

  function automatic bit wait_full_done(int x);
    if (!ftq[0].wait_full) return 1;
    if (uq.size() == 0 && !upd_held && x > last_upd_taken + 1 && model.live_count() == depth &&
        !(wait_full_exact && model.override_restart_valid && model.override_restart_cycle == x)) return 1;
    return x - ftq[0].resolve_cycle > 80;
  endfunction

  function automatic void fire_bogus(int x);
    rdr_t r;
    int base;
    r = '0;
    base = rng.below(16);
    // The block stepped in this cycle takes the id counter and is live at the restart.
    for (int k = 0; k < 16; k++) begin
      if (!model.is_live_id(4'(base + k)) && 4'(base + k) != model.id_counter) begin
        r.ckpt_id = 4'(base + k);
        break;
      end
    end
    r.target = prog.handler;
    r.taken = 1'b1;
    r.kind = TYPE_JUMP;
    r.slot = exec_pc[2:0];
    if (!prog.in_handler) prog.iret_pc = exec_pc;
    prog.in_handler = 1;
    exec_pc = prog.handler;
    if (model.live_count() == 0) bogus_none_live++;
    if (upd_held) bogus_with_update++;
    send_redirect(x, r);
    bogus_sent++;
  endfunction

  // A restored checkpoint must be older than its return-stack capture in t+2.
  function automatic bit can_bogus(int x, bit follow_up);
    int oldest;
    if (uq.size() != 0 || x <= last_upd_taken + 2) return 0;
    if (upd_held && !model.upd_ready_out()) return 0;
    oldest = model.oldest_live_step();
    if (follow_up) return oldest >= 0 && oldest <= x - 5;
    if (prog.in_handler || x < last_redirect + 12) return 0;
    return oldest < 0 || oldest <= x - 5;
  endfunction

  function automatic bit same_exit(pred_t p, outcome_t o);
    return p.taken == o.taken && p.next_pc == o.next_pc && (!o.taken || p.exit_slot == o.exit_slot);
  endfunction

  // Why a delivered block was overridden or redirected, from both of its predictions.
  function automatic void account_block(ftq_entry_t e, outcome_t o, bit mispredicted, bit counted);
    model_block_t b;
    bit l0_right;
    bit main_right;
    longint exit_pc;
    bit cold;
    exit_pc = longint'(pc_at(longint'(e.msg.block_pc[45:3]), int'(o.exit_slot)));
    cold = o.taken && !exits_seen.exists(exit_pc);
    if (o.taken) exits_seen[exit_pc] = 1;
    if (!counted) return;
    if (!model.blocks.exists(e.seq)) begin
      fail("a delivered block has no record in the model");
      return;
    end
    b = model.blocks[e.seq];
    if (!b.main_done) fail("a delivered block never reached the main predictor");
    block_pcs[longint'(e.msg.block_pc)] = 1;
    if (o.taken) taken_pcs[longint'(e.msg.block_pc)] = 1;
    l0_indices[int'(b.l0_index)] = 1;
    l0_right = same_exit(b.level0, o);
    main_right = same_exit(b.main, o);
    if (!mispredicted) begin
      if (!b.overridden) good_plain++;
      else if (!b.l0_valid) good_l0_miss++;
      else if (!b.l0_own) good_l0_alias++;
      else good_l0_stale++;
      return;
    end
    if (b.overridden) bad_overridden++;
    if (b.overridden && l0_right) bad_override++;
    if (cold) bad_cold++;
    else if (main_right) bad_rest++;
    else if (b.btb_hit && (b.btb_slot < e.msg.block_pc[2:0] || (!o.taken && b.btb_kind != TYPE_COND))) bad_foreign++;
    else if (o.taken && !b.btb_hit) bad_btb_miss++;
    else if (o.taken && (b.btb_slot != o.exit_slot || b.btb_kind != o.kind)) bad_other_exit++;
    else if (b.btb_kind == TYPE_COND && b.main.taken != o.taken) bad_direction++;
    else if (o.taken && o.kind == TYPE_RET) bad_return++;
    else if (o.taken) bad_target++;
    else bad_rest++;
  endfunction

  // The model's level-0 index of each executed block must be the one the rule check stepped.
  function automatic void follow_path(ftq_entry_t e, bit mispredicted, bit counted);
    int n;
    model_block_t b;
    n = blocks_executed - 1;
    if (n >= prog.rule_path.size()) begin
      fail("the run executed more blocks than the rule check stepped");
      return;
    end
    if (!model.blocks.exists(e.seq)) begin
      fail("a delivered block has no record in the model");
      return;
    end
    b = model.blocks[e.seq];
    if (b.l0_index != prog.rule_path[n]) begin
      mismatch(model.cycle, "l0_index", 64'(prog.rule_path[n]), 64'(b.l0_index));
      fail("level-0 index of an executed block");
    end
    if (counted && mispredicted && b.main.lookup_lost) lost_lookup_redirects++;
  endfunction

  // Why level 0 did not step in a window cycle, from the model's state at the start of the cycle.
  // The cancelled steps come from the model's own account.
  function automatic void count_lost_cycle(int x);
    if (x < window_start || x >= window_end) return;
    if (model.redirect_reg_valid || (x == SWEEP_CYCLES && model.redirect_kept_valid)) lost_redirect_restart++;
    else if (model.override_restart_valid && model.override_restart_cycle == x) lost_override_restart++;
    else if (x < SWEEP_CYCLES || (model.write_active && model.write_addr == REG_INVAL && model.write_data[8:0] != 9'd0 &&
                                  x >= model.write_w + 6 && x < model.write_s)) lost_sweep++;
    else if (model.write_active && x >= model.write_w + 1 && x <= model.write_s) lost_register++;
    else if (!model.has_current) lost_no_block++;
    else if (model.live_count() >= depth) lost_ckpt_full++;
    else if (model.east.size() > QUEUE_STEP_LIMIT) lost_queue_full++;
    else steps_seen++;
  endfunction

  function automatic void resolve_head(int x);
    ftq_entry_t e;
    outcome_t o;
    upd_t u;
    bit mispredicted;
    bit counted;
    bit early_first;
    e = ftq[0];
    if (model.blocks.exists(e.seq) && model.blocks[e.seq].cancelled)
      fail($sformatf("block %h of a cancelled path reached execution", e.msg.block_pc));
    if (e.msg.block_pc != exec_pc)
      fail($sformatf("delivered block %h is off the program path, expected %h", e.msg.block_pc, exec_pc));
    counted = e.last >= window_start && e.last < window_end;
    if (counted) window_blocks++;
    u = '0;
    u.block_pc = e.msg.block_pc;
    u.ckpt_id = e.msg.ckpt_id;
    early_first = early_interrupt_due(e);
    if (early_first ||
        (interrupt_pct > 0 && !prog.in_handler && !prog.is_handler(e.msg.block_pc) && rng.chance(interrupt_pct))) begin
      rdr_t r;
      r = '0;
      r.target = prog.handler;
      r.ckpt_id = e.msg.ckpt_id;
      r.taken = 1'b1;
      r.kind = TYPE_JUMP;
      r.slot = e.msg.block_pc[2:0];
      u.next_pc = prog.handler;
      u.exit_slot = e.msg.block_pc[2:0];
      u.taken = 1'b1;
      u.kind = TYPE_JUMP;
      u.mispredicted = 1'b1;
      prog.iret_pc = e.msg.block_pc;
      prog.in_handler = 1;
      exec_pc = prog.handler;
      void'(ftq.pop_front());
      model.forget(e.seq);
      send_redirect(x, r);
      uq.push_back('{data: u, earliest: x});
      interrupts_sent++;
      if (early_first) early_second_at = x + 1 + early_variant;
      return;
    end
    o = prog.run_block(e.msg.block_pc);
    blocks_executed++;
    exec_pc = o.next_pc;
    mispredicted = e.msg.taken != o.taken || e.msg.next_pc != o.next_pc || (o.taken && e.msg.exit_slot != o.exit_slot);
    if (sustained_run) follow_path(e, mispredicted, counted);
    account_block(e, o, mispredicted, counted);
    u.next_pc = o.next_pc;
    u.exit_slot = o.exit_slot;
    u.taken = o.taken;
    u.kind = o.kind;
    u.mispredicted = mispredicted;
    u.nt_slots = o.nt_slots;
    u.exit_valid = o.exit_valid;
    if (early_returns > 0 && o.taken && o.kind == TYPE_RET) check_early_return(e, o, mispredicted);
    if (e.msg.block_pc == prog.ras_cond_block) ras_repairs_at_cond = model.ras_repairs;
    if (e.msg.block_pc == prog.ras_return_block && ras_repairs_at_cond >= 0 && model.ras_repairs > ras_repairs_at_cond) begin
      ras_case_repairs_seen++;
      if (!mispredicted) ras_case_returns_ok++;
      ras_repairs_at_cond = -1;
    end
    if (mispredicted) begin
      mispredicts_by_kind[o.taken ? int'(o.kind) : 4]++;
      ftq[0].resolved = 1;
      ftq[0].update = u;
      ftq[0].resolve_cycle = x;
      ftq[0].wait_full = wait_full_pct > 0 && rng.chance(wait_full_pct);
      if (wait_full_done(x)) fire_head_redirect(x);
    end else begin
      void'(ftq.pop_front());
      model.forget(e.seq);
      uq.push_back('{data: u, earliest: x + update_lag});
    end
  endfunction

  function automatic bit updates_allowed(int x);
    if (x < hold_until) return 0;
    if (!burst_mode) return 1;
    if (!bursting) begin
      if (uq.size() >= depth - 1) bursting = 1;
      else if (uq.size() != 0 && x - uq[uq.size() - 1].earliest > 30) bursting = 1;
    end
    return bursting;
  endfunction

  function automatic void backend_drive(int x);
    rdr_valid = 1'b0;
    rdr_data = '0;
    if (boots.size() != 0 && x >= boots[0].at) begin
      rdr_t r;
      boot_t b;
      b = boots.pop_front();
      r = '0;
      r.target = b.target;
      r.taken = 1'b1;
      r.kind = TYPE_JUMP;
      exec_pc = b.target;
      prog.restart();
      send_redirect(x, r);
    end else if (traffic_on && x >= SWEEP_CYCLES) begin
      if (!upd_held && uq.size() != 0 && uq[0].earliest <= x && updates_allowed(x)) begin
        upd_entry_t e;
        e = uq.pop_front();
        upd_current = e.data;
        upd_held = 1;
      end
      if (second_bogus) begin
        second_bogus = 0;
        fire_bogus(x);
      end else if (ftq.size() != 0 && ftq[0].resolved) begin
        if (wait_full_done(x)) fire_head_redirect(x);
      end else if (follow_up_bogus && can_bogus(x, 1)) begin
        follow_up_bogus = 0;
        fire_bogus(x);
        bogus_follow_ups++;
      end else if (bogus_pct > 0 && can_bogus(x, 0) && rng.chance(upd_held ? 8 * bogus_pct : bogus_pct)) begin
        fire_bogus(x);
        second_bogus = rng.chance(40);
        follow_up_bogus = !second_bogus && rng.chance(50);
      end else if (ftq.size() != 0 && model.block_final(ftq[0].seq) && x >= ftq[0].due) begin
        resolve_head(x);
      end
    end

    if (bursting && uq.size() == 0 && !upd_held) bursting = 0;
    if (!upd_held && traffic_on && uq.size() != 0 && uq[0].earliest <= x && updates_allowed(x)) begin
      upd_entry_t e;
      e = uq.pop_front();
      upd_current = e.data;
      upd_held = 1;
    end
    if (dummy_update_at_zero && x == 0) begin
      dummy_update_at_zero = 0;
      upd_current = '0;
      upd_current.ckpt_id = 4'd9;
      upd_current.block_pc = 46'h123;
      upd_current.next_pc = 46'h128;
      upd_current.exit_slot = 3'd7;
      upd_held = 1;
    end
    upd_valid = upd_held;
    upd_data = upd_current;

    // The east edge stops before a burst fills, so level 0 stalls and each write drains alone.
    if (east_held_in_bursts && (bursting || uq.size() >= depth - 4)) pred_ready = 1'b0;
    else if (ready_pct >= 100) pred_ready = 1'b1;
    else if (ready_low_run > 0) begin
      ready_low_run--;
      pred_ready = 1'b0;
    end else if (!rng.chance(ready_pct)) begin
      ready_low_run = rng.below(10);
      pred_ready = 1'b0;
    end else pred_ready = 1'b1;
  endfunction

  function automatic void receive(int x, pred_t m, int seq);
    int idx;
    if (discard_next || m.epoch != ftq_epoch) begin
      discard_next = 0;
      if (x <= last_redirect + 1) discard_early++;
      else discard_late++;
      return;
    end
    if (!m.override) begin
      ftq_entry_t e;
      if (awaiting_new_path) begin
        awaiting_new_path = 0;
        if (x - last_redirect > redirect_latency_max) redirect_latency_max = x - last_redirect;
        redirect_latency_count++;
      end
      e = '0;
      e.seq = seq;
      e.msg = m;
      e.first = x;
      e.last = x;
      e.due = x + latency();
      ftq.push_back(e);
      return;
    end
    overrides_seen++;
    if (m.lookup_lost) begin
      lost_overrides++;
      if (m.taken) fail("an override of a lookup-lost block predicts taken");
    end
    idx = -1;
    for (int i = ftq.size() - 1; i >= 0; i--) if (idx < 0 && ftq[i].msg.ckpt_id == m.ckpt_id && !ftq[i].resolved) idx = i;
    if (idx < 0) begin
      fail($sformatf("override with id %0d names no block in the fetch target queue", m.ckpt_id));
      return;
    end
    if (x - ftq[idx].first > override_latency_max) override_latency_max = x - ftq[idx].first;
    override_latency_count++;
    ftq[idx].msg = m;
    ftq[idx].last = x;
    ftq[idx].due = x + latency();
    while (ftq.size() > idx + 1) begin
      ftq_entry_t dropped;
      dropped = ftq.pop_back();
      model.forget(dropped.seq);
    end
  endfunction

  // COUNTER PRESET CASES
  localparam int PRESET_OFF = 0;
  localparam int PRESET_HOLD = 1;
  localparam int PRESET_TRANSFER = 2;
  localparam int PRESET_REDIRECT = 3;
  localparam int PRESET_BEFORE_RESET = 4;
  localparam int PRESET_SWEEP = 5;

  int preset_mode = PRESET_OFF;
  int preset_offset = 0;                 // event cycle less w
  bit preset_head_override = 0;
  bit east_held = 0;
  int preset_event = -1;
  bit sweep_end_seen = 0;
  bit [31:0] sweep_end_redirects = '0;

  // Redirect to the program entry under an id that is not live, so every checkpoint is freed.
  function automatic void restart_redirect(int x);
    rdr_t r;
    r = '0;
    for (int k = 15; k >= 0; k--) if (!model.is_live_id(4'(k)) && 4'(k) != model.id_counter) r.ckpt_id = 4'(k);
    r.target = prog.entry;
    r.taken = 1'b1;
    r.kind = TYPE_JUMP;
    exec_pc = prog.entry;
    prog.restart();
    send_redirect(x, r);
    preset_event = x;
  endfunction

  // Runs after the back end in the same negedge, so it overrides pred_ready and rdr_valid.
  function automatic void preset_drive(int x);
    pred_t head;
    bit wanted;
    bit due;
    head = model.pred_data_out();
    wanted = model.pred_valid_out() && head.override == preset_head_override;
    due = write_anchored && model.write_active && x == model.write_w + preset_offset;
    case (preset_mode)
      PRESET_HOLD: begin
        if (wanted) east_held = 1;
        if (east_held) pred_ready = 1'b0;
      end
      PRESET_TRANSFER: begin
        pred_ready = due;
        if (due && wanted) preset_event = x;
      end
      PRESET_REDIRECT: if (due) restart_redirect(x);
      PRESET_BEFORE_RESET: begin
        restart_redirect(x);
        preset_mode = PRESET_OFF;
      end
      PRESET_SWEEP: begin
        if (x == SWEEP_CYCLES) begin
          sweep_end_redirects = model.reg_value(REG_REDIRECTS);
          sweep_end_seen = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // CORE CLOCK
  always @(negedge clk_core) begin
    if (!failed) core_negedge();
  end

  function automatic void core_negedge();
    int x;
    bit expected_ready;
    if (reset_seen) begin
      if ($isunknown(upd_ready)) fail("upd_ready is unknown");
      if ($isunknown(pred_valid)) fail("pred_valid is unknown");
      if (pred_valid === 1'b1 && $isunknown(pred_data)) fail("pred_data is unknown while pred_valid is high");
    end
    collect_read_value();
    if (model.in_reset) begin
      if (reset_seen && (upd_ready !== 1'b0 || pred_valid !== 1'b0)) begin
        mismatch(-1, "handshake in reset", 64'd0, {62'd0, upd_ready, pred_valid});
        fail("a handshake output is high during core reset");
      end
      rdr_valid = 1'b0;
      upd_valid = upd_held;
      return;
    end
    x = model.cycle;

    expected_ready = model.upd_ready_out();
    if (upd_ready !== expected_ready) begin
      if (upd_ready === 1'b0 && expected_ready && write_may_be_pending()) begin
        model.anchor_write(host_addr, host_wdata);
        write_anchored = 1;
        if (ready_at_anchor) begin
          ready_at_anchor = 0;
          ready_pct = 100;
        end
      end else begin
        mismatch(x, "upd_ready", 64'(expected_ready), 64'(upd_ready));
        fail("upd_ready");
      end
    end
    if (write_anchored && model.write_active && x == model.write_s && !write_completed) begin
      write_completed = 1;
      write_ack_time = $realtime;
    end

    if (pred_valid !== model.pred_valid_out()) begin
      mismatch(x, "pred_valid", 64'(model.pred_valid_out()), 64'(pred_valid));
      if (model.pred_valid_out()) $display("  expected message %p", model.pred_data_out());
      else $display("  got message %h", pred_data);
      fail("pred_valid");
    end else if (pred_valid === 1'b1) begin
      if (compare_pred(x, model.pred_data_out(), pred_data)) fail("pred_data");
    end
    if (model.error_count != 0) fail({"model: ", model.last_error});

    backend_drive(x);
    if (preset_mode != PRESET_OFF) preset_drive(x);
    if (wrap_on) wrap_drive(x);
    if (x == early_second_at) early_second_drive(x);
    if (x == early_step_check_at) early_step_check(x);
    if (sustained_run) count_lost_cycle(x);
  endfunction

  always @(posedge clk_core) begin
    if (!failed) core_posedge();
  end

  function automatic void core_posedge();
    int x;
    core_edges++;
    if (rst_core_n && !model.in_reset) begin
      x = model.cycle;
      if (model.pred_valid_out() && pred_ready) receive(x, model.pred_data_out(), model.head_seq());
      else if (model.pred_valid_out() && x == last_redirect + 1) discard_next = 1;
      if (upd_valid && model.upd_ready_out()) begin
        upd_held = 0;
        last_upd_taken = x;
      end
    end
    model.clock(rst_core_n, rdr_valid, rdr_data, upd_valid, upd_data, pred_ready);
  endfunction

  // RESETS
  // Assert one or both resets between clock edges and check that no handshake can complete.
  function automatic void on_core_reset();
    model.reset_assert();
    foreach (ftq[i]) model.forget(ftq[i].seq);
    ftq.delete();
    uq.delete();
    upd_held = 0;
    upd_valid = 1'b0;
    rdr_valid = 1'b0;
    ftq_epoch = 0;
    discard_next = 0;
    second_bogus = 0;
    follow_up_bogus = 0;
    bursting = 0;
    awaiting_new_path = 0;
    exec_pc = prog.entry;
    prog.restart();
    if (host_state == HOST_REQ) begin
      reset_during_transfer = 1;
      if (host_is_write) write_anchored = 0;
    end
    core_resets++;
  endfunction

  function automatic void on_cfg_reset();
    if (host_state == HOST_REQ && host_is_write && !write_anchored) withdraw_until = core_edges + 6;
    if (host_state != HOST_IDLE) begin
      host_done = 1;
    end
    host_state = HOST_IDLE;
    cfg_req = 1'b0;
    cfg_in_reset = 1;
    cfg_release_edges = 0;
    cfg_resets++;
  endfunction

  task automatic check_handshakes_low(bit core, bit cfg);
    #(0.002);
    if (core && (upd_ready !== 1'b0 || pred_valid !== 1'b0)) fail("upd_ready or pred_valid did not fall with rst_core_n");
    if (core && cfg_ack !== 1'b0) fail("cfg_ack did not fall with rst_core_n");
    if (cfg && cfg_ack !== 1'b0) fail("cfg_ack did not fall with rst_cfg_n");
    reset_checks++;
  endtask

  // Core reset of the given length in core cycles, asserted at the given fraction of a cycle after a rising edge.
  task automatic core_reset(int cycles, real phase);
    @(posedge clk_core);
    #(phase * period_ns);
    rst_core_n = 1'b0;
    on_core_reset();
    check_handshakes_low(1, 0);
    repeat (cycles) @(posedge clk_core);
    #(phase * period_ns - 0.002);
    rst_core_n = 1'b1;
  endtask

  // Register-port reset of the given length in clk_cfg cycles.
  task automatic cfg_reset(int cycles, real phase_ns);
    @(posedge clk_cfg);
    #(phase_ns);
    rst_cfg_n = 1'b0;
    on_cfg_reset();
    check_handshakes_low(0, 1);
    repeat (cycles) @(posedge clk_cfg);
    #(phase_ns - 0.002);
    rst_cfg_n = 1'b1;
  endtask

  // Both resets together, each at its minimum length, from one point between edges.
  task automatic both_resets_min();
    @(posedge clk_cfg);
    #(2.1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    on_core_reset();
    on_cfg_reset();
    check_handshakes_low(1, 1);
    fork
      begin
        repeat (4) @(posedge clk_core);
        #(0.3 * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_cfg);
        #(2.1);
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_out_of_reset();
    wait (!model.in_reset && model.cycle >= 1);
  endtask

  task automatic wait_cycle(int target);
    wait (!model.in_reset && model.cycle >= target);
  endtask

  task automatic wait_idle();
    wait (!model.in_reset && model.cycle > SWEEP_CYCLES && !model.write_active);
    @(negedge clk_core);
  endtask

  // Boot redirects scheduled after the next core reset ends.
  function automatic void schedule_boot(int at, bit [45:0] target);
    boots.push_back('{at: at, target: target});
  endfunction

  // START OF A RUN
  task automatic power_on(int core_cycles, int cfg_cycles);
    #(1.0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    reset_seen = 1;
    on_core_reset();
    on_cfg_reset();
    check_handshakes_low(1, 1);
    fork
      begin
        repeat (core_cycles) @(posedge clk_core);
        #(0.3 * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge clk_cfg);
        #(2.0);
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  task automatic read_and_check(bit [3:0] addr);
    bit [31:0] value;
    cfg_read_reg(addr, value);
  endtask

  // Reads with the traffic frozen, so each value is exact.
  task automatic freeze_and_read_counters();
    bit [31:0] value;
    bit was_on;
    was_on = traffic_on;
    traffic_on = 0;
    wait_cycles(80);
    for (int a = 0; a < 6; a++) begin
      cfg_read_reg(4'(a), value);
      if (read_values.size() != 1) fail($sformatf("register %0d changed while traffic was frozen", a));
    end
    traffic_on = was_on;
  endtask

  function automatic void print_summary();
    $display("INFO cycles %0d blocks %0d executed %0d overrides %0d redirects %0d (mispredict %0d, interrupt %0d, unmatched %0d)",
             model.cycle, model.blocks_count, blocks_executed, overrides_seen, redirects_sent, mispredict_redirects,
             interrupts_sent, bogus_sent);
    $display("INFO restores matched %0d oldest %0d none %0d, longest wrong path %0d, lookups lost %0d, ras repairs %0d",
             model.restores_matched, model.restores_oldest, model.restores_none, model.max_wrong_path,
             model.lookups_lost, model.ras_repairs);
    $display("INFO mispredicted conditional %0d, jump %0d, call %0d, return %0d, fall-through %0d",
             mispredicts_by_kind[0], mispredicts_by_kind[1], mispredicts_by_kind[2], mispredicts_by_kind[3],
             mispredicts_by_kind[4]);
    $display("INFO discarded early %0d late %0d, dropped by redirects %0d, reads %0d, writes %0d, resets core %0d cfg %0d",
             discard_early, discard_late, model.messages_dropped, reads_checked, writes_checked, core_resets, cfg_resets);
  endfunction

  function automatic void print_breakdown();
    int per_set [256];
    int crowded;
    crowded = 0;
    foreach (per_set[i]) per_set[i] = 0;
    foreach (taken_pcs[pc]) per_set[int'(folded_window(46'(pc)))]++;
    foreach (per_set[i]) if (per_set[i] > 2) crowded += per_set[i];
    $display("INFO program: %0d static branches, %0d block pcs and %0d level-0 indices in the window, %0d blocks that leave taken in target-buffer sets of more than two",
             prog.branches.num(), block_pcs.num(), l0_indices.num(), crowded);
    $display("INFO cycles: steps %0d (cancelled by override %0d, by redirect %0d), restart %0d, checkpoints full %0d, queue full %0d, idle %0d",
             model.account_steps, model.account_cancelled[1], model.account_cancelled[2], model.account_restart,
             model.account_ckpt_full, model.account_queue_full, model.account_idle);
    $display("INFO delivered right: %0d as predicted, %0d after an override of a level-0 miss, %0d of an aliased entry, %0d of a stale entry",
             good_plain, good_l0_miss, good_l0_alias, good_l0_stale);
    $display("INFO redirected: cold %0d, entry of another block %0d, direction %0d, target-buffer miss %0d, another exit in the entry %0d, return %0d, target %0d, other %0d",
             bad_cold, bad_foreign, bad_direction, bad_btb_miss, bad_other_exit, bad_return, bad_target, bad_rest);
    $display("INFO redirected after an override %0d, of which level 0 had been right %0d", bad_overridden, bad_override);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) fail({"coverage: ", text});
  endfunction

  // WATCHDOG
  initial begin
    real limit_ns;
    read_settings();
    limit_ns = 150000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog expired");
  end

  // TESTS
  string test_list [$];

  function automatic string_queue_t split_names(string text);
    string_queue_t names;
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "redirects": run_redirects();
      "overrides": run_overrides();
      "corner": run_corner();
      "ras": run_ras();
      "unmatched": run_unmatched();
      "btb_burst": run_btb_burst();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "sustained": run_sustained();
      "cfg_ack_reset": run_cfg_ack_reset();
      "epoch_wrap": run_epoch_wrap();
      "ras_unwritten": run_ras_unwritten();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Back-end settings as at time 0, for a test that follows another one in the same run. Both
  // resets stay asserted until the test's own power-on releases them, so that nothing the test
  // schedules before then acts on the state of the test before it.
  task automatic restore_defaults();
    wait (host_state == HOST_IDLE && !host_start);
    traffic_on = 0;
    lat_min = 8;
    lat_max = 8;
    ready_pct = 100;
    ready_low_run = 0;
    interrupt_pct = 0;
    bogus_pct = 0;
    wait_full_pct = 0;
    wait_full_exact = 0;
    upd_delay_max = 0;
    update_lag = 0;
    burst_mode = 0;
    east_held_in_bursts = 0;
    hold_until = 0;
    boots.delete();
    dummy_update_at_zero = 0;
    host_start_at_cfg_zero = 0;
    preset_mode = PRESET_OFF;
    east_held = 0;
    sustained_run = 0;
    window_start = 0;
    window_end = 0;
    model.account_from = -1;
    model.account_to = -1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    on_core_reset();
    on_cfg_reset();
  endtask

  initial begin
    read_settings();
    depth = CKPT_DEPTH;
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    prog_rng = new(64'(seed) * 64'd104729 + 64'd3);
    prog = new(rng);
    $display("INFO test %s seed %0d clk_core %0.4f ns depth %0d", test_name, seed, period_ns, depth);

    // Several tests separated by commas run in turn. Each one after the first starts from the
    // back end's defaults and a power-on reset of its own.
    test_list = split_names(test_name);
    foreach (test_list[i]) begin
      if (failed) break;
      if (i > 0) begin
        restore_defaults();
        prog = new(rng);
      end
      test_name = test_list[i];
      run_test(test_name);
    end

    if (!failed) begin
      print_summary();
      $display("FIGURE cycles %0d", core_edges);
      $display("BENCH PASS");
    end
    $finish;
  end

  task automatic start_traffic();
    traffic_on = 1;
    schedule_boot(0, prog.entry);
    power_on(6, 5);
    wait_cycle(SWEEP_CYCLES + 8);
  endtask

  // Stated workload: the learnable program, with every update and redirect sent 8 cycles after the
  // block's last transfer. That is the earliest the interface allows, and it keeps the 11 blocks in
  // flight (a checkpoint is held for L+3 cycles) within CKPT_DEPTH. +latency=N runs the same program
  // at another latency for comparison. The window opens once the tables have settled (later windows
  // of 10000 cycles are within 1% of it). A block counts when its last message was transferred in the
  // window and it was executed, so blocks cancelled by an override or a redirect never count.
  task automatic run_workload();
    int workload_latency;
    int top_up;
    int blocks_figure;
    int override_figure;
    workload_latency = 8;
    void'($value$plusargs("latency=%d", workload_latency));
    top_up = 1;
    void'($value$plusargs("top_up=%d", top_up));
    prog.learnable = 1;
    prog.build_general(prog_rng, 8, 10);
    lat_min = workload_latency;
    lat_max = workload_latency;
    start_traffic();
    window_start = 10000;
    window_end = 30000;
    model.account_from = window_start;
    model.account_to = window_end;
    wait_cycle(window_end);
    freeze_and_read_counters();
    $display("INFO window cycles %0d to %0d, blocks %0d, overrides measured %0d, redirects measured %0d", window_start,
             window_end, window_blocks, override_latency_count, redirect_latency_count);
    require(override_latency_count >= 50, "fewer than 50 overrides measured");
    print_breakdown();

    // Blocks of the window that are executed after the freeze would count too, so the first two
    // figures are taken before the phase.
    blocks_figure = (window_blocks * 1000 + (window_end - window_start) / 2) / (window_end - window_start);
    override_figure = override_latency_max;
    if (top_up != 0 && redirect_latency_count < 50) top_up_redirects();
    require(redirect_latency_count >= 50, "fewer than 50 redirects measured");
    $display("FIGURE blocks_per_kcycle %0d", blocks_figure);
    $display("FIGURE override_latency_max %0d", override_figure);
    $display("FIGURE redirect_latency_max %0d", redirect_latency_max);
  endtask

  // A learnable program that the unit predicts almost perfectly redirects too rarely in the window.
  // Interrupts then run after the window until 50 redirects are measured, and the redirect figure
  // takes their latencies too. +top_up=0 leaves this phase out.
  task automatic top_up_redirects();
    int bound;
    bound = model.cycle + 8000;
    prog.build_handler();
    interrupt_pct = 2;
    while (redirect_latency_count < 50 && model.cycle < bound) wait_cycle(model.cycle + 100);
    interrupt_pct = 0;
    $display("INFO after the window: %0d interrupts, redirects measured %0d by cycle %0d", interrupts_sent,
             redirect_latency_count, model.cycle);
    if (redirect_latency_count < 50) fail($sformatf("coverage: fewer than 50 redirects measured by cycle %0d", bound));
  endtask

  // Sustained program: general programs are drawn from a stream of their own until one keeps to the
  // throughput rules. The queue is always ready, every update returns 8 cycles after the block's last
  // transfer (+latency=N) and only real mispredictions redirect. The warm-up takes the first 6000
  // cycles (5744 of traffic after the reset sweep), and the window the next 12000. Blocks count as in
  // the workload run, and the register port is read throughout the window.
  task automatic run_sustained();
    tb_random draw;
    string broken;
    int attempts;
    int sustained_latency;
    int lookups_before;
    int lookups;
    int window_cycles;
    int figure;
    bit [31:0] value;

    // program
    window_start = 6000;
    window_end = 18000;
    draw = new(64'(seed) * 64'd15485863 + 64'd101);
    attempts = 0;
    do begin
      attempts++;
      prog = new(rng);
      prog.sustained = 1;
      prog.build_general(draw, 8, 10);
      broken = prog.check_sustained(window_end + 2000);
    end while (broken != "" && attempts < 400);
    require(broken == "", $sformatf("none of %0d programs kept to the throughput rules, the last because %s", attempts,
                                    broken));
    if (broken != "") return;
    $display("INFO program: %0d static branches, %0d block pcs, %0d level-0 indices, at most %0d taken-exit blocks in a target-buffer set, calls %0d deep, draw %0d",
             prog.branches.num(), prog.rule_block_pcs, prog.rule_indices, prog.rule_crowded_set, prog.rule_depth,
             attempts);

    // back end
    sustained_latency = 8;
    void'($value$plusargs("latency=%d", sustained_latency));
    lat_min = sustained_latency;
    lat_max = sustained_latency;
    model.account_from = window_start;
    model.account_to = window_end;
    sustained_run = 1;
    start_traffic();

    // window
    wait_cycle(window_start);
    lookups_before = model.lookups_lost;
    while (model.cycle < window_end - 400) begin
      cfg_read_reg(REG_STATUS, value);
      cfg_read_reg(REG_BLOCKS, value);
      cfg_read_reg(REG_OVERRIDES, value);
      cfg_read_reg(REG_REDIRECTS, value);
      wait_cycle(model.cycle + 100);
    end
    wait_cycle(window_end);
    lookups = model.lookups_lost - lookups_before;

    // Blocks transferred late in the window are executed before the freeze, so that they count.
    wait_cycles(sustained_latency + 8);
    freeze_and_read_counters();

    // figures
    window_cycles = window_end - window_start;
    figure = (window_blocks * 1000 + window_cycles / 2) / window_cycles;
    if (steps_seen != model.account_steps)
      fail($sformatf("%0d window cycles stepped by the bench's count, %0d by the model's", steps_seen, model.account_steps));
    $display("INFO window cycles %0d to %0d at latency %0d, blocks %0d, steps %0d of which cancelled %0d", window_start,
             window_end, sustained_latency, window_blocks, model.account_steps,
             model.account_cancelled[1] + model.account_cancelled[2]);
    $display("INFO cycles lost: overrides %0d, redirects %0d, checkpoints full %0d, sweep %0d, register port %0d, queue full %0d, no current block %0d",
             model.account_cancelled[1] + lost_override_restart, model.account_cancelled[2] + lost_redirect_restart,
             lost_ckpt_full, lost_sweep, lost_register, lost_queue_full, lost_no_block);
    $display("INFO lookups lost to target-buffer writes %0d, no cycle of their own; their cost is not told apart from the redirects, and %0d redirected blocks had lost theirs",
             lookups, lost_lookup_redirects);
    $display("FIGURE sustained_blocks_per_kcycle %0d", figure);
    // A checkpoint is held for the latency plus 3 cycles, so the 12 checkpoints run out above a latency of 9.
    if (sustained_latency <= 9) require(figure >= 950, "sustained program below 950 blocks per 1000 cycles");
  endtask

  task automatic run_redirects();
    prog.build_general(prog_rng, 8, 10);
    prog.build_handler();
    prog.build_far_call();
    interrupt_pct = 2;
    wait_full_pct = 50;
    upd_delay_max = 3;
    lat_min = 8;
    lat_max = 12;
    start_traffic();
    wait_cycle(14000);
    $display("INFO restores after a wrong path that held every other checkpoint %0d", model.full_wrong_paths);
    require(model.full_wrong_paths >= 20, "fewer than 20 wrong paths used every checkpoint");
    require(interrupts_sent >= 10, "fewer than 10 interrupts");
    require(model.restores_matched >= 200, "fewer than 200 matched restores");
  endtask

  task automatic run_corner();
    int top_up;
    int bound;
    top_up = 1;
    void'($value$plusargs("top_up=%d", top_up));
    prog.build_general(prog_rng, 8, 10);
    wait_full_pct = 100;
    upd_delay_max = 0;
    start_traffic();
    wait_cycle(8000);

    // Two things keep a seed short. An override restart in the redirect's cycle frees the checkpoints
    // younger than the overridden block before r+1, and a program that the tables have learned stops
    // mispredicting. Those redirects then wait a cycle more, and interrupts into the handler, whose
    // conditional and return mispredict, run until the goal is met. +top_up=0 leaves this phase out.
    if (top_up != 0 && model.redirect_update_full < 20) begin
      bound = 16000;
      prog.build_handler();
      interrupt_pct = 2;
      wait_full_exact = 1;
      while (model.redirect_update_full < 20 && model.cycle < bound) wait_cycle(model.cycle + 100);
      wait_full_exact = 0;
      interrupt_pct = 0;
      $display("INFO after cycle 8000: %0d interrupts, redirects %0d by cycle %0d", interrupts_sent, mispredict_redirects,
               model.cycle);
      if (model.redirect_update_full < 20)
        fail($sformatf("coverage: fewer than 20 redirects met their update with all checkpoints live by cycle %0d", bound));
    end
    $display("INFO redirect and update of one block in one cycle with all checkpoints live: %0d", model.redirect_update_full);
    require(model.redirect_update_full >= 20, "fewer than 20 redirects met their update with all checkpoints live");
  endtask

  task automatic run_ras();
    int fewest;
    int walk;
    int walk_end;
    int walk_fewest;
    bit [45:0] boot_pc;
    string walk_counts;
    prog.build_general(prog_rng, 4, 6);
    prog.build_ras_case();
    prog.build_ras_recursion(34);

    // +ras_walk=0 leaves the return-stack walk out and boots at the entry
    walk = 1;
    void'($value$plusargs("ras_walk=%d", walk));
    boot_pc = prog.entry;
    if (walk != 0) boot_pc = prog.build_ras_walk();
    lat_min = 9;
    lat_max = 14;
    traffic_on = 1;
    schedule_boot(0, boot_pc);
    power_on(6, 5);
    wait_cycle(SWEEP_CYCLES + 8);

    // walk
    while (walk != 0 && !prog.ras_walk_done()) wait_cycle(model.cycle + 10);
    walk_end = model.cycle;
    if (walk != 0) begin
      walk_counts = "";
      walk_fewest = model.ras_repairs_at[0];
      foreach (model.ras_repairs_at[i]) begin
        walk_counts = {walk_counts, $sformatf(" %0d", model.ras_repairs_at[i])};
        if (model.ras_repairs_at[i] < walk_fewest) walk_fewest = model.ras_repairs_at[i];
      end
      $display("INFO return-stack walk done in cycle %0d, fewest repairs at one pointer %0d, at pointers 0 to 31:%s",
               walk_end, walk_fewest, walk_counts);
    end

    // random traffic, as long as in a run without the walk
    wait_cycle(walk_end + 12000 - (SWEEP_CYCLES + 8));
    foreach (model.ras_repairs_at[i]) begin
      if (i == 0 || model.ras_repairs_at[i] < fewest) fewest = model.ras_repairs_at[i];
    end
    $display("INFO fewest return-stack repairs at one pointer %0d", fewest);
    $display("INFO return-stack repairs on f's path %0d, f's returns predicted after them %0d", ras_case_repairs_seen,
             ras_case_returns_ok);
    require(fewest >= 1, "a return-stack entry was never repaired");
    require(ras_case_repairs_seen >= 3, "the wrong path in f never overwrote the return address");
    require(ras_case_returns_ok >= 1, "f's return was never predicted after a repair");
  endtask

  // Free stretches of the overrides window: traffic on and updates not held. Each is opened and
  // closed right after a wait_cycle, so the model's counts are read after the cycle's edge.
  int free_from = -1;
  int free_blocks_from = 0;
  int free_cycles = 0;
  int free_blocks = 0;
  int free_stretches = 0;
  int free_bound = 0;

  function automatic void free_stretch_open();
    free_from = model.cycle;
    free_blocks_from = int'(model.blocks_count);
  endfunction

  function automatic void free_stretch_close();
    int length;
    int held;
    length = model.cycle - free_from;
    held = lat_max + 6;
    free_cycles += length;
    free_blocks += int'(model.blocks_count) - free_blocks_from;
    free_stretches++;
    if (length > held + 6) free_bound += depth * ((length - held - 6) / (held + 3));
    free_from = -1;
  endfunction

  // Overrides with every checkpoint live: after training, level 0 is emptied and no longer trained,
  // so the main predictor overrides almost every taken block.
  task automatic run_overrides();
    bit [31:0] status;
    int awaiting;
    int blocks_before;
    int window_from;
    int round_start;
    int release_at;
    int off_cycles;
    bit hold_all;
    prog.build_general(prog_rng, 8, 10);
    lat_min = 8;
    lat_max = 10;
    start_traffic();
    wait_cycle(3000);
    cfg_write_reg(REG_CTRL, 32'h5);
    cfg_write_reg(REG_INVAL, 32'h1);
    lat_min = 2 * depth;
    lat_max = 3 * depth;

    // +hold_all_updates holds every update for the whole window, so the unit must stall.
    hold_all = $test$plusargs("hold_all_updates");
    wait_cycle(model.cycle + 1);
    blocks_before = int'(model.blocks_count);
    window_from = model.cycle;
    off_cycles = 0;
    if (hold_all) hold_until = 32'h7FFF_FFFF;
    free_stretch_open();

    // rounds of held updates, every third with the traffic frozen for a STATUS check
    round_start = model.cycle;
    for (int round = 0; round < 120 && (model.overrides_full < 200 || status_checks < 8 || model.max_live_span < 16);
         round++) begin
      wait_cycle(round_start + 150);
      if (free_from >= 0) free_stretch_close();
      release_at = round_start + 320;
      if (!hold_all) hold_until = release_at;
      round_start += 150;
      if (round % 3 != 2) continue;
      wait_cycle(release_at);
      free_stretch_open();
      wait_cycle(round_start + 200);
      free_stretch_close();
      traffic_on = 0;
      wait_cycle(round_start + 260);
      cfg_read_reg(REG_STATUS, status);
      awaiting = ftq.size() + uq.size() + (upd_held ? 1 : 0);
      if (read_values.size() == 1) begin
        if (int'(status[4:1]) != awaiting || int'(status[4:1]) != depth) begin
          $display("MISMATCH STATUS live checkpoints %0d, blocks awaiting update %0d, depth %0d", status[4:1], awaiting, depth);
          fail("live checkpoints");
        end
        status_checks++;
      end
      traffic_on = 1;
      wait_cycle(model.cycle + 1);
      off_cycles += model.cycle - (round_start + 200);
      free_stretch_open();
      round_start = model.cycle;
    end
    if (free_from >= 0) free_stretch_close();
    $display("INFO window %0d cycles, %0d free in %0d stretches, %0d with traffic off, the rest with updates held",
             model.cycle - window_from, free_cycles, free_stretches, off_cycles);
    $display("INFO blocks %0d, %0d of them in the free stretches, which must deliver %0d",
             int'(model.blocks_count) - blocks_before, free_blocks, free_bound);
    $display("INFO overrides with all checkpoints live %0d of %0d, status checks %0d, longest id span %0d",
             model.overrides_full, overrides_seen, status_checks, model.max_live_span);

    // Liveness bound. While updates flow, a checkpoint is held for 42 cycles at most: an override is
    // transferred in t+4, its update comes at most 36 cycles later in u, and the slot is free from u+2.
    // A cycle in which level 0 waits for a checkpoint therefore follows 41 cycles that delivered the 12
    // live blocks. Any other cycle delivers a block unless it is a restart or its step is replaced by an
    // override, and no more than three such cycles come in a row, each run followed by three steps.
    // Every 45 free cycles must then deliver 12 blocks, once the first 42 cycles of a stretch have freed
    // the checkpoints held over from before it and 6 more allow for a broken run at either end.
    require(free_blocks >= free_bound, "predictions stopped flowing");
    require(model.overrides_full >= 200, "fewer than 200 overrides with all checkpoints live");
    require(model.max_live_span >= 16, "the id count never wrapped while a block stayed live");
    cfg_write_reg(REG_CTRL, 32'h7);
    lat_min = 8;
    lat_max = 10;
    wait_cycles(1500);
  endtask

  task automatic run_unmatched();
    int round_start;
    int top_up;
    int holds;
    top_up = 1;
    void'($value$plusargs("top_up=%d", top_up));
    prog.build_general(prog_rng, 8, 10);
    prog.build_handler();
    start_traffic();
    wait_cycle(2000);
    update_lag = 1;
    bogus_pct = 4;
    wait_cycles(5000);
    bogus_pct = 0;
    follow_up_bogus = 0;
    update_lag = 0;
    $display("INFO unmatched redirects %0d, with none live %0d, with an update in the same cycle %0d", bogus_sent,
             bogus_none_live, bogus_with_update);
    $display("INFO unmatched redirects soon after another with live checkpoints %0d", bogus_follow_ups);
    require(bogus_with_update >= 5, "fewer than 5 unmatched redirects met an update");
    require(bogus_follow_ups >= 5, "fewer than 5 unmatched redirects followed another");
    require(model.restores_oldest >= 20, "fewer than 20 unmatched redirects with live checkpoints");
    require(model.restores_none >= 10, "fewer than 10 unmatched redirects with none live");
    // id reuse
    cfg_write_reg(REG_CTRL, 32'h5);
    cfg_write_reg(REG_INVAL, 32'h1);
    lat_min = 10;
    lat_max = 20;
    // Rounds count model cycles: a sequence woken by a clk_core edge may run
    // before or after the model steps in that edge.
    round_start = model.cycle;
    for (int round = 0; round < 12; round++) begin
      round_start += 100;
      wait_cycle(round_start);
      hold_until = round_start + 120;
    end

    // A block's id span is taken when the block is freed, and the rounds end 120 cycles before their
    // hold does, so the blocks held through them are not measured yet. The phase waits until they are
    // freed, then holds the updates for 80 cycles at a time, 100 cycles apart, until a span of 16 is
    // seen. +top_up=0 leaves this phase out.
    if (top_up != 0 && model.max_live_span < 16) begin
      holds = 0;
      wait_cycle(hold_until + 100);
      while (model.max_live_span < 16 && holds < 40) begin
        hold_until = model.cycle + 80;
        wait_cycle(hold_until + 100);
        holds++;
      end
      $display("INFO after the rounds: %0d holds of 80 cycles, longest id span %0d", holds, model.max_live_span);
      if (model.max_live_span < 16) fail("coverage: the id count never wrapped while a block stayed live in 40 holds");
    end
    $display("INFO longest id span %0d", model.max_live_span);
    require(model.max_live_span >= 16, "the id count never wrapped while a block stayed live");
    cfg_write_reg(REG_CTRL, 32'h7);
    wait_cycles(1000);
  endtask

  task automatic run_btb_burst();
    prog.build_burst(prog_rng);
    burst_mode = 1;
    start_traffic();
    wait_cycle(6000);
    $display("INFO lookups lost %0d, overrides of lost blocks %0d", model.lookups_lost, lost_overrides);
    require(model.lookups_lost >= 50, "fewer than 50 lookups lost to target-buffer writes");

    // bursts into a full east queue
    east_held_in_bursts = 1;
    wait_cycle(9000);
    $display("INFO target-buffer writes behind a lone draining write %0d", model.btb_drain_and_write);
    require(model.btb_drain_and_write >= 50, "fewer than 50 target-buffer writes behind a lone draining write");
  endtask

  task automatic run_backpressure();
    prog.build_general(prog_rng, 8, 10);
    ready_pct = 60;
    lat_min = 8;
    lat_max = 30;
    start_traffic();
    wait_cycle(10000);
    freeze_and_read_counters();
    require(discard_early >= 10, "fewer than 10 old-path messages transferred in r or r+1");
    require(discard_late >= 10, "fewer than 10 queued old-path messages");
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [2:0] ctrl_steps [6];
    bit [45:0] flat_entry;
    prog.build_general(prog_rng, 8, 10);
    flat_entry = prog.build_flat_history(8, 150);
    ready_pct = 90;
    lat_min = 8;
    lat_max = 12;

    // T5 and T6 swept while the flat-history loop refills them
    traffic_on = 1;
    schedule_boot(0, flat_entry);
    power_on(6, 5);
    wait_cycle(SWEEP_CYCLES + 1500);
    for (int i = 0; i < 12; i++) begin
      cfg_write_reg(REG_INVAL, 32'h60);
      wait_cycles(300);
    end
    wait_cycles(400);
    for (int a = 0; a < 16; a++) read_and_check(4'(a));
    ctrl_steps = '{3'd6, 3'd7, 3'd5, 3'd7, 3'd3, 3'd7};
    foreach (ctrl_steps[i]) begin
      cfg_write_reg(REG_CTRL, {29'h1FFFFFFF, ctrl_steps[i]});
      read_and_check(REG_CTRL);
      wait_cycles(300);
    end
    for (int b = 0; b < 9; b++) begin
      cfg_write_reg(REG_INVAL, 32'h1 << b);
      read_and_check(REG_STATUS);
      wait_cycles(150);
    end
    cfg_write_reg(REG_INVAL, 32'hFFFF_FFFF);
    read_and_check(REG_INVAL);
    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    cfg_write_reg(4'd9, 32'h1234_5678);
    cfg_write_reg(4'd15, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      ready_pct = 0;
      wait_cycles(30);
      ready_at_anchor = 1;
      cfg_write_reg(REG_BLOCKS, 32'h1000 * i + 32'h5);
      ready_pct = 90;
      freeze_and_read_counters();
    end
    cfg_write_reg(REG_BLOCKS, 32'hFFFF_FF00);
    cfg_write_reg(REG_OVERRIDES, 32'd1000);
    cfg_write_reg(REG_REDIRECTS, 32'hFFFF_FFFE);
    wait_cycles(600);
    freeze_and_read_counters();
    require(model.blocks_count < 32'h1000, "BLOCKS did not wrap");
    require(model.redirects_count < 32'h1000, "REDIRECTS did not wrap");
    for (int a = 0; a < 16; a++) read_and_check(4'(a));
    wait_cycles(300);
    cfg_read_reg(REG_CTRL, value);
    check_counter_presets();
  endtask

  // Write to a counter with one event of its own placed in w+offset. The model must give the value
  // of the interface document and the read must give the model's, so that a rule shared by the model
  // and the RTL cannot pass. +redirect_count_edge=0 expects a redirect to count at the edge that ends r.
  task automatic preset_case(bit [3:0] addr, int offset, bit [31:0] preset, output bit [31:0] value);
    int count_edge;
    bit [31:0] expected;
    string name;
    count_edge = offset;
    if (addr == REG_REDIRECTS) begin
      count_edge = 1;
      void'($value$plusargs("redirect_count_edge=%d", count_edge));
      count_edge += offset;
    end
    expected = count_edge > 5 ? preset + 32'd1 : preset;
    name = $sformatf("counter %0d preset with its event in w+%0d", addr, offset);

    preset_offset = offset;
    preset_event = -1;
    preset_mode = addr == REG_REDIRECTS ? PRESET_REDIRECT : PRESET_TRANSFER;
    cfg_write_reg(addr, preset);
    wait_cycles(80);

    // The model changes only at clk_core edges, so it is read on a clk_cfg edge.
    @(posedge clk_cfg);
    if (preset_event < 0 || preset_event != model.write_w + offset) fail({name, ": the event was not placed"});
    if (model.reg_value(addr) != expected) begin
      $display("MISMATCH %s: model %h, interface document %h", name, model.reg_value(addr), expected);
      fail("counter preset in the model");
    end

    // The host compares the read with the model, and exactly while the value holds still.
    cfg_read_reg(addr, value);
    if (read_values.size() != 1) fail({name, ": the counter changed while traffic was frozen"});
  endtask

  // The east edge is held once a message of the counter's kind is at the head of the queue, and
  // released only in w+offset.
  task automatic transfer_case(bit [3:0] addr, int offset, bit [31:0] preset, output bit [31:0] value);
    int waited;
    preset_head_override = addr == REG_OVERRIDES;
    east_held = 0;
    preset_mode = PRESET_HOLD;
    waited = 0;
    while (!east_held && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    require(east_held, $sformatf("no message for counter %0d reached the head of the east queue", addr));
    traffic_on = 0;
    wait_cycles(40);
    preset_case(addr, offset, preset, value);
    preset_mode = PRESET_OFF;
    east_held = 0;
    traffic_on = 1;
    wait_cycles(100);
  endtask

  task automatic check_counter_presets();
    bit [31:0] blocks_read [3];
    bit [31:0] overrides_read [3];
    bit [31:0] redirects_read [3];
    bit [31:0] sweep_read;
    bit [31:0] after_read;
    int sweep_edge;

    // overrides of most taken blocks
    cfg_write_reg(REG_CTRL, 32'h5);
    cfg_write_reg(REG_INVAL, 32'h1);
    wait_cycles(300);

    // a transfer next to the preset
    for (int k = 0; k < 3; k++) transfer_case(REG_BLOCKS, k + 4, 32'h0100_0040 + 32'h10 * k, blocks_read[k]);
    for (int k = 0; k < 3; k++) transfer_case(REG_OVERRIDES, k + 4, 32'h0200_0040 + 32'h10 * k, overrides_read[k]);

    // A core reset leaves no checkpoint live and no update waiting, so a redirect can restart the program.
    traffic_on = 0;
    core_reset(4, 0.75);
    wait_idle();
    for (int k = 0; k < 3; k++) preset_case(REG_REDIRECTS, k + 4, 32'h0300_0040 + 32'h10 * k, redirects_read[k]);
    preset_mode = PRESET_OFF;

    // a redirect just ahead of a core reset, then one in the last sweep cycle
    wait_cycles(1);
    preset_mode = PRESET_BEFORE_RESET;
    core_reset(4, 0.2);
    schedule_boot(SWEEP_CYCLES - 1, prog.entry);
    sweep_end_seen = 0;
    preset_mode = PRESET_SWEEP;
    wait_out_of_reset();
    cfg_read_reg(REG_REDIRECTS, sweep_read);
    cfg_read_reg(REG_REDIRECTS, after_read);
    preset_mode = PRESET_OFF;
    sweep_edge = 1;
    void'($value$plusargs("redirect_count_edge=%d", sweep_edge));
    if (last_redirect != SWEEP_CYCLES - 1 || !sweep_end_seen) fail("the redirect in the last sweep cycle was not placed");
    if (sweep_end_redirects != (sweep_edge == 0 ? 32'd1 : 32'd0) || sweep_read != sweep_end_redirects ||
        after_read != 32'd1) begin
      $display("MISMATCH REDIRECTS after a core reset: model %h in cycle %0d, read %h then %h", sweep_end_redirects,
               SWEEP_CYCLES, sweep_read, after_read);
      fail("REDIRECTS after a core reset");
    end

    $display("INFO counter presets read after one event in w+4, w+5, w+6: BLOCKS %h %h %h, OVERRIDES %h %h %h, REDIRECTS %h %h %h",
             blocks_read[0], blocks_read[1], blocks_read[2], overrides_read[0], overrides_read[1], overrides_read[2],
             redirects_read[0], redirects_read[1], redirects_read[2]);
    $display("INFO REDIRECTS after a core reset with a redirect in the last sweep cycle: %h in cycle %0d, then %h",
             sweep_read, SWEEP_CYCLES, after_read);

    // traffic again from the program entry
    traffic_on = 1;
    wait_cycles(600);
    freeze_and_read_counters();
  endtask

  // Core reset cases: minimum length alone and with the register-port reset,
  // mid-traffic between edges, an access on every port in cycle 0, and a core
  // reset in each cycle of a register write.
  task automatic reset_core_and_boot(int cycles, real phase, bit mid_sweep);
    core_reset(cycles, phase);
    if (mid_sweep) begin
      schedule_boot(0, 46'h2468);
      schedule_boot(128, prog.entry);
    end else begin
      schedule_boot(0, prog.entry);
    end
    dummy_update_at_zero = 1;
    wait_out_of_reset();
  endtask

  task automatic run_reset_core();
    bit [31:0] value;
    prog.build_general(prog_rng, 8, 10);
    prog.build_handler();
    traffic_on = 1;
    schedule_boot(0, 46'h2468);
    schedule_boot(128, prog.entry);
    dummy_update_at_zero = 1;
    power_on(4, 4);
    wait_out_of_reset();
    read_and_check(REG_STATUS);
    wait_cycle(1500);

    reset_core_and_boot(4, 0.75, 0);
    read_and_check(REG_STATUS);
    wait_cycle(900);
    reset_core_and_boot(9, 0.3, 1);
    wait_cycle(700);
    both_resets_min();
    schedule_boot(0, prog.entry);
    dummy_update_at_zero = 1;
    host_zero_write = 0;
    host_zero_addr = REG_STATUS;
    host_start_at_cfg_zero = 1;
    wait_out_of_reset();
    wait_cycle(700);

    for (int k = 0; k < 24; k++) begin
      int offset;
      offset = k < 14 ? k : 14 + (k - 14) * 6;
      wait_idle();
      host_is_write = 1;
      host_addr = k % 3 == 2 ? REG_INVAL : REG_CTRL;
      host_wdata = k % 3 == 2 ? 32'h1 : (k % 2 == 0 ? 32'h3 : 32'h6);
      if (k == 23) host_wdata = 32'h1FF;
      host_done = 0;
      host_start = 1;
      wait (host_state == HOST_REQ);
      wait_cycles(k == 23 ? 120 : offset);
      reset_core_and_boot(4, 0.75, 0);
      wait (host_done);
      wait_idle();
      cfg_read_reg(REG_CTRL, value);
      wait_cycles(200);
    end
    require(reset_checks >= 28, "reset checks missing");
  endtask

  task automatic run_reset_cfg();
    bit [31:0] value;
    prog.build_general(prog_rng, 8, 10);
    start_traffic();
    wait_cycle(600);
    cfg_reset(4, 3.0);
    host_zero_write = 0;
    host_zero_addr = REG_REDIRECTS;
    host_start_at_cfg_zero = 1;
    wait (!host_start_at_cfg_zero && host_done);
    wait_cycles(200);
    cfg_reset(11, 7.0);
    wait_cycles(200);
    both_resets_min();
    schedule_boot(0, prog.entry);
    host_zero_write = 1;
    host_zero_addr = REG_CTRL;
    host_zero_wdata = 32'h6;
    host_start_at_cfg_zero = 1;
    wait_out_of_reset();
    wait (!host_start_at_cfg_zero && host_done);
    wait_cycles(400);

    for (int k = 0; k < 66; k++) begin
      real since;
      int offset;
      offset = k / 2 < 20 ? k / 2 + 1 : 24 + (k / 2 - 20) * 5;
      wait_idle();
      host_is_write = k % 2 == 0;
      host_addr = k % 6 == 4 ? REG_INVAL : (host_is_write ? REG_CTRL : REG_BLOCKS);
      host_wdata = host_addr == REG_INVAL ? 32'h100 : (k % 4 == 0 ? 32'h3 : 32'h7);
      host_done = 0;
      host_start = 1;
      wait (host_state == HOST_REQ);
      wait_cycles(offset);
      #(0.4 * period_ns);
      since = $realtime - last_cfg_rise;
      if (since < 0.3 || (since > 4.7 && since < 5.3) || since > 9.7) #(0.6);
      rst_cfg_n = 1'b0;
      on_cfg_reset();
      check_handshakes_low(0, 1);
      repeat (4) @(posedge clk_cfg);
      #(2.5);
      rst_cfg_n = 1'b1;
      host_zero_write = 0;
      host_zero_addr = REG_CTRL;
      host_start_at_cfg_zero = 1;
      wait (!host_start_at_cfg_zero && host_done);
      wait_idle();
      cfg_read_reg(REG_CTRL, value);
      wait_cycles(40);
    end
    require(cfg_resets >= 68, "register-port resets missing");
  endtask

  // CORE RESET ACROSS THE REGISTER PORT'S ACKNOWLEDGE
  // From a core reset until the core side leaves its sweep, no acknowledge may reach cfg_ack.
  bit ack_barred = 0;
  bit ack_barred_write = 0;
  real ack_barred_from = 0.0;

  always @(posedge cfg_ack) begin
    string access;
    access = "read";
    if (ack_barred_write) access = "write";
    if (!failed && ack_barred)
      fail($sformatf("cfg_ack rose %0.1f ns after rst_core_n fell, for a %s that the core side acknowledged before the reset",
                     $realtime - ack_barred_from, access));
  end

  // Starts a transfer and returns the time of the clk_core edge that raises the core side's
  // acknowledge: the third after the clk_cfg edge that registers the request for a read, the
  // eighth for a write (w+6).
  task automatic start_access(bit write, bit [31:0] data, output real ack_from);
    wait (host_state == HOST_IDLE && !host_start);
    host_is_write = write;
    host_addr = REG_CTRL;
    host_wdata = data;
    host_done = 0;
    host_start = 1;
    wait (host_state == HOST_REQ);
    @(posedge clk_cfg);
    repeat (write ? 8 : 3) @(posedge clk_core);
    ack_from = $realtime;
  endtask

  // The crossing as the bench places it: cfg_ack rises two clk_cfg periods after the first
  // clk_cfg edge that follows the core side's acknowledge.
  task automatic calibrate_access(bit write, bit [31:0] data);
    real ack_from;
    real first_edge;
    start_access(write, data, ack_from);
    @(posedge clk_cfg);
    first_edge = $realtime;
    wait (cfg_ack === 1'b1);
    if ($realtime - first_edge - 2.0 * cfg_period_ns > 0.01 || $realtime - first_edge - 2.0 * cfg_period_ns < -0.01)
      fail($sformatf("cfg_ack rose %0.3f ns after the core side's acknowledge, where the bench expects %0.3f",
                     $realtime - ack_from, first_edge - ack_from + 2.0 * cfg_period_ns));
    if (write && (!write_completed || write_ack_time - core_high_ns - ack_from > 0.01 ||
                  write_ack_time - core_high_ns - ack_from < -0.01))
      fail("the model's cycle s is not the bench's eighth clk_core edge");
    wait (host_done);
  endtask

  // One access with a core reset delay_ns after the core side raised its acknowledge, or after
  // cfg_ack rose. Returns whether a clk_cfg edge sampled the core side's acknowledge before the
  // reset cleared it.
  task automatic ack_reset_point(bit write, bit after_cfg_ack, real delay_ns, output bit sampled);
    real ack_from;
    real reset_at;
    bit acknowledged;
    bit [31:0] ctrl_before;
    bit [31:0] expected;
    bit [31:0] value;
    ctrl_before = model.reg_value(REG_CTRL);
    start_access(write, 32'h1, ack_from);
    if (after_cfg_ack) wait (cfg_ack === 1'b1);
    #(delay_ns);
    if (!after_cfg_ack && cfg_ack !== 1'b0) fail("cfg_ack rose before the core reset was placed");
    reset_at = $realtime;
    sampled = last_cfg_rise > ack_from;
    acknowledged = host_state != HOST_REQ;
    rst_core_n = 1'b0;
    on_core_reset();
    ack_barred = 1;
    ack_barred_write = write;
    ack_barred_from = reset_at;
    check_handshakes_low(1, 0);

    // The core side's acknowledge is cleared at the first clk_core edge of the reset.
    @(posedge clk_core);
    if (last_cfg_rise > reset_at) sampled = 1;
    repeat (4) @(posedge clk_core);
    #(0.4 * period_ns);
    rst_core_n = 1'b1;

    // The access is performed again after the sweep unless the host saw cfg_ack before the reset.
    wait (!model.in_reset && model.cycle >= SWEEP_CYCLES);
    ack_barred = 0;
    wait (host_done);
    expected = acknowledged ? ctrl_before : 32'h7;
    if (!write && host_rdata != expected)
      fail($sformatf("a read of CTRL across a core reset returned %h, not %h", host_rdata, expected));
    wait_idle();
    if (write) begin
      expected = acknowledged ? 32'h7 : 32'h1;
      cfg_read_reg(REG_CTRL, value);
      if (value != expected) fail($sformatf("CTRL reads %h after the sweep, not %h", value, expected));
    end
  endtask

  // Reads of CTRL and writes of 1 to it, each with a core reset between the core side's
  // acknowledge and cfg_ack, then a few with the reset while cfg_ack is high. The delay runs from
  // 0.2 to 18.3 ns, 0.2, 0.35 or 0.75 ns after a clk_core edge so that the reset meets no edge of
  // the bench's own, and more finely where a clk_cfg edge may or may not have sampled the
  // acknowledge. A write's acknowledge comes 1.5 to 2.5 ns before a clk_cfg edge, so the
  // three delays of the first cycle are never sampled. The crossing starts at a fixed distance
  // from the clk_cfg edge that registers the request, so the phase between the clocks is stepped
  // instead by starting each access up to seven clk_cfg cycles later, which moves the clk_core
  // edges by three eighths of their period each time.
  task automatic run_cfg_ack_reset();
    int sampled_count [2];
    int clear_count [2];
    int point;
    bit sampled;
    real delays [$];
    delays = '{0.2, 0.35, 0.75};
    for (int n = 1; n < 18; n++) begin
      delays.push_back(real'(n) * period_ns + 0.2);
      if (n < 9) delays.push_back(real'(n) * period_ns + 0.75);
    end
    power_on(6, 5);
    wait_idle();
    calibrate_access(0, 32'h0);
    calibrate_access(1, 32'h1);
    wait_idle();
    sampled_count = '{0, 0};
    clear_count = '{0, 0};
    point = 0;
    foreach (delays[i]) begin
      for (int write = 0; write < 2; write++) begin
        repeat (point % 8) @(posedge clk_cfg);
        ack_reset_point(write, 0, delays[i], sampled);
        if (sampled) sampled_count[write]++;
        else clear_count[write]++;
        point++;
      end
    end

    // resets while cfg_ack is high, before and after the host has seen it
    for (int i = 0; i < 8; i++) begin
      repeat (i % 8) @(posedge clk_cfg);
      ack_reset_point(i % 2, 1, i < 4 ? 2.2 : 7.2, sampled);
    end
    $display("INFO core resets after the core side's acknowledge: reads %0d sampled by clk_cfg and %0d not, writes %0d and %0d",
             sampled_count[0], clear_count[0], sampled_count[1], clear_count[1]);
    for (int w = 0; w < 2; w++) begin
      require(sampled_count[w] >= 3, "fewer than 3 resets after a clk_cfg edge had sampled the acknowledge");
      require(clear_count[w] >= 3, "fewer than 3 resets before any clk_cfg edge had sampled the acknowledge");
    end
  endtask

  // SIXTEEN REDIRECTS OVER A HELD EAST QUEUE
  // The receiver takes messages for four cycles after the redirect to P and then holds pred_ready
  // low while level 0 fills the queue. Sixteen redirects that each name the first block from P
  // bring the receiver's epoch back to that of the queued messages.
  // Runs after the back end, so it overrides pred_ready and rdr_valid.
  function automatic void wrap_drive(int x);
    rdr_t r;
    int k;
    r = '0;
    if (x == wrap_boot) begin
      r.target = wrap_pc;
      r.taken = 1'b1;
      r.kind = TYPE_JUMP;
      send_redirect(x, r);
    end
    pred_ready = (x > wrap_boot && x <= wrap_boot + 4) || (wrap_sent == 16 && x >= wrap_release);

    // Each redirect names the first block from P, which was delivered and stays live.
    if (x >= wrap_first && wrap_sent < 16 && (x - wrap_first) % 10 == 0) begin
      k = model.oldest_live_slot();
      if (k < 0 || model.ck[k].pc != wrap_pc) begin
        fail("the oldest live block is not the first block from P");
        return;
      end
      if (wrap_sent == 0) begin
        wrap_queued = model.east.size();
        if (ftq.size() == 0 || ftq[0].msg.block_pc != wrap_pc || ftq[0].msg.ckpt_id != model.ck[k].id)
          fail("the first block from P was not delivered");
      end
      r.target = wrap_pc + 46'h1000;
      r.ckpt_id = model.ck[k].id;
      r.taken = 1'b0;
      r.kind = TYPE_COND;
      r.slot = 3'd7;
      send_redirect(x, r);
      wrap_sent++;
      if (wrap_sent == 16) wrap_release = x + 200;
    end
  endfunction

  // With cold tables every block falls through, so the path from P and the path from the
  // redirects' target are runs of sequential windows.
  task automatic run_epoch_wrap();
    bit [45:0] expected;
    int early_before;
    int late_before;
    power_on(6, 5);
    early_before = discard_early;
    late_before = discard_late;
    wrap_pc = pc_at(64'h700, 0);
    wrap_boot = SWEEP_CYCLES + 4;
    wrap_first = wrap_boot + 24;
    wrap_sent = 0;
    wrap_on = 1;
    wait_cycle(wrap_first + 160);
    require(wrap_sent == 16, "the sixteen redirects were not sent");
    wait_cycle(wrap_release + 60);
    wrap_on = 0;
    $display("INFO epoch wrap: %0d messages queued at the first of 16 redirects, %0d accepted after the last, discarded early %0d late %0d",
             wrap_queued, ftq.size(), discard_early - early_before, discard_late - late_before);
    require(ftq.size() >= 4, "fewer than 4 blocks accepted after the last redirect");
    expected = wrap_pc + 46'h1000;
    foreach (ftq[i]) begin
      if (ftq[i].msg.block_pc != expected) begin
        $display("MISMATCH accepted block %0d after the last redirect: block_pc %h, expected %h", i, ftq[i].msg.block_pc,
                 expected);
        if (i == 0) fail($sformatf("the first block accepted after the last of 16 redirects starts at %h, not at the redirect's target %h",
                                   ftq[i].msg.block_pc, expected));
        else fail($sformatf("block %0d accepted after the last redirect starts at %h, not at its predecessor's next pc %h", i,
                            ftq[i].msg.block_pc, expected));
        break;
      end
      expected = ftq[i].msg.next_pc;
    end
  endtask

  // RETURN STACK AFTER A RESTORE BEFORE ITS BLOCK'S T+2
  // An interrupt on L3's block B, sent with B's update, restores B and leaves no checkpoint live.
  // Level 0 steps on the handler K in t into the slot after B's, which still holds the pointer that
  // f's block saved after B's call. An interrupt that matches no live checkpoint then restarts in
  // t+1 or t+2 (early_variant 1 or 2) with K's pc as its target.

  function automatic bit early_interrupt_due(ftq_entry_t e);
    if (!early_armed || e.msg.block_pc != prog.nest_block || prog.in_handler) return 0;
    if (uq.size() != 0 || upd_held || !model.upd_ready_out()) return 0;
    early_armed = 0;
    return 1;
  endfunction

  function automatic void early_second_drive(int x);
    int k;
    bit placed;
    early_second_at = -1;
    if (early_variant == 1) begin
      k = model.slot_ptr;
      placed = model.live_count() == 0 && model.has_current && model.cur_pc == prog.handler;
    end else begin
      k = model.oldest_live_slot();
      placed = model.live_count() == 1 && model.oldest_live_step() == x - 1;
    end
    placed = placed && !rdr_valid && k >= 0 && model.ck[k].ras_ptr != model.ras_ptr;
    if (!placed) begin
      early_misses++;
      return;
    end
    fire_bogus(x);
    early_placed[early_variant]++;
    early_returns = 4;
    if (early_variant == 1) early_step_check_at = x + 1;
  endfunction

  function automatic void early_step_check(int x);
    early_step_check_at = -1;
    if (model.live_count() != 1 || model.oldest_live_step() != x - 1) fail("the handler's block did not step in t");
  endfunction

  function automatic void check_early_return(ftq_entry_t e, outcome_t o, bit mispredicted);
    model_block_t b;
    bit level0_right;
    string by;
    early_returns--;
    if (!model.blocks.exists(e.seq)) begin
      fail("a delivered block has no record in the model");
      return;
    end
    b = model.blocks[e.seq];
    level0_right = b.level0.taken == o.taken && b.level0.next_pc == o.next_pc;
    by = "";
    if (b.overridden) by = " by an override";
    if (mispredicted || (b.overridden && level0_right)) begin
      fail($sformatf("return of block %h after a restore before its block's t+2 predicted to %h%s, the program returns to %h",
                     e.msg.block_pc, e.msg.next_pc, by, o.next_pc));
      return;
    end
    early_returns_ok++;
  endfunction

  task automatic run_ras_unwritten();
    bit [45:0] boot_pc;
    int bound;
    int unsaved_before;
    boot_pc = prog.build_nest();
    lat_min = 8;
    lat_max = 8;
    traffic_on = 1;
    schedule_boot(0, boot_pc);
    power_on(6, 5);
    wait_cycle(2000);
    early_placed = '{0, 0, 0};
    unsaved_before = model.restores_unsaved;
    bound = model.cycle + 20000;
    while (early_placed[1] + early_placed[2] < 6 && model.cycle < bound) begin
      early_variant = 1 + (early_placed[1] + early_placed[2]) % 2;
      early_armed = 1;
      while ((early_armed || early_second_at >= 0 || early_returns > 0) && model.cycle < bound)
        wait_cycle(model.cycle + 1);
      wait_cycles(200);
    end
    early_armed = 0;
    $display("INFO restores before the block's t+2: %0d restarting in t+1 and %0d in t+2, %0d not placed, returns checked %0d, model's count %0d",
             early_placed[1], early_placed[2], early_misses, early_returns_ok, model.restores_unsaved - unsaved_before);
    require(early_placed[1] >= 3 && early_placed[2] >= 3, "fewer than 3 restores before t+2 of each kind");
    require(model.restores_unsaved - unsaved_before == early_placed[1] + early_placed[2],
            "the model did not see each restore before t+2");
    require(early_returns_ok >= 24, "fewer than 4 returns checked after each restore");
  endtask

endmodule
