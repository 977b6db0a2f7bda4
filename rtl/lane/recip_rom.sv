// Reciprocal ROM, two read ports

module recip_rom #(
  parameter string FILE = "rtl/lane/recip_rom.hex"
) (
  input  logic        clk,
  input  logic [8:0]  addr_a,
  output logic [16:0] mant_a,
  input  logic [8:0]  addr_b,
  output logic [16:0] mant_b
);

  // Word k - 1 of the file holds {e(k), m(k)} for k = 1..512. Only m(k) is
  // read, so both ports fit one EBR 18 bits wide. The Welford unit forms
  // e(k), the position of the leading one of k, itself.
  logic [23:0] words [512];

  initial $readmemh(FILE, words);

  always_ff @(posedge clk) begin
    mant_a <= words[addr_a][16:0];
    mant_b <= words[addr_b][16:0];
  end

endmodule
