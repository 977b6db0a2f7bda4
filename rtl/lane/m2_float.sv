// M2 to binary32, three stages

module m2_float (
  input  logic        clk,
  input  logic [63:0] m2,
  output logic [31:0] value
);

  // Stage 1: shift by 32, 16 and 8 until the top byte holds a one. Only the
  // upper half goes on, because the two lower steps move at most seven more
  // bits into the kept field, and the lower half only adds to the sticky bit.
  logic [63:0] by32, by16, by8;
  logic [2:0]  coarse;
  logic [3:0]  low_bytes;
  logic        low_any;

  always_comb begin
    coarse[2] = m2[63:32] == 0;
    by32      = coarse[2] ? m2 << 32 : m2;
    coarse[1] = by32[63:48] == 0;
    by16      = coarse[1] ? by32 << 16 : by32;
    coarse[0] = by16[63:56] == 0;
    by8       = coarse[0] ? by16 << 8 : by16;

    // Sticky of by8[31:0], from the bytes of m2 that land there
    for (int b = 0; b < 4; b++) low_bytes[b] = m2[b*8 +: 8] != 0;
    case (coarse)
      3'b000:  low_any = |low_bytes;
      3'b001:  low_any = |low_bytes[2:0];
      3'b010:  low_any = |low_bytes[1:0];
      3'b011:  low_any = low_bytes[0];
      default: low_any = 1'b0;
    endcase
  end

  logic [31:0] upper_1;
  logic [2:0]  coarse_1;
  logic        low_1, zero_1;

  always_ff @(posedge clk) begin
    upper_1  <= by8[63:32];
    coarse_1 <= coarse;
    low_1    <= low_any;
    zero_1   <= m2 == 0;
  end

  // Stage 2: shift by 4, 2 and 1 until bit 31 holds the leading one
  logic [31:0] by4, by2, by1;
  logic [2:0]  fine;

  always_comb begin
    fine[2] = upper_1[31:28] == 0;
    by4     = fine[2] ? upper_1 << 4 : upper_1;
    fine[1] = by4[31:30] == 0;
    by2     = fine[1] ? by4 << 2 : by4;
    fine[0] = !by2[31];
    by1     = fine[0] ? by2 << 1 : by2;
  end

  logic [22:0] fraction_2;
  logic        round_2, sticky_2, zero_2;
  logic [5:0]  shift_2;

  always_ff @(posedge clk) begin
    fraction_2 <= by1[30:8];
    round_2    <= by1[7];
    sticky_2   <= |by1[6:0] || low_1;
    shift_2    <= {coarse_1, fine};
    zero_2     <= zero_1;
  end

  // Stage 3: round to nearest even. The leading one of Q sits at bit
  // 63 - shift, so the exponent of Q / 256 is 55 - shift, biased 182 - shift.
  logic        round_up;
  logic [30:0] magnitude;

  assign round_up  = round_2 && (sticky_2 || fraction_2[0]);
  assign magnitude = {8'd182 - 8'(shift_2), fraction_2} + 31'(round_up);

  always_ff @(posedge clk)
    value <= zero_2 ? 32'd0 : {1'b0, magnitude};

endmodule
