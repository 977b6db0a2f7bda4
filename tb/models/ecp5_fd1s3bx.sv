// FD1S3BX simulation model

module FD1S3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic CK,
  input  logic PD,
  input  logic D,
  output logic Q
);
  timeunit 1ns;
  timeprecision 1ps;

  // Asynchronous preset, and high from configuration
  initial Q = 1'b1;

  always_ff @(posedge CK or posedge PD)
    if (PD) Q <= 1'b1;
    else    Q <= D;

endmodule
