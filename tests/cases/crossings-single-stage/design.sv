// One stage, then logic

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic data_a,
  input  logic mask_b,
  output logic data_b
);

  logic launch, first;

  always_ff @(posedge clk_a)
    launch <= data_a;

  always_ff @(posedge clk_b) begin
    first  <= launch;
    data_b <= first & mask_b;
  end

endmodule
