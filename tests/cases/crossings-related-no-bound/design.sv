// Crossing between two PLL outputs

module crossing_case (
  input  logic osc,
  input  logic data_fast,
  output logic data_slow
);

  logic clk_fast, clk_slow;

  EHXPLLL #(
    .CLKI_DIV    (1),
    .CLKFB_DIV   (4),
    .FEEDBK_PATH ("CLKOP"),
    .CLKOP_DIV   (4),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV   (8)
  ) pll (
    .CLKI(osc), .CLKFB(clk_fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_fast), .CLKOS(clk_slow), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  logic       launch;
  logic [1:0] stage;

  always_ff @(posedge clk_fast)
    launch <= data_fast;

  always_ff @(posedge clk_slow)
    stage <= {stage[0], launch};

  assign data_slow = stage[1];

endmodule
