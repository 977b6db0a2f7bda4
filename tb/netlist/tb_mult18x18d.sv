// MULT18X18D model against a plain multiply

module tb_mult18x18d #(
  // Register stage of the output, set from the command line to show that
  // the model refuses a setting it does not describe
  parameter OUTPUT_CLOCK = "NONE"
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  logic [17:0] a = '0, b = '0;
  logic        signed_a = 1'b0, signed_b = 1'b0, clock = 1'b0, source_a = 1'b0;
  logic [35:0] p;

  // Tie the unused inputs as the synthesized netlist does
  MULT18X18D #(.REG_OUTPUT_CLK(OUTPUT_CLOCK)) multiplier (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
    .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]),
    .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(source_a), .SOURCEB(1'b0),
    .CLK0(clock), .CLK1(clock), .CLK2(clock), .CLK3(clock),
    .CE0(1'b1), .CE1(1'b1), .CE2(1'b1), .CE3(1'b1), .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .SRIA0(1'b0), .SRIA1(1'b0), .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0),
    .SRIA9(1'b0), .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0), .SRIB8(1'b0),
    .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0), .SRIB16(1'b0), .SRIB17(1'b0),
    .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(),
    .SROA9(), .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
    .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(),
    .SROB9(), .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
    .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(),
    .ROA9(), .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
    .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(),
    .ROB9(), .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
    .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(),
    .ROC9(), .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]),
    .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
    .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]),
    .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35]),
    .SIGNEDP()
  );

  // Operands at the ends of each range and around the sign bit
  localparam int CORNER_COUNT = 16;
  localparam logic [17:0] CORNERS [CORNER_COUNT] = '{
    18'h00000, 18'h00001, 18'h00002, 18'h00003, 18'h0FFFF, 18'h10000, 18'h1FFFE, 18'h1FFFF,
    18'h20000, 18'h20001, 18'h2AAAA, 18'h15555, 18'h3FFFD, 18'h3FFFE, 18'h3FFFF, 18'h00100
  };

  int mode_checks [4] = '{0, 0, 0, 0};
  int mode_failures [4] = '{0, 0, 0, 0};

  function automatic string mode_name(input int mode);
    case (mode)
      0: return "unsigned x unsigned";
      1: return "unsigned x signed";
      2: return "signed x unsigned";
      default: return "signed x signed";
    endcase
  endfunction

  // Reference product, from plain integer arithmetic on each operand's value
  function automatic logic [35:0] reference(input logic [17:0] x, input logic [17:0] y, input int mode);
    longint value_x, value_y;
    value_x = mode[1] ? longint'($signed(x)) : longint'(x);
    value_y = mode[0] ? longint'($signed(y)) : longint'(y);
    return 36'(value_x * value_y);
  endfunction

  // Apply one pair and compare the product in the same time step
  task automatic apply(input logic [17:0] x, input logic [17:0] y, input int mode);
    logic [35:0] want;
    a = x;
    b = y;
    signed_a = mode[1];
    signed_b = mode[0];
    #1;
    want = reference(x, y, mode);
    mode_checks[mode]++;
    if (p !== want) begin
      mode_failures[mode]++;
      fail($sformatf("%s: %05x * %05x gives %09x, expected %09x", mode_name(mode), x, y, p, want));
    end else begin
      pass($sformatf("%s: %05x * %05x", mode_name(mode), x, y));
    end
  endtask

  int random_pairs = 20000;

  initial begin
    logic [35:0] held;
    void'($value$plusargs("pairs=%d", random_pairs));
    note("mult18x18d: combinational MULT18X18D model against a plain multiply");

    // Drive the shift input to show that the model stops on it
    if ($test$plusargs("shift_input")) begin
      #1 source_a = 1'b1;
      #1;
    end

    // Check every corner pair in every signedness
    for (int mode = 0; mode < 4; mode++)
      foreach (CORNERS[i])
        foreach (CORNERS[j])
          apply(CORNERS[i], CORNERS[j], mode);
    note($sformatf("mult18x18d: %0d corner pairs done", 4 * CORNER_COUNT * CORNER_COUNT));

    // Check random pairs, a quarter of them with small magnitudes
    for (int mode = 0; mode < 4; mode++)
      repeat (random_pairs) begin
        logic [17:0] x, y;
        x = 18'($urandom);
        y = 18'($urandom);
        if ($urandom_range(3) == 0) x = 18'($signed(x[7:0]));
        if ($urandom_range(3) == 0) y = 18'($signed(y[7:0]));
        apply(x, y, mode);
      end
    note($sformatf("mult18x18d: %0d random pairs done", 4 * random_pairs));

    // Hold the operands and clock every register clock: bypassed stages
    // must leave the product where it is
    apply(18'h2468A, 18'h13579, 3);
    held = p;
    repeat (4) begin
      #1 clock = 1'b1;
      #1 clock = 1'b0;
    end
    check(p === held, $sformatf("product unchanged by clock edges (%09x, was %09x)", p, held));

    // Change the operands between clock edges: the product follows at once
    a = 18'h00007;
    b = 18'h00009;
    signed_a = 1'b0;
    signed_b = 1'b0;
    #0.001;
    check(p === 36'd63, $sformatf("product follows the operands without a clock (%09x)", p));

    for (int mode = 0; mode < 4; mode++)
      note($sformatf("mult18x18d: %s: %0d checks, %0d failed",
                     mode_name(mode), mode_checks[mode], mode_failures[mode]));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mult18x18d: model differs from the multiply");
    $finish;
  end

endmodule
