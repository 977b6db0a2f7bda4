// Lane state macro on block RAM

module lane_macro #(
  parameter int WIDTH  = 36,
  parameter int ADDR_W = 9,
  localparam int BYTES = (WIDTH + 8) / 9
) (
  input  logic              clk,

  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data,

  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic [BYTES-1:0]  wr_be
);

  localparam int PADDED = BYTES * 9;

  logic [PADDED-1:0] mem [2**ADDR_W];
  logic [PADDED-1:0] array_q;
  logic [PADDED-1:0] wr_padded;

  assign wr_padded = PADDED'(wr_data);

  // Write on the falling edge. The EBR leaves a read and a write of one
  // address on the same edge undefined, so the write port takes the inverted
  // clock and is done half a cycle before the read of its cycle is sampled.
  // A colliding read then returns the new data in the enabled bytes and the
  // old data in the others, as the macro does, without a bypass. The write
  // inputs must settle in half a cycle, which the timing report checks.
  always_ff @(negedge clk)
    for (int b = 0; b < BYTES; b++)
      if (wr_en && wr_be[b]) mem[wr_addr][b*9 +: 9] <= wr_padded[b*9 +: 9];

  // Read, held until the next one
  always_ff @(posedge clk)
    if (rd_en) array_q <= mem[rd_addr];

  assign rd_data = array_q[WIDTH-1:0];

endmodule
