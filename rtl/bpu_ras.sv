// Return stack of 32 entries with a checkpointed pointer and top.
module bpu_ras
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ACTION OF A BLOCK IN T+2
  input  logic        act_valid,
  input  logic        act_push,
  input  logic        act_pop,
  input  logic [45:0] act_pc,
  input  logic [45:0] act_seq,
  input  logic [2:0]  act_slot,

  // RESTORE
  input  logic        restore,
  input  logic        restore_stack,    // the checkpoint's pointer and top were written
  input  logic [4:0]  restore_ptr,
  input  logic [45:0] restore_top,
  input  logic        restore_push,
  input  logic        restore_pop,
  input  logic [45:0] restore_pc,
  input  logic [2:0]  restore_slot,

  output logic [4:0]  ptr,
  output logic [45:0] top
);

  logic [45:0] stack [RAS_DEPTH];
  logic [4:0] ptr_q;

  // The saved top and the restored block's own push or pop are written in the cycle after the
  // restore. No block acts or reads the stack in that cycle, because the restore cancels every
  // block in the main pipeline.
  logic held_top_valid;
  logic [45:0] held_top;
  logic held_valid;
  logic held_push;
  logic held_pop;
  logic [42:0] held_pc;
  logic [2:0] held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_top_valid <= 1'b0;
    end else begin
      held_valid <= restore && (restore_push || restore_pop);
      held_top_valid <= restore && restore_stack;
    end
  end

  always_ff @(posedge clk) begin
    if (restore) begin
      held_push <= restore_push;
      held_pop <= restore_pop;
      held_top <= restore_top;
      held_pc <= restore_pc[45:3];
      held_slot <= restore_slot;
    end
  end

  // ACTION
  logic do_push;
  logic do_pop;
  logic [42:0] push_window;
  logic [42:0] push_next;
  logic [2:0] push_slot;
  logic [45:0] push_value;
  logic [4:0] ptr_up;
  logic [4:0] ptr_down;

  assign do_push = held_valid ? held_push : (act_valid && act_push);
  assign do_pop = held_valid ? held_pop : (act_valid && act_pop);
  assign push_window = held_valid ? held_pc : act_pc[45:3];
  assign push_next = held_valid ? held_pc + 43'd1 : act_seq[45:3];
  assign push_slot = held_valid ? held_slot : act_slot;
  assign push_value = (push_slot == 3'd7) ? {push_next, 3'd0} : {push_window, push_slot + 3'd1};
  assign ptr_up = ptr_q + 5'd1;
  assign ptr_down = ptr_q - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_q <= '0;
    end else if (restore && restore_stack) begin
      ptr_q <= restore_ptr;
    end else if (do_push) begin
      ptr_q <= ptr_up;
    end else if (do_pop) begin
      ptr_q <= ptr_down;
    end
  end

  // The held top goes to the restored pointer and a held push to the entry above it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RAS_DEPTH; i++) begin
        stack[i] <= '0;
      end
    end else begin
      for (int i = 0; i < RAS_DEPTH; i++) begin
        if (held_top_valid && (ptr_q == 5'(i))) begin
          stack[i] <= held_top;
        end else if (do_push && (ptr_up == 5'(i))) begin
          stack[i] <= push_value;
        end
      end
    end
  end

  assign ptr = ptr_q;
  assign top = stack[ptr_q];

endmodule
