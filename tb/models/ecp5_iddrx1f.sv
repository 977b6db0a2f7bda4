// IDDRX1F simulation model

module IDDRX1F #(
  parameter        GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  timeunit 1ns;
  timeprecision 1ps;

  logic rise_data, fall_data;

  // Capture on both edges
  always_ff @(posedge SCLK or posedge RST)
    if (RST) rise_data <= 1'b0;
    else     rise_data <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall_data <= 1'b0;
    else     fall_data <= D;

  // Present both bits on the next rising edge
  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_data;
      Q1 <= fall_data;
    end

endmodule
