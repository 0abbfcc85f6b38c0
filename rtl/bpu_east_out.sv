// East message queue with the output registers at its head.
module bpu_east_out
  import bpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_n,       // falls with the reset pin, for the handshake

  input  logic         l0_push,
  input  pred_t        l0_msg,
  input  logic         ovr_push,
  input  pred_t        ovr_msg,
  input  logic         flush,        // a redirect registered

  input  logic         pred_ready,
  output logic         pred_valid,
  output logic [127:0] pred_data,

  output logic         queue_busy,
  output logic         xfer_block,
  output logic         xfer_override
);

  pred_t entry [QUEUE_DEPTH];
  logic [3:0] count;
  logic head_valid;
  logic pop;
  logic push;
  pred_t incoming;
  logic [3:0] count_next;
  logic keep;

  assign pop = head_valid && pred_ready;
  assign push = l0_push || ovr_push;
  assign incoming = ovr_push ? ovr_msg : l0_msg;

  // A redirect drops every queued message but the one on offer, which valid and
  // ready do not let the unit withdraw, and the receiver discards that one. Nothing
  // is pushed in a restart cycle.
  assign keep = head_valid && !pred_ready;
  assign count_next = flush ? {3'd0, keep} : count + {3'd0, push} - {3'd0, pop};

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop) begin
        if (push && (count == 4'(i + 1))) begin
          entry[i] <= incoming;
        end else if (i < QUEUE_DEPTH - 1) begin
          entry[i] <= entry[i + 1];
        end
      end else if (push && (count == 4'(i))) begin
        entry[i] <= incoming;
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      head_valid <= 1'b0;
      queue_busy <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 4'd0;
      queue_busy <= count_next > 4'(QUEUE_STEP_LIMIT);
    end
  end

  assign pred_valid = head_valid && gate_n;
  assign pred_data = entry[0];
  assign xfer_block = pop && !entry[0].override;
  assign xfer_override = pop && entry[0].override;

endmodule
