// Logic in front of the first stage

module crossing_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic [1:0] data_a,
  output logic       data_b
);

  logic [1:0] launch;
  logic [1:0] stage;

  always_ff @(posedge clk_a)
    launch <= data_a;

  always_ff @(posedge clk_b)
    stage <= {stage[0], launch[0] ^ launch[1]};

  assign data_b = stage[1];

endmodule
