// Clock generation and buffering

module lsws_clocks (
  input  logic osc_25m,
  input  logic a_rxc,
  input  logic b_rxc,
  input  logic usb_clkout,

  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_sram,
  output logic clk_core,
  output logic clk_rx_a,
  output logic clk_rx_b,
  output logic clk_host,
  output logic pll_lock
);

  // VCO at 500 MHz from the 25 MHz oscillator: CLKOP feeds back at 125 MHz
  // (divide 4), and every output with phase 0 gets the same coarse phase so
  // that the core and sram rising edges coincide. CLKOS is one VCO period
  // (2 ns, 90 degrees) later.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125",
     FREQUENCY_PIN_CLKOS2 = "100", FREQUENCY_PIN_CLKOS3 = "50",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (5),
    .CLKOS2_CPHASE    (2),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (10),
    .CLKOS3_CPHASE    (2),
    .CLKOS3_FPHASE    (0)
  ) pll (
    .CLKI         (osc_25m),
    .CLKFB        (clk_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx90),
    .CLKOS2       (clk_sram),
    .CLKOS3       (clk_core),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Board clocks onto global buffers
  DCCA rx_a_buffer (.CLKI(a_rxc),      .CE(1'b1), .CLKO(clk_rx_a));
  DCCA rx_b_buffer (.CLKI(b_rxc),      .CE(1'b1), .CLKO(clk_rx_b));
  DCCA host_buffer (.CLKI(usb_clkout), .CE(1'b1), .CLKO(clk_host));

endmodule
