// Ethernet CRC-32, one byte per step

module crc32_byte (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  typedef logic [31:0][39:0] taps_t;

  // Run the reflected bit-serial form on sets of inputs {data, crc}, which
  // gives the inputs that each bit of the next value is the XOR of
  function automatic taps_t byte_taps();
    taps_t       state;
    logic [39:0] low;
    for (int i = 0; i < 32; i++)
      state[i] = 40'(1) << i;
    for (int i = 0; i < 8; i++)
      state[i] ^= 40'(1) << (32 + i);
    for (int k = 0; k < 8; k++) begin
      low = state[0];
      for (int i = 0; i < 31; i++)
        state[i] = state[i+1] ^ (POLYNOMIAL[i] ? low : 40'(0));
      state[31] = POLYNOMIAL[31] ? low : 40'(0);
    end
    return state;
  endfunction

  localparam taps_t TAPS = byte_taps();

  // Reduce each bit as one XOR tree, so that synthesis sees no chain of steps
  for (genvar i = 0; i < 32; i++) begin : bit_tree
    assign next[i] = ^(TAPS[i] & {data, crc});
  end

endmodule
