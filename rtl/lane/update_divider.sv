// Update divider

module update_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [9:0]         n,
  input  logic signed [33:0] sum,
  input  logic [55:0]        square_sum,
  output logic               done,
  output logic [31:0]        mean,
  output logic [30:0]        m2
);

  // Give two quotient bits and the remainder, as {digit, remainder}
  function automatic logic [11:0] quarter_step(logic [11:0] partial, logic [9:0] divisor,
                                               logic [11:0] triple);
    logic [12:0] once, twice, thrice;

    once   = {1'b0, partial} - {3'b0, divisor};
    twice  = {1'b0, partial} - {2'b0, divisor, 1'b0};
    thrice = {1'b0, partial} - {1'b0, triple};
    if (!thrice[12])     return {2'd3, thrice[9:0]};
    else if (!twice[12]) return {2'd2, twice[9:0]};
    else if (!once[12])  return {2'd1, once[9:0]};
    else                 return {2'd0, partial[9:0]};
  endfunction

  // Give four quotient bits, two at a time
  function automatic logic [13:0] digit_step(logic [13:0] partial, logic [9:0] divisor,
                                             logic [11:0] triple);
    logic [11:0] high, low;

    high = quarter_step(partial[13:2], divisor, triple);
    low  = quarter_step({high[9:0], partial[1:0]}, divisor, triple);
    return {high[11:10], low};
  endfunction

  // Pipeline control
  logic [10:0] live, turn_at;
  logic        turn;

  always_ff @(posedge clk)
    if (rst) begin
      live <= '0;
      turn <= 1'b0;
      done <= 1'b0;
    end else begin
      live <= {live[9:0], start};
      if (start) turn <= !turn;
      done <= live[10];
    end

  always_ff @(posedge clk)
    turn_at <= {turn_at[9:0], turn};

  // Stage 0: inputs
  logic signed [33:0] sum0;
  logic [55:0]        square0;
  logic [9:0]         count0;

  always_ff @(posedge clk) begin
    sum0    <= sum;
    square0 <= square_sum;
    count0  <= n;
  end

  // Stage 1: products, mean numerator, normalized count
  logic signed [17:0] high0;
  logic [15:0]        low0;
  logic [3:0]         shift0;

  assign high0 = sum0[33:16];
  assign low0  = sum0[15:0];

  always_comb begin
    shift0 = 4'd9;
    for (int b = 0; b < 10; b++)
      if (count0[b]) shift0 = 4'(9 - b);
  end

  logic [31:0]        high_square1, low_square1;
  logic signed [34:0] cross1;
  logic [2:0][27:0]   part1;
  logic [9:0]         top1;
  logic [41:0]        numerator1;
  logic [9:0]         count1, norm1;
  logic [3:0]         shift1;
  logic               empty1, single1;

  always_ff @(posedge clk) begin
    high_square1 <= high0 * high0;
    cross1       <= high0 * $signed({1'b0, low0});
    low_square1  <= low0 * low0;
    for (int p = 0; p < 3; p++)
      part1[p] <= count0 * square0[18*p +: 18];
    top1 <= (square0[54] ? count0 : 10'd0) + (square0[55] ? {count0[8:0], 1'b0} : 10'd0);

    // The offset of 2^31 n keeps the numerator positive for every sum of n prices
    numerator1 <= {sum0, 8'b0} + {1'b0, count0, 31'(count0[9:1])};
    count1     <= count0;
    norm1      <= count0 << shift0;
    shift1     <= shift0;
    empty1     <= count0 == 0;
    single1    <= count0 <= 1;
  end

  // Stage 2: G = n T - S^2 modulo 2^64. The low bits of each pair of terms
  // do not overlap and bypass the adders.
  logic [45:0] product_high;
  logic [46:0] square_high;
  logic [63:0] g2;

  assign product_high = {part1[2], 8'b0, part1[0][27:18]} + {top1, 8'b0, part1[1]};
  assign square_high  = {high_square1, low_square1[31:17]} + 47'({{12{cross1[34]}}, cross1});

  always_ff @(posedge clk)
    g2 <= {product_high, part1[0][17:0]} - {square_high, low_square1[16:0]};

  // Stage 3: shift G by whole bytes
  logic [7:0]  byte_set;
  logic [2:0]  coarse2;
  logic [63:0] by_bytes2;

  always_comb begin
    for (int b = 0; b < 8; b++)
      byte_set[b] = |g2[8*b +: 8];
    coarse2 = 3'd7;
    for (int b = 0; b < 8; b++)
      if (byte_set[b]) coarse2 = 3'(7 - b);
    by_bytes2 = g2 << {coarse2, 3'b0};
  end

  logic [41:0] upper3;
  logic [2:0]  coarse3;
  logic        below3, zero3;

  always_ff @(posedge clk) begin
    upper3  <= by_bytes2[63:22];
    coarse3 <= coarse2;
    below3  <= (coarse2 == 0 && g2[21:0] != 0) || (coarse2 == 1 && g2[13:0] != 0)
               || (coarse2 == 2 && g2[5:0] != 0);
    zero3   <= byte_set == 0;
  end

  // Stage 4: shift by the last bits, leading one of G at bit 34 of the top field
  logic [2:0]  fine3;
  logic [41:0] normal3;
  logic        tail3;

  always_comb begin
    fine3 = 3'd7;
    for (int b = 0; b < 8; b++)
      if (upper3[34 + b]) fine3 = 3'(7 - b);
    normal3 = upper3 << fine3;
    tail3   = below3;
    for (int b = 0; b < 7; b++)
      if (upper3[b] && b + int'(fine3) < 7) tail3 = 1'b1;
  end

  // Slots, used in turn. The mean divides by n, and G by n shifted to ten bits.
  logic [1:0][9:0]  count_at, norm_at;
  logic [1:0][11:0] count_triple_at, norm_triple_at;
  logic [1:0][41:0] mean_work;
  logic [1:0][35:0] m2_work;
  logic [1:0][13:0] mean_digit, m2_digit;
  logic [1:0][3:0]  shift_at;
  logic [1:0][7:0]  exponent_at;
  logic [1:0]       empty_at, single_at, zero_at, sticky_at;

  always_comb
    for (int s = 0; s < 2; s++) begin
      mean_digit[s] = digit_step(mean_work[s][41:28], count_at[s], count_triple_at[s]);
      m2_digit[s]   = digit_step(m2_work[s][35:22], norm_at[s], norm_triple_at[s]);
    end

  // A slot steps on every cycle, and only the digits of its own division are kept
  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++) begin

      // Load the divisors and the mean numerator
      if (live[1] && turn_at[1] == 1'(s)) begin
        count_at[s]        <= count1;
        count_triple_at[s] <= {2'b0, count1} + {1'b0, count1, 1'b0};
        norm_at[s]         <= norm1;
        norm_triple_at[s]  <= {2'b0, norm1} + {1'b0, norm1, 1'b0};
        shift_at[s]        <= shift1;
        empty_at[s]        <= empty1;
        single_at[s]       <= single1;
        mean_work[s]       <= numerator1;
      end else
        mean_work[s] <= {mean_digit[s][9:0], mean_work[s][27:0], mean_digit[s][13:10]};

      // Load the normalized G
      if (live[3] && turn_at[3] == 1'(s)) begin
        m2_work[s]     <= {1'b0, normal3[41:7]};
        sticky_at[s]   <= tail3;
        zero_at[s]     <= single_at[s] || zero3;
        exponent_at[s] <= 8'(9'd181 + 9'(shift_at[s]) - 9'({coarse3, fine3}));
      end else
        m2_work[s] <= {m2_digit[s][9:0], m2_work[s][21:0], m2_digit[s][13:10]};
    end

  // Stage 11: last two quotient bits of G and the rounding
  logic        last;
  logic [35:0] work;
  logic [9:0]  divisor;
  logic [11:0] triple, step;
  logic [11:0] partial;
  logic [1:0]  digit;
  logic        exact, sticky, wide, round_wide, round_narrow;
  logic [30:0] base, increment, rounded;

  assign last    = turn_at[10];
  assign work    = m2_work[last];
  assign divisor = norm_at[last];
  assign triple  = norm_triple_at[last];
  assign partial = work[35:24];

  always_comb begin
    step   = quarter_step(partial, divisor, triple);
    digit  = step[11:10];
    exact  = partial == 0 || partial == {2'b0, divisor} || partial == {1'b0, divisor, 1'b0}
             || partial == triple;
    sticky = !exact || sticky_at[last];
  end

  // A quotient of 26 bits keeps bits 25:2 and rounds at bit 1, one of 25 bits
  // keeps 24:1 and rounds at bit 0. Place the increment before the last digit
  // is known: at the fraction's end, or one bit above with the last bit set.
  assign wide         = work[23];
  assign base         = wide ? {exponent_at[last], work[22:0]}
                             : {exponent_at[last] - 8'd1, work[21:0], 1'b1};
  assign increment    = base + 31'd1;
  assign round_wide   = digit[1] && (digit[0] || sticky || work[0]);
  assign round_narrow = digit[0] && (sticky || digit[1]);

  always_comb
    if (wide)
      rounded = round_wide ? increment : base;
    else if (digit[1] && round_narrow)
      rounded = increment;
    else
      rounded = {base[30:1], digit[1] || round_narrow};

  logic [31:0] quotient;

  assign quotient = mean_work[last][31:0];

  always_ff @(posedge clk)
    if (rst) begin
      mean <= '0;
      m2   <= '0;
    end else if (live[10]) begin
      mean <= empty_at[last] ? 32'd0 : {!quotient[31], quotient[30:0]};
      m2   <= zero_at[last] ? 31'd0 : rounded;
    end

`ifndef SYNTHESIS
  // Check the start spacing that the slots rely on
  int unsigned since_last, since_before;

  always_ff @(posedge clk)
    if (rst) begin
      since_last   <= 1000;
      since_before <= 1000;
    end else if (start) begin
      assert (since_last >= 6 && since_before >= 14)
        else $error("update_divider: start %0d and %0d cycles after the last two", since_last,
                    since_before);
      since_last   <= 1;
      since_before <= since_last + 1;
    end else begin
      if (since_last < 1000) since_last <= since_last + 1;
      if (since_before < 1000) since_before <= since_before + 1;
    end

  // Check that the inputs can be the state of a window of n prices
  logic signed [79:0] wide_count, wide_sum, wide_square, wide_g;

  assign wide_count  = 80'(n);
  assign wide_sum    = 80'(sum);
  assign wide_square = 80'(square_sum);
  assign wide_g      = wide_count * wide_square - wide_sum * wide_sum;

  always_ff @(posedge clk)
    if (!rst && start)
      assert (n <= 512 && wide_g >= 0 && wide_square <= (wide_count <<< 46)
              && wide_sum >= -(wide_count <<< 23) && wide_sum <= (wide_count <<< 23) - wide_count)
        else $error("update_divider: n %0d, sum %0d, square sum %0d are no window's state", n, sum,
                    square_sum);
`endif

endmodule
