// Idle RGMII transmit port

module rgmii_tx_idle (
  input  logic       clk90,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Keep TXC running so that the PHY sees a valid clock
  ODDRX1F clock_ddr (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = 4'h0;

endmodule
