// Design under test and the paths the monitors probe

`define LSWS_DUT        tb_top.dut
`define LSWS_CORE_CLOCK tb_top.dut.clk_core
`define LSWS_CORE_RESET tb_top.dut.rst_core
`define LSWS_RECORD_BUFFER(p) tb_top.dut.buffer_``p

// One lane serves every instrument. LSWS_FOUR_LANES builds the testbench
// for the four lanes and the wheel slot of the design as built.
`ifdef LSWS_FOUR_LANES
`define LSWS_LANES      4
`define LSWS_LANE(k)    tb_top.dut.lanes[k].lane
`define LSWS_WHEEL_SLOT tb_top.dut.wheel_slot
`define LSWS_GRAY_WIDTH 9
`else
`define LSWS_LANES      1
`define LSWS_LANE(k)    tb_top.dut.lane
`define LSWS_WHEEL_SLOT (!tb_top.dut.lane.accept_possible)
`define LSWS_GRAY_WIDTH 10
`endif

lsws_top dut (
  .osc_25m        (osc),
  .reset_button_n (button_n),
  .a_rxc          (a_rxc),
  .a_rx_ctl       (a_rx_ctl),
  .a_rxd          (a_rxd),
  .a_txc          (a_txc),
  .a_tx_ctl       (a_tx_ctl),
  .a_txd          (a_txd),
  .b_rxc          (b_rxc),
  .b_rx_ctl       (b_rx_ctl),
  .b_rxd          (b_rxd),
  .b_txc          (b_txc),
  .b_tx_ctl       (b_tx_ctl),
  .b_txd          (b_txd),
  .mdc            (mdc),
  .mdio           (mdio),
  .phy_a_reset_n  (phy_a_reset_n),
  .phy_b_reset_n  (phy_b_reset_n),
  .sram_clk       (sram_clk),
  .sram_addr      (sram_addr),
  .sram_we_n      (sram_we_n),
`ifdef LSWS_SRAM_CE_N
  .sram_ce_n      (sram_ce_n),
`endif
  .sram_dq        (sram_dq),
  .usb_clkout     (usb_clkout),
  .usb_d          (usb_d),
  .usb_rxf_n      (usb_rxf_n),
  .usb_txe_n      (usb_txe_n),
  .usb_rd_n       (usb_rd_n),
  .usb_wr_n       (usb_wr_n),
  .usb_oe_n       (usb_oe_n),
  .usb_siwu       (usb_siwu),
  .trigger_in     (trigger_in),
  .trigger_out    (trigger_out),
  .led            (led)
);
