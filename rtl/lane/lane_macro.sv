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

  // Array with byte-enabled writes
  always_ff @(posedge clk) begin
    for (int b = 0; b < BYTES; b++)
      if (wr_en && wr_be[b]) mem[wr_addr][b*9 +: 9] <= wr_padded[b*9 +: 9];
    if (rd_en) array_q <= mem[rd_addr];
  end

  // Collision bypass. The EBR leaves a read of the address being written
  // undefined, so the written bytes are kept here and patched into the
  // read data.
  logic [PADDED-1:0] bypass_data;
  logic [BYTES-1:0]  bypass_be;

  always_ff @(posedge clk)
    if (rd_en) begin
      bypass_data <= wr_padded;
      bypass_be   <= (wr_en && wr_addr == rd_addr) ? wr_be : '0;
    end

  // Merge per byte
  logic [PADDED-1:0] merged;

  always_comb
    for (int b = 0; b < BYTES; b++)
      merged[b*9 +: 9] = bypass_be[b] ? bypass_data[b*9 +: 9] : array_q[b*9 +: 9];

  assign rd_data = merged[WIDTH-1:0];

endmodule
