// Two-way target buffer over two single-port macros, with a two-entry write buffer.
module bpu_btb
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // LOOKUP, CYCLE T
  input  logic        step,
  input  logic [45:0] pc,
  input  logic [45:0] look_pc,

  // RESULT, CYCLE T+2
  output logic        hit,
  output logic        way,
  output btb_entry_t  entry,
  output logic        lost,

  // SWEEP
  input  logic        sweep_wr,
  input  logic [7:0]  sweep_set,

  // TRAINING, CYCLE U+2
  input  logic        train_wr,
  input  logic [45:0] train_pc,
  input  logic        train_hit,
  input  logic        train_way,
  input  btb_entry_t  train_entry
);

  // WRITE BUFFER
  logic [1:0] buffered;
  logic way0_q;
  logic way1_q;
  logic [7:0] set0_q;
  logic [7:0] set1_q;
  logic [62:0] entry0_q;
  logic [62:0] entry1_q;
  logic replace_way;
  logic new_way;
  logic drain;
  logic lookup;
  logic lookup_lost;

  // A write waits for a cycle with no lookup, unless both entries are full.
  assign drain = (buffered != 2'd0) && (!step || (buffered == 2'd2));
  assign lookup = step && (buffered != 2'd2);
  assign lookup_lost = step && (buffered == 2'd2);
  assign new_way = train_hit ? train_way : replace_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= 2'd0;
      replace_way <= 1'b0;
    end else begin
      buffered <= buffered + {1'b0, train_wr} - {1'b0, drain};
      if (train_wr && !train_hit) begin
        replace_way <= !replace_way;
      end
    end
  end

  logic load0;
  logic load1;
  logic gclk0;
  logic gclk1;

  assign load0 = drain || (train_wr && (buffered == 2'd0));
  assign load1 = train_wr && (buffered != 2'd0);

  bpu_clock_gate u_gate0 (
    .clk      (clk),
    .enable   (load0),
    .scan_mode(scan_mode),
    .gclk     (gclk0)
  );

  bpu_clock_gate u_gate1 (
    .clk      (clk),
    .enable   (load1),
    .scan_mode(scan_mode),
    .gclk     (gclk1)
  );

  // A new write goes behind the oldest one that stays.
  always_ff @(posedge gclk0) begin
    if (train_wr && (buffered == 2'd0 || (buffered == 2'd1 && drain))) begin
      way0_q <= new_way;
      set0_q <= window_fold(train_pc);
      entry0_q <= train_entry[62:0];
    end else begin
      way0_q <= way1_q;
      set0_q <= set1_q;
      entry0_q <= entry1_q;
    end
  end

  always_ff @(posedge gclk1) begin
    way1_q <= new_way;
    set1_q <= window_fold(train_pc);
    entry1_q <= train_entry[62:0];
  end

  // MACROS
  logic [63:0] rdata [2];
  logic looked_q;
  logic lost_q;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic write_here;
    assign write_here = sweep_wr || (drain && (way0_q == 1'(w)));

    bpu_sram_1p u_ram (
      .clk  (clk),
      .ce   (write_here || lookup),
      .we   (write_here),
      .addr (sweep_wr ? sweep_set : (drain ? set0_q : window_fold(pc))),
      .wdata(sweep_wr ? 64'd0 : {1'b1, entry0_q}),
      .rdata(rdata[w])
    );
  end

  // COMPARE, CYCLE T+1
  btb_entry_t way0;
  btb_entry_t way1;
  logic hit0;
  logic hit1;

  always_ff @(posedge clk) begin
    looked_q <= lookup;
    lost_q <= lookup_lost;
  end

  assign way0 = btb_entry_t'(rdata[0]);
  assign way1 = btb_entry_t'(rdata[1]);
  assign hit0 = looked_q && way0.valid && (way0.tag == {look_pc[17:11], look_pc[2:0]});
  assign hit1 = looked_q && way1.valid && (way1.tag == {look_pc[17:11], look_pc[2:0]});

  always_ff @(posedge clk) begin
    hit <= hit0 || hit1;
    way <= !hit0;
    entry <= hit0 ? way0 : way1;
    lost <= lost_q;
  end

endmodule
