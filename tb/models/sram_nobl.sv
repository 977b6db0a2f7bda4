// Pipelined no-bus-latency SRAM model, 1M x 36

module sram_nobl #(
  parameter string NAME        = "sram",
  parameter int    ADDR_W      = 20,
  parameter int    DATA_W      = 36,
  // Datasheet figures, assumed (a 200 MHz part run at 100 MHz)
  parameter realtime T_SETUP   = 1.4,
  parameter realtime T_HOLD    = 0.4,
  parameter realtime T_CLOCK_Q = 3.0,
  parameter realtime T_HOLD_Q  = 1.3,
  parameter realtime T_HIGH_Z  = 3.0,
  parameter realtime T_LOW_Z   = 1.3,
  // Board delay of write data from the controller
  parameter realtime T_DQ_IN   = 0.0,
  parameter int    SEED        = 1
) (
  input  logic              clk,
  input  logic [ADDR_W-1:0] addr,
  input  logic              we_n,
  input  logic              ce_n = 1'b0,
  inout  wire  [DATA_W-1:0] dq
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  logic [DATA_W-1:0] memory [1 << ADDR_W];

  // Access pipeline, one entry per clock: valid, write, address
  logic              stage_valid [2] = '{1'b0, 1'b0};
  logic              stage_write [2];
  logic [ADDR_W-1:0] stage_addr  [2];

  logic [DATA_W-1:0] drive_data;
  logic              drive_on = 1'b0;
  assign dq = drive_on ? drive_data : 'z;

  wire [DATA_W-1:0] dq_in;
  assign #(T_DQ_IN) dq_in = dq;

  int      reads = 0, writes = 0, deselects = 0;
  int      timing_errors = 0, contention_errors = 0;
  realtime last_edge = -100.0, last_control_change = -100.0, last_data_change = -100.0;
  realtime last_write_sample = -100.0;
  bit      started = 1'b0;

  // Fill with a fixed pattern, as a powered-up SRAM holds no known value
  initial begin
    logic [31:0] state;
    state = 32'h1234_5678 ^ SEED;
    for (int k = 0; k < (1 << ADDR_W); k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      memory[k] = {state[3:0], state};
    end
  end

  function automatic void timing_error(string what);
    timing_errors++;
    if (timing_errors <= 10) fail($sformatf("%s: %s", NAME, what));
  endfunction

  // Check setup and hold of address, WE, CE and write data
  always @(addr or we_n or ce_n) begin
    if (started && $realtime - last_edge < T_HOLD)
      timing_error($sformatf("address, WE or CE changes %.3f ns after the clock",
                             $realtime - last_edge));
    last_control_change = $realtime;
  end

  always @(dq_in) begin
    if ($realtime - last_write_sample < T_HOLD)
      timing_error($sformatf("write data changes %.3f ns after the clock", $realtime - last_edge));
    last_data_change = $realtime;
  end

  // One access per clock: CE high deselects, else WE low writes and high reads
  always @(posedge clk) begin
    logic              select_now, write_now, read_now, was_driving;
    realtime           edge_time;
    logic [DATA_W-1:0] data_now;
    if (started && $realtime - last_control_change < T_SETUP)
      timing_error($sformatf("address, WE or CE setup %.3f ns", $realtime - last_control_change));
    last_edge = $realtime;

    // Complete a write issued two clocks ago
    if (stage_valid[1] && stage_write[1]) begin
      data_now = dq_in;
      if ($realtime - last_data_change < T_SETUP)
        timing_error($sformatf("write data setup %.3f ns", $realtime - last_data_change));
      if ($isunknown(data_now))
        timing_error($sformatf("write data unknown at %05x", stage_addr[1]));
      memory[stage_addr[1]] = data_now;
      last_write_sample = $realtime;
      writes++;
    end

    // Treat an unknown chip enable as a deselect and report it
    if ($isunknown(ce_n)) timing_error("chip enable unknown at the clock");
    select_now = ce_n === 1'b0;
    if (!select_now) deselects++;
    write_now = !we_n;
    read_now  = stage_valid[0] && !stage_write[0];
    data_now  = memory[stage_addr[0]];
    if (read_now) reads++;
    stage_valid[1] = stage_valid[0];
    stage_write[1] = stage_write[0];
    stage_addr[1]  = stage_addr[0];
    stage_valid[0] = select_now && !$isunknown({we_n, addr});
    stage_write[0] = write_now;
    stage_addr[0]  = addr;
    started = 1'b1;

    // Drive read data of the access one clock ago. The outputs leave high
    // impedance before the data is valid and keep driving after it is no
    // longer valid. The model drives the inverted word in those windows, so
    // that a capture outside the valid window fails and any other driver on
    // the bus is seen as contention.
    edge_time = $realtime;
    was_driving = drive_on;
    #(T_LOW_Z);
    if (read_now && !was_driving) begin
      drive_data = ~data_now;
      drive_on   = 1'b1;
    end
    #(edge_time + T_HOLD_Q - $realtime);
    if (was_driving) drive_data = ~drive_data;
    #(edge_time + T_HIGH_Z - $realtime);
    if (was_driving && !read_now) drive_on = 1'b0;
    #(edge_time + T_CLOCK_Q - $realtime);
    if (read_now) drive_data = data_now;
  end

  // Check for bus contention: while this part drives, the bus must show its data
  always @(dq or negedge clk) begin
    if (drive_on && dq !== drive_data) begin
      contention_errors++;
      if (contention_errors <= 10)
        fail($sformatf("%s: bus contention, driving %h, bus shows %h", NAME, drive_data, dq));
    end
  end

endmodule
