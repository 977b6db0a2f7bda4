// ODDRX1F simulation model

module ODDRX1F #(
  parameter        GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  timeunit 1ns;
  timeprecision 1ps;

  logic first, second;

  // Register both bits on the rising edge
  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  // Send D0 in the high phase and D1 in the low phase
  assign Q = SCLK ? first : second;

endmodule
