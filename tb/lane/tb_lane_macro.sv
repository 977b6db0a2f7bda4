// Macro wrapper testbench

module macro_check #(
  parameter string NAME   = "macro",
  parameter int    WIDTH  = 36,
  parameter int    ADDR_W = 4,
  parameter int    CYCLES = 20000,
  localparam int   BYTES  = (WIDTH + 8) / 9
) (
  input  logic clk,
  output logic finished,
  output int   passed,
  output int   failed
);

  logic              rd_en = 1'b0, wr_en = 1'b0;
  logic [ADDR_W-1:0] rd_addr = '0, wr_addr = '0;
  logic [WIDTH-1:0]  wr_data = '0, rd_data;
  logic [BYTES-1:0]  wr_be = '0;

  lane_macro #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) dut (.*);

  // Reference: array, and the word a read returns
  logic [WIDTH-1:0] model [2**ADDR_W];
  logic [WIDTH-1:0] expected;
  logic             expected_known = 1'b0;

  function automatic logic [WIDTH-1:0] merge(logic [WIDTH-1:0] old, logic [WIDTH-1:0] data,
                                             logic [BYTES-1:0] be);
    logic [WIDTH-1:0] result = old;
    for (int b = 0; b < BYTES; b++)
      for (int i = b * 9; i < b * 9 + 9 && i < WIDTH; i++)
        if (be[b]) result[i] = data[i];
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  initial begin
    finished = 1'b0;
    passed = 0;
    failed = 0;

    // Fill every word so that the reference is defined. Inputs change just
    // after the rising edge, because the wrapper writes on the falling one.
    for (int a = 0; a < 2**ADDR_W; a++) begin
      @(posedge clk);
      #1;
      wr_en = 1'b1; wr_addr = ADDR_W'(a); wr_data = random_word(); wr_be = '1;
      model[a] = wr_data;
    end

    for (int c = 0; c < CYCLES; c++) begin
      @(posedge clk);
      #1;

      // Check the word of the previous read, or the held word
      if (expected_known) begin
        if (rd_data === expected) passed++;
        else begin
          failed++;
          if (failed < 5) $display("FAIL %s cycle %0d: read %h, expected %h", NAME, c, rd_data,
                                   expected);
        end
      end

      // Drive a new cycle, colliding on one address half of the time
      rd_en    = $urandom_range(0, 3) != 0;
      wr_en    = $urandom_range(0, 3) != 0;
      rd_addr = ADDR_W'($urandom);
      wr_addr = ($urandom_range(0, 1) != 0) ? rd_addr : ADDR_W'($urandom);
      wr_data = random_word();
      case ($urandom_range(0, 3))
        0:       wr_be = '1;
        1:       wr_be = BYTES'(1) << $urandom_range(0, BYTES - 1);
        default: wr_be = BYTES'($urandom);
      endcase

      // A read sees this cycle's write in its enabled bytes
      if (rd_en) begin
        expected = (wr_en && wr_addr == rd_addr) ? merge(model[rd_addr], wr_data, wr_be)
                                                 : model[rd_addr];
        expected_known = 1'b1;
      end
      if (wr_en) model[wr_addr] = merge(model[wr_addr], wr_data, wr_be);
    end
    @(posedge clk);
    #1;
    if (rd_data === expected) passed++; else failed++;
    rd_en = 1'b0; wr_en = 1'b0;
    $display("tb_lane_macro: %s, %0d checks, %0d failed", NAME, passed + failed, failed);
    finished = 1'b1;
  end

endmodule

module tb_lane_macro;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic state_done, pointer_done;
  int   state_passed, state_failed, pointer_passed, pointer_failed;

  // Window macro of horizon 3 and the pointer macro
  macro_check #(.NAME("state macro 212 bits"), .WIDTH(212)) state_check (
    .clk, .finished (state_done), .passed (state_passed), .failed (state_failed));

  macro_check #(.NAME("pointer macro 144 bits"), .WIDTH(144)) pointer_check (
    .clk, .finished (pointer_done), .passed (pointer_passed), .failed (pointer_failed));

  initial begin
    wait (state_done && pointer_done);
    $display("%0d passed, %0d failed", state_passed + pointer_passed,
             state_failed + pointer_failed);
    if (state_failed + pointer_failed != 0) $fatal(1, "tb_lane_macro: failures");
    $finish;
  end

endmodule
