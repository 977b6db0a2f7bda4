// Welford step pipeline of one horizon

module welford_unit #(
  parameter int ADDR_W = 9,
  parameter int TAG_W  = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  // Op, one every four cycles at most
  input  logic                     op_valid,
  input  logic                     op_insert,
  input  logic                     op_base,
  input  logic                     op_last,
  input  logic signed [23:0]       op_price,
  input  logic [9:0]               op_k,
  input  logic [8:0]               op_table,
  input  logic [ADDR_W-1:0]        op_addr,
  input  logic [TAG_W-1:0]         op_tag,

  // Reciprocal ROM port, data one cycle after the address
  output logic [8:0]               rom_addr,
  input  logic [16:0]              rom_mant,

  // Start values of the event's first op, the macro words or zero. M2 is
  // loaded between the previous event's last op and this event's first op
  // reaching stage 9.
  input  logic signed [33:0]       mean_base,
  input  logic [63:0]              m2_base,
  input  logic                     m2_load,
  input  logic                     m2_zero,

  // Final mean of an event, four cycles after its insertion op
  output logic                     mean_done,
  output logic signed [33:0]       mean_value,
  output logic [ADDR_W-1:0]        mean_addr,
  output logic [TAG_W-1:0]         mean_tag,

  // Final M2 of an event, nine cycles after its insertion op
  output logic                     m2_done,
  output logic [63:0]              m2_value,
  output logic [ADDR_W-1:0]        m2_addr,
  output logic [TAG_W-1:0]         m2_tag
);

  typedef struct packed {
    logic               insert;
    logic               empty;
    logic               last;
    logic [ADDR_W-1:0]  addr;
    logic [TAG_W-1:0]   tag;
  } control_t;

  logic [9:1]          valid;
  control_t            control [1:9];
  logic signed [33:0]  mean;
  logic [63:0]         m2;

  always_ff @(posedge clk)
    if (rst) valid <= '0;
    else     valid <= {valid[8:1], op_valid};

  always_ff @(posedge clk) begin
    control[1] <= '{op_insert, op_k == 10'd0, op_last, op_addr, op_tag};
    for (int stage = 2; stage <= 9; stage++)
      control[stage] <= control[stage-1];
  end

  // Stage 1: D = X - M
  logic signed [33:0] scaled_price, mean_start;
  logic signed [34:0] diff1;
  logic signed [33:0] scaled1, base1;

  assign scaled_price = 34'(op_price) <<< 10;
  assign mean_start   = op_base ? mean_base : mean;
  assign rom_addr     = op_table;

  logic [9:0] k1;

  always_ff @(posedge clk) begin
    diff1   <= 35'(scaled_price) - 35'(mean_start);
    scaled1 <= scaled_price;
    base1   <= mean_start;
    k1      <= op_k;
  end

  // e(k), the position of the leading one of k
  logic [3:0] exp1;

  always_comb begin
    exp1 = '0;
    for (int b = 0; b < 10; b++)
      if (k1[b]) exp1 = 4'(b);
  end

  // Stage 2: D * m(k) in two 18 x 18 products
  logic signed [35:0] recip_high2, recip_low2;
  logic signed [34:0] diff2;
  logic signed [33:0] scaled2, base2;
  logic [3:0]         exp2;

  always_ff @(posedge clk) begin
    recip_high2 <= $signed(diff1[34:17]) * $signed({1'b0, rom_mant});
    recip_low2  <= $signed({1'b0, diff1[16:0]}) * $signed({1'b0, rom_mant});
    diff2       <= diff1;
    scaled2     <= scaled1;
    base2       <= base1;
    exp2        <= exp1;
  end

  // Stage 3: q = (D m) >>> (15 + e), so Delta = (q >>> 1) + q[0]. Keep the
  // halved quotient already inverted for a removal and pass the rounding bit
  // as the carry, which leaves one adder in the mean loop.
  logic signed [53:0] product3;
  logic signed [38:0] quotient3;
  logic signed [39:0] operand3;
  logic               carry3;
  logic signed [34:0] diff3;
  logic signed [33:0] scaled3, base3;

  assign product3  = (54'(recip_high2) <<< 17) + 54'(recip_low2);
  assign quotient3 = 39'(product3 >>> (5'd15 + 5'(exp2)));

  always_ff @(posedge clk) begin
    operand3 <= control[2].insert ? 40'(quotient3 >>> 1) : ~40'(quotient3 >>> 1);
    carry3   <= control[2].insert ? quotient3[0] : !quotient3[0];
    diff3    <= diff2;
    scaled3  <= scaled2;
    base3    <= base2;
  end

  // Stage 4: M' = sat34(M +/- Delta)
  logic signed [40:0] total4;
  logic signed [39:0] sum4;
  logic               over4;
  logic signed [34:0] diff4;
  logic signed [33:0] scaled4;

  assign total4 = {40'(base3), 1'b1} + {operand3, carry3};
  assign sum4   = total4[40:1];
  assign over4  = sum4[39:33] != {7{sum4[39]}};

  always_ff @(posedge clk) begin
    if (rst || (valid[3] && control[3].empty))
      mean <= '0;
    else if (valid[3])
      mean <= over4 ? {sum4[39], {33{!sum4[39]}}} : sum4[33:0];
    diff4   <= diff3;
    scaled4 <= scaled3;
  end

  // Stage 5: E = X - M'
  logic signed [34:0] diff5, error5;

  always_ff @(posedge clk) begin
    diff5  <= diff4;
    error5 <= 35'(scaled4) - 35'(mean);
  end

  // Stage 6: D * E in four 18 x 18 products
  logic signed [35:0] high_high6, high_low6, low_high6, low_low6;

  always_ff @(posedge clk) begin
    high_high6 <= $signed(diff5[34:17]) * $signed(error5[34:17]);
    high_low6  <= $signed(diff5[34:17]) * $signed({1'b0, error5[16:0]});
    low_high6  <= $signed({1'b0, diff5[16:0]}) * $signed(error5[34:17]);
    low_low6   <= $signed({1'b0, diff5[16:0]}) * $signed({1'b0, error5[16:0]});
  end

  // Stage 7: sum the middle products. The outer products do not overlap,
  // and only the low one reaches below bit 12.
  logic signed [35:0] high7;
  logic [22:0]        low7;
  logic signed [36:0] middle7;

  always_ff @(posedge clk) begin
    high7   <= high_high6;
    low7    <= low_low6[33:11];
    middle7 <= 37'(high_low6) + 37'(low_high6);
  end

  // Stage 8: (D E + 2^11) >>> 12 = {high, low[33:12]} + (middle << 5) + low[11],
  // with low[11] as the carry
  logic signed [60:0] total8;
  logic signed [59:0] term8;

  assign total8 = {60'($signed({high7, low7[22:1]})), 1'b1} + {60'(middle7) <<< 5, low7[0]};

  always_ff @(posedge clk)
    term8 <= total8[60:1];

  // Stage 9: Q' = clamp(Q +/- term)
  logic signed [67:0] total9;
  logic signed [66:0] m2_sum;

  assign total9 = {3'b0, m2, 1'b1}
                + {control[8].insert ? 67'(term8) : ~67'(term8), !control[8].insert};
  assign m2_sum = total9[67:1];

  // Clear as a synchronous reset, so that each bit keeps one LUT
  logic m2_clear;

  assign m2_clear = valid[8] ? control[8].empty || m2_sum[66] : m2_load && m2_zero;

  always_ff @(posedge clk)
    if (rst || m2_clear)
      m2 <= '0;
    else if (valid[8])
      m2 <= m2_sum[65:64] != 2'b0 ? {64{1'b1}} : m2_sum[63:0];
    else if (m2_load)
      m2 <= m2_base;

  // Results of the insertion op
  assign mean_done  = valid[4] && control[4].last;
  assign mean_value = mean;
  assign mean_addr  = control[4].addr;
  assign mean_tag   = control[4].tag;

  assign m2_done  = valid[9] && control[9].last;
  assign m2_value = m2;
  assign m2_addr  = control[9].addr;
  assign m2_tag   = control[9].tag;


endmodule
