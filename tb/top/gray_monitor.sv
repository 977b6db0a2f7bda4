// Gray pointer step checker

module gray_monitor #(
  parameter string NAME  = "pointer",
  parameter int    WIDTH = 9
) (
  input logic             clk,
  input logic             reset,
  input logic [WIDTH-1:0] value
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  logic [WIDTH-1:0] last;
  bit               seen = 1'b0;
  int               steps = 0, errors = 0;

  // A published Gray pointer may change by one bit per cycle of its own
  // clock. A reset may clear it, because the other side is then in reset too.
  always @(posedge clk) begin
    if (reset) seen = 1'b0;
    if (seen && !$isunknown(value) && $countones(value ^ last) > 1) begin
      errors++;
      if (errors <= 10) fail($sformatf("%s: Gray value %b follows %b", NAME, value, last));
    end
    if (seen && value != last) steps++;
    last = value;
    seen = 1'b1;
  end

endmodule
