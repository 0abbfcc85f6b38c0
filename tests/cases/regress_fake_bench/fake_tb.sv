// Stand-in bench whose runs fail in known ways at known seeds.
module fake_tb;
  string test_name = "steady";
  int seed = 1;
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("INFO test %s seed %0d clk %0.4f ns", test_name, seed, period_ns);
    #(100 * period_ns);

    case (test_name)
      "steady":
        if (seed == 3) begin
          $display("MISMATCH cycle 100 field target expected 40 got 44");
          $display("BENCH FAIL target (test %s, time %0t)", test_name, $realtime);
          $finish;
        end
      "stall":
        if (seed == 2) forever #(period_ns);
      // A run goes on past $finish in Verilator, up to its next delay
      "cut":
        if (seed == 4) begin
          $finish;
          #(period_ns);
        end
      "assertion":
        assert (seed != 1) else $error("seed %0d", seed);
      // Stands for a race, whose order differs between the simulators
      "split":
`ifdef VERILATOR
        $display("INFO order host first");
`else
        $display("INFO order core first");
`endif
      default: ;
    endcase

    $display("FIGURE cycles %0d", 100 + seed);
    $display("BENCH PASS");
    $finish;
  end
endmodule
