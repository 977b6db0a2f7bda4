// DP16KD simulation model

module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter        REGMODE_A           = "NOREG",
  parameter        REGMODE_B           = "NOREG",
  parameter        RESETMODE           = "SYNC",
  parameter        ASYNC_RESET_RELEASE = "SYNC",
  parameter        CSDECODE_A          = "0b000",
  parameter        CSDECODE_B          = "0b000",
  parameter        WRITEMODE_A         = "NORMAL",
  parameter        WRITEMODE_B         = "NORMAL",
  parameter        CLKAMUX             = "CLKA",
  parameter        CLKBMUX             = "CLKB",
  parameter        GSR                 = "ENABLED",
  parameter        INIT_DATA           = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
  timeunit 1ns;
  timeprecision 1ps;

  // Only the modes that synth_ecp5 writes are modelled: 9 and 18 bits true
  // dual port, and 36 bits with port A writing and port B reading, all
  // without the output register, its reset and with chip select 0
  localparam bit WIDE = DATA_WIDTH_A == 36;

  initial begin
    if (!((DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) ||
          (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: the output register is not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: only chip select 0 is modelled");
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD %m: clock selection %s, %s is not modelled", CLKAMUX, CLKBMUX);
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: write mode %s, %s is not modelled", WRITEMODE_A, WRITEMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: reset mode %s is not modelled", RESETMODE);
  end

  // Array of 1,024 rows of 18 bits. A 9-bit word is half a row, a 36-bit
  // word is two rows with port A's data bits low and port B's high, and
  // INITVAL holds 16 rows of 18 bits in 20-bit slots, as the Yosys memory
  // mapping writes them.
  logic [17:0] memory [1024];

  localparam logic [64 * 320 - 1:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  initial
    for (int row = 0; row < 1024; row++)
      memory[row] = INITIAL[row / 16 * 320 + row % 16 * 20 +: 18];

  logic [17:0] data_a, data_b, out_a = '0, out_b = '0, out_low = '0;
  logic [13:0] address_a, address_b;
  logic        select_a, select_b, clock_a, clock_b;

  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b  = {CSB2, CSB1, CSB0} == 3'b000;
  assign clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // Read a word of one port's width, right-aligned
  function automatic logic [17:0] read_word(input logic [13:0] address, input int width);
    logic [17:0] row;
    row = memory[address[13:4]];
    if (width == 9) return {9'b0, address[3] ? row[17:9] : row[8:0]};
    return row;
  endfunction

  // Write a word of one port's width. At 18 bits the two low address bits
  // enable the 9-bit halves.
  task automatic write_word(input logic [13:0] address, input logic [17:0] data, input int width);
    if (width == 9) begin
      if (address[3]) memory[address[13:4]][17:9] <= data[8:0];
      else            memory[address[13:4]][8:0]  <= data[8:0];
    end else begin
      if (address[0]) memory[address[13:4]][8:0]  <= data[8:0];
      if (address[1]) memory[address[13:4]][17:9] <= data[17:9];
    end
  endtask

  // Merge of the written halves into the old word, for write-through
  function automatic logic [17:0] merged(input logic [13:0] address, input logic [17:0] data, input int width);
    logic [17:0] word;
    if (width == 9) return {9'b0, data[8:0]};
    word = memory[address[13:4]];
    if (address[0]) word[8:0]  = data[8:0];
    if (address[1]) word[17:9] = data[17:9];
    return word;
  endfunction

  // Stop on the output reset, which the netlist never drives
  always_comb
    if (RSTA === 1'b1 || RSTB === 1'b1) $fatal(1, "DP16KD %m: the output reset is not modelled");

  // Port A: the write port at 36 bits, a full port otherwise
  always @(posedge clock_a)
    if (CEA && select_a) begin
      if (WIDE) begin
        if (WEA) begin
          if (address_a[0]) memory[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
          if (address_a[1]) memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
          if (address_a[2]) memory[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
          if (address_a[3]) memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
        end
      end else if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") out_a <= read_word(address_a, DATA_WIDTH_A);
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= merged(address_a, data_a, DATA_WIDTH_A);
        write_word(address_a, data_a, DATA_WIDTH_A);
      end else begin
        out_a <= read_word(address_a, DATA_WIDTH_A);
      end
    end

  // Port B: the read port at 36 bits, a full port otherwise
  always @(posedge clock_b)
    if (CEB && select_b) begin
      if (WIDE) begin
        out_low <= memory[{address_b[13:5], 1'b0}];
        out_b   <= memory[{address_b[13:5], 1'b1}];
      end else if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE") out_b <= read_word(address_b, DATA_WIDTH_B);
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= merged(address_b, data_b, DATA_WIDTH_B);
        write_word(address_b, data_b, DATA_WIDTH_B);
      end else begin
        out_b <= read_word(address_b, DATA_WIDTH_B);
      end
    end

  // At 36 bits both outputs carry port B's read
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
