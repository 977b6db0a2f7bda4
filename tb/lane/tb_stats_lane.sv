// Lane testbench

module tb_stats_lane;
  import lsws_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  logic                        in_valid = 1'b0;
  event_t                      in_event;
  logic                        in_ready, accepted;
  logic [1:0]                  sram_req_valid;
  sram_req_t [1:0]             sram_req;
  logic [1:0]                  sram_rsp_valid;
  logic [1:0][SRAM_DATA_W-1:0] sram_rsp_data;
  logic                        upd_valid;
  slot_t                       upd_slot;
  logic [127:0]                upd_data;
  logic [3:0][21:0]            horizons;
  logic                        sweep = 1'b0;
  logic                        sweep_busy;
  logic                        snap_valid = 1'b0;
  index_t                      snap_index = '0;
  logic                        snap_done;
  logic [5:0]                  snap_word_addr = '0;
  logic [31:0]                 snap_word;

  stats_lane dut (.*);

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // Ring SRAM, each read answered SRAM_RT cycles after its request

  logic [SRAM_DATA_W-1:0] ring [logic [SRAM_ADDR_W-1:0]];
  logic [SRAM_RT-1:0][1:0] rsp_valid_pipe = '0;
  logic [SRAM_DATA_W-1:0] rsp_data_pipe [SRAM_RT][2];
  longint                 reads = 0, writes = 0;

  always @(posedge clk) begin
    rsp_valid_pipe <= {rsp_valid_pipe[SRAM_RT-2:0], 2'b00};
    for (int k = 1; k < SRAM_RT; k++) rsp_data_pipe[k] <= rsp_data_pipe[k-1];
    for (int s = 0; s < 2; s++)
      if (sram_req_valid[s]) begin
        if (sram_req[s].write) begin
          writes++;
          if (s != 0 || sram_req_valid[1]) begin
            $display("ERROR cycle %0d: write outside slot 0 or beside a read", cycle);
            errors++;
          end
          ring[sram_req[s].addr] = sram_req[s].wdata;
        end else begin
          reads++;
          rsp_valid_pipe[0][s] <= 1'b1;
          rsp_data_pipe[0][s]  <= ring.exists(sram_req[s].addr) ? ring[sram_req[s].addr] : 'x;
        end
      end
  end

  assign sram_rsp_valid = rsp_valid_pipe[SRAM_RT-1];
  assign sram_rsp_data  = {rsp_data_pipe[SRAM_RT-1][1], rsp_data_pipe[SRAM_RT-1][0]};

  //--------------------------------------------------------------------------
  // Expected results

  typedef struct {
    logic [127:0] data;
    int           slot;
    int           latency;
    int           wheels;
  } expect_t;

  expect_t expected [$];
  longint  push_cycle [$];
  int      offered = 0;
  int      accept_next = 0;
  int      last_accepted = -1;
  int      checked = 0, dropped = 0;
  int      passed = 0, failed = 0;
  int      accept_checked = 0, accept_unchecked = 0;
  bit      order_known = 1'b0;
  longint  previous_accept = 0;
  int      previous_wheels = 0;

  typedef struct {
    int     number;
    longint cycle;
  } flight_t;

  flight_t flight [$];

  // An event can be accepted in cycle x when the queue holds one and either
  // no event runs or x is the last cycle of a wheel from the second on
  longint accept_cycle [$];

  function automatic bit may_accept(longint x);
    int     queued;
    longint relative;
    queued = 0;
    foreach (push_cycle[k]) if (push_cycle[k] < x) queued++;
    queued -= accept_next;
    if (queued <= 0) return 1'b0;
    if (accept_cycle.size() == 0 || !order_known) return 1'b1;
    relative = x - accept_cycle[$] - 1;
    if (relative >= 4 * previous_wheels) return 1'b1;
    return relative >= 7 && relative % 4 == 3;
  endfunction

  // Cycle of the running event's wheel in cycle x, or -1
  function automatic int wheel_phase(longint x);
    longint relative;
    if (accept_cycle.size() == 0 || !order_known) return -1;
    relative = x - accept_cycle[$] - 1;
    if (relative < 4 || relative >= 4 * previous_wheels) return -1;
    return int'(relative % 4);
  endfunction

  // Pushes, in the cycle of the handshake
  always @(posedge clk)
    if (in_valid && in_ready) push_cycle.push_back(cycle);

  // Acceptance: c = max(p + 1, c_prev + 4 w_prev) when no sweep or reset
  // came between the two events
  always @(posedge clk)
    if (accepted) begin
      int     number;
      longint due;
      number = accept_next++;
      last_accepted = number;
      flight.push_back('{number, cycle});
      accept_cycle.push_back(cycle);
      if (order_known) begin
        due = previous_accept + 4 * previous_wheels;
        if (push_cycle[number] + 1 > due) due = push_cycle[number] + 1;
        if (cycle != due) begin
          $display("FAIL accept of event %0d in cycle %0d, expected %0d", number, cycle, due);
          failed++;
        end else begin
          accept_checked++;
        end
      end else begin
        accept_unchecked++;
      end
      if (sweep_busy) begin
        $display("ERROR cycle %0d: event accepted during the sweep", cycle);
        errors++;
      end
      order_known     = 1'b1;
      previous_accept = cycle;
      previous_wheels = expected[number].wheels;
    end

  // Updates: data, slot and latency
  always @(posedge clk)
    if (upd_valid) begin
      flight_t f;
      expect_t e;
      if (flight.size() == 0) begin
        $display("FAIL cycle %0d: update without an event in flight", cycle);
        failed++;
      end else begin
        f = flight.pop_front();
        e = expected[f.number];
        if (upd_data === e.data && int'(upd_slot) == e.slot && cycle - f.cycle == longint'(e.latency)) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL update of event %0d cycle %0d: data %h slot %0d latency %0d", f.number,
                   cycle, upd_data, upd_slot, cycle - f.cycle);
          $display("     expected                  %h slot %0d latency %0d", e.data, e.slot,
                   e.latency);
        end
        checked++;
      end
    end

  //--------------------------------------------------------------------------
  // Snapshots, served beside the events

  typedef struct {
    int          index;
    int          abandon;
    int          events [$];
    logic [31:0] words [$][40];
  } snapshot_t;

  snapshot_t snapshots [$];
  int        snapshots_checked = 0;
  bit        snapshot_busy = 1'b0;

  initial begin
    forever begin
      snapshot_t   request;
      longint      requested, started;
      int          included, best;
      logic [31:0] got [40];
      bit          same;

      @(negedge clk);
      if (snapshots.size() == 0) continue;
      snapshot_busy = 1'b1;
      request = snapshots.pop_front();

      // Ask first for another instrument and abandon that snapshot 1 or 2
      // cycles later. The one-cycle case waits for the cycle two before the
      // end of a wheel, so the abandoned read comes just before a cycle in
      // which an event can be accepted.
      if (request.abandon == 1) begin
        repeat (200) begin
          if (wheel_phase(cycle) == 1) break;
          @(negedge clk);
        end
      end
      if (request.abandon != 0) begin
        snap_valid = 1'b1;
        snap_index = index_t'(request.index ^ 4);
        @(negedge clk);
        snap_valid = 1'b0;
        repeat (request.abandon - 1) @(negedge clk);
      end

      snap_valid = 1'b1;
      snap_index = index_t'(request.index);
      @(posedge clk);
      requested = cycle;
      @(negedge clk);
      snap_valid = 1'b0;

      // A new request clears done in the next cycle
      if (snap_done) begin
        $display("FAIL snapshot of %0d: done still high after a new request", request.index);
        failed++;
      end

      // The read comes in the first cycle after the request in which no
      // event can be accepted and no sweep is pending or running. Each
      // cycle is judged at its falling edge, from the request's next cycle.
      while (sweep_busy || may_accept(cycle)) @(negedge clk);
      started  = cycle;
      included = last_accepted;
      repeat (3000) begin
        @(negedge clk);
        if (snap_done) break;
      end
      if (!snap_done) begin
        $display("FAIL snapshot of %0d requested in cycle %0d never done", request.index, requested);
        failed++;
        snapshot_busy = 1'b0;
        continue;
      end

      // Read the 40 words from 0x0220, two cycles from address to word
      for (int a = 0; a < 41; a++) begin
        if (a < 40) snap_word_addr = 6'(8 + a);
        @(posedge clk);
        #1;
        if (a >= 1) got[a - 1] = snap_word;
        @(negedge clk);
      end

      // Compare with the state after the last included event of the index
      best = 0;
      for (int k = 0; k < request.events.size(); k++)
        if (request.events[k] <= included && request.events[k] >= request.events[best]) best = k;
      same = 1'b1;
      for (int a = 0; a < 40; a++)
        if (got[a] !== request.words[best][a]) same = 1'b0;
      if (same) begin
        passed++;
        snapshots_checked++;
      end else begin
        failed++;
        $display("FAIL snapshot of %0d started in cycle %0d after event %0d", request.index,
                 started, included);
        for (int a = 0; a < 40; a++)
          if (got[a] !== request.words[best][a])
            $display("     word 0x%03h: %h, expected %h (state after event %0d)", 'h220 + 4 * a,
                     got[a], request.words[best][a], request.events[best]);
      end
      snapshot_busy = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Commands, driven on the falling edge so that the lane samples settled
  // inputs on the rising edge

  string commands_file, expected_file;
  string run_name;
  longint run_first, run_last;
  int     run_events, run_wheels, run_first_number;

  task automatic wait_idle();
    while (checked + dropped != offered || in_valid || snapshot_busy || snapshots.size() != 0)
      @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  task automatic wait_sweep();
    @(negedge clk);
    while (sweep_busy) @(negedge clk);
  endtask

  initial begin
    int    fd, code;
    string line, kind;
    logic [63:0] a [10];

    if (!$value$plusargs("commands=%s", commands_file) ||
        !$value$plusargs("expected=%s", expected_file))
      $fatal(1, "tb_stats_lane: give +commands= and +expected=");

    fd = $fopen(expected_file, "r");
    if (fd == 0) $fatal(1, "tb_stats_lane: cannot open %s", expected_file);
    while ($fgets(line, fd)) begin
      expect_t e;
      if ($sscanf(line, "%h %h %d %d", e.data, e.slot, e.latency, e.wheels) == 4)
        expected.push_back(e);
    end
    $fclose(fd);
    $display("tb_stats_lane: %0d expected updates", expected.size());

    horizons = {22'd1000000, 22'd100000, 22'd10000, 22'd1000};
    repeat (5) @(negedge clk);
    rst = 1'b0;
    wait_sweep();

    fd = $fopen(commands_file, "r");
    if (fd == 0) $fatal(1, "tb_stats_lane: cannot open %s", commands_file);
    while ($fgets(line, fd)) begin
      code = $sscanf(line, "%s", kind);
      if (code != 1) continue;
      if (kind == "E") begin
        code = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", kind, a[0], a[1], a[2],
                       a[3], a[4], a[5], a[6], a[7], a[8], a[9]);
        in_event.index     = a[0][10:0];
        in_event.horizon   = a[1][1:0];
        in_event.seq       = a[2];
        in_event.ts        = a[3];
        in_event.price     = a[4][23:0];
        in_event.volume    = a[5][11:0];
        in_event.flow      = a[6][11:0];
        in_event.saturated = a[7][0];
        in_event.gap       = a[8][0];
        in_event.slot      = a[9][8:0];
        in_valid = 1'b1;
        begin
          logic taken;
          do begin
            #1 taken = in_ready;
            @(negedge clk);
          end while (!taken);
        end
        in_valid = 1'b0;
        offered++;
        if (offered % 2000 == 0)
          $display("tb_stats_lane: %0d events offered, %0d updates checked", offered, checked);
      end else if (kind == "N") begin
        snapshot_t request;
        int        count;
        code = $sscanf(line, "%s %h %d %d", kind, a[0], count, request.abandon);
        if (code != 4) $fatal(1, "tb_stats_lane: bad snapshot command %s", line);
        request.index = int'(a[0]);
        request.events.delete();
        request.words.delete();
        for (int k = 0; k < count; k++) begin
          int          event_number;
          logic [31:0] w [40];
          void'($fgets(line, fd));
          code = $sscanf(line, "%s %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         kind, event_number, w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7],
                         w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15], w[16], w[17],
                         w[18], w[19], w[20], w[21], w[22], w[23], w[24], w[25], w[26], w[27],
                         w[28], w[29], w[30], w[31], w[32], w[33], w[34], w[35], w[36], w[37],
                         w[38], w[39]);
          if (code != 42) $fatal(1, "tb_stats_lane: bad snapshot line %s", line);
          request.events.push_back(event_number);
          request.words.push_back(w);
        end
        snapshots.push_back(request);
      end else if (kind == "S") begin
        code = $sscanf(line, "%s %h %h %h %h", kind, a[0], a[1], a[2], a[3]);
        wait_idle();
        horizons = {a[3][21:0], a[2][21:0], a[1][21:0], a[0][21:0]};
        sweep    = 1'b1;
        @(negedge clk);
        sweep    = 1'b0;
        wait_sweep();
        order_known = 1'b0;
        $display("tb_stats_lane: horizons %0d %0d %0d %0d after sweep", a[0], a[1], a[2], a[3]);
      end else if (kind == "R" || kind == "X") begin
        // R resets an idle lane, X one with events in flight, whose updates
        // are dropped
        if (kind == "R") wait_idle();
        rst = 1'b1;
        repeat (3) @(negedge clk);
        flight.delete();
        dropped += offered - checked - dropped;
        accept_next = offered;
        rst = 1'b0;
        order_known = 1'b0;
        $display("tb_stats_lane: core reset, %0d updates dropped in all", dropped);
        wait_sweep();
      end else if (kind == "P") begin
        code = $sscanf(line, "%s %s", kind, run_name);
        wait_idle();
        run_first_number = offered;
      end else if (kind == "Q") begin
        real per_event;
        wait_idle();
        // Every acceptance of the run was checked against the previous one,
        // so the span is the sum of the model's wheels
        run_wheels = 0;
        for (int k = run_first_number; k < offered - 1; k++) run_wheels += 4 * expected[k].wheels;
        per_event = real'(run_wheels) / real'(offered - 1 - run_first_number);
        $display("tb_stats_lane: run %s, %0d events, %0.2f cycles per event", run_name,
                 offered - run_first_number, per_event);
        if (per_event > 13.4) begin
          $display("FAIL run %s: slower than the full line of 13.4 cycles per event", run_name);
          failed++;
        end else begin
          passed++;
        end
      end
    end
    $fclose(fd);
    wait_idle();

    if (checked + dropped != expected.size()) begin
      $display("FAIL %0d updates checked, %0d dropped by resets, %0d expected", checked, dropped,
               expected.size());
      failed++;
    end
    if (errors != 0) begin
      $display("FAIL %0d protocol errors", errors);
      failed++;
    end
    $display("tb_stats_lane: %0d updates checked, %0d dropped by resets, %0d acceptances checked (%0d after a sweep or reset), %0d snapshots, %0d ring reads, %0d writes",
             checked, dropped, accept_checked, accept_unchecked, snapshots_checked, reads, writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_stats_lane: failures");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "tb_stats_lane: timeout at cycle %0d", cycle);
  end

endmodule
