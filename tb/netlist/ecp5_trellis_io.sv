// TRELLIS_IO simulation model

module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  timeunit 1ns;
  timeprecision 1ps;

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO %m: direction %s is not modelled", DIR);

  // Take T as a plain level. The library's model compares it with z, and
  // that comparison makes the simulator refuse T as a tristate input.
  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
