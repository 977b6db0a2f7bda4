// Ring controller testbench

module tb_ring_controller;
  timeunit 1ns;
  timeprecision 1ps;
  import lsws_pkg::*;
  import tb_report::*;

  // Board delays from the FPGA pins to the SRAM balls. The clock and the
  // address leave through the same kind of output cell, so only the trace
  // difference remains between them.
  localparam realtime CLOCK_TRACE = 0.3;
  localparam realtime ADDR_TRACE  = 0.3;
  localparam int      POOL        = 64;

  // Clocks with coincident rising edges
  logic clk_core = 1'b1, clk_sram = 1'b1;
  always #5.0  clk_sram = ~clk_sram;
  always #10.0 clk_core = ~clk_core;

  logic core_rst = 1'b1, sram_rst = 1'b1;

  logic [1:0]                  req_valid = '0;
  sram_req_t [1:0]             req = '0;
  logic [1:0]                  rsp_valid;
  logic [1:0][SRAM_DATA_W-1:0] rsp_data;

  logic        sram_clk_pin, sram_we_pin, sram_ce_pin;
  logic        sram_clk_ball, sram_we_ball, sram_ce_ball;
  logic [19:0] sram_addr_pin, sram_addr_ball;
  wire  [71:0] sram_dq;

  ring_controller dut (
    .core_clk (clk_core), .core_rst, .sram_clk (clk_sram), .sram_rst,
    .req_valid, .req, .rsp_valid, .rsp_data,
    .sram_clk_out (sram_clk_pin),
    .sram_we_n    (sram_we_pin),
    .sram_ce_n    (sram_ce_pin),
    .sram_addr    (sram_addr_pin),
    .sram_dq      (sram_dq)
  );

  assign #(CLOCK_TRACE) sram_clk_ball  = sram_clk_pin;
  assign #(ADDR_TRACE)  sram_addr_ball = sram_addr_pin;
  assign #(ADDR_TRACE)  sram_we_ball   = sram_we_pin;
  assign #(ADDR_TRACE)  sram_ce_ball   = sram_ce_pin;

  ring_sram sram (.clk(sram_clk_ball), .addr(sram_addr_ball), .we_n(sram_we_ball),
                  .ce_n(sram_ce_ball), .dq(sram_dq));

  // Planned core cycles, one entry per cycle, popped by the driver
  typedef struct {
    logic [1:0]  valid;
    logic        write;
    logic [19:0] addr0, addr1;
    logic [71:0] wdata;
  } cycle_t;

  cycle_t plan [$];

  // Address pool spread over every address bit
  logic [19:0] pool [POOL];
  logic [31:0] lfsr = 32'h1234_ABCD;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  initial
    for (int k = 0; k < POOL; k++) pool[k] = 20'(next_random() ^ (next_random() >> 7));

  // Reference memory, updated in slot order
  logic [71:0] shadow [logic [19:0]];

  function automatic logic [19:0] pick_written();
    logic [19:0] address;
    for (int tries = 0; tries < 8; tries++) begin
      address = pool[next_random() % POOL];
      if (shadow.exists(address)) return address;
    end
    return address;
  endfunction

  function automatic logic [19:0] pick_any();
    return pool[next_random() % POOL];
  endfunction

  // Plan builders
  int wheels_planned = 0, events_planned = 0, gaps_planned = 0;
  int sram_resets = 0, sram_drops = 0;
  int back_to_back = 0;
  int write_then_read = 0, read_then_write = 0;
  logic [19:0] last_write_addr;

  function automatic cycle_t idle_cycle();
    cycle_t one;
    one.valid = '0;
    one.write = 1'b0;
    one.addr0 = '0;
    one.addr1 = '0;
    one.wdata = '0;
    return one;
  endfunction

  function automatic cycle_t read_cycle(int percent);
    cycle_t one = idle_cycle();
    one.valid[0] = next_random() % 100 < percent;
    one.valid[1] = next_random() % 100 < percent;
    one.addr0 = pick_written();
    one.addr1 = pick_written();
    return one;
  endfunction

  function automatic cycle_t write_cycle(logic [19:0] address);
    cycle_t one = idle_cycle();
    one.valid[0] = 1'b1;
    one.write    = 1'b1;
    one.addr0    = address;
    one.wdata    = {next_random(), next_random(), next_random()};
    return one;
  endfunction

  // One wheel: reads in cycles 0, 2 and 3, the write slot and a deselect in cycle 1
  function automatic void plan_wheel(bit write, int percent);
    cycle_t one;
    logic [19:0] target;
    target = shadow.size() < POOL / 2 || next_random() % 4 == 0 ? pick_any() : pick_written();

    one = read_cycle(percent);
    // Read the word that the write replaces, in the slot just before it
    if (write && next_random() % 2 == 0) begin
      one.valid[1] = 1'b1;
      one.addr1    = target;
    end
    plan.push_back(one);

    plan.push_back(write ? write_cycle(target) : idle_cycle());

    one = read_cycle(percent);
    // Read the word just written, in the first slot after the deselect
    if (write && next_random() % 2 == 0) begin
      one.valid[0] = 1'b1;
      one.addr0    = target;
    end
    plan.push_back(one);

    plan.push_back(read_cycle(percent));
    wheels_planned++;
  endfunction

  // One event: two wheels or more, the write in the second
  function automatic void plan_event(int wheels, int percent);
    for (int w = 0; w < wheels; w++) plan_wheel(w == 1, percent);
    events_planned++;
  endfunction

  function automatic void plan_gap(int cycles);
    repeat (cycles) plan.push_back(idle_cycle());
    gaps_planned++;
  endfunction

  // Any legal core cycle: a write with slot 1 idle, or up to two reads
  function automatic void plan_free(int percent);
    if (next_random() % 4 == 0) plan.push_back(write_cycle(pick_any()));
    else                        plan.push_back(read_cycle(percent));
  endfunction

  // Drive the planned cycles, nothing while the core is in reset
  bit offer_illegal = 1'b0;

  always @(negedge clk_core) begin
    cycle_t one;
    req_valid <= '0;
    if (!core_rst && plan.size() != 0) begin
      one = plan.pop_front();
      req_valid      <= one.valid;
      req[0].write   <= one.write;
      req[0].addr    <= one.addr0;
      req[0].wdata   <= one.wdata;
      req[1].write   <= 1'b0;
      req[1].addr    <= one.addr1;
      req[1].wdata   <= ~one.wdata;
      if (offer_illegal && one.write) begin
        req_valid[1]  <= 1'b1;
        offer_illegal = 1'b0;
        note("offering a slot-1 read beside a write");
      end
    end
  end

  // Expected SRAM cycles by the time their clock edge reaches the SRAMs, in ns
  typedef struct {
    bit          select;
    bit          write;
    logic [19:0] addr;
  } bus_cycle_t;

  bus_cycle_t bus_expected [longint];

  // Expected responses by the core cycle they are due in
  typedef struct {
    bit          valid;
    bit          known;
    logic [71:0] data;
  } expect_t;

  expect_t expected [longint][2];
  longint  cycle = 0;
  int      reads_checked = 0, writes_issued = 0, reads_issued = 0, idle_slots = 0;
  bit      checking = 1'b0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Record each registered request in slot order
  always @(posedge clk_core) begin
    longint now;
    now = longint'($realtime);
    if (!core_rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        expect_t    item;
        bus_cycle_t bus;
        item.valid = 1'b0;
        item.known = 1'b0;
        item.data  = 'x;
        bus.select = req_valid[slot];
        bus.write  = req_valid[slot] && req[slot].write;
        bus.addr   = req[slot].addr;
        if (bus.write) begin
          shadow[req[slot].addr] = req[slot].wdata;
          writes_issued++;
        end else if (req_valid[slot]) begin
          item.valid = 1'b1;
          item.known = shadow.exists(req[slot].addr);
          if (item.known) item.data = shadow[req[slot].addr];
          reads_issued++;
        end else begin
          idle_slots++;
        end
        expected[cycle + SRAM_RT][slot] = item;
        bus_expected[now + 25 + 10 * slot] = bus;
      end
    end
  end

  // Check every response against its due cycle
  always @(posedge clk_core) begin
    if (checking) begin
      for (int slot = 0; slot < 2; slot++) begin
        expect_t item;
        item.valid = 1'b0;
        if (expected.exists(cycle)) item = expected[cycle][slot];
        if (item.valid != rsp_valid[slot])
          fail($sformatf("cycle %0d slot %0d: response valid %0b, expected %0b",
                         cycle, slot, rsp_valid[slot], item.valid));
        else if (item.valid && item.known) begin
          reads_checked++;
          check(rsp_data[slot] === item.data,
                $sformatf("cycle %0d slot %0d: read %h expected %h", cycle, slot,
                          rsp_data[slot], item.data));
        end
      end
    end
    if (expected.exists(cycle)) expected.delete(cycle);
  end

  // No response comes once a core reset has been taken
  bit reset_taken = 1'b1;

  always @(posedge clk_core) begin
    if (reset_taken && rsp_valid != '0)
      fail($sformatf("cycle %0d: response during a core reset", cycle));
    reset_taken = core_rst;
  end

  // Check every SRAM cycle at the balls against the requests: chip enable
  // low exactly in request slots, the cycle after a write a deselect, and
  // no select launched while the sram side is in reset.
  logic [1:0] reset_seen = '1;
  int         bus_cycles = 0, deselects_seen = 0, bus_errors = 0;
  bit         last_was_write = 1'b0;

  always @(posedge clk_sram) reset_seen <= {reset_seen[0], sram_rst};

  function automatic void bus_error(string what);
    bus_errors++;
    if (bus_errors <= 10) fail(what);
  endfunction

  always @(posedge sram_clk_ball) begin
    longint     due;
    bus_cycle_t bus;
    due = longint'($realtime - CLOCK_TRACE);
    if ($realtime > 20.0) begin
      bus_cycles++;
      bus.select = 1'b0;
      bus.write  = 1'b0;
      bus.addr   = '0;
      if (bus_expected.exists(due)) begin
        bus = bus_expected[due];
        bus_expected.delete(due);
      end
      if (sram_ce_ball !== !bus.select)
        bus_error($sformatf("SRAM cycle at %0d ns: chip enable %b, expected %b", due,
                            sram_ce_ball, !bus.select));
      else if (bus.select && (sram_we_ball !== !bus.write || sram_addr_ball !== bus.addr))
        bus_error($sformatf("SRAM cycle at %0d ns: WE %b address %05x, expected %b %05x", due,
                            sram_we_ball, sram_addr_ball, !bus.write, bus.addr));
      if (last_was_write && sram_ce_ball !== 1'b1)
        bus_error($sformatf("SRAM cycle at %0d ns follows a write and is not a deselect", due));
      if (reset_seen[1] && sram_ce_ball !== 1'b1)
        bus_error($sformatf("SRAM cycle at %0d ns launched in an sram reset is not a deselect", due));
      if (sram_ce_ball === 1'b1) deselects_seen++;
      last_was_write = sram_ce_ball === 1'b0 && sram_we_ball === 1'b0;
    end
  end

  // Crossing registers load only midway between core edges
  int crossing_loads = 0;

  always @(posedge clk_sram) begin
    if (dut.load) begin
      crossing_loads++;
      if ($realtime - 20.0 * $floor($realtime / 20.0) != 10.0)
        fail($sformatf("crossing registers load at %.1f ns, not midway between core edges",
                       $realtime));
    end
  end

  // Measure the data bus turnarounds between the FPGA and the SRAM drivers.
  // A gap is the time from one driver turning off to the other turning on,
  // negative while both drive. Gaps above one slot are not turnarounds.
  wire     fpga_drive = dut.dq_hiz[0] === 1'b0;
  wire     sram_drive = sram.low.drive_on;
  realtime fpga_on_at = -100.0, fpga_off_at = -100.0, sram_on_at = -100.0, sram_off_at = -100.0;
  realtime read_write_gap = 1.0e9, write_read_gap = 1.0e9;
  int      read_write_turns = 0, write_read_turns = 0;

  function automatic void note_read_write(realtime gap);
    if (gap >= 10.0) return;
    read_write_turns++;
    if (gap < read_write_gap) read_write_gap = gap;
  endfunction

  function automatic void note_write_read(realtime gap);
    if (gap >= 10.0) return;
    write_read_turns++;
    if (gap < write_read_gap) write_read_gap = gap;
  endfunction

  always @(fpga_drive) begin
    if (fpga_drive) begin
      fpga_on_at = $realtime;
      if (!sram_drive) note_read_write($realtime - sram_off_at);
    end else begin
      fpga_off_at = $realtime;
      if (sram_drive) note_write_read(sram_on_at - $realtime);
    end
  end

  always @(sram_drive) begin
    if (sram_drive) begin
      sram_on_at = $realtime;
      if (!fpga_drive) note_write_read($realtime - fpga_off_at);
    end else begin
      sram_off_at = $realtime;
      if (fpga_drive) note_read_write(fpga_on_at - $realtime);
    end
  end

  // Count turnaround patterns and wheel positions on the requests
  logic [1:0] last_valid = '0;
  logic       last_write = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst) begin
      if (last_valid[1] && !last_write && req_valid[0] && req[0].write) read_then_write++;
      if (last_write && req_valid[0] && !req[0].write) write_then_read++;
      last_valid = req_valid;
      last_write = req_valid[0] && req[0].write;
    end
  end

  // Run the plan out and let the last responses come back
  task automatic drain(string name);
    int fails_before = failed;
    int reads_before = reads_checked;
    wait (plan.size() == 0);
    repeat (SRAM_RT + 4) @(posedge clk_core);
    check(failed == fails_before, $sformatf("%s: %0d reads checked, no mismatch",
                                            name, reads_checked - reads_before));
  endtask

  task automatic phase_fill();
    note("fill: one write per core cycle, slot 1 idle");
    for (int k = 0; k < POOL; k++) plan.push_back(write_cycle(pool[k]));
    drain("fill");
  endtask

  task automatic phase_back_to_back(int events, int percent);
    note($sformatf("events back to back: %0d events, %0d%% of read slots used", events, percent));
    for (int k = 0; k < events; k++) begin
      plan_event(2 + next_random() % 3, percent);
      if (k != 0) back_to_back++;
    end
    drain("events back to back");
  endtask

  task automatic phase_gaps(int events, int percent);
    note($sformatf("events with idle gaps: %0d events, gaps of 1 to 7 cycles, %0d%% of read slots used",
                   events, percent));
    for (int k = 0; k < events; k++) begin
      plan_event(2 + next_random() % 2, percent);
      plan_gap(1 + next_random() % 7);
    end
    drain("events with idle gaps");
  endtask

  task automatic phase_free(int cycles, int percent);
    note($sformatf("free slots: %0d core cycles, %0d%% of read slots used", cycles, percent));
    for (int k = 0; k < cycles; k++) plan_free(percent);
    drain("free slots");
  endtask

  // Reset in mid-traffic, asserted on a falling sram edge a given time after
  // the core edge that registers a write, so it meets the write before its
  // launch, in its address cycle or in its data phase. An sram reset comes a
  // core cycle ahead of the core reset, as the reset block makes it, so the
  // sram side drops requests that the core still registers. The sram reset
  // is released after the sram edge that coincides with a core edge, or
  // after the one midway between core edges.
  task automatic reset_in_traffic(string which, int offset, bit release_midway);
    realtime asserted, released;
    int      dropped = 0;
    longint  late [$];
    string   release_text = "";
    if (which == "sram")
      release_text = release_midway ? ", released after a midway edge" : ", released after a coincident edge";
    note($sformatf("%s reset %0d ns after a write registers%s", which, offset, release_text));
    for (int k = 0; k < 6; k++) plan_event(2, 100);
    wait (plan.size() < 12);
    @(posedge clk_core);
    while (!(req_valid[0] && req[0].write)) @(posedge clk_core);
    repeat ((offset + 5) / 10) @(negedge clk_sram);
    asserted = $realtime;
    checking = 1'b0;
    if (which == "sram") begin
      sram_rst = 1'b1;
      @(negedge clk_sram);
      @(negedge clk_sram);
    end
    core_rst = 1'b1;
    if (which == "sram") begin
      // Drop the expected SRAM cycles launched after the reset, and forget
      // the words of the writes among them
      foreach (bus_expected[due])
        if (real'(due) - 15.0 > asserted) late.push_back(due);
      foreach (late[k]) begin
        if (bus_expected[late[k]].write) shadow.delete(bus_expected[late[k]].addr);
        if (bus_expected[late[k]].select) dropped++;
        bus_expected.delete(late[k]);
      end
      sram_resets++;
      sram_drops += dropped;
    end
    plan.delete();
    @(posedge clk_core);
    expected.delete();
    repeat (9) @(posedge clk_core);
    if (which == "sram") begin
      #1;
      if (release_midway) begin
        @(posedge clk_sram);
        #1;
      end
      sram_rst = 1'b0;
      released = $realtime;
      wait (dut.aligned);
      note($sformatf("sram reset drops %0d accesses, phase found %.0f ns after the release",
                     dropped, $realtime - released));
      check($realtime - released <= 60.0, "sram side finds its phase within three core cycles");
      repeat (14) @(posedge clk_core);
    end

    // Access in the first core cycle after the reset
    @(posedge clk_core);
    @(negedge clk_sram);
    plan.push_back(read_cycle(100));
    plan.push_back(write_cycle(pick_any()));
    plan.push_back(read_cycle(100));
    core_rst = 1'b0;
    checking = 1'b1;
    drain($sformatf("first access after the %s reset", which));
  endtask

  initial begin
    int missed;
    if ($test$plusargs("verbose")) verbose = 1;
    note("ring controller: start");
    repeat (4) @(posedge clk_core);
    @(negedge clk_sram);
    sram_rst = 1'b0;
    repeat (3) @(posedge clk_core);
    @(negedge clk_sram);
    core_rst = 1'b0;
    checking = 1'b1;
    repeat (2) @(posedge clk_core);

    phase_fill();
    phase_back_to_back(200, 100);
    phase_back_to_back(200, 50);
    phase_gaps(300, 100);
    phase_gaps(200, 30);
    phase_free(2000, 70);

    for (int offset = 5; offset <= 35; offset += 10) begin
      reset_in_traffic("core", offset, 1'b0);
      phase_gaps(20, 100);
    end
    for (int offset = 5; offset <= 35; offset += 10) begin
      for (int midway = 0; midway < 2; midway++) begin
        reset_in_traffic("sram", offset, midway[0]);
        phase_back_to_back(20, 100);
      end
    end
    phase_gaps(100, 50);

    if ($test$plusargs("offer_slot1_beside_write")) begin
      offer_illegal = 1'b1;
      phase_back_to_back(4, 100);
    end

    repeat (4) @(posedge clk_core);
    note($sformatf("wheels %0d in %0d events, %0d back to back, %0d idle gaps", wheels_planned,
                   events_planned, back_to_back, gaps_planned));
    note($sformatf("core cycles: %0d write then read, %0d read then write",
                   write_then_read, read_then_write));
    note($sformatf("requests: %0d reads, %0d writes, %0d idle slots", reads_issued,
                   writes_issued, idle_slots));
    note($sformatf("SRAM cycles at the balls: %0d, %0d deselects", bus_cycles, deselects_seen));
    note($sformatf("sram resets: %0d, dropping %0d accesses not yet launched", sram_resets, sram_drops));
    check(sram_drops > 0, "sram resets drop requests that the core side registered");
    check(reads_checked > 5000, $sformatf("%0d reads checked", reads_checked));
    check(crossing_loads > 5000, $sformatf("%0d crossing loads, every one midway between core edges",
                                           crossing_loads));
    check(bus_errors == 0, "every SRAM cycle matches its request slot");
    missed = 0;
    foreach (bus_expected[due]) if (real'(due) < $realtime) missed++;
    check(missed == 0, $sformatf("%0d expected SRAM cycles never seen", missed));
    note($sformatf("%0d read to write turnarounds, smallest gap %.3f ns",
                   read_write_turns, read_write_gap));
    note($sformatf("%0d write to read turnarounds, smallest gap %.3f ns",
                   write_read_turns, write_read_gap));
    check(read_write_turns > 100 && write_read_turns > 100, "both turnarounds seen");
    check(read_write_gap >= 0.0 && write_read_gap >= 0.0,
          "FPGA and SRAM never drive the data lines together");
    note($sformatf("sram model: %0d timing errors, %0d contention errors, %0d deselects",
                   sram.low.timing_errors + sram.high.timing_errors,
                   sram.low.contention_errors + sram.high.contention_errors,
                   sram.low.deselects));
    check(sram.low.timing_errors + sram.high.timing_errors == 0, "SRAM setup and hold");
    check(sram.low.contention_errors + sram.high.contention_errors == 0, "no bus contention");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ring controller testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    fail("timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "ring controller testbench timed out");
  end

endmodule
