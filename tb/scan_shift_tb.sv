// Shifts a random pattern through every scan chain of a stitched netlist and checks each output.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam real PERIOD = 10.0;           // both clocks in shift mode
  localparam real CFG_OFFSET = 3.7;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_REPORTS = 20;

  logic         clk_core;
  logic         rst_core_n;
  logic         upd_valid;
  logic [111:0] upd_data;
  logic         upd_ready;
  logic         rdr_valid;
  logic [55:0]  rdr_data;
  logic         pred_valid;
  logic [127:0] pred_data;
  logic         pred_ready;
  logic         clk_cfg;
  logic         rst_cfg_n;
  logic         cfg_req;
  logic         cfg_write;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  conwy_bpu dut (.*);

  int length [CHAINS];                     // flops between scan_in and scan_out
  bit invert [CHAINS];                     // odd number of inversions on the chain
  bit on_cfg [CHAINS];                     // clocked by clk_cfg
  int cycles [2];
  int shifted [2];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int errors = 0;
  int reports = 0;

  initial begin
    int max_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $error("no length given for chain %0d", chain);
        errors++;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      value = 0;
      void'($value$plusargs($sformatf("cfg%0d=%%d", chain), value));
      on_cfg[chain] = value != 0;
    end
    for (int domain = 0; domain < 2; domain++) begin
      max_length = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_cfg[chain] == domain && length[chain] > max_length) begin
          max_length = length[chain];
        end
      end
      cycles[domain] = max_length + EXTRA_CYCLES;
      shifted[domain] = 0;
    end
  end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_OFFSET);
    forever #(PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // SHIFT MODE
  // The reset pins are held asserted, and scan_mode must keep both domains out of reset.
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_in = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    rdr_valid = 1'b0;
    rdr_data = '0;
    pred_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  always @(negedge clk_core) begin
    upd_valid <= $urandom();
    upd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    rdr_valid <= $urandom();
    rdr_data <= {$urandom(), $urandom()};
    pred_ready <= $urandom();
  end

  always @(negedge clk_cfg) begin
    cfg_req <= $urandom();
    cfg_write <= $urandom();
    cfg_addr <= $urandom();
    cfg_wdata <= $urandom();
  end

  // At the falling edge of cycle n, scan_out holds the bit sent in cycle n - length.
  task automatic shift(input bit domain);
    if (shifted[domain] > cycles[domain]) begin
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_cfg[chain] != domain || length[chain] <= 0) begin
        continue;
      end
      if (shifted[domain] >= length[chain]) begin
        logic expected;
        expected = sent[chain][shifted[domain] - length[chain]] ^ invert[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
        if (scan_out[chain] !== expected && reports < MAX_REPORTS) begin
          reports++;
          $display("chain %0d cycle %0d: scan_out=%b, expected %b", chain, shifted[domain], scan_out[chain],
                   expected);
        end
      end
      if (shifted[domain] < cycles[domain]) begin
        bit value;
        value = $urandom();
        sent[chain].push_back(value);
        scan_in[chain] <= value;
      end
    end
    shifted[domain]++;
  endtask

  always @(negedge clk_core) begin
    shift(1'b0);
  end

  always @(negedge clk_cfg) begin
    shift(1'b1);
  end

  // END
  initial begin
    #1;
    wait (shifted[0] > cycles[0] && shifted[1] > cycles[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d LENGTH %0d INVERT %0d CLOCK %s CHECKED %0d MISMATCHES %0d UNKNOWN %0d", chain,
               length[chain], invert[chain], on_cfg[chain] ? "clk_cfg" : "clk_core", checked[chain],
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < EXTRA_CYCLES) begin
        $error("chain %0d failed", chain);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
