// Error count and reporting shared by the testbench modules
package lz4_bench_pkg;

  int errors = 0;
  int error_limit = 1;
  int step = 0;

  // The simulator stops at its error limit on $error, so the verdict is printed
  // first when this error is the one that will stop the run.
  function automatic void fail(string message);
    errors++;
    $display("%t step %0d: %s", $realtime, step, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
  endfunction

endpackage
