// Two-flop synchronizer

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic data_a,
  output logic data_b
);

  logic       launch;
  logic [1:0] stage;

  always_ff @(posedge clk_a)
    launch <= data_a;

  always_ff @(posedge clk_b)
    stage <= {stage[0], launch};

  assign data_b = stage[1];

endmodule
