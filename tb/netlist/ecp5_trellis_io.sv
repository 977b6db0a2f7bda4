// TRELLIS_IO simulation model

module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  timeunit 1ns;
  timeprecision 1ps;

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO %m: direction %s is not modelled", DIR);

  // Take T as a plain level. The library's model compares it with z, and
  // that comparison makes the simulator refuse T as a tristate input.
  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else begin : bidirectional_pad
    // The pads of the SRAM data lines drive the board line late by the
    // testbench's line delay, as the other SRAM outputs reach the SRAMs
    bit      sram_line = 1'b0;
    logic    i_late, t_late = 1'b1;
    realtime delay;

    initial begin
      string path = $sformatf("%m");
      for (int k = 0; k + 9 <= path.len(); k++)
        if (path.substr(k, k + 8) == "data_pins") sram_line = 1'b1;
    end

    always @(I) begin
      delay = sram_line ? tb_report::sram_dq_delay : 0.0;
      i_late <= #(delay) I;
    end

    always @(T) begin
      delay = sram_line ? tb_report::sram_dq_delay : 0.0;
      t_late <= #(delay) T;
    end

    assign B = t_late ? 1'bz : i_late;
    assign O = B;
  end

endmodule
