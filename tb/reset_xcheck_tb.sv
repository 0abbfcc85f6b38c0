// Four-state check that both resets leave every handshake output and the first prediction known.
`timescale 1ns / 100fs

module reset_xcheck_tb;

  localparam real CORE_HIGH = 0.5333;      // 1066.7 ps period
  localparam real CORE_LOW = 0.5334;
  localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_OFFSET = 0.37;       // keeps the two clocks' edges apart
  localparam real ASSERT_TIME = 2.3;       // between edges of both clocks
  localparam int RESET_CYCLES = 4;

  localparam int READY_CYCLE = 256;
  localparam int FIRST_PREDICTION = 258;
  localparam int LAST_CORE_CYCLE = 400;
  localparam int READ_TIMEOUT = 60;        // clk_cfg cycles
  localparam int MAX_REPORTS = 20;

  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [45:0] TARGET = 46'h2a5_1234_5678;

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

  int errors = 0;
  int core_cycle = -100;                   // -100 until the pin is released
  int cfg_cycle = -100;
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  bit prediction_seen = 1'b0;
  bit read_done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%s", message);
    end
  endtask

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // CLOCKS
  initial begin
    $timeformat(-9, 3, " ns", 12);
    clk_core = 1'b0;
    forever begin
      #(CORE_LOW) clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_OFFSET);
    forever begin
      #(CFG_PERIOD / 2) clk_cfg = 1'b1;
      #(CFG_PERIOD / 2) clk_cfg = 1'b0;
    end
  end

  // RESETS
  // Both pins fall between clock edges and stay low for exactly the minimum length.
  initial begin
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(ASSERT_TIME);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    #0.001;
    if (upd_ready !== 1'b0 || pred_valid !== 1'b0) begin
      fail($sformatf("upd_ready=%b pred_valid=%b right after rst_core_n fell", upd_ready, pred_valid));
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack=%b right after rst_cfg_n fell", cfg_ack));
    end
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD - 0.001);
        rst_core_n = 1'b1;
        core_cycle = -2;
      end
      begin
        #(RESET_CYCLES * CFG_PERIOD - 0.001);
        rst_cfg_n = 1'b1;
        cfg_cycle = -2;
      end
    join
  end

  // Reset ends at the second rising edge after the pin rises, which starts cycle 0.
  always @(posedge clk_core) begin
    if (core_cycle > -100) begin
      core_cycle++;
    end
    if (core_cycle == 0) begin
      core_in_reset = 1'b0;
      $display("%t: clk_core cycle 0", $realtime);
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_cycle > -100) begin
      cfg_cycle++;
    end
    if (cfg_cycle == 0) begin
      cfg_in_reset = 1'b0;
      $display("%t: clk_cfg cycle 0", $realtime);
    end
  end

  // CORE SIDE
  // Outputs are sampled and inputs changed at the falling edge, so what is
  // set there is offered in the cycle that the next rising edge ends.
  initial begin
    upd_valid = 1'b0;
    upd_data = '0;
    rdr_valid = 1'b0;
    rdr_data = '0;
    pred_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  always @(negedge clk_core) begin
    if (core_in_reset && (upd_ready !== 1'b0 || pred_valid !== 1'b0)) begin
      fail($sformatf("upd_ready=%b pred_valid=%b during the core reset", upd_ready, pred_valid));
    end

    if (core_cycle >= 0) begin
      if ($isunknown(upd_ready) || $isunknown(pred_valid)) begin
        fail($sformatf("cycle %0d: upd_ready=%b pred_valid=%b", core_cycle, upd_ready, pred_valid));
      end
      if (upd_ready !== (core_cycle >= READY_CYCLE)) begin
        fail($sformatf("cycle %0d: upd_ready=%b, expected high from cycle %0d", core_cycle, upd_ready,
                       READY_CYCLE));
      end
      if (pred_valid === 1'b1 && $isunknown(pred_data)) begin
        fail($sformatf("cycle %0d: pred_data=%h while pred_valid is high", core_cycle, pred_data));
      end
      if (core_cycle < FIRST_PREDICTION && pred_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: pred_valid before cycle %0d", core_cycle, FIRST_PREDICTION));
      end
      if (core_cycle == FIRST_PREDICTION) begin
        prediction_seen = 1'b1;
        $display("%t: cycle %0d, pred_valid=%b pred_data=%h", $realtime, core_cycle, pred_valid, pred_data);
        if (pred_valid !== 1'b1) begin
          fail($sformatf("no prediction offered in cycle %0d", FIRST_PREDICTION));
        end else if (pred_data[45:0] !== TARGET || pred_data[102] !== 1'b0 || pred_data[109:106] !== 4'd1) begin
          fail($sformatf("first prediction has block pc %h, override %b, epoch %0d", pred_data[45:0],
                         pred_data[102], pred_data[109:106]));
        end
      end
    end

    // The redirect is offered in cycle 0, the first cycle after the reset.
    upd_valid <= 1'b0;
    upd_data <= {random_word(), random_word(), random_word(), random_word()};
    rdr_valid <= (core_cycle == 0);
    rdr_data <= (core_cycle == 0) ? {10'h0, TARGET} : {random_word(), random_word()};
    scan_in <= random_word();
  end

  // REGISTER PORT
  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  always @(negedge clk_cfg) begin
    if (cfg_in_reset && cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack=%b during the register port reset", cfg_ack));
    end
    if (cfg_cycle >= 0 && $isunknown(cfg_ack)) begin
      fail($sformatf("clk_cfg cycle %0d: cfg_ack=%b", cfg_cycle, cfg_ack));
    end
  end

  // A STATUS read is requested in the port's cycle 0 and waits for the reset sweep.
  initial begin
    wait (cfg_cycle == 0);
    @(negedge clk_cfg);
    cfg_write <= 1'b0;
    cfg_addr <= STATUS;
    cfg_wdata <= random_word();
    cfg_req <= 1'b1;
    while (cfg_ack !== 1'b1 && cfg_cycle < READ_TIMEOUT) begin
      @(negedge clk_cfg);
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("STATUS read not acknowledged by clk_cfg cycle %0d", READ_TIMEOUT));
    end else begin
      $display("%t: clk_cfg cycle %0d, STATUS=%h", $realtime, cfg_cycle, cfg_rdata);
      if ($isunknown(cfg_rdata)) begin
        fail($sformatf("STATUS read returned %h", cfg_rdata));
      end else if (cfg_rdata[8:5] !== 4'd1) begin
        fail($sformatf("STATUS read returned epoch %0d after one redirect", cfg_rdata[8:5]));
      end
    end
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0 && cfg_cycle < READ_TIMEOUT) begin
      @(negedge clk_cfg);
    end
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stayed high after the request fell");
    end
    read_done = 1'b1;
  end

  // END
  initial begin
    wait (core_cycle >= LAST_CORE_CYCLE && read_done);
    if (!prediction_seen) begin
      fail("the run ended before the first prediction");
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    fail("watchdog: the run did not finish");
    $display("RESET XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
