// Dual-clock payload RAM

module payload_ram #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int BLOCKS = (WIDTH + 35) / 36;

  logic [36*BLOCKS-1:0] write_padded;

  // The padding bits of the last block are read but never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36*BLOCKS-1:0] read_padded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_padded = (36*BLOCKS)'(write_data);
  assign read_data    = read_padded[WIDTH-1:0];

  // Instantiate the blocks with their output register on, because yosys
  // leaves it off and the array's 5 ns clock-to-out then limits the tx
  // clock. Read data appear two read clocks after the address.
  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic [35:0] word_in, word_out;

    assign word_in = write_padded[36*b +: 36];
    assign read_padded[36*b +: 36] = word_out;

    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED"),
      .CSDECODE_W   ("0b000"),
      .CSDECODE_R   ("0b000")
    ) ram (
      .DI0(word_in[0]), .DI1(word_in[1]), .DI2(word_in[2]), .DI3(word_in[3]),
      .DI4(word_in[4]), .DI5(word_in[5]), .DI6(word_in[6]), .DI7(word_in[7]),
      .DI8(word_in[8]), .DI9(word_in[9]), .DI10(word_in[10]), .DI11(word_in[11]),
      .DI12(word_in[12]), .DI13(word_in[13]), .DI14(word_in[14]), .DI15(word_in[15]),
      .DI16(word_in[16]), .DI17(word_in[17]), .DI18(word_in[18]), .DI19(word_in[19]),
      .DI20(word_in[20]), .DI21(word_in[21]), .DI22(word_in[22]), .DI23(word_in[23]),
      .DI24(word_in[24]), .DI25(word_in[25]), .DI26(word_in[26]), .DI27(word_in[27]),
      .DI28(word_in[28]), .DI29(word_in[29]), .DI30(word_in[30]), .DI31(word_in[31]),
      .DI32(word_in[32]), .DI33(word_in[33]), .DI34(word_in[34]), .DI35(word_in[35]),
      .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]),
      .ADW3(write_address[3]), .ADW4(write_address[4]), .ADW5(write_address[5]),
      .ADW6(write_address[6]), .ADW7(write_address[7]), .ADW8(write_address[8]),
      .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
      .CEW(write_enable), .CLKW(write_clk), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
      .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
      .ADR5(read_address[0]), .ADR6(read_address[1]), .ADR7(read_address[2]),
      .ADR8(read_address[3]), .ADR9(read_address[4]), .ADR10(read_address[5]),
      .ADR11(read_address[6]), .ADR12(read_address[7]), .ADR13(read_address[8]),
      .CER(1'b1), .OCER(1'b1), .CLKR(read_clk), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
      .RST(1'b0),
      .DO0(word_out[0]), .DO1(word_out[1]), .DO2(word_out[2]), .DO3(word_out[3]),
      .DO4(word_out[4]), .DO5(word_out[5]), .DO6(word_out[6]), .DO7(word_out[7]),
      .DO8(word_out[8]), .DO9(word_out[9]), .DO10(word_out[10]), .DO11(word_out[11]),
      .DO12(word_out[12]), .DO13(word_out[13]), .DO14(word_out[14]), .DO15(word_out[15]),
      .DO16(word_out[16]), .DO17(word_out[17]), .DO18(word_out[18]), .DO19(word_out[19]),
      .DO20(word_out[20]), .DO21(word_out[21]), .DO22(word_out[22]), .DO23(word_out[23]),
      .DO24(word_out[24]), .DO25(word_out[25]), .DO26(word_out[26]), .DO27(word_out[27]),
      .DO28(word_out[28]), .DO29(word_out[29]), .DO30(word_out[30]), .DO31(word_out[31]),
      .DO32(word_out[32]), .DO33(word_out[33]), .DO34(word_out[34]), .DO35(word_out[35])
    );
  end

endmodule
