// Reset of clock b preset from a register of clock a

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  input  logic request_a,
  input  logic data_b,
  output logic held_b
);

  logic request;

  always_ff @(posedge clk_a)
    request <= request_a;

  // Assert from the button or the request, release on clock b
  logic       clear;
  logic [1:0] stage;

  assign clear = !reset_n || request;

  always_ff @(posedge clk_b or posedge clear)
    if (clear) stage <= 2'b11;
    else       stage <= {stage[0], 1'b0};

  always_ff @(posedge clk_b or posedge stage[1])
    if (stage[1]) held_b <= 1'b0;
    else          held_b <= data_b;

endmodule
