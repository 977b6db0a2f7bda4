// Four-state check of the outputs after reset

module tb_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SRAM_CLOCK_DELAY = 3.0;
  localparam realtime SRAM_LINE_DELAY  = 3.3;

  integer passed = 0, failed = 0, samples = 0, sample_count = 2000;

  // Board with idle PHYs and an idle USB FIFO
  logic osc = 1'b0, button_n = 1'b0;
  always #20.0 osc = ~osc;

  logic       a_rxc = 1'b0, b_rxc = 1'b0;
  logic       a_rx_ctl = 1'b0, b_rx_ctl = 1'b0;
  logic [3:0] a_rxd = 4'hD, b_rxd = 4'hD;
  always #4.0 a_rxc = ~a_rxc;
  always #4.003 b_rxc = ~b_rxc;

  logic       a_txc, a_tx_ctl, b_txc, b_tx_ctl;
  logic [3:0] a_txd, b_txd;
  logic       mdc, phy_a_reset_n, phy_b_reset_n;
  wire        mdio;
  pullup (mdio);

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
  ring_sram #(.T_DQ_IN(SRAM_LINE_DELAY)) ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .ce_n(sram_ce_n_board),
    .dq(sram_dq));
`else
  assign sram_ce_n = 1'b0;
  ring_sram #(.T_DQ_IN(SRAM_LINE_DELAY)) ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .dq(sram_dq));
`endif

  logic       usb_clkout = 1'b0, usb_rxf_n = 1'b1, usb_txe_n = 1'b1;
  logic       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu;
  wire  [7:0] usb_d;
  always #8.333 usb_clkout = ~usb_clkout;

  logic       trigger_in = 1'b0, trigger_out;
  logic [7:0] led;

  `include "dut_connect.svh"

  // Every control output must be known once the design is out of reset
  task automatic sample(input string name, input logic [127:0] value, input integer width);
    integer k;
    for (k = 0; k < width; k++) begin
      if (value[k] === 1'bx || value[k] === 1'bz) begin
        failed = failed + 1;
        if (failed <= 20) $display("[%0t] FAIL: %s bit %0d is %b", $time, name, k, value[k]);
        return;
      end
    end
    passed = passed + 1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    $display("four-state check of the outputs after reset");
    if ($value$plusargs("samples=%d", sample_count)) $display("%0d samples", sample_count);

    // Plant an unknown output to show that the check sees it
    if ($test$plusargs("fault")) force dut.trigger_out = 1'bx;

    #500.0 button_n = 1'b1;
    #40_000.0;
    repeat (sample_count) begin
      @(posedge osc);
      samples = samples + 1;
      sample("a_txc",         a_txc, 1);
      sample("a_tx_ctl",      a_tx_ctl, 1);
      sample("a_txd",         a_txd, 4);
      sample("b_txc",         b_txc, 1);
      sample("b_tx_ctl",      b_tx_ctl, 1);
      sample("b_txd",         b_txd, 4);
      sample("mdc",           mdc, 1);
      sample("phy_a_reset_n", phy_a_reset_n, 1);
      sample("phy_b_reset_n", phy_b_reset_n, 1);
      sample("sram_clk",      sram_clk, 1);
      sample("sram_we_n",     sram_we_n, 1);
`ifdef LSWS_SRAM_CE_N
      sample("sram_ce_n",     sram_ce_n, 1);
`endif
      sample("sram_addr",     sram_addr, 20);
      sample("usb_rd_n",      usb_rd_n, 1);
      sample("usb_wr_n",      usb_wr_n, 1);
      sample("usb_oe_n",      usb_oe_n, 1);
      sample("usb_siwu",      usb_siwu, 1);
      sample("trigger_out",   trigger_out, 1);
      sample("led",           led, 8);
      if (^sram_dq === 1'bx && sram_dq !== {72{1'bz}}) begin
        failed = failed + 1;
        if (failed <= 20) $display("[%0t] FAIL: sram_dq is %h", $time, sram_dq);
      end
    end
    $display("%0d samples, %0d passed, %0d failed", samples, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unknown outputs after reset");
    $finish;
  end

endmodule
