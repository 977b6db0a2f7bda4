// Lane testbench

module tb_stats_lane;
  import lsws_pkg::*;

  localparam int LANE    = 1;
  localparam int LOCAL_W = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  logic                   in_valid = 1'b0;
  event_t                 in_event;
  logic                   in_ready, accepted;
  logic                   wheel_slot = 1'b0;
  logic                   sram_req_valid;
  sram_req_t              sram_req;
  logic                   sram_rsp_valid;
  logic [SRAM_DATA_W-1:0] sram_rsp_data;
  logic                   upd_valid;
  slot_t                  upd_slot;
  logic [127:0]           upd_data;
  logic [3:0][21:0]       horizons;
  logic                   sweep = 1'b0;
  logic                   sweep_busy;
  logic                   snap_valid = 1'b0;
  logic [LOCAL_W-1:0]     snap_local = '0;
  logic                   snap_done;
  logic [5:0]             snap_word_addr = '0;
  logic [31:0]            snap_word;

  stats_lane #(.LANE(LANE), .LOCAL_W(LOCAL_W)) dut (.*);

  // Wheel, one slot every other cycle
  always_ff @(posedge clk)
    wheel_slot <= ~wheel_slot;

  //--------------------------------------------------------------------------
  // Ring SRAM with a fixed round trip

  logic [SRAM_DATA_W-1:0] ring [logic [SRAM_ADDR_W-1:0]];
  logic [SRAM_RT-1:0]     rsp_valid_pipe = '0;
  logic [SRAM_DATA_W-1:0] rsp_data_pipe [SRAM_RT];
  int                     errors = 0;
  longint                 cycle = 0;
  longint                 accesses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rsp_valid_pipe <= {rsp_valid_pipe[SRAM_RT-2:0], 1'b0};
    for (int k = 1; k < SRAM_RT; k++) rsp_data_pipe[k] <= rsp_data_pipe[k-1];
    if (sram_req_valid) begin
      accesses <= accesses + 1;
      if (!wheel_slot) begin
        $display("ERROR cycle %0d: request outside a wheel slot", cycle);
        errors <= errors + 1;
      end
      if (sram_req.addr[10:9] != 2'(LANE)) begin
        $display("ERROR cycle %0d: address %h outside lane %0d", cycle, sram_req.addr, LANE);
        errors <= errors + 1;
      end
      if (sram_req.write) begin
        ring[sram_req.addr] = sram_req.wdata;
      end else begin
        rsp_valid_pipe[0] <= 1'b1;
        rsp_data_pipe[0]  <= ring.exists(sram_req.addr) ? ring[sram_req.addr] : 'x;
      end
    end
  end

  assign sram_rsp_valid = rsp_valid_pipe[SRAM_RT-1];
  assign sram_rsp_data  = rsp_data_pipe[SRAM_RT-1];

  //--------------------------------------------------------------------------
  // Expected updates and latencies

  typedef struct {
    logic [127:0] data;
    int           slot;
    int           latency;
  } expect_t;

  expect_t expected [$];
  longint  accepts [$];
  int      issued = 0;
  int      skipped = 0;
  int      passed = 0;
  int      failed = 0;
  longint  run_first = -1, run_last = -1;
  int      run_events = 0;

  always_ff @(posedge clk) begin
    if (accepted) begin
      accepts.push_back(cycle);
      if (run_first < 0) run_first <= cycle;
      run_last   <= cycle;
      run_events <= run_events + 1;
      if (sweep_busy) begin
        $display("ERROR cycle %0d: event accepted during the sweep", cycle);
        errors <= errors + 1;
      end
      if (accepts.size() > 2 ** $bits(dut.next_tag)) begin
        $display("ERROR cycle %0d: more events in flight than update records (%p)", cycle, accepts);
        errors <= errors + 1;
      end
    end
    if (dut.units[0].unit.queue_count > 4 || dut.units[1].unit.queue_count > 4 ||
        dut.units[2].unit.queue_count > 4 || dut.units[3].unit.queue_count > 4) begin
      $display("ERROR cycle %0d: Welford op queue overflow", cycle);
      errors <= errors + 1;
    end
    if (upd_valid) begin
      expect_t e;
      longint  latency;
      e = expected[issued + skipped];
      latency = cycle - accepts.pop_front();
      if (upd_data === e.data && int'(upd_slot) == e.slot && latency == longint'(e.latency)) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        $display("FAIL update %0d cycle %0d: data %h slot %0d latency %0d", issued + skipped, cycle,
                 upd_data, upd_slot, latency);
        $display("     expected            %h slot %0d latency %0d", e.data, e.slot,
                 e.latency);
      end
      issued <= issued + 1;
    end
  end

  //--------------------------------------------------------------------------
  // Commands, driven on the falling edge so that the lane samples settled
  // inputs on the rising edge and the handshake is read before it

  string commands_file, expected_file;
  int    offered = 0;

  task automatic wait_idle();
    while (issued + skipped != offered || in_valid) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_sweep();
    @(negedge clk);
    while (sweep_busy) @(negedge clk);
  endtask

  initial begin
    int    fd, code;
    string line, kind, name;
    logic [63:0] a [10];

    if (!$value$plusargs("commands=%s", commands_file) ||
        !$value$plusargs("expected=%s", expected_file))
      $fatal(1, "tb_stats_lane: give +commands= and +expected=");

    // Read the expected results
    fd = $fopen(expected_file, "r");
    if (fd == 0) $fatal(1, "tb_stats_lane: cannot open %s", expected_file);
    while ($fgets(line, fd)) begin
      expect_t e;
      if ($sscanf(line, "%h %h %d", e.data, e.slot, e.latency) == 3) expected.push_back(e);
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
        in_event.slot      = a[9][7:0];
        in_valid = 1'b1;
        begin
          logic taken;
          // Sample in_ready once the inputs set at this edge have settled
          do begin
            #1 taken = in_ready;
            @(negedge clk);
          end while (!taken);
        end
        in_valid = 1'b0;
        offered++;
        if (offered % 500 == 0)
          $display("tb_stats_lane: %0d events offered, %0d updates checked", offered, issued);
      end else if (kind == "S") begin
        code = $sscanf(line, "%s %h %h %h %h", kind, a[0], a[1], a[2], a[3]);
        wait_idle();
        horizons = {a[3][21:0], a[2][21:0], a[1][21:0], a[0][21:0]};
        sweep    = 1'b1;
        @(negedge clk);
        sweep    = 1'b0;
        wait_sweep();
        $display("tb_stats_lane: horizons %0d %0d %0d %0d after sweep", a[0], a[1], a[2],
                 a[3]);
      end else if (kind == "R" || kind == "X") begin
        // R resets an idle lane, X one with events in flight. Reset is held
        // for three cycles, and the lane is in reset from the second. Forget
        // the acceptances once the lane can take no more, and offer the next
        // event in the first cycle after the reset.
        if (kind == "R") wait_idle();
        rst = 1'b1;
        repeat (2) @(negedge clk);
        accepts.delete();
        @(negedge clk);
        rst = 1'b0;
        $display("tb_stats_lane: core reset with %0d events in flight, their updates dropped",
                 offered - issued - skipped);
        skipped += offered - issued - skipped;
      end else if (kind == "P") begin
        code = $sscanf(line, "%s %s", kind, name);
        wait_idle();
        run_first  = -1;
        run_events = 0;
        in_valid   = 1'b0;
      end else if (kind == "Q") begin
        code = $sscanf(line, "%s %h", kind, a[0]);
        wait_idle();
        $display("tb_stats_lane: run %s, %0d events, %0d cycles, %0.2f cycles per event (schedule %0d cycles)",
                 name, run_events, run_last - run_first,
                 real'(run_last - run_first) / real'(run_events - 1), a[0]);
        if (run_last - run_first != longint'(a[0])) begin
          $display("FAIL run %s: acceptance span differs from the schedule", name);
          failed++;
        end else begin
          passed++;
        end
        // The full line gives 13.4 cycles per event
        if (real'(run_last - run_first) / real'(run_events - 1) > 13.4) begin
          $display("FAIL run %s: slower than the full line", name);
          failed++;
        end else begin
          passed++;
        end
      end
    end
    $fclose(fd);
    wait_idle();

    if (issued + skipped != expected.size()) begin
      $display("FAIL %0d updates issued, %0d dropped by resets, %0d expected", issued, skipped,
               expected.size());
      failed++;
    end
    if (errors != 0) begin
      $display("FAIL %0d protocol errors", errors);
      failed++;
    end
    $display("tb_stats_lane: %0d ring accesses", accesses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_stats_lane: failures");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $fatal(1, "tb_stats_lane: timeout at cycle %0d", cycle);
  end

endmodule
