// Two-flop synchronizer and a reset released on its own clock

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  input  logic lost_a,
  input  logic data_a,
  output logic data_b,
  output logic held_b
);

  logic       launch;
  logic [1:0] stage;

  always_ff @(posedge clk_a)
    launch <= data_a;

  always_ff @(posedge clk_b)
    stage <= {stage[0], launch};

  assign data_b = stage[1];

  // Assert from the button or a listed flag of clock a, release on clock b
  logic       lost;
  logic       clear;
  logic [1:0] release_b;

  always_ff @(posedge clk_a)
    lost <= lost_a;

  assign clear = !reset_n || lost;

  always_ff @(posedge clk_b or posedge clear)
    if (clear) release_b <= 2'b11;
    else       release_b <= {release_b[0], 1'b0};

  // Use the reset as a synchronous reset and as an asynchronous clear
  logic count;

  always_ff @(posedge clk_b)
    count <= release_b[1] ? 1'b0 : count ^ stage[1];

  always_ff @(posedge clk_b or posedge release_b[1])
    if (release_b[1]) held_b <= 1'b0;
    else              held_b <= count;

endmodule
