// Top-level testbench

module tb_top;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  // Board delays, assumed: output cell and trace, with the address and data
  // lines 0.3 ns behind the forwarded clock
  localparam realtime SRAM_CLOCK_DELAY = 3.0;
  localparam realtime SRAM_LINE_DELAY  = 3.3;

  string   stimulus_dir, dump_path;
  int      dump = 0;
  bit      offline = 1'b0;
  longint  timeout_us = 5000;
  int      rx_phase_ps = 0;
  realtime end_time;

  // Oscillator and reset button
  logic osc = 1'b0;
  logic button_n = 1'b0;
  always #20.0 osc = ~osc;
  initial #500.0 button_n = 1'b1;

  // PHY of port A and port B
  logic       a_rxc, a_rx_ctl, a_txc, a_tx_ctl;
  logic [3:0] a_rxd, a_txd;
  logic       b_rxc, b_rx_ctl, b_txc, b_tx_ctl;
  logic [3:0] b_rxd, b_txd;
  logic       mdc, phy_a_reset_n, phy_b_reset_n;
  wire        mdio;
  pullup (mdio);

  // PHY management: A answers at the end of the clause 22 window, B at once
  mdio_phy #(.NAME("A"), .ADDRESS(1), .BUS_CHECKS(1'b1), .OUTPUT_DELAY(300.0)) phy_a (
    .mdc(mdc), .mdio(mdio), .reset_n(phy_a_reset_n));
  mdio_phy #(.NAME("B"), .ADDRESS(2), .BUS_CHECKS(1'b0), .OUTPUT_DELAY(0.0)) phy_b (
    .mdc(mdc), .mdio(mdio), .reset_n(phy_b_reset_n));

  rgmii_source #(.NAME("A")) source_a (.rxc(a_rxc_phy), .rx_ctl(a_rx_ctl), .rxd(a_rxd));
  rgmii_source #(.NAME("B")) source_b (.rxc(b_rxc_phy), .rx_ctl(b_rx_ctl), .rxd(b_rxd));

  // Receive clock tree, assumed as in the receive budget: the clocks reach
  // the I/O logic 2.45 ns after the data pins, and the design's input delay
  // of 98 taps puts the data back in the middle of the window
  localparam realtime RX_CLOCK_INSERTION = 2.45;
  logic a_rxc_phy, b_rxc_phy;
  assign #(RX_CLOCK_INSERTION) a_rxc = a_rxc_phy;
  assign #(RX_CLOCK_INSERTION) b_rxc = b_rxc_phy;
  rgmii_sink   #(.NAME("A")) sink_a   (.txc(a_txc), .tx_ctl(a_tx_ctl), .txd(a_txd));

  // Record and update times at the balls, for the pin-to-pin latency
  pin_monitor pins (
    .a_rxc(a_rxc_phy), .a_rx_ctl(a_rx_ctl), .a_rxd(a_rxd),
    .b_rxc(b_rxc_phy), .b_rx_ctl(b_rx_ctl), .b_rxd(b_rxd),
    .a_txc(a_txc), .a_tx_ctl(a_tx_ctl), .a_txd(a_txd));

  // Ring SRAMs behind the board traces
  logic        sram_clk, sram_we_n, sram_ce_n;
  logic [19:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_clk_board, sram_we_n_board, sram_ce_n_board;
  logic [19:0] sram_addr_board;
  assign #(SRAM_CLOCK_DELAY) sram_clk_board  = sram_clk;
  assign #(SRAM_LINE_DELAY)  sram_addr_board = sram_addr;
  assign #(SRAM_LINE_DELAY)  sram_we_n_board = sram_we_n;
  assign #(SRAM_LINE_DELAY)  sram_ce_n_board = sram_ce_n;

  // The chip enable needs the sram_ce_n pin of the design and the ce_n port
  // of the SRAM models. Without them the board strap holds it low.
`ifdef LSWS_SRAM_CE_N
  ring_sram ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .ce_n(sram_ce_n_board),
    .dq(sram_dq));
`else
  assign sram_ce_n = 1'b0;
  ring_sram ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .dq(sram_dq));
`endif

  // The FPGA's data drive reaches the SRAM balls after the line delay, as its
  // other outputs do, so that a turnaround compares the two drivers as the
  // interface budget does
  for (genvar b = 0; b < 72; b++) begin : data_lines
    initial dut.ring.data_pins[b].pad.delay = SRAM_LINE_DELAY;
  end

  // USB FIFO
  logic       usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu;
  wire  [7:0] usb_d;
  usb_fifo usb (.clkout(usb_clkout), .d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
                .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu(usb_siwu));

  logic       trigger_in = 1'b0, trigger_out;
  logic [7:0] led;

  `include "dut_connect.svh"

  typedef logic [31:0] word_queue_t [$];
  typedef logic [7:0]  byte_queue_t [$];

  word_queue_t last_snapshot;
  longint      last_live = 0, last_live_cycle = -1;
  int          live_reads = 0, live_counting = 0;
  int          button_hold_ns = 0, button_taken = 0;
  event        button_pressed;
  bit          host_start = 1'b0, host_done = 1'b0;

  // Latency and update of every event, per lane
  bit   stimulus_ready = 1'b0;
  event summary_request;
  int   lagging = 0, lagging_expected = 0, lag_unknown = 0;
  int   duplicates_wanted = 0, duplicates_sent = 0;
  int   late_wanted = 0, late_seen = 0, late_passed = 0;
  int   next_wanted = 0, next_slot = 0, late_slot = 0;
  logic [23:0] late_seq, next_seq;

  logic [`LSWS_LANES-1:0] upd_forced;

  for (genvar k = 0; k < `LSWS_LANES; k++) begin : lanes
    logic injected;
    assign upd_forced[k] = injected;

    lane_monitor #(.LANE(k), .ALL_EVENTS(`LSWS_LANES == 1)) monitor (
      .clk(`LSWS_CORE_CLOCK), .reset(`LSWS_CORE_RESET),
      .sweep_busy(`LSWS_LANE(k).sweep_busy), .counting(usb.traffic_started),
      .in_valid(`LSWS_LANE(k).in_valid), .in_ready(`LSWS_LANE(k).in_ready),
      .accepted(`LSWS_LANE(k).accepted),
      .upd_valid(`LSWS_LANE(k).upd_valid), .upd_slot(9'(`LSWS_LANE(k).upd_slot)),
      .upd_data(`LSWS_LANE(k).upd_data), .injected(injected));

    // Duplicate of one update on the lane output, for the lap case
    lap_injector #(.LANE(k)) injector (
      .clk(`LSWS_CORE_CLOCK), .reset(`LSWS_CORE_RESET),
      .upd_valid(`LSWS_LANE(k).upd_valid), .upd_slot(9'(`LSWS_LANE(k).upd_slot)),
      .upd_data(`LSWS_LANE(k).upd_data), .slot_release(`LSWS_DUT.slot_release), .injected(injected));

    // A released register keeps the forced value until the lane next
    // assigns it, so hold upd_valid low for one more cycle before the release
    always @(injector.force_request) begin
      force `LSWS_LANE(k).upd_valid = 1'b1;
      force `LSWS_LANE(k).upd_slot  = $bits(`LSWS_LANE(k).upd_slot)'(injector.slot);
      force `LSWS_LANE(k).upd_data  = injector.data;
      @(posedge `LSWS_CORE_CLOCK);
      #1.0;
      force `LSWS_LANE(k).upd_valid = 1'b0;
      release `LSWS_LANE(k).upd_slot;
      release `LSWS_LANE(k).upd_data;
      @(posedge `LSWS_CORE_CLOCK);
      #1.0;
      release `LSWS_LANE(k).upd_valid;
    end

    initial begin
      wait (stimulus_ready);
      monitor.dump = dump;
      monitor.offline = offline;
      monitor.load({stimulus_dir, "/lanes.exp"});
      injector.load({stimulus_dir, "/duplicate.stim"});
    end

    always @(summary_request) begin
      note($sformatf("lane %0d: %0d accepted, %0d issued, %0d events left", k,
                     monitor.accepted_count, monitor.issued, monitor.expected.size()));
      if (monitor.issued > 0)
        note($sformatf("lane %0d latency: %0d to %0d cycles", k, monitor.latency_min,
                       monitor.latency_max));
      if (monitor.accepted_count > 0)
        note($sformatf("lane %0d load: %.2f cycles per event from first acceptance to last issue, %0d cycles stalled",
                       k, real'(monitor.last_issue - monitor.first_accept) / real'(monitor.accepted_count),
                       monitor.stall_cycles));
      if (!offline) check(monitor.expected.size() == 0, $sformatf("lane %0d: every expected event issued", k));
      duplicates_wanted = int'(injector.wanted);
      duplicates_sent += int'(injector.done);
      if (injector.late_seen) begin
        late_seen++;
        late_passed += int'(injector.late_passed);
      end
      late_wanted = int'(injector.late_wanted);
      if (injector.next_wanted) begin
        next_wanted = 1;
        late_seq    = injector.late_target;
        late_slot   = injector.late_slot;
        next_seq    = injector.next_target;
        next_slot   = injector.next_slot;
      end
      lagging += monitor.lagging;
      if (monitor.lagging_expected < 0) lag_unknown++;
      else lagging_expected += monitor.lagging_expected;
    end
  end

  // Trace capture against the events and other entries seen in the core
  trace_monitor #(.LANES(`LSWS_LANES)) trace_check (
    .clk(`LSWS_CORE_CLOCK), .por(`LSWS_DUT.por_core), .rst_core(`LSWS_CORE_RESET),
    .accepted(`LSWS_DUT.lane_accepted), .upd_valid(`LSWS_DUT.upd_valid), .upd_data(`LSWS_DUT.upd_data),
    .upd_forced(upd_forced), .lane_valid(`LSWS_DUT.lane_valid), .lane_ready(`LSWS_DUT.lane_ready),
    .lane_event(`LSWS_DUT.lane_event),
    .sram_req_valid(`LSWS_DUT.sram_req_valid), .sram_req(`LSWS_DUT.sram_req),
    .a_pop(`LSWS_DUT.a_pop), .b_pop(`LSWS_DUT.b_pop), .a_head(`LSWS_DUT.a_head), .b_head(`LSWS_DUT.b_head),
    .count_duplicate(`LSWS_DUT.count_duplicate), .count_stray(`LSWS_DUT.count_stray),
    .count_gap(`LSWS_DUT.count_gap), .count_resync(`LSWS_DUT.count_resync),
    .skipped(`LSWS_DUT.skipped), .port_live(`LSWS_DUT.port_live),
    .other_resets({`LSWS_DUT.rst_host, `LSWS_DUT.rst_rx_b, `LSWS_DUT.rst_rx_a, `LSWS_DUT.rst_tx,
                   `LSWS_DUT.rst_sram}),
    .reg_sel(`LSWS_DUT.trace_sel), .reg_write(`LSWS_DUT.reg_write), .reg_addr(`LSWS_DUT.reg_addr[9:0]),
    .reg_wdata(`LSWS_DUT.reg_wdata),
    .trigger_in(trigger_in), .trigger_out(trigger_out));

  // Snapshots against the model at the boundary the lanes define
  snapshot_monitor #(.LANES(`LSWS_LANES)) snap (
    .clk(`LSWS_CORE_CLOCK), .rst_core(`LSWS_CORE_RESET), .wheel_slot(`LSWS_WHEEL_SLOT),
    .sweep_busy(`LSWS_DUT.lane_sweep_busy), .in_valid(`LSWS_DUT.lane_valid),
    .in_ready(`LSWS_DUT.lane_ready), .in_event(`LSWS_DUT.lane_event),
    .accepted(`LSWS_DUT.lane_accepted), .upd_valid(`LSWS_DUT.upd_valid),
    .snap_done(`LSWS_DUT.snap_done),
    .reg_req(`LSWS_DUT.reg_req), .reg_write(`LSWS_DUT.reg_write), .reg_addr(`LSWS_DUT.reg_addr),
    .reg_wdata(`LSWS_DUT.reg_wdata), .reg_ack(`LSWS_DUT.reg_ack), .reg_busy(`LSWS_DUT.reg_busy));

  // Register requests, live counter reads, map writes and horizon applies
  bus_monitor #(.LANES(`LSWS_LANES)) bus (
    .clk(`LSWS_CORE_CLOCK), .por(`LSWS_DUT.por_core), .rst_core(`LSWS_CORE_RESET),
    .rst_sram(`LSWS_DUT.rst_sram), .rst_tx(`LSWS_DUT.rst_tx), .rst_rx_a(`LSWS_DUT.rst_rx_a),
    .rst_rx_b(`LSWS_DUT.rst_rx_b), .sweep_busy(`LSWS_DUT.lane_sweep_busy),
    .reg_req(`LSWS_DUT.reg_req), .reg_write(`LSWS_DUT.reg_write), .reg_addr(`LSWS_DUT.reg_addr),
    .reg_wdata(`LSWS_DUT.reg_wdata), .reg_ack(`LSWS_DUT.reg_ack), .reg_busy(`LSWS_DUT.reg_busy),
    .reg_rdata(`LSWS_DUT.reg_rdata),
    .upd_valid(`LSWS_DUT.upd_valid), .upd_data(`LSWS_DUT.upd_data),
    .map_in_valid(`LSWS_DUT.merged_valid), .map_in_ready(`LSWS_DUT.merged_ready),
    .map_in_record(`LSWS_DUT.merged_record),
    .map_out_valid(`LSWS_DUT.mapped_valid), .map_out_ready(`LSWS_DUT.mapped_ready),
    .map_out_found(`LSWS_DUT.mapped_found), .map_out_index(`LSWS_DUT.mapped_index),
    .map_out_horizon(`LSWS_DUT.mapped_horizon),
    .map_cmd_valid(`LSWS_DUT.map_cmd_valid), .map_cmd_op(`LSWS_DUT.map_cmd_op),
    .map_cmd_id(`LSWS_DUT.map_cmd_id), .map_cmd_value(`LSWS_DUT.map_cmd_value));

  `include "host_player.svh"

  // Published Gray pointers of both record buffers
  gray_monitor #(.NAME("record buffer A"), .WIDTH(`LSWS_GRAY_WIDTH)) gray_a (
    .clk(a_rxc), .reset(`LSWS_RECORD_BUFFER(a).rx_flush), .value(`LSWS_RECORD_BUFFER(a).publish_gray));
  gray_monitor #(.NAME("record buffer B"), .WIDTH(`LSWS_GRAY_WIDTH)) gray_b (
    .clk(b_rxc), .reset(`LSWS_RECORD_BUFFER(b).rx_flush), .value(`LSWS_RECORD_BUFFER(b).publish_gray));

  // Timing and outcome of the reset cases
  reset_probe resets ();

  // Port B transmits idle
  int port_b_frames = 0;
  always @(posedge b_txc) if (b_tx_ctl) port_b_frames++;

  function automatic void final_checks();
    int events_left = 0, accepted = 0, issued = 0;
    if (!offline) check(sink_a.expected.size() == 0,
          $sformatf("tx A: %0d expected update frames not received", sink_a.expected.size()));
    check(port_b_frames == 0, $sformatf("tx B: %0d byte times not idle", port_b_frames));
    check(ring.low.timing_errors + ring.high.timing_errors == 0, "sram: setup and hold");
    check(ring.low.contention_errors + ring.high.contention_errors == 0,
          $sformatf("sram: no bus contention (%0d overlaps)",
                    ring.low.contention_errors + ring.high.contention_errors));
    check(usb.protocol_errors == 0, "usb: FIFO protocol");
    phy_a.final_checks();
    phy_b.final_checks();
    check(gray_a.steps > 0 && gray_a.errors == 0,
          $sformatf("record buffer A: %0d Gray steps, %0d multi-bit", gray_a.steps, gray_a.errors));
    check(gray_b.steps > 0 && gray_b.errors == 0,
          $sformatf("record buffer B: %0d Gray steps, %0d multi-bit", gray_b.steps, gray_b.errors));
    note($sformatf("port A sent %0d frames, clock %.1f to %.1f ppm", source_a.frames_sent,
                   source_a.ppm_low, source_a.ppm_high));
    note($sformatf("port B sent %0d frames, clock %.1f to %.1f ppm", source_b.frames_sent,
                   source_b.ppm_low, source_b.ppm_high));
    note($sformatf("sram: %0d reads, %0d writes", ring.low.reads, ring.low.writes));
    note($sformatf("usb: %0d commands, %0d busy replies", usb.commands, usb.busy_replies));
    note($sformatf("tx A: %0d frames received, %0d matched", sink_a.frames_received, sink_a.frames_matched));
    note($sformatf("record buffers: %0d and %0d Gray steps", gray_a.steps, gray_b.steps));
    if (live_reads != 0)
      check(live_counting != 0, $sformatf("usb: %0d of %0d counter reads came within 24 cycles of an update",
                                          live_counting, live_reads));
    trace_check.final_check();
    bus.final_check();
    if (pins.dump != 0) begin
      note($sformatf("pins: %0d records on A, %0d on B and %0d updates timed", pins.records[0],
                     pins.records[1], pins.updates));
      $fclose(pins.dump);
    end
    if (snap.snapshots != 0)
      note($sformatf("snapshots: %0d done, %0d waited for an event in flight, longest wait %0d cycles",
                     snap.snapshots, snap.tracked, snap.longest_wait));
    resets.final_checks();
  endfunction

  // Per-lane figures, then the lagging updates of the run. A case that
  // must not lag gives +lag_none.
  task automatic lane_summary();
    -> summary_request;
    #1.0;
    if (duplicates_wanted != 0)
      check(duplicates_sent == 1, $sformatf("lap case: %0d duplicate updates forced, 1 planned",
                                            duplicates_sent));
    if (late_wanted != 0) begin
      string outcome = "came before";
      if (late_seen == 0) outcome = "never came, so it is unknown whether";
      else if (late_passed != 0) outcome = "came after";
      check(late_seen == 1 && late_passed == 1,
            $sformatf("lap case: the late update %s the release pointer had passed its slot", outcome));
    end

    // Check the late update discarded and the next lap of its slot delivered
    if (next_wanted != 0) begin
      check(!sink_a.sent_seq.exists(late_seq),
            $sformatf("lap case: the late update of slot %0d (seq %06x) is not sent", late_slot, late_seq));
      check(sink_a.sent_seq.exists(next_seq) && sink_a.sent_seq[next_seq] == 1,
            $sformatf("lap case: the update of slot %0d (seq %06x), the next lap of slot %0d, is sent once",
                      next_slot, next_seq, late_slot));
    end
    note($sformatf("lagging updates: %0d issued with the lag flag, %0d in the model", lagging,
                   lagging_expected));
    if (!offline)
      check(lag_unknown == 0 && lagging == lagging_expected,
            $sformatf("lagging updates: %0d issued, %0d expected", lagging, lagging_expected));
    if ($test$plusargs("lag_none"))
      check(lagging == 0 && (offline || lagging_expected == 0),
            $sformatf("lagging updates: none allowed in this case, %0d issued", lagging));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) stimulus_dir = "build/sim/short";
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("verbose=%d", verbose));
    note($sformatf("top-level testbench, stimulus from %s", stimulus_dir));

    // Write every update and frame for a later comparison or analysis, and
    // leave the comparison to it in an offline run
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump = $fopen(dump_path, "w");
      if (dump == 0) fail($sformatf("cannot write %s", dump_path));
      sink_a.dump = dump;
      note($sformatf("updates and frames go to %s", dump_path));
    end
    if ($test$plusargs("offline")) begin
      offline = 1'b1;
      sink_a.offline = 1'b1;
      note("offline run, the comparison follows the run");
    end

    sink_a.load({stimulus_dir, "/frames.exp"});
    phy_a.load({stimulus_dir, "/mdio.exp"});
    phy_b.load({stimulus_dir, "/mdio.exp"});
    pins.open_dump(stimulus_dir);
    stimulus_ready = 1'b1;
    snap.load({stimulus_dir, "/snapshots.exp"});

    host_start = 1'b1;
    wait (usb.traffic_started);
    // A pin latency run moves both receive clocks, and their frames with them
    if ($value$plusargs("rx_phase_ps=%d", rx_phase_ps))
      note($sformatf("receive clocks and frames moved by %0d ps", rx_phase_ps));
    fork
      source_a.play({stimulus_dir, "/port_a.stim"}, usb.traffic_base + real'(rx_phase_ps) / 1000.0);
      source_b.play({stimulus_dir, "/port_b.stim"}, usb.traffic_base + real'(rx_phase_ps) / 1000.0);
    join
    wait (host_done);
    // An offline run has nothing to wait for once the host script, which
    // ends with the counter read after the traffic drained, is done
    end_time = $realtime + (offline ? 20_000.0 : 200_000.0);
    wait ((sink_a.expected.size() == 0 && !offline) || $realtime > end_time);
    #5000.0;
    if (dump != 0) $fclose(dump);

    final_checks();
    lane_summary();
    $display("%0d passed, %0d failed", passed, failed);

    // Coverage runs end normally so that the coverage data is written
    if (failed != 0 && !$test$plusargs("finish_on_fail")) $fatal(1, "top-level testbench failed");
    $finish;
  end

  // Run the host script in a process of its own, because Verilator 5.046
  // cannot build it as a branch of the fork in the main process
  initial begin
    wait (host_start);
    host_play({stimulus_dir, "/host.cmd"});
    host_done = 1'b1;
  end

  // Stop a run that hangs
  initial begin
    #1us;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("timeout after %0d us", timeout_us));
    final_checks();
    lane_summary();
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "top-level testbench timed out");
  end

endmodule
