# Copy of constraints/lsws.lpf with led[7] on A2, the oscillator's ball
# Expect: E-BALL-TWICE


# Clocks
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY PORT "a_rxc" 125 MHZ;
FREQUENCY PORT "b_rxc" 125 MHZ;
FREQUENCY PORT "usb_clkout" 60 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;
FREQUENCY NET "clk_tx90" 125 MHZ;
FREQUENCY NET "clk_sram" 100 MHZ;
FREQUENCY NET "clk_core" 50 MHZ;

# Host and board, bank 0
LOCATE COMP "osc_25m" SITE "A2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_clkout" SITE "A12";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_d[0]" SITE "E8";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[1]" SITE "D8";
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[2]" SITE "D9";
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[3]" SITE "C9";
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[4]" SITE "E10";
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[5]" SITE "D10";
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[6]" SITE "C10";
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_d[7]" SITE "B10";
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_rxf_n" SITE "A10";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "A11";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "C11";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_wr_n" SITE "B11";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_oe_n" SITE "E11";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "usb_siwu" SITE "D11";
IOBUF PORT "usb_siwu" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "reset_button_n" SITE "B4";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "trigger_in" SITE "A4";
IOBUF PORT "trigger_in" IO_TYPE=LVCMOS33;
LOCATE COMP "trigger_out" SITE "D5";
IOBUF PORT "trigger_out" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "led[0]" SITE "C5";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "E6";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "D6";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "C6";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[4]" SITE "B6";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[5]" SITE "A5";
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[6]" SITE "A6";
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[7]" SITE "A2";
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# PHYs, bank 7 (port A) and bank 6 (port B)
LOCATE COMP "a_rxc" SITE "N6";
IOBUF PORT "a_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "a_rx_ctl" SITE "N5";
IOBUF PORT "a_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "a_rxd[0]" SITE "M6";
IOBUF PORT "a_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "a_rxd[1]" SITE "M4";
IOBUF PORT "a_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "a_rxd[2]" SITE "K4";
IOBUF PORT "a_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "a_rxd[3]" SITE "L4";
IOBUF PORT "a_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "a_txc" SITE "K5";
IOBUF PORT "a_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "a_tx_ctl" SITE "J4";
IOBUF PORT "a_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "a_txd[0]" SITE "J6";
IOBUF PORT "a_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "a_txd[1]" SITE "K6";
IOBUF PORT "a_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "a_txd[2]" SITE "H4";
IOBUF PORT "a_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "a_txd[3]" SITE "L5";
IOBUF PORT "a_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "mdc" SITE "F5";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "mdio" SITE "F4";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy_a_reset_n" SITE "H6";
IOBUF PORT "phy_a_reset_n" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "b_rxc" SITE "H2";
IOBUF PORT "b_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "b_rx_ctl" SITE "H1";
IOBUF PORT "b_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "b_rxd[0]" SITE "H3";
IOBUF PORT "b_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "b_rxd[1]" SITE "J3";
IOBUF PORT "b_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "b_rxd[2]" SITE "K2";
IOBUF PORT "b_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "b_rxd[3]" SITE "J1";
IOBUF PORT "b_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "b_txc" SITE "K3";
IOBUF PORT "b_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "b_tx_ctl" SITE "L3";
IOBUF PORT "b_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "b_txd[0]" SITE "L2";
IOBUF PORT "b_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "b_txd[1]" SITE "M1";
IOBUF PORT "b_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "b_txd[2]" SITE "K1";
IOBUF PORT "b_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "b_txd[3]" SITE "L1";
IOBUF PORT "b_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "phy_b_reset_n" SITE "N1";
IOBUF PORT "phy_b_reset_n" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# Ring SRAMs, banks 2, 3 and 4
LOCATE COMP "sram_dq[0]" SITE "C25";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[1]" SITE "C26";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[2]" SITE "C23";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[3]" SITE "C24";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[4]" SITE "D23";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[5]" SITE "D24";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[6]" SITE "B26";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[7]" SITE "B24";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[8]" SITE "D25";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]" SITE "E26";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[10]" SITE "E24";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[11]" SITE "D26";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[12]" SITE "F25";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[13]" SITE "F26";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[14]" SITE "E23";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[15]" SITE "F24";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[16]" SITE "F22";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[17]" SITE "F23";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]" SITE "H22";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[19]" SITE "H21";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[20]" SITE "J21";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[21]" SITE "K21";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[22]" SITE "H23";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[23]" SITE "L22";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[24]" SITE "K22";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[25]" SITE "J23";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[26]" SITE "M21";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]" SITE "M23";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[28]" SITE "K23";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[29]" SITE "L23";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[30]" SITE "N21";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[31]" SITE "N22";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[32]" SITE "H24";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[33]" SITE "J24";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[34]" SITE "H25";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[35]" SITE "H26";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[36]" SITE "K25";
IOBUF PORT "sram_dq[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[37]" SITE "J26";
IOBUF PORT "sram_dq[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[38]" SITE "K24";
IOBUF PORT "sram_dq[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[39]" SITE "L24";
IOBUF PORT "sram_dq[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[40]" SITE "L25";
IOBUF PORT "sram_dq[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[41]" SITE "M26";
IOBUF PORT "sram_dq[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[42]" SITE "K26";
IOBUF PORT "sram_dq[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[43]" SITE "L26";
IOBUF PORT "sram_dq[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[44]" SITE "N26";
IOBUF PORT "sram_dq[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[45]" SITE "N25";
IOBUF PORT "sram_dq[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[46]" SITE "N24";
IOBUF PORT "sram_dq[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[47]" SITE "M24";
IOBUF PORT "sram_dq[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[48]" SITE "P23";
IOBUF PORT "sram_dq[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[49]" SITE "P22";
IOBUF PORT "sram_dq[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[50]" SITE "P21";
IOBUF PORT "sram_dq[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[51]" SITE "N23";
IOBUF PORT "sram_dq[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[52]" SITE "R23";
IOBUF PORT "sram_dq[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[53]" SITE "T22";
IOBUF PORT "sram_dq[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[54]" SITE "R21";
IOBUF PORT "sram_dq[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[55]" SITE "T23";
IOBUF PORT "sram_dq[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_clk" SITE "V23";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "U22";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[56]" SITE "U21";
IOBUF PORT "sram_dq[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[57]" SITE "U23";
IOBUF PORT "sram_dq[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[58]" SITE "W23";
IOBUF PORT "sram_dq[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[59]" SITE "V21";
IOBUF PORT "sram_dq[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[60]" SITE "W22";
IOBUF PORT "sram_dq[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[61]" SITE "W21";
IOBUF PORT "sram_dq[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[62]" SITE "T24";
IOBUF PORT "sram_dq[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[63]" SITE "U24";
IOBUF PORT "sram_dq[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[64]" SITE "R24";
IOBUF PORT "sram_dq[64]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[65]" SITE "P24";
IOBUF PORT "sram_dq[65]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[66]" SITE "P25";
IOBUF PORT "sram_dq[66]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[67]" SITE "P26";
IOBUF PORT "sram_dq[67]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[68]" SITE "T25";
IOBUF PORT "sram_dq[68]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[69]" SITE "R26";
IOBUF PORT "sram_dq[69]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[70]" SITE "V26";
IOBUF PORT "sram_dq[70]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[71]" SITE "U25";
IOBUF PORT "sram_dq[71]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[0]" SITE "U26";
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[1]" SITE "T26";
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[2]" SITE "V24";
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[3]" SITE "W26";
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[4]" SITE "W25";
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[5]" SITE "W24";
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[6]" SITE "AA22";
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[7]" SITE "AA23";
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[8]" SITE "AB24";
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[9]" SITE "AA24";
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[10]" SITE "AB25";
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[11]" SITE "AA25";
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[12]" SITE "AE25";
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[13]" SITE "AD25";
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[14]" SITE "AF25";
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[15]" SITE "AE26";
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[16]" SITE "AD26";
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[17]" SITE "AC26";
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[18]" SITE "AB26";
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[19]" SITE "AA26";
IOBUF PORT "sram_addr[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Ring SRAM controls, bank 1
LOCATE COMP "sram_ce_n" SITE "C22";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
