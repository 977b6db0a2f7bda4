// DELAYG simulation model

module DELAYG #(
  parameter        DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  timeunit 1ns;
  timeprecision 1ps;

  // One delay tap is taken as 25 ps (assumed)
  localparam realtime TAP = 0.025;

  assign #(TAP * DEL_VALUE) Z = A;

endmodule
