// Top-level testbench on the synthesized netlist

module tb_netlist;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  // Board delays, assumed, as in the RTL testbench
  localparam realtime SRAM_CLOCK_DELAY = 3.0;
  localparam realtime SRAM_LINE_DELAY  = 3.3;

  string   stimulus_dir, dump_path;
  int      dump = 0;
  longint  timeout_us = 5000;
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

  rgmii_source #(.NAME("A")) source_a (.rxc(a_rxc_phy), .rx_ctl(a_rx_ctl), .rxd(a_rxd));
  rgmii_source #(.NAME("B")) source_b (.rxc(b_rxc_phy), .rx_ctl(b_rx_ctl), .rxd(b_rxd));

  // Receive clock tree, assumed as in the receive budget
  localparam realtime RX_CLOCK_INSERTION = 2.45;
  logic a_rxc_phy, b_rxc_phy;
  assign #(RX_CLOCK_INSERTION) a_rxc = a_rxc_phy;
  assign #(RX_CLOCK_INSERTION) b_rxc = b_rxc_phy;
  rgmii_sink   #(.NAME("A")) sink_a   (.txc(a_txc), .tx_ctl(a_tx_ctl), .txd(a_txd));

  // Ring SRAMs behind the board traces
  logic        sram_clk, sram_we_n;
  logic [19:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_clk_board, sram_we_n_board;
  logic [19:0] sram_addr_board;
  assign #(SRAM_CLOCK_DELAY) sram_clk_board  = sram_clk;
  assign #(SRAM_LINE_DELAY)  sram_addr_board = sram_addr;
  assign #(SRAM_LINE_DELAY)  sram_we_n_board = sram_we_n;

  logic        sram_ce_n, sram_ce_n_board;
  assign #(SRAM_LINE_DELAY)  sram_ce_n_board = sram_ce_n;
`ifdef LSWS_SRAM_CE_N
  ring_sram ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .ce_n(sram_ce_n_board),
    .dq(sram_dq));
`else
  assign sram_ce_n = 1'b0;
  ring_sram ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .dq(sram_dq));
`endif

  // The FPGA's data drive reaches the SRAM balls after the line delay, as
  // its other outputs do
  initial tb_report::sram_dq_delay = SRAM_LINE_DELAY;

  // Set the same delay in the pads of the RTL run, because their model
  // takes it from its own variable rather than from the package
`ifdef LSWS_NETLIST_RTL
  for (genvar b = 0; b < 72; b++) begin : data_lines
    initial dut.ring.data_pins[b].pad.delay = SRAM_LINE_DELAY;
  end
`endif

  // USB FIFO
  logic       usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu;
  wire  [7:0] usb_d;
  usb_fifo usb (.clkout(usb_clkout), .d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
                .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu(usb_siwu));

  logic       trigger_in = 1'b0, trigger_out;
  logic [7:0] led;

  // Only the pins of the netlist are used, never the probes of this file
  `include "dut_connect.svh"

  // Port B transmits idle
  int port_b_frames = 0;
  always @(posedge b_txc) if (b_tx_ctl) port_b_frames++;

  // Start time of every frame on port A, for a comparison with another run
  int      times = 0;
  string   times_path;
  logic    tx_ctl_last = 1'b0;
  int      frame_starts = 0;
  always @(posedge a_txc) begin
    if (a_tx_ctl && !tx_ctl_last) begin
      frame_starts++;
      if (times != 0) $fdisplay(times, "frame %0d %t", frame_starts, $realtime);
    end
    tx_ctl_last = a_tx_ctl;
  end

  function automatic void final_checks();
    check(sink_a.expected.size() == 0,
          $sformatf("tx A: %0d expected update frames not received", sink_a.expected.size()));
    check(port_b_frames == 0, $sformatf("tx B: %0d byte times not idle", port_b_frames));
    check(ring.low.timing_errors + ring.high.timing_errors == 0, "sram: setup and hold");
    check(ring.low.contention_errors + ring.high.contention_errors == 0,
          $sformatf("sram: no bus contention (%0d overlaps)",
                    ring.low.contention_errors + ring.high.contention_errors));
    check(ring.low.deselects > 0 && ring.high.deselects > 0,
          $sformatf("sram: chip enable high in %0d cycles", ring.low.deselects));
    check(usb.protocol_errors == 0, "usb: FIFO protocol");
    note($sformatf("port A sent %0d frames, clock %.1f to %.1f ppm", source_a.frames_sent,
                   source_a.ppm_low, source_a.ppm_high));
    note($sformatf("port B sent %0d frames, clock %.1f to %.1f ppm", source_b.frames_sent,
                   source_b.ppm_low, source_b.ppm_high));
    note($sformatf("sram: %0d reads, %0d writes", ring.low.reads, ring.low.writes));
    note($sformatf("usb: %0d commands, %0d busy replies", usb.commands, usb.busy_replies));
    note($sformatf("tx A: %0d frames received, %0d matched", sink_a.frames_received, sink_a.frames_matched));
  endfunction

  function automatic void summary();
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) stimulus_dir = "build/sim/short";
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("verbose=%d", verbose));
    note($sformatf("netlist testbench, stimulus from %s", stimulus_dir));

    // Write every update frame, and the start time of each
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump = $fopen(dump_path, "w");
      if (dump == 0) fail($sformatf("cannot write %s", dump_path));
      sink_a.dump = dump;
      note($sformatf("update frames go to %s", dump_path));
    end
    if ($value$plusargs("times=%s", times_path)) begin
      times = $fopen(times_path, "w");
      if (times == 0) fail($sformatf("cannot write %s", times_path));
      note($sformatf("frame start times go to %s", times_path));
    end

    sink_a.load({stimulus_dir, "/frames.exp"});

    fork
      usb.play({stimulus_dir, "/host.cmd"});
      begin
        wait (usb.traffic_started);
        fork
          source_a.play({stimulus_dir, "/port_a.stim"}, usb.traffic_base);
          source_b.play({stimulus_dir, "/port_b.stim"}, usb.traffic_base);
        join
      end
    join
    end_time = $realtime + 200_000.0;
    wait (sink_a.expected.size() == 0 || $realtime > end_time);
    #5000.0;
    if (dump != 0) $fclose(dump);
    if (times != 0) $fclose(times);

    final_checks();
    summary();
    if (failed != 0) $fatal(1, "netlist testbench failed");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1us;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("timeout after %0d us", timeout_us));
    final_checks();
    summary();
    $fatal(1, "netlist testbench timed out");
  end

  // Report progress, because a netlist run takes minutes
  initial begin
    #1us;
    forever begin
      #100us;
      note($sformatf("netlist testbench: %0d frames on port A, %0d register accesses",
                     sink_a.frames_received, usb.commands));
    end
  end

endmodule
