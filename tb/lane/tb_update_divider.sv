// Update divider testbench

module tb_update_divider;

  localparam int LATENCY     = 12;
  localparam int RESET_EVERY = 3000;
  localparam int RESET_HOLD  = 3;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst = 1'b1;
  logic               start = 1'b0;
  logic [9:0]         n = '0;
  logic signed [33:0] sum = '0;
  logic [55:0]        square_sum = '0;
  logic               done;
  logic [31:0]        mean;
  logic [30:0]        m2;

  update_divider dut (.*);

  typedef struct {
    int          gap;
    int          line;
    string       kind;
    logic [9:0]  n;
    logic [33:0] sum;
    logic [55:0] square;
    logic [31:0] mean;
    logic [30:0] m2;
    int          due;
  } case_t;

  case_t waiting[$], pending[$];
  int    passed = 0, failed = 0, mismatched = 0, started = 0, restarted = 0, resets = 0;
  int    kind_failed[string];

  function automatic void miss(string what);
    failed++;
    if (failed <= 20) $display("FAIL %s", what);
  endfunction

  // Compare what the divider gives in this cycle
  function automatic void check(int cycle);
    case_t expected;
    if (pending.size() != 0 && pending[0].due < cycle) begin
      expected = pending.pop_front();
      miss($sformatf("line %0d (%s): no done in cycle %0d", expected.line, expected.kind,
                     expected.due));
    end
    if (!done) return;
    if (pending.size() == 0 || pending[0].due != cycle) begin
      miss($sformatf("done in cycle %0d without a start 12 cycles before", cycle));
      return;
    end
    expected = pending.pop_front();
    if (mean === expected.mean && m2 === expected.m2) passed++;
    else begin
      mismatched++;
      kind_failed[expected.kind]++;
      miss($sformatf("line %0d (%s): mean %h m2 %h, expected %h %h", expected.line,
                     expected.kind, mean, m2, expected.mean, expected.m2));
    end
  endfunction

  initial begin
    string path;
    int    file, fields, line = 0, cycle = 0, last_start = -100, hold = 0;
    bit    more = 1'b1;
    case_t next;

    if (!$value$plusargs("cases=%s", path)) $fatal(1, "tb_update_divider: no +cases= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb_update_divider: cannot open %s", path);

    // Drive on the falling edge, sample what the rising edge registered
    while (more || waiting.size() != 0 || pending.size() != 0) begin
      @(negedge clk);
      cycle++;
      if (cycle == 4) rst = 1'b0;
      check(cycle);

      // Read the next case
      if (waiting.size() == 0 && more) begin
        fields = $fscanf(file, "%d %h %h %h %h %h %s\n", next.gap, next.n, next.sum,
                         next.square, next.mean, next.m2, next.kind);
        if (fields == 7) begin
          line++;
          next.line = line;
          waiting.push_back(next);
        end else if ($feof(file)) more = 1'b0;
        else $fatal(1, "tb_update_divider: line %0d of %s does not parse", line + 1, path);
      end

      // Reset in mid-traffic now and then. The divisions in flight are lost
      // and start again, the first of them in the first cycle after the reset.
      start = 1'b0;
      if (hold > 0) begin
        hold--;
        rst = hold != 0;
      end else if (started >= (resets + 1) * RESET_EVERY && pending.size() >= 2) begin
        $display("tb_update_divider: reset %0d in cycle %0d, %0d divisions in flight", resets + 1,
                 cycle, pending.size());
        resets++;
        hold = RESET_HOLD;
        rst  = 1'b1;
        while (pending.size() != 0) begin
          waiting.push_front(pending.pop_back());
          started--;
          restarted++;
        end
        last_start = -100;
      end

      if (waiting.size() != 0 && !rst && cycle - last_start >= waiting[0].gap) begin
        next       = waiting.pop_front();
        next.due   = cycle + LATENCY;
        start      = 1'b1;
        n          = next.n;
        sum        = next.sum;
        square_sum = next.square;
        pending.push_back(next);
        last_start = cycle;
        started++;
        if (started % 2000 == 0)
          $display("tb_update_divider: %0d cases started, %0d passed, %0d failed", started, passed,
                   failed);
      end else begin
        n          = 'x;
        sum        = 'x;
        square_sum = 'x;
      end

      if (cycle > 100 * (line + 10)) $fatal(1, "tb_update_divider: timed out at line %0d", line);
    end

    // Watch for a stray done after the last result
    repeat (2 * LATENCY) begin
      @(negedge clk);
      cycle++;
      check(cycle);
    end
    $fclose(file);

    foreach (kind_failed[k]) $display("tb_update_divider: %0d failed of kind %s", kind_failed[k], k);
    if (line == 0) miss("no case read");
    if (passed + mismatched != line)
      miss($sformatf("%0d of %0d cases checked", passed + mismatched, line));
    $display("tb_update_divider: %0d resets in mid-traffic, %0d divisions started again", resets,
             restarted);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_update_divider: failures");
    $finish;
  end

endmodule
