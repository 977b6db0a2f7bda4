// Reset edge monitor

module reset_edge_monitor #(
  parameter string NAME = "reset"
) (
  input logic clk,
  input logic rst,
  input logic asynchronous
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  localparam int SHOWN = 3;

  realtime clock_edge = -1.0;
  int      rises = 0, falls = 0, excused = 0, off_edge = 0;

  always @(posedge clk) clock_edge = $realtime;

  // Judge each change once its time step has settled, because the clock
  // edge that caused it can be scheduled after the change itself
  always @(posedge rst or negedge rst)
    fork
      judge(rst, $realtime, asynchronous);
    join_none

  task automatic judge(logic level, realtime at, logic excuse);
    #0.001;
    if (level === 1'b1) rises++;
    else if (level === 1'b0) falls++;
    if (level !== 1'b0 && level !== 1'b1) begin
      off_edge++;
      note($sformatf("%s: goes to %b at %.3f ns", NAME, level, at));
    end else if (clock_edge == at) begin
      return;
    end else if (level === 1'b1 && (excuse || asynchronous)) begin
      excused++;
    end else begin
      off_edge++;
      if (off_edge <= SHOWN)
        note($sformatf("%s: %s at %.3f ns, %.3f ns after the last rising edge of its clock", NAME,
                       level ? "rises" : "falls", at, at - clock_edge));
    end
  endtask

  function automatic void final_check();
    check(off_edge == 0 && falls > 0,
          $sformatf("%s: %0d rises and %0d falls, %0d of them off the rising edge of its own clock and %0d rises asserted by power-on or a lost receive clock",
                    NAME, rises, falls, off_edge, excused));
  endfunction

endmodule
