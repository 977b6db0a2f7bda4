// Reset from another clock on an ordinary register

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clear_a,
  input  logic data_b,
  output logic held_b
);

  logic reset_a;

  always_ff @(posedge clk_a)
    reset_a <= clear_a;

  always_ff @(posedge clk_b or posedge reset_a)
    if (reset_a) held_b <= 1'b0;
    else         held_b <= data_b;

endmodule
