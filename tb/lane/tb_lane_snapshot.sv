// Lane snapshot testbench

module snapshot_ring
  import lsws_pkg::*;
(
  input  logic                   clk,
  input  logic                   req_valid,
  input  sram_req_t              req,
  output logic                   rsp_valid,
  output logic [SRAM_DATA_W-1:0] rsp_data
);

  logic [SRAM_DATA_W-1:0] ring [logic [SRAM_ADDR_W-1:0]];
  logic [SRAM_RT-1:0]     valid_pipe = '0;
  logic [SRAM_DATA_W-1:0] data_pipe [SRAM_RT];

  // Return unwritten words as zero so that both lanes see the same data
  always @(posedge clk) begin
    valid_pipe <= {valid_pipe[SRAM_RT-2:0], 1'b0};
    for (int k = 1; k < SRAM_RT; k++) data_pipe[k] <= data_pipe[k-1];
    if (req_valid && req.write) begin
      ring[req.addr] = req.wdata;
    end else if (req_valid) begin
      valid_pipe[0] <= 1'b1;
      data_pipe[0]  <= ring.exists(req.addr) ? ring[req.addr] : '0;
    end
  end

  assign rsp_valid = valid_pipe[SRAM_RT-1];
  assign rsp_data  = data_pipe[SRAM_RT-1];

endmodule

module tb_lane_snapshot;
  import lsws_pkg::*;

  parameter int  LOCAL_W = 3;
  localparam int LANE    = 1;
  localparam int LOCALS  = 2 ** LOCAL_W;
  localparam int WORDS   = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  // Inputs shared by both lanes
  logic               in_valid = 1'b0;
  event_t             in_event;
  logic               wheel_slot = 1'b0;
  logic [3:0][21:0]   horizons;
  logic               sweep = 1'b0;
  logic               snap_valid;
  logic [LOCAL_W-1:0] snap_local;
  logic [5:0]         snap_word_addr = '0;

  always_ff @(posedge clk)
    wheel_slot <= ~wheel_slot;

  //--------------------------------------------------------------------------
  // Lane under test

  logic                   in_ready, accepted, sram_req_valid, sram_rsp_valid;
  sram_req_t              sram_req;
  logic [SRAM_DATA_W-1:0] sram_rsp_data;
  logic                   upd_valid, sweep_busy, snap_done;
  slot_t                  upd_slot;
  logic [127:0]           upd_data;
  logic [31:0]            snap_word;

  stats_lane #(.LANE(LANE), .LOCAL_W(LOCAL_W)) dut (.*);

  snapshot_ring dut_ring (.clk, .req_valid (sram_req_valid), .req (sram_req),
                          .rsp_valid (sram_rsp_valid), .rsp_data (sram_rsp_data));

  //--------------------------------------------------------------------------
  // Reference lane on the same events, snapshot port idle

  logic                   ref_in_ready, ref_accepted, ref_req_valid, ref_rsp_valid;
  sram_req_t              ref_req;
  logic [SRAM_DATA_W-1:0] ref_rsp_data;
  logic                   ref_upd_valid, ref_sweep_busy;
  slot_t                  ref_upd_slot;
  logic [127:0]           ref_upd_data;

  stats_lane #(.LANE(LANE), .LOCAL_W(LOCAL_W)) reference (
    .clk, .rst, .in_valid, .in_event, .in_ready (ref_in_ready), .accepted (ref_accepted),
    .wheel_slot, .sram_req_valid (ref_req_valid), .sram_req (ref_req),
    .sram_rsp_valid (ref_rsp_valid), .sram_rsp_data (ref_rsp_data),
    .upd_valid (ref_upd_valid), .upd_slot (ref_upd_slot), .upd_data (ref_upd_data),
    .horizons, .sweep, .sweep_busy (ref_sweep_busy),
    .snap_valid (1'b0), .snap_local ('0), .snap_done (), .snap_word_addr ('0), .snap_word ()
  );

  snapshot_ring reference_ring (.clk, .req_valid (ref_req_valid), .req (ref_req),
                                .rsp_valid (ref_rsp_valid), .rsp_data (ref_rsp_data));

  //--------------------------------------------------------------------------
  // Check bookkeeping

  int    passes [string];
  int    fails [string];
  int    seed = 1;
  string suite = "unit";

  function automatic void check(string name, bit ok);
    if (!passes.exists(name)) begin
      passes[name] = 0;
      fails[name]  = 0;
    end
    if (ok) passes[name]++;
    else    fails[name]++;
  endfunction

  function automatic string word_name(int address);
    string names [8] = '{"N", "VOLUME", "FLOW", "MEAN_LO", "MEAN_HI", "M2_LO", "M2_HI",
                         "reserved"};
    string pointer [8] = '{"SEQ_LO", "SEQ_HI", "TS_LO", "TS_HI", "HEAD", "FORCED",
                           "reserved", "reserved"};
    if (address >= 8 && address < 16) return pointer[address - 8];
    if (address >= 16 && address < 48)
      return $sformatf("%s horizon %0d", names[address % 8], (address - 16) / 8);
    return "reserved";
  endfunction

  //--------------------------------------------------------------------------
  // Expected results, one row per event

  logic [127:0]          exp_data [];
  int                    exp_slot [], exp_latency [], exp_flags [];
  logic [32*WORDS-1:0]   exp_words [];
  int                    event_local [];
  longint                accept_cycle [], update_cycle [];

  //--------------------------------------------------------------------------
  // Monitor state

  typedef enum {IDLE, WAIT_START, WAIT_DONE, DONE} snap_state_t;

  longint      cycle = 0;
  int          pushed [$];
  int          inflight [$];
  int          pushes = 0;
  int          last_event [LOCALS];
  int          accepts = 0;
  int          last_accept_local = 0;
  int          last_push_local = -1;
  int          resets = 0;
  longint      reset_end = -10;
  logic        rst_d1 = 1'b1;
  bit          idle_after_reset = 1'b0;
  int          zero_failures = 0, zero_after_fall = 0, zero_in_reset = 0, lane_mismatches = 0;

  snap_state_t snap_state = IDLE;
  int          requests = 0;
  int          req_number, req_local, req_event;
  longint      req_cycle, start_cycle, done_cycle;
  bit          req_after_done, req_sweep_wait, req_first_after_reset;
  logic [32*WORDS-1:0] req_words;
  logic [WORDS-1:0]    req_compared;
  int          req_mismatches;
  bit          req_read;
  logic [5:0]  addr_d1 = '0, addr_d2 = '0;
  logic        done_d1 = 1'b0, done_d2 = 1'b0;
  bit          reading_d1 = 1'b0;

  int          coverage [string];

  function automatic void count(string name);
    if (!coverage.exists(name)) coverage[name] = 0;
    coverage[name]++;
  endfunction

  function automatic int in_flight_on(int instrument);
    int k = 0;
    foreach (inflight[i]) if (event_local[inflight[i]] == instrument) k++;
    return k;
  endfunction

  function automatic int pending_on(int instrument);
    int k = in_flight_on(instrument);
    foreach (pushed[i]) if (event_local[pushed[i]] == instrument) k++;
    return k;
  endfunction

  // Close the request in progress and judge its words. A reset may cut the
  // read short, and a second request may come before any read, so only the
  // words compared until then count.
  function automatic void finish_request(string reason);
    bit partial;
    partial = !(&req_compared) && (reason == "reset" || !req_read);
    if (snap_state == DONE && partial && req_read) count("read cut short by reset");
    if (snap_state == DONE && req_compared == '0 && req_mismatches == 0) begin
      count("done, left unread");
    end else if (snap_state == DONE) begin
      if (req_mismatches == 0 && (&req_compared || partial)) begin
        check("snapshot-words", 1'b1);
        if (req_words[32*9 +: 32] != 0)  count("words: SEQ_HI nonzero");
        if (req_words[32*11 +: 32] != 0) count("words: TS_HI nonzero");
        if (req_words[32*13 +: 32] != 0) count("words: FORCED nonzero");
      end else begin
        check("snapshot-words", 1'b0);
        if (req_mismatches == 0)
          $display("FAIL snapshot-words seed %0d request %0d cycle %0d: only %0d of 64 words read before the %s",
                   seed, req_number, cycle, $countones(req_compared), reason);
      end
    end else if (snap_state != IDLE) begin
      count($sformatf("request left before done (%s)", reason));
    end
    snap_state = IDLE;
  endfunction

  function automatic void clear_tables();
    for (int k = 0; k < LOCALS; k++) last_event[k] = -1;
  endfunction

  initial clear_tables();

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Lanes with and without snapshots must match in every cycle
    if (in_ready !== ref_in_ready || accepted !== ref_accepted ||
        sram_req_valid !== ref_req_valid || (sram_req_valid && sram_req !== ref_req) ||
        upd_valid !== ref_upd_valid ||
        (upd_valid && (upd_data !== ref_upd_data || upd_slot !== ref_upd_slot)) ||
        sweep_busy !== ref_sweep_busy) begin
      lane_mismatches++;
      if (lane_mismatches <= 5)
        $display("FAIL event-unchanged seed %0d cycle %0d: accepted %b/%b upd %b/%b %h/%h ready %b/%b",
                 seed, cycle, accepted, ref_accepted, upd_valid, ref_upd_valid, upd_data,
                 ref_upd_data, in_ready, ref_in_ready);
    end

    // Words are zero while snap_done is low
    if (!snap_done && snap_word != 0) begin
      zero_failures++;
      if (done_d1) zero_after_fall++;
      if (rst) zero_in_reset++;
      if (zero_failures <= 5 || (rst && zero_in_reset <= 2))
        $display("FAIL zero-while-low seed %0d cycle %0d: snap_word %h with snap_done low (rst %b, snap_done %s)",
                 seed, cycle, snap_word, rst, done_d1 ? "high in the cycle before" : "low in the cycle before");
    end

    // Events into the queue
    if (in_valid && in_ready) begin
      if (pushes >= exp_data.size())
        $fatal(1, "tb_lane_snapshot: more events pushed than expected rows at cycle %0d", cycle);
      event_local[pushes] = int'(in_event.index[LOCAL_W+1:2]);
      last_push_local = event_local[pushes];
      pushed.push_back(pushes);
      pushes++;
    end

    // Updates, against the model and in acceptance order
    if (upd_valid) begin
      int id;
      if (inflight.size() == 0) begin
        check("update-model", 1'b0);
        $display("FAIL update-model seed %0d cycle %0d: update with no event in flight", seed, cycle);
      end else begin
        longint latency;
        id = inflight.pop_front();
        update_cycle[id] = cycle;
        latency = cycle - accept_cycle[id];
        if (upd_data === exp_data[id] && int'(upd_slot) == exp_slot[id] &&
            latency == longint'(exp_latency[id])) begin
          check("update-model", 1'b1);
        end else begin
          check("update-model", 1'b0);
          $display("FAIL update-model seed %0d cycle %0d event %0d: %h slot %0d latency %0d, expected %h slot %0d latency %0d",
                   seed, cycle, id, upd_data, upd_slot, latency, exp_data[id], exp_slot[id],
                   exp_latency[id]);
        end
      end
    end

    if (rst) begin
      // Reset drops the queue, the events in flight and the snapshot
      if (!rst_d1) begin
        resets++;
        if (snap_state == DONE && req_words[32*int'(addr_d1) +: 32] != 0)
          count("reset with a nonzero word on the port");
        if (snap_state != IDLE) count("snapshot interrupted by reset");
      end else if (resets > 0) begin
        check("reset-clears-done", !snap_done);
        if (snap_done)
          $display("FAIL reset-clears-done seed %0d cycle %0d: snap_done high in the second reset cycle",
                   seed, cycle);
      end
      idle_after_reset = 1'b1;
      finish_request("reset");
      pushed.delete();
      inflight.delete();
      clear_tables();
      reset_end = cycle + 1;
    end else begin
      // A request clears snap_done in the next cycle
      if (snap_state != IDLE && req_after_done && cycle == req_cycle + 1) begin
        check("abandon-clears-done", !snap_done);
        if (snap_done)
          $display("FAIL abandon-clears-done seed %0d request %0d cycle %0d: snap_done still high after the request in cycle %0d",
                   seed, req_number, cycle, req_cycle);
      end

      // Start cycle: the first wheel slot after the request with no sweep
      if (snap_state == WAIT_START) begin
        if (sweep_busy) req_sweep_wait = 1'b1;
        if (cycle > req_cycle && wheel_slot && !sweep_busy) begin
          start_cycle = cycle;
          req_event   = last_event[req_local];
          req_words   = req_event < 0 ? '0 : exp_words[req_event];
          snap_state  = WAIT_DONE;
          if (req_event < 0) count("start: instrument empty");
          else if (in_flight_on(req_local) == 0) count("start: instrument idle");
          if (in_flight_on(req_local) >= 2) count("start: two or more events in flight");
          if (req_event >= 0 && accept_cycle[req_event] == cycle - 2)
            count("start: last event accepted in s - 2");
          if (req_sweep_wait) count("start: delayed by a sweep");
        end else if (cycle > req_cycle + 2000) begin
          check("done-timing", 1'b0);
          $display("FAIL done-timing seed %0d request %0d: no start by cycle %0d", seed,
                   req_number, cycle);
          snap_state = IDLE;
        end
      end

      // Acceptance, in queue order
      if (accepted) begin
        int id;
        if (pushed.size() == 0) begin
          $fatal(1, "tb_lane_snapshot: acceptance with an empty queue at cycle %0d", cycle);
        end
        id = pushed.pop_front();
        accept_cycle[id] = cycle;
        last_event[event_local[id]] = id;
        last_accept_local = event_local[id];
        inflight.push_back(id);
        accepts++;
        if (snap_state == WAIT_DONE && start_cycle == cycle && event_local[id] == req_local)
          count("start: event on the instrument accepted in s");
      end

      // Done: from s + 2, or from the cycle after the last included update
      if (snap_state == WAIT_START && snap_done && cycle > req_cycle + 1) begin
        check("done-timing", 1'b0);
        $display("FAIL done-timing seed %0d request %0d cycle %0d: snap_done before the start",
                 seed, req_number, cycle);
        snap_state = IDLE;
      end
      if (snap_state == DONE && !snap_done) begin
        check("done-holds", 1'b0);
        $display("FAIL done-holds seed %0d request %0d cycle %0d: snap_done fell", seed,
                 req_number, cycle);
        snap_state = IDLE;
      end
      if (idle_after_reset && snap_done) begin
        check("done-holds", 1'b0);
        $display("FAIL done-holds seed %0d cycle %0d: snap_done high with no request since reset",
                 seed, cycle);
        idle_after_reset = 1'b0;
      end
      if (snap_state == WAIT_DONE && snap_done) begin
        longint expected_done, bound;
        bit     early;
        early = req_event >= 0 && update_cycle[req_event] < 0;
        expected_done = start_cycle + 2;
        bound = start_cycle + 2;
        if (req_event >= 0 && !early && update_cycle[req_event] + 1 > expected_done) begin
          expected_done = update_cycle[req_event] + 1;
          bound = accept_cycle[req_event] + exp_latency[req_event] + 1;
          count("done: waited for an event in flight");
          if (exp_flags[req_event] & 1) count("done: tracked event walks");
          if (exp_flags[req_event] & 2) count("done: tracked event empties a window");
          if (exp_flags[req_event] & 4) count("done: tracked event forces out an entry");
        end
        done_cycle = cycle;
        if (!early && cycle == expected_done && cycle <= bound) begin
          check("done-timing", 1'b1);
        end else begin
          check("done-timing", 1'b0);
          $display("FAIL done-timing seed %0d request %0d local %0d: request %0d, start %0d, done %0d, expected %0d (bound %0d)%s",
                   seed, req_number, req_local, req_cycle, start_cycle, cycle, expected_done,
                   bound, early ? ", before the update of the last included event" : "");
        end
        snap_state     = DONE;
        req_read       = 1'b0;
        req_compared   = '0;
        req_mismatches = 0;
      end else if (snap_state == WAIT_DONE &&
                   (req_event < 0 || update_cycle[req_event] >= 0) &&
                   cycle > start_cycle + 2 + 1000 &&
                   (req_event < 0 || cycle > update_cycle[req_event] + 1 + 1000)) begin
        check("done-timing", 1'b0);
        $display("FAIL done-timing seed %0d request %0d: not done 1000 cycles after it was due (start %0d)",
                 seed, req_number, start_cycle);
        snap_state = IDLE;
      end
      if (snap_state == DONE && snap_reading && !reading_d1) req_read = 1'b1;

      // Words, for addresses presented while the snapshot was done
      if (snap_state == DONE && done_cycle <= cycle - 2 && snap_done && done_d1 && done_d2) begin
        logic [31:0] want;
        want = req_words[32*int'(addr_d2) +: 32];
        req_compared[addr_d2] = 1'b1;
        if (snap_word !== want) begin
          req_mismatches++;
          if (req_mismatches <= 4)
            $display("FAIL snapshot-words seed %0d request %0d local %0d cycle %0d: word %0d (%s) expected %h got %h (start %0d, last event %0d)",
                     seed, req_number, req_local, cycle, addr_d2, word_name(int'(addr_d2)),
                     want, snap_word, start_cycle, req_event);
        end
      end

      // New request: the one in progress is abandoned
      if (snap_valid) begin
        if (snap_state == WAIT_START || snap_state == WAIT_DONE) count("abandon: before done");
        if (snap_state == DONE) count("request after a done snapshot");
        finish_request("new request");
        requests++;
        req_number            = requests;
        req_cycle             = cycle;
        req_local             = int'(snap_local);
        req_after_done        = snap_done;
        req_sweep_wait        = 1'b0;
        req_first_after_reset = cycle == reset_end;
        if (req_first_after_reset) count("request in the first cycle after reset");
        snap_state            = WAIT_START;
        idle_after_reset      = 1'b0;
      end

      if (sweep_busy) clear_tables();
    end

    rst_d1  <= rst;
    addr_d2 = addr_d1;
    addr_d1 = snap_word_addr;
    done_d2 = done_d1;
    done_d1 = snap_done;
    reading_d1 = snap_reading;
  end

  //--------------------------------------------------------------------------
  // Event driver, on the falling edge like the snapshot driver

  string commands_file, expected_file;
  bit    events_done = 1'b0;
  bit    snapshots_done = 1'b0;
  bit    snap_reading = 1'b0;
  bit    sweep_soon = 1'b0;
  int    offered = 0;

  task automatic wait_idle();
    while (pushed.size() != 0 || inflight.size() != 0 || in_valid) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_sweep();
    @(negedge clk);
    while (sweep_busy) @(negedge clk);
  endtask

  initial begin
    int          fd, code, rows;
    string       line, kind;
    logic [63:0] a [10];

    if (!$value$plusargs("commands=%s", commands_file) ||
        !$value$plusargs("expected=%s", expected_file))
      $fatal(1, "tb_lane_snapshot: give +commands= and +expected=");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("suite=%s", suite));
    $display("tb_lane_snapshot: LOCAL_W %0d, seed %0d, suite %s", LOCAL_W, seed, suite);

    // Read the expected rows
    fd = $fopen(expected_file, "r");
    if (fd == 0) $fatal(1, "tb_lane_snapshot: cannot open %s", expected_file);
    rows = 0;
    while ($fgets(line, fd)) rows++;
    $fclose(fd);
    exp_data     = new[rows];
    exp_slot     = new[rows];
    exp_latency  = new[rows];
    exp_flags    = new[rows];
    exp_words    = new[rows];
    event_local  = new[rows];
    accept_cycle = new[rows];
    update_cycle = new[rows];
    fd = $fopen(expected_file, "r");
    for (int k = 0; k < rows; k++) begin
      void'($fgets(line, fd));
      code = $sscanf(line, "%h %h %d %h %h", exp_data[k], exp_slot[k], exp_latency[k],
                     exp_flags[k], exp_words[k]);
      if (code != 5) $fatal(1, "tb_lane_snapshot: bad expected row %0d: %s", k, line);
      accept_cycle[k] = -1;
      update_cycle[k] = -1;
    end
    $fclose(fd);
    $display("tb_lane_snapshot: %0d events expected", rows);

    horizons = {22'd1000000, 22'd100000, 22'd10000, 22'd1000};
    repeat (5) @(negedge clk);
    rst = 1'b0;
    wait_sweep();

    fd = $fopen(commands_file, "r");
    if (fd == 0) $fatal(1, "tb_lane_snapshot: cannot open %s", commands_file);
    while ($fgets(line, fd)) begin
      code = $sscanf(line, "%s", kind);
      if (code != 1) continue;
      if (kind == "E") begin
        code = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", kind, a[0], a[1], a[2],
                       a[3], a[4], a[5], a[6], a[7], a[8], a[9]);
        if (code != 11) $fatal(1, "tb_lane_snapshot: bad command %s", line);

        // Leave the queue empty now and then, so that instruments go idle
        if ($urandom_range(0, 15) == 0) repeat ($urandom_range(1, 60)) @(negedge clk);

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
          // Read in_ready once the inputs set at this edge have settled
          do begin
            #1 taken = in_ready;
            @(negedge clk);
          end while (!taken);
        end
        in_valid = 1'b0;
        offered++;
        if (offered % 500 == 0)
          $display("tb_lane_snapshot: %0d events offered, %0d snapshot requests", offered,
                   requests);
      end else if (kind == "S") begin
        code = $sscanf(line, "%s %h %h %h %h", kind, a[0], a[1], a[2], a[3]);

        // Sweep from an idle lane, or with events still in flight
        if ($urandom_range(0, 1) == 0) wait_idle();
        else while (pushed.size() != 0 || in_valid) @(negedge clk);
        while (snap_reading) @(negedge clk);
        horizons   = {a[3][21:0], a[2][21:0], a[1][21:0], a[0][21:0]};
        sweep_soon = 1'b1;
        repeat ($urandom_range(0, 6)) @(negedge clk);
        sweep      = 1'b1;
        @(negedge clk);
        sweep      = 1'b0;
        sweep_soon = 1'b0;
        wait_sweep();
        $display("tb_lane_snapshot: horizons %0d %0d %0d %0d after sweep", a[0], a[1], a[2],
                 a[3]);
      end else if (kind == "R" || kind == "X") begin
        // R resets an idle lane, X one with events in flight
        if (kind == "R") wait_idle();

        // Reset in the middle of a word read when one comes soon, with a
        // nonzero word selected
        repeat (400) begin
          if (snap_state == DONE && snap_reading && $urandom_range(0, 3) == 0 &&
              req_words[32*int'(snap_word_addr) +: 32] != 0) break;
          @(negedge clk);
        end
        $display("tb_lane_snapshot: core reset at cycle %0d with %0d events in flight", cycle,
                 pushed.size() + inflight.size());
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end else begin
        $fatal(1, "tb_lane_snapshot: unknown command %s", line);
      end
    end
    $fclose(fd);
    wait_idle();
    events_done = 1'b1;
  end

  //--------------------------------------------------------------------------
  // Snapshot driver, just after the falling edge, where the event driver has
  // set its inputs for the cycle

  task automatic step();
    @(negedge clk);
    #2;
  endtask

  function automatic int pick_local(int mode);
    int choices [$];
    case (mode)
      1: if (last_push_local >= 0) return last_push_local;
      2: for (int k = 0; k < LOCALS; k++)
           if (last_event[k] >= 0 && pending_on(k) == 0) choices.push_back(k);
      3: for (int k = 0; k < LOCALS; k++)
           if (last_event[k] < 0 && pending_on(k) == 0) choices.push_back(k);
      default: ;
    endcase
    if (choices.size() != 0) return choices[$urandom_range(0, choices.size() - 1)];
    return $urandom_range(0, LOCALS - 1);
  endfunction

  // Requests of the driver below, and one in the first cycle after each
  // reset, which abandons whatever the driver was doing
  logic               main_valid = 1'b0, reset_valid = 1'b0;
  logic [LOCAL_W-1:0] main_local = '0, reset_local = '0;

  assign snap_valid = main_valid || reset_valid;
  assign snap_local = reset_valid ? reset_local : main_local;

  task automatic request(int instrument);
    main_valid = 1'b1;
    main_local = LOCAL_W'(instrument);
    step();
    main_valid = 1'b0;
  endtask

  initial begin
    logic rst_before = 1'b1;
    forever begin
      step();
      if (rst_before && !rst && resets > 0) begin
        reset_valid = 1'b1;
        reset_local = LOCAL_W'(pick_local(2));
        step();
        reset_valid = 1'b0;
      end
      rst_before = rst;
    end
  end

  task automatic read_words(bit shuffled);
    int order [$];
    for (int k = 0; k < WORDS; k++) order.push_back(k);
    if (shuffled) order.shuffle();
    snap_reading = 1'b1;
    for (int k = 0; k < WORDS && !rst; k++) begin
      snap_word_addr = 6'(order[k]);
      step();
    end
    repeat (3) step();
    snap_reading = 1'b0;
  endtask

  initial begin
    int mode, accepts_before, seen_resets;

    step();
    while (rst || sweep_busy) step();
    seen_resets = resets;
    while (!events_done) begin
      while (rst) step();
      if (seen_resets != resets) begin
        // Follow the request that comes right after the reset
        seen_resets = resets;
        repeat (2) step();
      end else begin
        // Idle gap, cut short by a reset or a sweep
        repeat ($urandom_range(0, 20)) begin
          step();
          if (rst || sweep_soon || sweep_busy) break;
        end
        if (rst) continue;

        // First request
        mode = $urandom_range(0, 99);
        if (sweep_soon || (sweep_busy && mode < 50)) begin
          request(last_accept_local);
        end else if (mode < 35) begin
          // Follow an acceptance into the lane
          accepts_before = accepts;
          repeat (200) begin
            if (accepts != accepts_before || rst || events_done) break;
            step();
          end
          repeat ($urandom_range(0, 28)) step();
          if (rst) continue;
          request(last_accept_local);
        end else begin
          request(pick_local(mode < 50 ? 1 : mode < 65 ? 2 : mode < 75 ? 3 : 0));
        end

        // A second request abandons the first
        if ($urandom_range(0, 99) < 15) begin
          repeat ($urandom_range(0, 24)) step();
          if (rst) continue;
          request(pick_local($urandom_range(0, 1)));
        end
      end

      // Wait for done, then read every word, sometimes twice
      while (snap_state != DONE && snap_state != IDLE && !rst) step();
      if (rst || snap_state != DONE) continue;
      read_words(1'b0);
      if ($urandom_range(0, 99) < 30) begin
        repeat ($urandom_range(0, 40)) step();
        if (!rst && snap_state == DONE) read_words(1'b1);
      end
    end
    snapshots_done = 1'b1;
  end

  //--------------------------------------------------------------------------
  // Summary

  string goal_names [$];
  int    goal_minimums [$];

  function automatic void goal(string name, int minimum);
    goal_names.push_back(name);
    goal_minimums.push_back(minimum);
  endfunction

  initial begin
    int passed = 0, failed = 0;

    wait (snapshots_done);
    repeat (4) @(posedge clk);
    finish_request("end");

    check("event-unchanged", lane_mismatches == 0);
    check("zero-while-low", zero_failures == 0);
    if (zero_failures != 0)
      $display("FAIL zero-while-low: %0d cycles with a nonzero word while snap_done was low, %0d of them the first cycle after snap_done fell, %0d with rst high",
               zero_failures, zero_after_fall, zero_in_reset);
    check("all-events-issued", pushes == exp_data.size() && offered == pushes);

    // Situations that the run must have reached
    goal("start: instrument empty", 3);
    goal("start: instrument idle", 3);
    goal("done: waited for an event in flight", 10);
    goal("abandon: before done", 2);
    goal("request after a done snapshot", 2);
    goal("start: delayed by a sweep", 1);
    goal("snapshot interrupted by reset", 1);
    goal("request in the first cycle after reset", 1);
    goal("reset with a nonzero word on the port", 1);
    if (suite == "unit") begin
      goal("start: two or more events in flight", 3);
      goal("start: event on the instrument accepted in s", 1);
      goal("start: last event accepted in s - 2", 1);
      goal("done: tracked event walks", 1);
      goal("done: tracked event empties a window", 1);
      goal("done: tracked event forces out an entry", 1);
      goal("words: SEQ_HI nonzero", 1);
      goal("words: TS_HI nonzero", 1);
      goal("words: FORCED nonzero", 1);
    end
    foreach (goal_names[k]) begin
      int seen;
      seen = coverage.exists(goal_names[k]) ? coverage[goal_names[k]] : 0;
      check("coverage", seen >= goal_minimums[k]);
      if (seen < goal_minimums[k])
        $display("FAIL coverage: %s reached %0d times, %0d needed", goal_names[k], seen,
                 goal_minimums[k]);
    end
    foreach (coverage[name])
      $display("tb_lane_snapshot: coverage %-45s %0d", name, coverage[name]);

    foreach (passes[name]) begin
      $display("tb_lane_snapshot: check %-20s %6d passed, %0d failed", name, passes[name],
               fails[name]);
      passed += passes[name];
      failed += fails[name];
    end
    $display("tb_lane_snapshot: %0d events, %0d snapshot requests, %0d resets, %0d cycles",
             pushes, requests, resets, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_lane_snapshot: failures");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "tb_lane_snapshot: timeout at cycle %0d", cycle);
  end

endmodule
