// Register file accesses across core resets and sweeps

module tb_register_busy;
  timeunit 1ns;
  timeprecision 1ps;
  import lsws_pkg::*;
  import tb_report::*;

  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  logic por = 1'b1, core_in_reset = 1'b0, sweep_busy = 1'b0;

  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_busy;
  logic [31:0] reg_rdata;

  logic [5:0]                          reset_request;
  logic [1:0]                          force_down;
  logic [15:0]                         feed_udp_port, tx_src_port, tx_dst_port;
  logic [23:0]                         gap_time;
  logic [47:0]                         tx_dst_mac, tx_src_mac;
  logic [31:0]                         tx_src_ip, tx_dst_ip;
  logic [HORIZONS-1:0][HORIZON_W-1:0]  horizons;
  logic                                sweep, steer_hold;
  logic                                map_cmd_valid, map_cmd_hash;
  logic [1:0]                          map_cmd_op, map_cmd_way;
  logic [31:0]                         map_cmd_id, map_cmd_value;
  logic                                trace_sel;
  logic [31:0]                         trace_rdata;
  logic                                snap_valid, snap_done;
  index_t                              snap_index;
  logic [5:0]                          snap_word_addr;
  logic [31:0]                         snap_word;

  register_file registers (
    .clk, .por, .core_in_reset,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata,
    .reset_request, .force_down, .feed_udp_port, .gap_time,
    .tx_dst_mac, .tx_src_mac, .tx_src_ip, .tx_dst_ip, .tx_src_port, .tx_dst_port,
    .horizons, .sweep, .sweep_busy, .steer_hold, .steer_drained (1'b0),
    .map_cmd_valid, .map_cmd_op, .map_cmd_hash, .map_cmd_way, .map_cmd_id, .map_cmd_value,
    .map_cmd_done (1'b0), .map_result_id ('0), .map_result_value ('0),
    .pll_lock (1'b1), .port_live (2'b11), .clock_active (2'b11), .link_up (2'b11),
    .count_amount ('0), .count_skipped ('0),
    .trace_sel, .trace_rdata,
    .snap_valid, .snap_index, .snap_word_addr, .snap_done, .snap_word
  );

  // Lane word port as the lane builds it: two cycles from address to
  // word, and zero while in reset or while the snapshot is not done. A
  // core reset clears the done flag, as the lane does. The word carries the
  // index of the command, so a read shows that the index reached the lane.
  logic [5:0] word_addr;
  logic       done_flag = 1'b0;
  index_t     held_index = '0;

  always_ff @(posedge clk) begin
    word_addr <= snap_word_addr;
    if (core_in_reset)      done_flag <= 1'b0;
    else if (snap_valid)    done_flag <= 1'b1;
    if (snap_valid) held_index <= snap_index;
    snap_word <= done_flag && !core_in_reset ? {8'hA0, 5'd0, held_index, 2'd0, word_addr} : '0;
  end

  assign snap_done = done_flag;

  // Trace capture stand-in: read data a cycle after the select, and a log of
  // the writes it takes
  int trace_writes = 0;

  always_ff @(posedge clk) begin
    trace_rdata <= {16'h7AC3, 6'd0, reg_addr[9:0]};
    if (trace_sel && reg_write) trace_writes++;
  end

  int snapshot_commands = 0;

  always @(posedge clk)
    if (snap_valid) snapshot_commands++;

  // One access: request for one cycle, then wait for the acknowledge
  int request_cycle, ack_cycle, cycle = 0;

  always @(posedge clk) cycle++;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic busy, output logic [31:0] rdata, output int latency);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    request_cycle = cycle;
    @(negedge clk);
    reg_req = 1'b0;
    while (!reg_ack) @(negedge clk);
    busy    = reg_busy;
    rdata   = reg_rdata;
    latency = cycle - request_cycle;
  endtask

  task automatic expect_read(logic [15:0] address, logic want_busy, logic [31:0] want, string what);
    logic        busy;
    logic [31:0] rdata;
    int          latency;
    access(1'b0, address, '0, busy, rdata, latency);
    check(busy == want_busy && rdata == want,
          $sformatf("%s: status %0d data %08h, expected %0d and %08h", what, busy, rdata,
                    want_busy, want));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, logic want_busy, string what);
    logic        busy;
    logic [31:0] rdata;
    int          latency;
    access(1'b1, address, data, busy, rdata, latency);
    check(busy == want_busy, $sformatf("%s: status %0d, expected %0d", what, busy, want_busy));
  endtask

  // A snapshot word read whose wait meets the start of a core reset, which
  // rises just after the given core edge counted from the request edge
  task automatic word_read_into_reset(int offset, logic want_busy);
    logic        busy;
    logic [31:0] rdata;
    int          latency;
    fork
      access(1'b0, 16'h0244, '0, busy, rdata, latency);
      begin
        @(negedge clk);
        repeat (offset + 1) @(posedge clk);
        #1 core_in_reset = 1'b1;
      end
    join
    check(busy == want_busy && (want_busy ? rdata == '0 : rdata == 32'hA000_0611),
          $sformatf("word read with the core reset from edge %0d: status %0d data %08h", offset,
                    busy, rdata));
    repeat (20) @(posedge clk);
    #1 core_in_reset = 1'b0;
    repeat (5) @(posedge clk);
  endtask

  initial begin
    int writes_before, commands_before;
    logic        busy;
    logic [31:0] rdata;
    int          latency;

    if ($test$plusargs("verbose")) verbose = 1;
    note("register file: start");
    repeat (4) @(posedge clk);
    #1 por = 1'b0;
    repeat (2) @(posedge clk);

    note("idle core: every range served");
    expect_write(REG_SCRATCH, 32'h1234_5678, 1'b0, "SCRATCH write");
    expect_write(REG_SNAPSHOT_BASE, 32'd6, 1'b0, "SNAPSHOT_COMMAND write");
    repeat (4) @(posedge clk);
    expect_read(16'h0204, 1'b0, 32'h0006_0001, "SNAPSHOT_STATUS read, done");
    access(1'b0, 16'h0244, '0, busy, rdata, latency);
    check(!busy && rdata == 32'hA000_0611 && latency == 4,
          $sformatf("snapshot word read, data %08h after %0d cycles", rdata, latency));
    access(1'b0, 16'h0418, '0, busy, rdata, latency);
    check(!busy && rdata == 32'h7AC3_0018 && latency == 2,
          $sformatf("trace read, data %08h after %0d cycles", rdata, latency));

    note("core in reset");
    #1 core_in_reset = 1'b1;
    expect_read(REG_ID, 1'b0, 32'h4C53_5753, "ID during the reset");
    expect_read(REG_STATUS, 1'b0, 32'h0000_00FF, "STATUS during the reset shows the core busy");
    expect_read(REG_SCRATCH, 1'b1, '0, "SCRATCH read during the reset");
    expect_read(REG_COUNTER_BASE, 1'b1, '0, "counter read during the reset");
    expect_read(16'h0204, 1'b1, '0, "SNAPSHOT_STATUS read during the reset");
    expect_read(16'h0244, 1'b1, '0, "snapshot word read during the reset");
    expect_read(16'h0418, 1'b0, 32'h7AC3_0018, "trace read during the reset");
    expect_read(16'h0610, 1'b0, 32'h7AC3_0210, "trace window read during the reset");
    writes_before = trace_writes;
    expect_write(16'h0428, 32'd3, 1'b0, "TRACE_PAGE write during the reset");
    check(trace_writes == writes_before + 1, "the trace capture takes the write");
    commands_before = snapshot_commands;
    expect_write(REG_SNAPSHOT_BASE, 32'd6, 1'b1, "SNAPSHOT_COMMAND write during the reset");
    check(snapshot_commands == commands_before, "no snapshot started during the reset");
    #1 core_in_reset = 1'b0;

    note("first access after the reset, sweep running");
    sweep_busy = 1'b1;
    expect_read(REG_SCRATCH, 1'b1, '0, "SCRATCH read during the sweep");
    expect_read(REG_STATUS, 1'b0, 32'h0000_00FF, "STATUS during the sweep shows the core busy");
    expect_read(16'h0204, 1'b0, 32'h0006_0000, "SNAPSHOT_STATUS after the reset: done clear");
    expect_read(16'h0244, 1'b0, 32'h0000_0000, "snapshot word after the reset reads zero");
    expect_read(16'h0418, 1'b0, 32'h7AC3_0018, "trace read during the sweep");
    commands_before = snapshot_commands;
    expect_write(REG_SNAPSHOT_BASE, 32'd6, 1'b1, "SNAPSHOT_COMMAND write during the sweep");
    check(snapshot_commands == commands_before, "no snapshot started during the sweep");
    #1 sweep_busy = 1'b0;

    note("snapshot words of a done snapshot during a sweep");
    expect_write(REG_SNAPSHOT_BASE, 32'd6, 1'b0, "SNAPSHOT_COMMAND write");
    repeat (4) @(posedge clk);
    #1 sweep_busy = 1'b1;
    expect_read(16'h0204, 1'b0, 32'h0006_0001, "SNAPSHOT_STATUS during the sweep: done");
    expect_read(16'h0244, 1'b0, 32'hA000_0611, "snapshot word during the sweep keeps its value");
    #1 sweep_busy = 1'b0;
    expect_read(REG_SCRATCH, 1'b0, 32'h1234_5678, "first access after the sweep served");

    note("core reset inside the wait of a snapshot word read");
    for (int offset = 0; offset <= 4; offset++) begin
      expect_write(REG_SNAPSHOT_BASE, 32'd6, 1'b0, "SNAPSHOT_COMMAND write");
      repeat (4) @(posedge clk);
      word_read_into_reset(offset, offset < 3);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register file testbench failed");
    $finish;
  end

  initial begin
    #200us;
    fail("timeout");
    $fatal(1, "register file testbench timed out");
  end

endmodule
