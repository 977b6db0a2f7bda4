// Testbench check counters

package tb_report;

  int passed = 0;
  int failed = 0;
  int verbose = 0;

  // Output delay of the pads of the SRAM data lines in the netlist run
  realtime sram_dq_delay = 0.0;

  function automatic void pass(string what);
    passed++;
    if (verbose > 0) $display("[%0t] pass: %s", $time, what);
  endfunction

  function automatic void fail(string what);
    failed++;
    $display("[%0t] FAIL: %s", $time, what);
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) pass(what);
    else fail(what);
  endfunction

  function automatic void note(string what);
    $display("[%0t] %s", $time, what);
  endfunction

endpackage
