// Ring controller testbench

module tb_ring_controller;
  timeunit 1ns;
  timeprecision 1ps;
  import lsws_pkg::*;
  import tb_report::*;

  // Board delays from the FPGA pins to the SRAM balls. The clock and the
  // address leave through the same kind of output cell, so only the trace
  // difference remains between them.
  localparam realtime CLOCK_TRACE = 0.3;
  localparam realtime ADDR_TRACE  = 0.3;
  localparam int      POOL        = 64;

  // Clocks with coincident rising edges
  logic clk_core = 1'b1, clk_sram = 1'b1;
  always #5.0  clk_sram = ~clk_sram;
  always #10.0 clk_core = ~clk_core;

  logic core_rst = 1'b1, sram_rst = 1'b1;

  logic                              wheel_slot;
  logic [LANES-1:0]                  req_valid = '0;
  sram_req_t [LANES-1:0]             req;
  logic [LANES-1:0]                  rsp_valid;
  logic [LANES-1:0][SRAM_DATA_W-1:0] rsp_data;

  logic        sram_clk_pin, sram_we_pin, sram_clk_ball, sram_we_ball;
  logic [19:0] sram_addr_pin, sram_addr_ball;
  wire  [71:0] sram_dq;

  ring_controller dut (
    .core_clk (clk_core), .core_rst, .sram_clk (clk_sram), .sram_rst,
    .wheel_slot,
    .sram_req_valid (req_valid),
    .sram_req       (req),
    .sram_rsp_valid (rsp_valid),
    .sram_rsp_data  (rsp_data),
    .sram_clk_out   (sram_clk_pin),
    .sram_we_n      (sram_we_pin),
    .sram_addr      (sram_addr_pin),
    .sram_dq        (sram_dq)
  );

  assign #(CLOCK_TRACE) sram_clk_ball  = sram_clk_pin;
  assign #(ADDR_TRACE)  sram_addr_ball = sram_addr_pin;
  assign #(ADDR_TRACE)  sram_we_ball   = sram_we_pin;

  ring_sram sram (.clk(sram_clk_ball), .addr(sram_addr_ball), .we_n(sram_we_ball), .dq(sram_dq));

  // Reference memory, updated in slot order
  logic [71:0] shadow [logic [19:0]];

  // Expected responses by the core cycle they are due in
  typedef struct {
    bit          valid;
    bit          known;
    logic [71:0] data;
  } expect_t;

  expect_t expected [logic [63:0]][LANES];
  longint  cycle = 0;
  int      reads_checked = 0, writes_issued = 0, idle_slots = 0;
  int      mode = 0;
  int      percent_active = 100;
  bit      checking = 1'b0;
  logic [31:0] lfsr = 32'h1234_ABCD;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  // Count core cycles
  always @(posedge clk_core) cycle <= cycle + 1;

  // Crossing registers load only midway between core edges
  int crossing_loads = 0;

  always @(posedge clk_sram) begin
    if (dut.load) begin
      crossing_loads++;
      if ($realtime - 20.0 * $floor($realtime / 20.0) != 10.0)
        fail($sformatf("crossing registers load at %.1f ns, not midway between core edges",
                       $realtime));
    end
  end

  // Measure the data bus turnarounds between the FPGA and the SRAM drivers.
  // A gap is the time from one driver turning off to the other turning on,
  // negative while both drive. Gaps above one slot are not turnarounds.
  wire     fpga_drive = dut.dq_hiz[0] === 1'b0;
  wire     sram_drive = sram.low.drive_on;
  realtime fpga_on_at = -100.0, fpga_off_at = -100.0, sram_on_at = -100.0, sram_off_at = -100.0;
  realtime read_write_gap = 1.0e9, write_read_gap = 1.0e9;
  int      read_write_turns = 0, write_read_turns = 0;

  function automatic void note_read_write(realtime gap);
    if (gap >= 10.0) return;
    read_write_turns++;
    if (gap < read_write_gap) read_write_gap = gap;
  endfunction

  function automatic void note_write_read(realtime gap);
    if (gap >= 10.0) return;
    write_read_turns++;
    if (gap < write_read_gap) write_read_gap = gap;
  endfunction

  always @(fpga_drive) begin
    if (fpga_drive) begin
      fpga_on_at = $realtime;
      if (!sram_drive) note_read_write($realtime - sram_off_at);
    end else begin
      fpga_off_at = $realtime;
      if (sram_drive) note_write_read(sram_on_at - $realtime);
    end
  end

  always @(sram_drive) begin
    if (sram_drive) begin
      sram_on_at = $realtime;
      if (!fpga_drive) note_write_read($realtime - fpga_off_at);
    end else begin
      sram_off_at = $realtime;
      if (fpga_drive) note_read_write(fpga_on_at - $realtime);
    end
  end

  // Offer requests on wheel slots
  always @(negedge clk_core) begin
    logic [31:0] roll;
    req_valid <= '0;
    if (wheel_slot && !core_rst && mode != 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sram_req_t one;
        logic [19:0] address;
        bit          write;
        roll    = next_random();
        address = 20'(roll[11:6] % POOL) | 20'(lane << 18);
        case (mode)
          1: write = 1'b1;
          2: write = 1'b0;
          default: write = roll[0];
        endcase
        if (!shadow.exists(address)) write = 1'b1;
        one.write = write;
        one.addr  = address;
        one.wdata = {next_random(), next_random(), next_random()};
        req[lane] <= one;
        if (roll[31:25] < 7'(percent_active * 127 / 100)) req_valid[lane] <= 1'b1;
        else                                               req[lane].write <= 1'b0;
      end
    end
  end

  // Record each accepted request in slot order
  always @(posedge clk_core) begin
    if (wheel_slot && !core_rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expect_t item;
        item.valid = 1'b0;
        item.known = 1'b0;
        item.data  = 'x;
        if (req_valid[lane] && req[lane].write) begin
          shadow[req[lane].addr] = req[lane].wdata;
          writes_issued++;
        end else if (req_valid[lane]) begin
          item.valid = 1'b1;
          item.known = shadow.exists(req[lane].addr);
          if (item.known) item.data = shadow[req[lane].addr];
        end else begin
          idle_slots++;
        end
        expected[cycle + SRAM_RT][lane] = item;
      end
    end
  end

  // Check every response against its due cycle
  always @(posedge clk_core) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expect_t item;
        item.valid = 1'b0;
        if (expected.exists(cycle)) item = expected[cycle][lane];
        if (item.valid != rsp_valid[lane])
          fail($sformatf("cycle %0d lane %0d: response valid %0b, expected %0b",
                         cycle, lane, rsp_valid[lane], item.valid));
        else if (item.valid && item.known) begin
          reads_checked++;
          check(rsp_data[lane] === item.data,
                $sformatf("cycle %0d lane %0d: read %h expected %h", cycle, lane,
                          rsp_data[lane], item.data));
        end
      end
      if (expected.exists(cycle)) expected.delete(cycle);
    end
  end

  task automatic run_phase(string name, int phase_mode, int active, int wheels);
    int reads_before = reads_checked;
    int fails_before = failed;
    note($sformatf("%s: %0d wheels, %0d%% of slots used", name, wheels, active));
    mode = phase_mode;
    percent_active = active;
    repeat (2 * wheels) @(posedge clk_core);
    mode = 0;
    repeat (SRAM_RT + 4) @(posedge clk_core);
    check(failed == fails_before, $sformatf("%s: %0d reads checked, no mismatch",
                                            name, reads_checked - reads_before));
  endtask

  task automatic reset_cycle(string which);
    note($sformatf("%s reset in mid-traffic", which));
    mode = 3;
    percent_active = 100;
    repeat (7) @(posedge clk_core);
    checking = 1'b0;
    @(negedge clk_core);
    if (which != "core") sram_rst = 1'b1;
    core_rst = 1'b1;
    mode = 0;
    repeat (10) @(posedge clk_core);
    expected.delete();
    shadow.delete();
    @(negedge clk_core);
    sram_rst = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    core_rst = 1'b0;
    checking = 1'b1;
  endtask

  initial begin
    if ($test$plusargs("verbose")) verbose = 1;
    note("ring controller: start");
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    sram_rst = 1'b0;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    core_rst = 1'b0;
    checking = 1'b1;
    repeat (4) @(posedge clk_core);

    // Wheel phase and first access after reset
    check(wheel_slot !== 1'bx, "wheel_slot is known after reset");
    run_phase("fill", 1, 100, 80);
    run_phase("reads only", 2, 100, 200);
    run_phase("mixed, every slot", 3, 100, 400);
    run_phase("mixed, half the slots", 3, 50, 400);
    run_phase("mixed, sparse", 3, 10, 400);

    reset_cycle("core");
    run_phase("mixed after core reset", 3, 100, 200);
    reset_cycle("sram");
    run_phase("mixed after sram reset", 3, 100, 200);

    check(reads_checked > 1000, $sformatf("%0d reads checked", reads_checked));
    check(crossing_loads > 1000, $sformatf("%0d crossing loads, every one midway between core edges",
                                           crossing_loads));
    note($sformatf("writes %0d, idle slots %0d", writes_issued, idle_slots));
    note($sformatf("%0d read to write turnarounds, smallest gap %.3f ns",
                   read_write_turns, read_write_gap));
    note($sformatf("%0d write to read turnarounds, smallest gap %.3f ns",
                   write_read_turns, write_read_gap));
    check(read_write_turns > 100 && write_read_turns > 100, "both turnarounds seen");
    check(read_write_gap >= 0.0 && write_read_gap >= 0.0,
          "FPGA and SRAM never drive the data lines together");
    note($sformatf("sram model: %0d timing errors, %0d contention errors",
                   sram.low.timing_errors + sram.high.timing_errors,
                   sram.low.contention_errors + sram.high.contention_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ring controller testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    fail("timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "ring controller testbench timed out");
  end

endmodule
