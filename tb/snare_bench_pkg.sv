// ============================================================================
// snare_bench_pkg.sv
// Error counting and shared testbench settings
// ============================================================================

`timescale 1ns / 1ps

package snare_bench_pkg;

  // ==========================================================================
  // Error log
  // ==========================================================================

  typedef bit [7:0] byte_queue_t [$];

  int error_count    = 0;
  int printed_errors = 0;

  function automatic void fail(string text);
    error_count++;
    if (printed_errors < 40) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
      printed_errors++;
    end
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void check_line(string name, int errors_before, string detail);
    if (error_count == errors_before)
      $display("CHECK %s PASS %s", padded(name, 32), detail);
    else
      $display("CHECK %s FAIL %s (%0d errors)", padded(name, 32), detail, error_count - errors_before);
  endfunction

  // ==========================================================================
  // Random values
  // ==========================================================================

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

endpackage
