// Clock made by logic

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic enable_b,
  input  logic data_a,
  output logic data_b
);

  logic       launch;
  logic [1:0] stage;
  logic       clk_gated;

  assign clk_gated = clk_b & enable_b;

  always_ff @(posedge clk_a)
    launch <= data_a;

  always_ff @(posedge clk_gated)
    stage <= {stage[0], launch};

  assign data_b = stage[1];

endmodule
