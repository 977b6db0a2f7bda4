// BB simulation model

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  timeunit 1ns;
  timeprecision 1ps;

  // Output delay of the pad, which a testbench sets for pins whose drive
  // must reach the far end of a board line late, as the other outputs do
  realtime delay = 0.0;
  logic    i_late, t_late = 1'b1;

  always @(I) i_late <= #(delay) I;
  always @(T) t_late <= #(delay) T;

  assign B = t_late ? 1'bz : i_late;
  assign O = B;

endmodule
