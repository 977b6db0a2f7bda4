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
  input  logic                     op_first,
  input  logic                     op_same,
  input  logic                     op_fresh,
  input  logic                     op_last,
  input  logic signed [23:0]       op_price,
  input  logic [9:0]               op_k,
  input  logic [8:0]               op_table,
  input  logic [ADDR_W-1:0]        op_addr,
  input  logic [TAG_W-1:0]         op_tag,

  // Reciprocal ROM port, data one cycle after the address
  output logic [8:0]               rom_addr,
  input  logic [16:0]              rom_mant,

  // Macro words of the event's first op
  input  logic signed [33:0]       mean_base,
  input  logic [63:0]              m2_base,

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

  localparam logic signed [39:0] MEAN_MAX = 40'sd8589934591;
  localparam logic signed [39:0] MEAN_MIN = -40'sd8589934592;

  typedef struct packed {
    logic               insert;
    logic               empty;
    logic               first;
    logic               same;
    logic               fresh;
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
    control[1] <= '{op_insert, op_k == 10'd0, op_first, op_same, op_fresh, op_last,
                    op_addr, op_tag};
    for (int stage = 2; stage <= 9; stage++)
      control[stage] <= control[stage-1];
  end

  // Stage 1: D = X - M
  logic signed [33:0] scaled_price, mean_start;
  logic signed [34:0] diff1;
  logic signed [33:0] scaled1, base1;

  assign scaled_price = 34'(op_price) <<< 10;
  assign mean_start   = op_fresh ? 34'sd0 : (op_first && !op_same) ? mean_base : mean;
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

  // Stage 3: q = (D m) >>> (15 + e)
  logic signed [53:0] product3;
  logic signed [38:0] quotient3;
  logic signed [34:0] diff3;
  logic signed [33:0] scaled3, base3;

  assign product3 = (54'(recip_high2) <<< 17) + 54'(recip_low2);

  always_ff @(posedge clk) begin
    quotient3 <= 39'(product3 >>> (5'd15 + 5'(exp2)));
    diff3     <= diff2;
    scaled3   <= scaled2;
    base3     <= base2;
  end

  // Stage 4: M' = sat34(M +/- Delta), Delta = (q + 1) >>> 1
  logic signed [39:0] delta4, sum4;
  logic signed [34:0] diff4;
  logic signed [33:0] scaled4;

  assign delta4 = (40'(quotient3) + 40'sd1) >>> 1;
  assign sum4   = control[3].insert ? 40'(base3) + delta4 : 40'(base3) - delta4;

  always_ff @(posedge clk) begin
    if (rst)
      mean <= '0;
    else if (valid[3])
      mean <= control[3].empty  ? 34'sd0 :
              sum4 > MEAN_MAX   ? 34'(MEAN_MAX) :
              sum4 < MEAN_MIN   ? 34'(MEAN_MIN) : 34'(sum4);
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

  // Stage 7: the outer products do not overlap, so they only take the
  // rounding constant, and the middle products are summed beside them
  logic signed [71:0] outer7;
  logic signed [36:0] middle7;

  always_ff @(posedge clk) begin
    outer7  <= 72'($signed({high_high6, low_low6[33:0]})) + 72'sd2048;
    middle7 <= 37'(high_low6) + 37'(low_high6);
  end

  // Stage 8: (D E + 2^11) >>> 12
  logic signed [59:0] term8;

  always_ff @(posedge clk)
    term8 <= 60'((outer7 + (72'(middle7) <<< 17)) >>> 12);

  // Stage 9: Q' = clamp(Q +/- term)
  logic [63:0]        m2_start;
  logic signed [66:0] m2_sum;

  assign m2_start = control[8].fresh ? 64'd0 :
                    (control[8].first && !control[8].same) ? m2_base : m2;
  assign m2_sum   = control[8].insert ? $signed({3'b0, m2_start}) + 67'(term8)
                                      : $signed({3'b0, m2_start}) - 67'(term8);

  always_ff @(posedge clk)
    if (rst)
      m2 <= '0;
    else if (valid[8])
      m2 <= control[8].empty ? 64'd0 :
            m2_sum < 0       ? 64'd0 :
            m2_sum[66:64] != 3'b0 ? {64{1'b1}} : m2_sum[63:0];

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
