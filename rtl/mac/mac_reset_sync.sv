// Reset synchronizer

module mac_reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // Assert at once, release after two edges of clk
  logic [1:0] stage;

  always_ff @(posedge clk or posedge arst)
    if (arst) stage <= 2'b11;
    else      stage <= {stage[0], 1'b0};

  assign rst = stage[1];

endmodule
