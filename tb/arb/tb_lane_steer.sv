// Lane steering testbench

`timescale 1ns/1ps

module tb_lane_steer;
  import lsws_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  logic             in_valid = 1'b0;
  record_t          in_record = '0;
  logic             in_gap = 1'b0, in_found = 1'b0;
  index_t           in_index = '0;
  horizon_t         in_horizon = '0;
  logic             in_ready;
  logic             lane_valid;
  event_t           lane_event;
  logic             lane_ready = 1'b1;
  logic             lane_issued = 1'b0;
  logic             close_valid;
  slot_t            close_last;
  logic [5:0]       close_count;
  logic             hold = 1'b0;
  logic             drained;
  logic             count_unmapped;
  slot_t            slot_release;

  lane_steer dut (.*);

  // Release every slot at once, so the slot stall stays out of the cases
  // until release_held is set
  bit    release_held = 1'b0;
  slot_t release_value = '0;

  assign slot_release = release_held ? release_value : dut.next_slot;

  int passed = 0, failed = 0;
  int cycle = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      $display("PASS: %s", name);
      passed++;
    end else begin
      $display("FAIL: %s", name);
      failed++;
    end
  endtask

  // Input stream and its expected outcome
  typedef struct {
    longint seq;
    bit     last;
    bit     gap;
    bit     found;
    int     index;
  } input_t;

  typedef struct {
    longint seq;
    int     slot;
    bit     gap;
    int     index;
  } expected_event_t;

  input_t          stream[$];
  expected_event_t lane_expect[$];
  int              close_expect_last[$], close_expect_count[$];
  int              unmapped_expect;

  function automatic void model();
    int next_slot = 0, open = 0;
    unmapped_expect = 0;
    foreach (stream[i]) begin
      input_t r = stream[i];
      if (r.found && open > 0 && (r.gap || open == MAX_RECORDS)) begin
        close_expect_last.push_back((next_slot - 1) & 511);
        close_expect_count.push_back(open);
        open = 0;
      end
      if (r.found) begin
        expected_event_t e;
        e.seq   = r.seq;
        e.slot  = next_slot & 511;
        e.gap   = r.gap;
        e.index = r.index;
        lane_expect.push_back(e);
        next_slot++;
        if (r.last) begin
          close_expect_last.push_back(e.slot);
          close_expect_count.push_back(open + 1);
          open = 0;
        end else open++;
      end else begin
        unmapped_expect++;
        if (r.last && open > 0) begin
          close_expect_last.push_back((next_slot - 1) & 511);
          close_expect_count.push_back(open);
          open = 0;
        end
      end
    end
  endfunction

  // The lane takes events at random and issues them later, in order
  int  lane_wrong = 0, lanes_taken = 0, taken_in_hold = 0;
  int  pending_issue[$];
  int  closes_seen = 0, close_wrong = 0, unmapped_seen = 0;
  int  ready_percent = 70;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lane_valid && lane_ready) begin
      expected_event_t e;
      lanes_taken++;
      if (lane_expect.size() == 0) lane_wrong++;
      else begin
        e = lane_expect.pop_front();
        if (lane_event.seq != 64'(e.seq) || lane_event.slot != slot_t'(e.slot) ||
            lane_event.gap != e.gap || lane_event.index != index_t'(e.index) ||
            lane_event.horizon != horizon_t'(e.index >> 3)) begin
          if (lane_wrong < 5)
            $display("  lane got seq %0d slot %0d gap %0d, expected seq %0d slot %0d gap %0d",
                     lane_event.seq, lane_event.slot, lane_event.gap, e.seq, e.slot, e.gap);
          lane_wrong++;
        end
      end
      pending_issue.push_back(cycle + 6 + $urandom_range(20));
    end
    lane_issued <= pending_issue.size() > 0 && pending_issue[0] <= cycle;
    if (pending_issue.size() > 0 && pending_issue[0] <= cycle) void'(pending_issue.pop_front());
    lane_ready <= $urandom_range(99) < ready_percent;
    if (close_valid) begin
      if (closes_seen >= close_expect_last.size() ||
          close_last != slot_t'(close_expect_last[closes_seen]) ||
          close_count != 6'(close_expect_count[closes_seen])) begin
        if (close_wrong < 5)
          $display("  close %0d: last %0d count %0d", closes_seen, close_last, close_count);
        close_wrong++;
      end
      closes_seen++;
    end
    unmapped_seen += count_unmapped;
    if (hold && in_valid && in_ready) taken_in_hold++;
  end

  // Drive the stream in order
  task automatic drive();
    foreach (stream[i]) begin
      @(negedge clk);
      in_valid       = 1'b1;
      in_record      = '0;
      in_record.seq  = 64'(stream[i].seq);
      in_record.frame_last = stream[i].last;
      in_gap         = stream[i].gap;
      in_found       = stream[i].found;
      in_index       = index_t'(stream[i].index);
      in_horizon     = horizon_t'(stream[i].index >> 3);
      @(posedge clk);
      while (!in_ready) @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Build frames with unmapped records, gaps and a lost frame end
  task automatic build(int frames);
    longint seq = 1;
    for (int f = 0; f < frames; f++) begin
      int size = $urandom_range(1, MAX_RECORDS);
      bit lose_end = (f % 17) == 5;
      bit gap_next = (f % 11) == 3;
      for (int k = 0; k < size; k++) begin
        input_t r;
        r.seq   = seq++;
        r.last  = k == size - 1;
        r.gap   = k == 0 && gap_next;
        r.found = $urandom_range(99) < 80;
        r.index = $urandom_range(2047);
        if (r.last && lose_end && !gap_next) continue;
        stream.push_back(r);
      end
    end
    // Two frames of 44 with the first end lost and no gap force a full close
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < MAX_RECORDS; k++) begin
        input_t r;
        r.seq   = seq++;
        r.last  = k == MAX_RECORDS - 1;
        r.gap   = 1'b0;
        r.found = 1'b1;
        r.index = $urandom_range(2047);
        if (f == 0 && r.last) continue;
        stream.push_back(r);
      end
  endtask

  initial begin
    $display("tb_lane_steer: start");
    repeat (4) @(posedge clk);
    rst = 1'b0;

    build(400);
    model();
    $display("  %0d records, %0d closes expected", stream.size(), close_expect_last.size());

    fork
      drive();
      begin
        // Hold the steering for a while in mid-stream and watch it drain
        repeat (3000) @(posedge clk);
        @(negedge clk);
        hold = 1'b1;
        begin
          int waited;
          waited = 0;
          while (!drained && waited < 2000) begin
            @(posedge clk);
            waited++;
            if (drained && pending_issue.size() != 0) begin
              $display("  drained with events not yet issued");
              lane_wrong++;
            end
          end
          check(drained, $sformatf("hold drains in %0d cycles", waited));
        end
        repeat (200) @(posedge clk);
        check(taken_in_hold == 0, "no record taken from the map while held");
        @(negedge clk);
        hold = 1'b0;
      end
    join
    repeat (200) @(posedge clk);

    check(lanes_taken == stream.size() - unmapped_expect && lane_wrong == 0,
          $sformatf("every mapped event reaches its lane in order with its slot (%0d, %0d wrong)",
                    lanes_taken, lane_wrong));
    check(closes_seen == close_expect_last.size() && close_wrong == 0,
          $sformatf("close tokens match (%0d of %0d, %0d wrong)", closes_seen,
                    close_expect_last.size(), close_wrong));
    check(unmapped_seen == unmapped_expect,
          $sformatf("unmapped records counted (%0d of %0d)", unmapped_seen, unmapped_expect));

    // A core reset restarts the slots, and the first record after it is taken
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    lane_expect.delete();
    pending_issue.delete();
    stream.delete();
    close_expect_last.delete();
    close_expect_count.delete();
    closes_seen = 0;
    for (int k = 0; k < 3; k++) begin
      input_t r;
      r.seq = 9000 + k; r.last = k == 2; r.gap = 0; r.found = 1; r.index = 4 * k + 1;
      stream.push_back(r);
    end
    model();
    lanes_taken = 0;
    drive();
    repeat (50) @(posedge clk);
    check(lanes_taken == 3 && lane_wrong == 0 && closes_seen == 1 && close_wrong == 0,
          "slots restart at 0 after a core reset");

    // Hold the release pointer and check that steering gives out exactly
    // 256 slots ahead of it, once from slot 3 and once across the wrap
    for (int round = 0; round < 2; round++) begin
      int first, steered;
      first = (3 + 300 * round) & 511;
      lane_expect.delete();
      stream.delete();
      close_expect_last.delete();
      close_expect_count.delete();
      closes_seen = 0;
      for (int k = 0; k < 300; k++) begin
        input_t r;
        r.seq = 20000 + 300 * round + k; r.last = k % 30 == 29; r.gap = 0; r.found = 1;
        r.index = $urandom_range(2047);
        stream.push_back(r);
      end
      begin
        int next_slot_model;
        next_slot_model = first;
        foreach (stream[i]) begin
          expected_event_t e;
          e.seq = stream[i].seq; e.slot = next_slot_model; e.gap = 0; e.index = stream[i].index;
          lane_expect.push_back(e);
          if (stream[i].last) begin
            close_expect_last.push_back(next_slot_model);
            close_expect_count.push_back(30);
          end
          next_slot_model = (next_slot_model + 1) & 511;
        end
      end
      release_value = slot_t'(first);
      release_held  = 1'b1;
      lanes_taken   = 0;
      fork
        drive();
        begin
          repeat (2000) @(posedge clk);
          steered = lanes_taken;
          @(negedge clk);
          release_value = slot_t'(first + 256);
        end
      join
      repeat (50) @(posedge clk);
      check(steered == 256 && lanes_taken == 300 && lane_wrong == 0 && close_wrong == 0,
            $sformatf("release held at slot %0d: %0d events steered, then %0d after the release",
                      first, steered, lanes_taken));
      release_held = 1'b0;
    end

    $display("tb_lane_steer: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_lane_steer failed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "tb_lane_steer: timeout");
  end

endmodule
