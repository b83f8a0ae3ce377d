// ============================================================================
// rxdll_bank_tb.sv : standalone bench of the bank unit test
// ============================================================================

module rxdll_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  string test_name = "random";
  int    seed = 1;
  int    run_cycles = 30000;
  logic  start = 1'b0;
  logic  done;
  logic  failed;

  rxdll_bank_unit unit (
    .start      (start),
    .test_name  (test_name),
    .seed       (seed),
    .run_cycles (run_cycles),
    .done       (done),
    .failed     (failed)
  );

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    start = 1'b1;
    wait (done);
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
