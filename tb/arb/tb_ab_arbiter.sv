// A/B arbiter testbench

`timescale 1ns/1ps

module tb_ab_arbiter;
  import lsws_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  // Record buffer models
  typedef struct {
    int      cycle;
    record_t record;
  } arrival_t;

  record_t  queue_a[$], queue_b[$];
  arrival_t plan_a[$],  plan_b[$];

  logic        a_head_valid = 1'b0, b_head_valid = 1'b0;
  record_t     a_head = '0, b_head = '0;
  logic        a_next_valid = 1'b0, b_next_valid = 1'b0;
  logic [63:0] a_next_seq = '0, b_next_seq = '0;
  logic        a_pop, b_pop;
  logic        a_clock_active = 1'b1, b_clock_active = 1'b1;
  logic        a_link_up = 1'b1, b_link_up = 1'b1;
  logic        a_in_reset = 1'b0, b_in_reset = 1'b0;
  logic [1:0]  force_down = '0;
  logic [23:0] gap_time = 24'd1000;

  logic        out_valid, out_gap;
  record_t     out_record;
  logic        out_ready = 1'b1;
  logic [1:0]  live;
  logic        count_delivered, count_duplicate, count_gap, count_stray, count_resync;
  logic        count_port;
  logic [31:0] skipped;

  ab_arbiter dut (.*);

  // Scoreboard
  int          cycle = 0;
  int          ready_percent = 100;
  longint      delivered_seq[$];
  bit          delivered_gap[$];
  int          delivered_cycle[$];
  int          delivered_port[$];
  int          delivered_total, duplicates, gaps, skipped_total, strays, resyncs;
  int          passed = 0, failed = 0;

  task automatic clear_counts();
    delivered_seq.delete();
    delivered_gap.delete();
    delivered_cycle.delete();
    delivered_port.delete();
    delivered_total = 0;
    duplicates      = 0;
    gaps            = 0;
    skipped_total   = 0;
    strays          = 0;
    resyncs         = 0;
  endtask

  // Check the record buffer rules on every pop
  always @(posedge clk) begin
    if (a_pop && !a_head_valid) begin
      $display("FAIL: pop of empty port A at cycle %0d", cycle);
      failed++;
    end
    if (b_pop && !b_head_valid) begin
      $display("FAIL: pop of empty port B at cycle %0d", cycle);
      failed++;
    end
    if ((a_pop && a_in_reset) || (b_pop && b_in_reset)) begin
      $display("FAIL: pop of a port in reset at cycle %0d", cycle);
      failed++;
    end
  end

  // Advance the buffers and collect the output. The output stalls follow
  // a fixed pattern from pattern_start while ready_pattern is set.
  bit hide_a, hide_b;
  int hide_mode     = 0;      // 0 at random, 1 never, 2 after every pop
  bit ready_pattern = 1'b0;
  int pattern_start = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (a_pop && queue_a.size() > 0) void'(queue_a.pop_front());
    if (b_pop && queue_b.size() > 0) void'(queue_b.pop_front());
    if (a_in_reset) queue_a.delete();
    if (b_in_reset) queue_b.delete();

    while (plan_a.size() > 0 && plan_a[0].cycle <= cycle) begin
      if (!a_in_reset) queue_a.push_back(plan_a[0].record);
      void'(plan_a.pop_front());
    end
    while (plan_b.size() > 0 && plan_b[0].cycle <= cycle) begin
      if (!b_in_reset) queue_b.push_back(plan_b[0].record);
      void'(plan_b.pop_front());
    end

    // Hide the new head for one more cycle now and then, which is slower than
    // the buffer interface allows, to exercise the arbiter's freshness check
    hide_a = a_pop && hide_mode != 1 && ($urandom_range(1) || hide_mode == 2);
    hide_b = b_pop && hide_mode != 1 && ($urandom_range(1) || hide_mode == 2);
    a_head_valid <= queue_a.size() > 0 && !hide_a;
    a_head       <= queue_a.size() > 0 && !hide_a ? queue_a[0] : '0;
    a_next_valid <= queue_a.size() > 1 && !hide_a;
    a_next_seq   <= queue_a.size() > 1 && !hide_a ? queue_a[1].seq : '0;
    b_head_valid <= queue_b.size() > 0 && !hide_b;
    b_head       <= queue_b.size() > 0 && !hide_b ? queue_b[0] : '0;
    b_next_valid <= queue_b.size() > 1 && !hide_b;
    b_next_seq   <= queue_b.size() > 1 && !hide_b ? queue_b[1].seq : '0;

    if (ready_pattern)
      out_ready <= (cycle + 1 - pattern_start) % 7 != 3;
    else
      out_ready <= $urandom_range(99) < ready_percent;

    if (out_valid && out_ready) begin
      delivered_seq.push_back(out_record.seq);
      delivered_gap.push_back(out_gap);
      delivered_cycle.push_back(cycle);
      delivered_port.push_back(int'(out_record.volume) - 1);
    end
    delivered_total += count_delivered;
    duplicates      += count_duplicate;
    gaps            += count_gap;
    skipped_total   += count_gap ? int'(skipped) : 0;
    strays          += count_stray;
    resyncs         += count_resync;
  end

  // Build records and arrivals
  function automatic record_t make_record(longint seq);
    record_t r = '0;
    r.id         = 32'(seq * 7 + 3);
    r.seq        = 64'(seq);
    r.ts         = 64'(seq * 100);
    r.price      = 24'(seq);
    r.frame_last = (seq % 44) == 43;
    return r;
  endfunction

  task automatic send(int port, longint first, longint last, int start, int spacing = 14);
    for (longint s = first; s <= last; s++) begin
      arrival_t item;
      item.cycle  = start + int'(s - first) * spacing;
      item.record = make_record(s);
      item.record.volume = VOLUME_W'(port + 1);
      if (port == 0) plan_a.push_back(item);
      else           plan_b.push_back(item);
    end
  endtask

  task automatic send_one(int port, longint seq, int at);
    arrival_t item;
    item.cycle  = at;
    item.record = make_record(seq);
    item.record.volume = VOLUME_W'(port + 1);
    if (port == 0) plan_a.push_back(item);
    else           plan_b.push_back(item);
  endtask

  task automatic sort_plans();
    plan_a.sort(x) with (x.cycle);
    plan_b.sort(x) with (x.cycle);
  endtask

  // Reset the core side and empty the buffers
  task automatic core_reset();
    rst = 1'b1;
    plan_a.delete();
    plan_b.delete();
    queue_a.delete();
    queue_b.delete();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    clear_counts();
  endtask

  task automatic run_until_idle(int limit = 200000);
    int quiet = 0;
    for (int i = 0; i < limit && quiet < 3000; i++) begin
      @(posedge clk);
      if (plan_a.size() == 0 && plan_b.size() == 0 && !out_valid) quiet++;
      else quiet = 0;
    end
  endtask

  // Compare the delivered stream with the expectation
  task automatic expect_stream(string name, longint expected[$], longint gap_at[$],
                               int exp_duplicates = -1, int exp_gaps = -1,
                               int exp_skipped = -1, int exp_strays = -1,
                               int exp_resyncs = -1);
    bit ok = 1;
    if (delivered_seq.size() != expected.size()) begin
      $display("  %s: %0d records delivered, %0d expected", name, delivered_seq.size(), expected.size());
      ok = 0;
    end
    for (int i = 0; i < delivered_seq.size() && i < expected.size(); i++) begin
      bit want_gap = 0;
      foreach (gap_at[g]) if (gap_at[g] == expected[i]) want_gap = 1;
      if (delivered_seq[i] != expected[i] || delivered_gap[i] != want_gap) begin
        $display("  %s: record %0d is seq %0d gap %0d, expected seq %0d gap %0d",
                 name, i, delivered_seq[i], delivered_gap[i], expected[i], want_gap);
        ok = 0;
        break;
      end
    end
    if (delivered_total != delivered_seq.size()) begin
      $display("  %s: delivered counter %0d, stream %0d", name, delivered_total, delivered_seq.size());
      ok = 0;
    end
    if (exp_duplicates >= 0 && duplicates != exp_duplicates) begin
      $display("  %s: %0d duplicates, expected %0d", name, duplicates, exp_duplicates);
      ok = 0;
    end
    if (exp_gaps >= 0 && gaps != exp_gaps) begin
      $display("  %s: %0d gaps, expected %0d", name, gaps, exp_gaps);
      ok = 0;
    end
    if (exp_skipped >= 0 && skipped_total != exp_skipped) begin
      $display("  %s: %0d skipped, expected %0d", name, skipped_total, exp_skipped);
      ok = 0;
    end
    if (exp_strays >= 0 && strays != exp_strays) begin
      $display("  %s: %0d strays, expected %0d", name, strays, exp_strays);
      ok = 0;
    end
    if (exp_resyncs >= 0 && resyncs != exp_resyncs) begin
      $display("  %s: %0d resyncs, expected %0d", name, resyncs, exp_resyncs);
      ok = 0;
    end
    if (ok) begin
      $display("PASS: %s (%0d records, %0d duplicates, %0d gaps, %0d strays, %0d resyncs)",
               name, delivered_seq.size(), duplicates, gaps, strays, resyncs);
      passed++;
    end else begin
      $display("FAIL: %s", name);
      failed++;
    end
  endtask

  function automatic void range_into(ref longint list[$], input longint first, input longint last);
    for (longint s = first; s <= last; s++) list.push_back(s);
  endfunction

  // Send feed frames of 44 records as a record buffer publishes them, about
  // 2.5 records per core cycle once the frame has passed its FCS, one frame
  // every 590 core cycles
  task automatic send_frames(int port, int first_frame, int frames, int start);
    for (int f = first_frame; f < first_frame + frames; f++)
      for (int k = 0; k < MAX_RECORDS; k++)
        send_one(port, longint'(1 + MAX_RECORDS * f + k), start + 590 * f + (2 * k) / 5);
  endtask

  // Run six frames on the leading port, with the other port's copies of
  // frames 1 to 5 delayed by lag cycles, or without them for a negative lag. The buffer models show
  // every head as early as the interface allows, so the runs are exact.
  // The plans are built in order, and a sort could swap records that
  // arrive in the same cycle.
  int run_cycles[$], run_ports[$];

  task automatic timing_run(int leader, int lag, bit pattern);
    int start;
    core_reset();
    hide_mode     = 1;
    ready_pattern = pattern;
    start         = cycle + 10;
    pattern_start = start;
    send_frames(leader, 0, 6, start);
    if (lag >= 0) send_frames(1 - leader, 1, 5, start + lag);
    run_until_idle();
    run_cycles.delete();
    foreach (delivered_cycle[i]) run_cycles.push_back(delivered_cycle[i] - start);
    run_ports = delivered_port;
    hide_mode     = 0;
    ready_pattern = 1'b0;
  endtask

  // Compare every delivery cycle with the run of the leading port alone
  // (review row W21)
  task automatic check_timing(int leader, bit pattern, int first_lag, int last_lag);
    int    alone[$];
    int    moved_runs = 0, wrong_runs = 0;
    string first_moved = "", first_wrong = "";
    timing_run(leader, -1, pattern);
    alone = run_cycles;
    if (delivered_seq.size() != 6 * MAX_RECORDS || duplicates != 0) begin
      $display("FAIL: port %s alone delivered %0d records with %0d duplicates",
               leader ? "B" : "A", delivered_seq.size(), duplicates);
      failed++;
      return;
    end
    for (int lag = first_lag; lag <= last_lag; lag++) begin
      bit wrong = 0;
      timing_run(leader, lag, pattern);
      if (delivered_seq.size() != alone.size() || duplicates != 5 * MAX_RECORDS || strays != 0)
        wrong = 1;
      foreach (delivered_seq[i])
        if (delivered_seq[i] != longint'(i + 1) || run_ports[i] != leader) wrong = 1;
      if (wrong) begin
        if (wrong_runs == 0)
          first_wrong = $sformatf("lag %0d: %0d records, %0d duplicates, %0d strays",
                                  lag, delivered_seq.size(), duplicates, strays);
        wrong_runs++;
        continue;
      end
      foreach (alone[i])
        if (run_cycles[i] != alone[i]) begin
          if (moved_runs == 0)
            first_moved = $sformatf("lag %0d: record %0d delivered in cycle %0d, alone in %0d",
                                    lag, i + 1, run_cycles[i], alone[i]);
          moved_runs++;
          break;
        end
    end
    if (wrong_runs == 0 && moved_runs == 0) begin
      $display("PASS: delivery cycles independent of the copy on %s, lags %0d to %0d, %s output",
               leader ? "A" : "B", first_lag, last_lag, pattern ? "stalled" : "free");
      passed++;
    end else begin
      if (wrong_runs != 0)
        $display("  %0d runs with a wrong stream, first at %s", wrong_runs, first_wrong);
      if (moved_runs != 0)
        $display("  %0d runs with a moved delivery, first at %s", moved_runs, first_moved);
      $display("FAIL: delivery cycles depend on the copy on %s, %s output",
               leader ? "A" : "B", pattern ? "stalled" : "free");
      failed++;
    end
  endtask

  // Directed cases
  initial begin
    longint expected[$];
    longint gap_at[$];
    int     start;

    $display("tb_ab_arbiter: start");
    repeat (4) @(posedge clk);

    // Duplicates: B lags A by 40 records
    core_reset();
    start = cycle + 10;
    send(0, 1000, 1199, start);
    send(1, 1000, 1199, start + 40 * 14);
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1000, 1199);
    expect_stream("duplicates from the lagging copy", expected, gap_at, 200, 0, 0, 0, 0);

    // Gap lost on both copies
    core_reset();
    start = cycle + 10;
    send(0, 1, 49, start);
    send(0, 53, 120, start + 52 * 14);
    send(1, 1, 49, start + 5);
    send(1, 53, 120, start + 5 + 52 * 14);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 49);
    range_into(expected, 53, 120);
    gap_at.push_back(53);
    expect_stream("gap on both copies", expected, gap_at, 117, 1, 3, 0, 0);

    // Gap on A only, B brings the record within the gap time
    core_reset();
    start = cycle + 10;
    send(0, 1, 49, start);
    send(0, 51, 120, start + 50 * 14);
    send(1, 1, 120, start + 300);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 120);
    expect_stream("gap on one copy filled by the other", expected, gap_at, 119, 0, 0, 0, 0);

    // Gap on A only while B stays live but empty
    core_reset();
    gap_time = 24'd500;
    start = cycle + 10;
    send(1, 1, 10, start);
    send(0, 1, 20, start + 400);
    send(0, 23, 60, start + 400 + 22 * 14);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 20);
    range_into(expected, 23, 60);
    gap_at.push_back(23);
    expect_stream("gap after the gap time with an empty live port", expected, gap_at, 10, 1, 2, 0, 0);
    begin
      int waited;
      waited = delivered_cycle[20] - delivered_cycle[19];
      if (waited < 500) begin
        $display("FAIL: skip came %0d cycles after the last delivery, before the gap time", waited);
        failed++;
      end else begin
        $display("PASS: skip waited %0d cycles for a gap time of 500", waited);
        passed++;
      end
    end
    gap_time = 24'd1000;

    // Restart on both copies
    core_reset();
    start = cycle + 10;
    send(0, 5000, 5099, start);
    send(0, 1, 60, start + 100 * 14);
    send(1, 5000, 5099, start + 77);
    send(1, 1, 60, start + 77 + 100 * 14);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 5000, 5099);
    range_into(expected, 1, 60);
    gap_at.push_back(1);
    expect_stream("restart on both copies", expected, gap_at, 160, 0, 0, 0, 1);

    // Stray far sequence on A, later gap on B, and A carries the gap
    core_reset();
    start = cycle + 10;
    send(1, 1, 30, start);
    send(1, 35, 60, start + 34 * 14);
    send(0, 1, 20, start + 100);
    send_one(0, 64'd77777777, start + 100 + 20 * 14);
    send(0, 21, 60, start + 100 + 21 * 14);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 60);
    expect_stream("stray on one copy and a gap on the other", expected, gap_at, 56, 0, 0, 1, 0);

    // Stray on the only live port, its next record comes later
    core_reset();
    b_link_up = 1'b0;
    start = cycle + 10;
    send(0, 1, 20, start);
    send_one(0, 64'd99999999, start + 20 * 14);
    send(0, 21, 40, start + 20 * 14 + 300);
    sort_plans();
    run_until_idle();
    b_link_up = 1'b1;
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 40);
    expect_stream("stray on a single live port held for its successor", expected, gap_at, 0, 0, 0, 1, 0);

    // Lone stray on the only live port with no successor for twice the gap
    // time: it is not confirmed, so no resync takes it
    core_reset();
    b_link_up = 1'b0;
    start = cycle + 10;
    send(0, 1000, 1020, start);
    send_one(0, 64'd100, start + 21 * 14);
    send(0, 1021, 1040, start + 21 * 14 + 2500);
    sort_plans();
    run_until_idle();
    b_link_up = 1'b1;
    expected.delete(); gap_at.delete();
    range_into(expected, 1000, 1040);
    expect_stream("lone stray below E is not taken after the gap time", expected, gap_at, 0, 0, 0, 1, 0);

    // Records lost on both copies beyond the window, then a feed restart seen
    // on A first: the held head above E goes first, so B's record survives
    core_reset();
    start = cycle + 10;
    send(0, 990, 1000, start);
    send(1, 990, 1000, start + 3);
    send_one(1, 64'd1300, start + 20 * 14);
    send(0, 1, 30, start + 22 * 14);
    send(1, 1, 30, start + 22 * 14 + 1500);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 990, 1000);
    expected.push_back(1300);
    range_into(expected, 1, 30);
    gap_at.push_back(1300);
    gap_at.push_back(1);
    expect_stream("held head above E taken before a restart below it", expected, gap_at, 41, 0, 0, 0, 2);

    // Jump beyond the window on both copies
    core_reset();
    start = cycle + 10;
    send(0, 1, 50, start);
    send(0, 100000, 100050, start + 51 * 14);
    send(1, 1, 50, start + 30);
    send(1, 100000, 100050, start + 30 + 51 * 14);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 50);
    range_into(expected, 100000, 100050);
    gap_at.push_back(100000);
    expect_stream("jump on both copies", expected, gap_at, 101, 0, 0, 0, 1);

    // Port A in reset in mid-traffic, B live
    core_reset();
    start = cycle + 10;
    send(0, 1, 300, start);
    send(1, 1, 300, start + 60);
    sort_plans();
    repeat (100 * 14) @(posedge clk);
    a_in_reset = 1'b1;
    repeat (40 * 14) @(posedge clk);
    a_in_reset = 1'b0;
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 300);
    expect_stream("port A reset with B live", expected, gap_at, -1, 0, 0, 0, 0);

    // Port B loses its clock in mid-traffic, A live
    core_reset();
    start = cycle + 10;
    send(0, 1, 300, start + 90);
    send(1, 1, 300, start);
    sort_plans();
    repeat (120 * 14) @(posedge clk);
    b_clock_active = 1'b0;
    repeat (60 * 14) @(posedge clk);
    b_clock_active = 1'b1;
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 300);
    expect_stream("port B clock loss with A live", expected, gap_at, -1, 0, 0, 0, 0);

    // Live but empty port while the other jumps beyond the window
    core_reset();
    gap_time = 24'd600;
    start = cycle + 10;
    send(1, 1, 40, start);
    send(1, 9000, 9040, start + 41 * 14);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 1, 40);
    range_into(expected, 9000, 9040);
    gap_at.push_back(9000);
    expect_stream("live but empty port while the other jumps", expected, gap_at, 0, 0, 0, 0, 1);
    begin
      int waited;
      waited = delivered_cycle[40] - delivered_cycle[39];
      if (waited < 600) begin
        $display("FAIL: resync came %0d cycles after the last delivery, before the gap time", waited);
        failed++;
      end else begin
        $display("PASS: resync waited %0d cycles for a gap time of 600", waited);
        passed++;
      end
    end
    gap_time = 24'd1000;

    // Forced-down port with stale records, then released
    core_reset();
    force_down = 2'b01;
    start = cycle + 10;
    send(0, 1, 30, start);
    send(1, 500, 700, start + 5);
    sort_plans();
    repeat (40 * 14) @(posedge clk);
    force_down = 2'b00;
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 500, 700);
    expect_stream("stale records of a forced-down port are discarded", expected, gap_at, -1, 0, 0, 0, 0);

    // Core reset in mid-traffic, E restarts at the first sequence seen
    core_reset();
    start = cycle + 10;
    send(0, 1, 100, start);
    send(1, 1, 100, start + 20);
    sort_plans();
    repeat (50 * 14) @(posedge clk);
    core_reset();
    start = cycle + 10;
    send(0, 2000, 2100, start);
    send(1, 2000, 2100, start + 3);
    sort_plans();
    run_until_idle();
    expected.delete(); gap_at.delete();
    range_into(expected, 2000, 2100);
    expect_stream("core reset in mid-traffic", expected, gap_at, 101, 0, 0, 0, 0);

    // A stray on B with a record exactly the window below E behind it,
    // shown together with A's current head. A delivery first would move
    // that record out of the window, so the stray and then the record are
    // popped ahead of the delivery, and the record counts as a duplicate.
    // B then delivers from 1302, and A's later copies are duplicates. The
    // buffers present each new head at once, and then a cycle late.
    for (int mode = 1; mode <= 2; mode++) begin
      hide_mode = mode;
      core_reset();
      start = cycle + 10;
      send(0, 1000, 1300, start);
      start = start + 301 * 14 + 500;
      send_one(0, 64'd1301, start);
      send_one(1, 64'd77777777, start);
      send_one(1, 64'd1045, start);
      send(1, 1046, 1340, start + 1, 1);
      send(0, 1302, 1340, start + 3000);
      run_until_idle();
      expected.delete(); gap_at.delete();
      range_into(expected, 1000, 1340);
      expect_stream($sformatf("stray with a record the window below E behind it, popped first, %s",
                              mode == 1 ? "heads at once" : "heads late"),
                    expected, gap_at, 296, 0, 0, 1, 0);
    end
    hide_mode = 0;

    // A duplicate on B with a record exactly the window above E behind it
    // and a duplicate after that, shown together with A's current head. A
    // delivery first would turn that record from a stray into an ahead head,
    // and the gap time would then jump E to it. It is popped as a stray
    // ahead of the delivery instead. B then delivers from 1302.
    for (int mode = 1; mode <= 2; mode++) begin
      hide_mode = mode;
      core_reset();
      start = cycle + 10;
      send(0, 1000, 1300, start);
      start = start + 301 * 14 + 500;
      send_one(0, 64'd1301, start);
      send_one(1, 64'd1290, start);
      send_one(1, 64'd1557, start);
      send(1, 1291, 1340, start + 1, 1);
      send(0, 1302, 1340, start + 3000);
      run_until_idle();
      expected.delete(); gap_at.delete();
      range_into(expected, 1000, 1340);
      expect_stream($sformatf("record the window above E behind a duplicate, popped first, %s",
                              mode == 1 ? "heads at once" : "heads late"),
                    expected, gap_at, 51, 0, 0, 1, 0);
    end
    hide_mode = 0;

    // Random losses on both copies with skew and output stalls
    for (int round = 0; round < 4; round++) begin
      int     skew, both_missing, runs, run_length;
      bit     in_run, a, b;
      skew         = $urandom_range(300);
      both_missing = 0;
      runs         = 0;
      in_run       = 0;
      core_reset();
      ready_percent = 60 + 10 * round;
      start = cycle + 10;
      expected.delete(); gap_at.delete();
      for (longint s = 1; s <= 3000; s++) begin
        a = s < 3 || $urandom_range(99) >= 5;
        b = s < 3 || $urandom_range(99) >= 5;
        if (a) send_one(0, s, start + int'(s) * 14 + $urandom_range(3));
        if (b) send_one(1, s, start + int'(s) * 14 + skew);
        if (a || b) begin
          expected.push_back(s);
          if (in_run) gap_at.push_back(s);
          in_run = 0;
        end else begin
          both_missing++;
          if (!in_run) begin
            runs++;
            run_length = 0;
          end
          run_length++;
          in_run = 1;
        end
      end
      // Records lost at the very end leave no gap to skip
      if (in_run) begin
        runs--;
        both_missing -= run_length;
      end
      sort_plans();
      run_until_idle();
      expect_stream($sformatf("random losses, skew %0d, ready %0d%%", skew, ready_percent),
                    expected, gap_at, -1, runs, both_missing, 0, 0);
    end
    ready_percent = 100;

    // B's duplicates share decisions with A's deliveries, so no lag of B
    // moves a delivery
    check_timing(0, 1'b0, 0, 120);
    check_timing(0, 1'b1, 0, 120);
    check_timing(1, 1'b0, 1, 120);
    check_timing(1, 1'b1, 1, 120);

    $display("tb_ab_arbiter: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_ab_arbiter failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #150ms;
    $fatal(1, "tb_ab_arbiter: timeout");
  end

endmodule
