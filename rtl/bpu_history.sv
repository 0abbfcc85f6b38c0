// Circular global history with the bits that leave each table's window.
module bpu_history
  import bpu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // INSERTION
  input  logic       step,
  input  logic       hist_bit,

  // RESTORE
  input  logic       restore,
  input  logic       restore_insert,
  input  logic       restore_bit,
  input  logic [9:0] restore_ptr,

  output logic [9:0] ptr,
  output logic [6:1] leave
);

  logic [HIST_LEN-1:0] buffer;
  logic [9:0] ptr_q;

  // LEAVING BITS
  // Each window is read through a fixed rotation of the buffer, so the mux select is the
  // registered pointer itself and no adder sits in front of it. The view is widened to a power
  // of two so that no pointer value reads past its end.
  for (genvar t = 1; t <= TAGE_TABLES; t++) begin : g_leave
    logic [1023:0] view;
    for (genvar j = 0; j < 1024; j++) begin : g_bit
      assign view[j] = buffer[(j % HIST_LEN + HIST_LEN - 1 + hist_len(t)) % HIST_LEN];
    end
    assign leave[t] = view[ptr_q];
  end

  // WRITE
  // A restore's own bit is written in the next cycle, at the restored pointer. No read in that
  // cycle touches the position, and a step then writes the one below it.
  logic held_valid;
  logic held_bit;
  logic [9:0] ptr_down;
  logic [9:0] restored_down;
  logic [HIST_LEN-1:0] at_ptr;

  assign ptr_down = (ptr_q == 10'd0) ? 10'(HIST_LEN - 1) : ptr_q - 10'd1;
  assign restored_down = (restore_ptr == 10'd0) ? 10'(HIST_LEN - 1) : restore_ptr - 10'd1;

  for (genvar j = 0; j < HIST_LEN; j++) begin : g_at
    assign at_ptr[j] = ptr_q == 10'(j);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      for (int j = 0; j < HIST_LEN; j++) begin
        if (held_valid && at_ptr[j]) begin
          buffer[j] <= held_bit;
        end else if (step && at_ptr[(j + 1) % HIST_LEN]) begin
          buffer[j] <= hist_bit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= restore && restore_insert;
    end
  end

  always_ff @(posedge clk) begin
    held_bit <= restore_bit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_q <= '0;
    end else if (restore) begin
      ptr_q <= restore_insert ? restored_down : restore_ptr;
    end else if (step) begin
      ptr_q <= ptr_down;
    end
  end

  assign ptr = ptr_q;

endmodule
