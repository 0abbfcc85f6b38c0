// West port registers, held redirect and epoch.
module bpu_west_in
  import bpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // PORTS
  input  logic         upd_valid,
  input  logic [111:0] upd_data,
  input  logic         rdr_valid,
  input  logic [55:0]  rdr_data,

  // REGISTERED UPDATE
  output logic         upd_valid_q,
  output upd_t         upd_q,

  // REDIRECT TO THE RESTART LOGIC
  input  logic         boot_sweep,
  output logic         rdr_go,
  output rdr_t         rdr_cur,
  output logic         rdr_received,
  output logic [3:0]   epoch
);

  logic rdr_valid_q;
  rdr_t rdr_q;
  logic held_valid;
  rdr_t held;
  logic [3:0] epoch_count;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q <= 1'b0;
      rdr_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      rdr_valid_q <= rdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_q <= upd_t'(upd_data);
    rdr_q <= rdr_t'(rdr_data);
  end

  // HELD REDIRECT
  // A redirect registered during the reset sweep waits for its end, and the last one wins.
  assign rdr_go = !boot_sweep && (rdr_valid_q || held_valid);
  assign rdr_cur = rdr_valid_q ? rdr_q : held;
  assign rdr_received = rdr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (boot_sweep && rdr_valid_q) begin
      held_valid <= 1'b1;
    end else if (!boot_sweep) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (boot_sweep && rdr_valid_q) begin
      held <= rdr_q;
    end
  end

  // EPOCH
  // The count advances at the edge that registers a redirect, so the registered flag is added.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= 4'd0;
    end else begin
      epoch_count <= epoch_count + {3'd0, rdr_valid_q};
    end
  end

  assign epoch = epoch_count + {3'd0, rdr_valid_q};

endmodule
