// Reset synchronizer for a reset from another clock

module mac_reset_sync (
  input  logic clk,
  input  logic request,
  output logic rst
);

  // Assert and release on the second edge of clk. Without an asynchronous
  // preset the reset never changes inside a capture window of this domain.
  logic [1:0] stage = 2'b11;

  always_ff @(posedge clk)
    stage <= {stage[0], request};

  assign rst = stage[1];

endmodule
