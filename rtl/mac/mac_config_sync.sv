// Quasi-static configuration crossing

module mac_config_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int CHUNKS = (WIDTH + 15) / 16;

  logic [WIDTH-1:0]  meta, stable, previous, held, held_before;
  logic [CHUNKS-1:0] chunk_same;
  logic              same;

  always_ff @(posedge clk) begin
    meta        <= in;
    stable      <= meta;
    previous    <= stable;
    held        <= previous;
    held_before <= held;
  end

  // Compare in 16-bit chunks, then combine, to keep wide buses fast
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++)
      chunk_same[c] <= 16'(stable >> (16 * c)) == 16'(previous >> (16 * c));
    same <= &chunk_same;
  end

  // Take a value only when two samples in a row agree. A write in the
  // source domain can be caught torn for one cycle, and such a value never
  // repeats, so it is never taken.
  always_ff @(posedge clk)
    if (same)
      out <= held_before;

endmodule
