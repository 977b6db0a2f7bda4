// M2 to binary32, three stages

module m2_float (
  input  logic        clk,
  input  logic [63:0] m2,
  output logic [31:0] value
);

  // Normalize in six steps of 32, 16, 8, 4, 2 and 1 bits, three per stage,
  // so that the leading one ends at bit 63 and the steps add up the shift
  function automatic void normalize(input logic [63:0] word, input logic [5:0] shift,
                                    input int first, output logic [63:0] word_out,
                                    output logic [5:0] shift_out);
    word_out  = word;
    shift_out = shift;
    for (int step = first; step > first - 3; step--)
      if ((word_out >> (64 - (1 << step))) == 0) begin
        word_out  = word_out << (1 << step);
        shift_out = shift_out + 6'(1 << step);
      end
  endfunction

  // Stages 1 and 2: normalize
  logic [63:0] norm_1, norm_2, norm_1_next, norm_2_next;
  logic [5:0]  shift_1, shift_2, shift_1_next, shift_2_next;
  logic        zero_1, zero_2;

  always_comb begin
    normalize(m2, 6'd0, 5, norm_1_next, shift_1_next);
    normalize(norm_1, shift_1, 2, norm_2_next, shift_2_next);
  end

  always_ff @(posedge clk) begin
    norm_1  <= norm_1_next;
    shift_1 <= shift_1_next;
    zero_1  <= m2 == 0;
    norm_2  <= norm_2_next;
    shift_2 <= shift_2_next;
    zero_2  <= zero_1;
  end

  // Stage 3: round to nearest even. The leading one of Q sits at bit
  // 63 - shift, so the exponent of Q / 256 is 55 - shift, biased 182 - shift.
  logic        round_up;
  logic [30:0] magnitude;

  assign round_up  = norm_2[39] && (|norm_2[38:0] || norm_2[40]);
  assign magnitude = {8'd182 - 8'(shift_2), norm_2[62:40]} + 31'(round_up);

  always_ff @(posedge clk)
    value <= zero_2 ? 32'd0 : {1'b0, magnitude};

endmodule
