// Gray counter through two flops

module crossing_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       step_a,
  output logic [1:0] count_b
);

  logic [1:0] count, gray;
  logic [1:0] stage [2];

  always_ff @(posedge clk_a) begin
    if (step_a)
      count <= count + 1'b1;
    gray <= count ^ (count >> 1);
  end

  always_ff @(posedge clk_b) begin
    stage[0] <= gray;
    stage[1] <= stage[0];
  end

  assign count_b = stage[1];

endmodule
