// Ring SRAM pair, two 1M x 36 parts side by side

module ring_sram #(
  parameter realtime T_SETUP   = 1.4,
  parameter realtime T_HOLD    = 0.4,
  parameter realtime T_CLOCK_Q = 3.0,
  parameter realtime T_HOLD_Q  = 1.3,
  parameter realtime T_HIGH_Z  = 3.0,
  parameter realtime T_DQ_IN   = 0.0
) (
  input  logic        clk,
  input  logic [19:0] addr,
  input  logic        we_n,
  input  logic        ce_n = 1'b0,
  inout  wire  [71:0] dq
);
  timeunit 1ns;
  timeprecision 1ps;

  sram_nobl #(.NAME("sram low"), .SEED(1), .T_SETUP(T_SETUP), .T_HOLD(T_HOLD),
              .T_CLOCK_Q(T_CLOCK_Q), .T_HOLD_Q(T_HOLD_Q), .T_HIGH_Z(T_HIGH_Z), .T_DQ_IN(T_DQ_IN))
    low (.clk, .addr, .we_n, .ce_n, .dq(dq[35:0]));

  sram_nobl #(.NAME("sram high"), .SEED(2), .T_SETUP(T_SETUP), .T_HOLD(T_HOLD),
              .T_CLOCK_Q(T_CLOCK_Q), .T_HOLD_Q(T_HOLD_Q), .T_HIGH_Z(T_HIGH_Z), .T_DQ_IN(T_DQ_IN))
    high (.clk, .addr, .we_n, .ce_n, .dq(dq[71:36]));

endmodule
