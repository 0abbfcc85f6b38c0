// Stand-in bench that does not compile.
module fake_tb;
  initial begin
    $display("BENCH PASS")
    $finish;
  end
endmodule
