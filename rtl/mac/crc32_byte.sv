// Ethernet CRC-32, one byte per step

module crc32_byte (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  // Reflected polynomial, least significant bit first
  always_comb begin
    next = crc ^ {24'h0, data};
    for (int k = 0; k < 8; k++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
  end

endmodule
