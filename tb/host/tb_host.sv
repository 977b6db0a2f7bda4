// Host bridge, crossing and register file testbench

`timescale 1ns/1ps

module tb_host;
  import lsws_pkg::*;

  // Clocks with a slow drift between them. The FIFO's CLKOUT reaches the
  // bridge's registers late by its trace and the clock insertion delay.
  logic    fifo_clk = 1'b0, host_clk = 1'b0, core_clk = 1'b0;
  real     host_half = 8.333, core_half = 10.0;
  realtime clock_delay = 3.0;

  always #(host_half) fifo_clk = ~fifo_clk;
  always #(core_half) core_clk = ~core_clk;
  initial void'($value$plusargs("clock_delay=%f", clock_delay));

  always @(fifo_clk) host_clk <= #(clock_delay) fifo_clk;

  initial forever begin
    int host_ppm, core_ppm;
    #7us;
    host_ppm  = $urandom_range(200);
    core_ppm  = $urandom_range(200);
    host_half = 8.333 * (1.0 + (host_ppm - 100) * 1e-4);
    core_half = 10.0 * (1.0 + (core_ppm - 100) * 1e-4);
  end

  // Resets
  logic host_por = 1'b1, core_por = 1'b1;
  logic host_soft = 1'b0, host_button = 1'b0;
  logic host_rst;
  logic core_in_reset = 1'b1;

  assign host_rst = host_por || host_soft || host_button;

  // USB FIFO pins
  logic [7:0] fifo_data_in, fifo_data_out, fifo_data_hiz;
  logic       fifo_rxf_n, fifo_txe_n;
  logic       fifo_rd_n, fifo_wr_n, fifo_oe_n, fifo_siwu_n;

  // Host side of the crossing
  logic        req_valid, req_write, req_ready;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid, rsp_busy;
  logic [31:0] rsp_rdata;

  // Register bus
  logic        reg_req, reg_write, reg_ack, reg_busy;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  // Register file outputs and inputs
  logic [5:0]  reset_request;
  logic [1:0]  force_down;
  logic [15:0] feed_udp_port;
  logic [23:0] gap_time;
  logic [47:0] tx_dst_mac, tx_src_mac;
  logic [31:0] tx_src_ip, tx_dst_ip;
  logic [15:0] tx_src_port, tx_dst_port;
  logic [HORIZONS-1:0][HORIZON_W-1:0] horizons;
  logic        sweep, steer_hold;
  logic        sweep_busy = 1'b0, steer_drained = 1'b0;
  logic        map_cmd_valid, map_cmd_hash, map_cmd_done;
  logic [1:0]  map_cmd_op, map_cmd_way;
  logic [31:0] map_cmd_id, map_cmd_value, map_result_id, map_result_value;
  logic [COUNTERS-1:0][5:0] count_amount = '0;
  logic [31:0] count_skipped = '0;

  host_bridge bridge (
    .clk(host_clk), .rst(host_rst),
    .fifo_data_in, .fifo_data_out, .fifo_data_hiz, .fifo_rxf_n, .fifo_txe_n,
    .fifo_rd_n, .fifo_wr_n, .fifo_oe_n, .fifo_siwu_n,
    .req_valid, .req_write, .req_addr, .req_wdata, .req_ready,
    .rsp_valid, .rsp_busy, .rsp_rdata
  );

  host_crossing crossing (
    .host_clk, .host_por, .host_rst,
    .req_valid, .req_write, .req_addr, .req_wdata, .req_ready,
    .rsp_valid, .rsp_busy, .rsp_rdata,
    .core_clk, .core_por,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata
  );

  register_file registers (
    .clk(core_clk), .por(core_por), .core_in_reset,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata,
    .reset_request, .force_down, .feed_udp_port, .gap_time,
    .tx_dst_mac, .tx_src_mac, .tx_src_ip, .tx_dst_ip, .tx_src_port, .tx_dst_port,
    .horizons, .sweep, .sweep_busy, .steer_hold, .steer_drained,
    .map_cmd_valid, .map_cmd_op, .map_cmd_hash, .map_cmd_way, .map_cmd_id,
    .map_cmd_value, .map_cmd_done, .map_result_id, .map_result_value,
    .pll_lock(1'b1), .port_live(2'b01), .clock_active(2'b11), .link_up(2'b01),
    .count_amount, .count_skipped
  );

  logic    map_out_valid, map_out_gap, map_out_found, map_in_ready;
  record_t map_out_record;
  index_t  map_out_index;
  horizon_t map_out_horizon;

  instrument_map map (
    .clk(core_clk), .rst(core_in_reset),
    .in_valid(1'b0), .in_record('0), .in_gap(1'b0), .in_ready(map_in_ready),
    .out_valid(map_out_valid), .out_record(map_out_record), .out_gap(map_out_gap),
    .out_found(map_out_found), .out_index(map_out_index), .out_horizon(map_out_horizon),
    .out_ready(1'b1),
    .cmd_valid(map_cmd_valid), .cmd_op(map_cmd_op), .cmd_hash(map_cmd_hash),
    .cmd_way(map_cmd_way), .cmd_id(map_cmd_id), .cmd_value(map_cmd_value),
    .cmd_done(map_cmd_done), .result_id(map_result_id), .result_value(map_result_value)
  );

  int passed = 0, failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      $display("PASS: %s (%0t)", name, $time);
      passed++;
    end else begin
      $display("FAIL: %s", name);
      failed++;
    end
  endtask

  // USB FIFO model
  byte unsigned to_fpga[$], from_fpga[$];
  int           rx_stall_percent = 10, tx_stall_percent = 10;
  int           bus_conflicts = 0, bad_writes = 0, setup_errors = 0;
  logic         rxf_state = 1'b1, txe_state = 1'b1;

  // Assumed board and device timing at the FIFO. Its outputs reach the
  // bridge's pins unknown from the earliest to the latest output time, and
  // the bridge's outputs reach the FIFO up to the latest output delay after
  // the bridge's edge.
  realtime fifo_hold = 1.2, fifo_valid = 7.95, output_delay = 4.8, fifo_setup = 8.0;
  realtime output_change = 0.0;
  int      fifo_edges = 0, first_read_edge = 0;

  initial begin
    fifo_rxf_n   = 1'b1;
    fifo_txe_n   = 1'b1;
    fifo_data_in = 8'hXX;
  end

  // Note the time of every output change. Verilator takes a plain always
  // block on this list as combinational logic and does not run it on these
  // changes.
  initial forever begin
    @(fifo_rd_n or fifo_wr_n or fifo_oe_n or fifo_data_out or fifo_data_hiz);
    output_change = $realtime;
  end

  // Move bytes on the edge where strobe and flag are low, then update the flags
  always @(posedge fifo_clk) begin
    bit oe_seen;
    fifo_edges++;
    if (!host_por && $realtime - (output_change + output_delay) < fifo_setup) setup_errors++;
    if (!fifo_rd_n && !rxf_state) begin
      if (fifo_oe_n) bad_writes++;
      if (first_read_edge == 0) first_read_edge = fifo_edges;
      void'(to_fpga.pop_front());
    end
    if (!fifo_wr_n && !txe_state) begin
      if (fifo_data_hiz != 8'h00) bad_writes++;
      from_fpga.push_back(fifo_data_out);
    end
    if (!fifo_oe_n && fifo_data_hiz != 8'hFF) bus_conflicts++;
    oe_seen   = !fifo_oe_n;
    rxf_state = to_fpga.size() == 0 || $urandom_range(99) < rx_stall_percent;
    txe_state = $urandom_range(99) < tx_stall_percent;
    #(fifo_hold);
    fifo_rxf_n   = 1'bx;
    fifo_txe_n   = 1'bx;
    fifo_data_in = 8'hXX;
    #(fifo_valid - fifo_hold);
    fifo_rxf_n   = rxf_state;
    fifo_txe_n   = txe_state;
    fifo_data_in = oe_seen && to_fpga.size() > 0 ? to_fpga[0] : 8'hXX;
  end

  // Register bus monitor
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
  } access_t;

  access_t core_log[$];
  access_t toggle_log[$];
  int      host_reset_pulses = 0, core_reset_pulses = 0;

  always @(posedge core_clk) begin
    if (reg_req) begin
      access_t a;
      a.write = reg_write;
      a.addr  = reg_addr;
      a.data  = reg_wdata;
      core_log.push_back(a);
    end
    host_reset_pulses += reset_request[5];
    core_reset_pulses += reset_request[0];
  end

  always @(posedge host_clk) begin
    if (req_valid && req_ready) begin
      access_t a;
      a.write = req_write;
      a.addr  = req_addr;
      a.data  = req_wdata;
      toggle_log.push_back(a);
    end
  end

  // Check that the crossing holds its data stable while a toggle is in flight
  int          stability_errors = 0;
  logic        last_toggle = 1'b0, last_idle = 1'b1, last_ack = 1'b0;
  logic [48:0] last_held = '0;
  logic [32:0] last_response = '0;

  always @(posedge host_clk) begin
    if (!host_por) begin
      if ({crossing.held_write, crossing.held_addr, crossing.held_wdata} != last_held &&
          crossing.request_toggle == last_toggle)
        stability_errors++;
      if (crossing.request_toggle != last_toggle && !last_idle)
        stability_errors++;
    end
    last_held   = {crossing.held_write, crossing.held_addr, crossing.held_wdata};
    last_toggle = crossing.request_toggle;
    last_idle   = crossing.idle;
  end

  always @(posedge core_clk) begin
    if (!core_por && {crossing.core_busy, crossing.core_rdata} != last_response &&
        crossing.acknowledge_toggle == last_ack)
      stability_errors++;
    last_response = {crossing.core_busy, crossing.core_rdata};
    last_ack      = crossing.acknowledge_toggle;
  end

  // Reset controller: soft resets from the register file
  always @(posedge core_clk) begin
    if (reset_request[5]) begin
      fork
        begin
          repeat (3) @(posedge host_clk);
          #1 host_soft = 1'b1;
          repeat (10) @(posedge host_clk);
          #1 host_soft = 1'b0;
        end
      join_none
    end
    if (reset_request[0] && !core_in_reset) begin
      fork
        core_reset_sequence(20, 512);
      join_none
    end
  end

  int release_with_request = 0;
  int first_cycle_hits = 0;
  bit busy_before = 1'b0;

  always @(posedge core_clk) begin
    if (reg_req && busy_before && !registers.busy) first_cycle_hits++;
    busy_before <= registers.busy;
  end

  task automatic core_reset_sequence(int reset_cycles, int sweep_cycles);
    #1;
    core_in_reset = 1'b1;
    sweep_busy    = 1'b1;
    repeat (reset_cycles) @(posedge core_clk);
    // Optionally end the reset as a host request starts to cross
    if (release_with_request == 2) begin
      while (crossing.request_toggle == crossing.acknowledge_toggle)
        @(posedge core_clk);
    end
    #1 core_in_reset = 1'b0;
    if (release_with_request == 0)
      repeat (sweep_cycles) @(posedge core_clk);
    // Optionally end the sweep at the edge where the crossing captures a request
    if (release_with_request != 0) begin
      while (!(crossing.request_sync[1] != crossing.acknowledge_toggle && !crossing.pending))
        @(posedge core_clk);
    end
    #1 sweep_busy = 1'b0;
  endtask

  // Lane model for horizon applies
  always @(posedge core_clk) begin
    if (sweep) begin
      fork
        begin
          #1 sweep_busy = 1'b1;
          repeat (512) @(posedge core_clk);
          #1 sweep_busy = 1'b0;
        end
      join_none
    end
    steer_drained <= steer_hold && !sweep_busy;
  end

  // Counter stimulus and the expected value at each read
  int unsigned counter_model[COUNTERS];
  int unsigned counter_at_read[$];
  bit          counting = 0;
  bit          dirty_at_read;

  always @(posedge core_clk) begin
    if (reg_req && !reg_write && reg_addr[15:8] == 8'h01) begin
      counter_at_read.push_back(counter_model[reg_addr[7:2]]);
      dirty_at_read = registers.dirty[reg_addr[6:2]];
    end
    if (core_in_reset) begin
      foreach (counter_model[k]) counter_model[k] = 0;
    end else begin
      for (int k = 0; k < COUNTERS; k++)
        if (k != 23 && count_amount[k] != 0) counter_model[k] += (k == 13) ? count_skipped : count_amount[k];
    end
    for (int k = 0; k < COUNTERS; k++)
      count_amount[k] <= (counting && (k < 22 || k == 24)) ? 6'($urandom_range(k == 19 ? 44 : k == 24 ? 1 : 4)) : '0;
    count_skipped <= $urandom_range(300);
  end

  // Host commands
  bit          timed_out;
  byte unsigned reply[$];

  task automatic send_bytes(byte unsigned bytes[$]);
    foreach (bytes[i]) to_fpga.push_back(bytes[i]);
  endtask

  task automatic collect(int length, int limit_cycles = 20000);
    int waited = 0;
    reply.delete();
    timed_out = 0;
    while (reply.size() < length) begin
      if (from_fpga.size() > 0) reply.push_back(from_fpga.pop_front());
      else begin
        @(posedge host_clk);
        waited++;
        if (waited > limit_cycles) begin
          timed_out = 1;
          return;
        end
      end
    end
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data, output byte unsigned status);
    send_bytes('{8'h57, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
    collect(2);
    status = timed_out || reply[0] != 8'h77 ? 8'hFF : reply[1];
  endtask

  task automatic read_reg(logic [15:0] addr, output byte unsigned status, output logic [31:0] data);
    send_bytes('{8'h52, addr[15:8], addr[7:0]});
    collect(6);
    status = timed_out || reply[0] != 8'h72 ? 8'hFF : reply[1];
    data   = timed_out ? 32'hX : {reply[2], reply[3], reply[4], reply[5]};
  endtask

  task automatic write_ok(logic [15:0] addr, logic [31:0] data);
    byte unsigned status;
    int tries = 0;
    do begin
      write_reg(addr, data, status);
      tries++;
    end while (status == 8'h01 && tries < 1000);
    if (status != 0) begin
      $display("  write %04x failed with status %02x", addr, status);
      failed++;
    end
  endtask

  task automatic read_ok(logic [15:0] addr, output logic [31:0] data);
    byte unsigned status;
    int tries = 0;
    do begin
      read_reg(addr, status, data);
      tries++;
    end while (status == 8'h01 && tries < 1000);
    if (status != 0) begin
      $display("  read %04x failed with status %02x", addr, status);
      failed++;
    end
  endtask

  // Reset the host side from the board and empty the FIFO model
  task automatic pulse_host_button(int cycles);
    @(posedge host_clk);
    #1 host_button = 1'b1;
    repeat (cycles) @(posedge host_clk);
    to_fpga.delete();
    #1 host_button = 1'b0;
  endtask

  task automatic settle();
    repeat (200) @(posedge host_clk);
    from_fpga.delete();
  endtask

  // Every toggled request ran exactly once, in order, and nothing else ran
  function automatic bit logs_match();
    if (core_log.size() != toggle_log.size()) begin
      $display("  %0d core accesses for %0d requests", core_log.size(), toggle_log.size());
      return 0;
    end
    foreach (core_log[i])
      if (core_log[i] != toggle_log[i]) begin
        $display("  access %0d differs", i);
        return 0;
      end
    return 1;
  endfunction

  initial begin
    logic [31:0] data;
    byte unsigned status;

    $display("tb_host: start");
    repeat (5) @(posedge core_clk);
    core_por = 1'b0;
    repeat (5) @(posedge host_clk);
    host_por = 1'b0;
    repeat (20) @(posedge core_clk);
    core_in_reset = 1'b0;
    repeat (20) @(posedge host_clk);

    // Identity, defaults, scratch, burst and an unknown command
    read_ok(REG_ID, data);
    check(data == 32'h4C535753, $sformatf("ID reads %08x", data));
    read_ok(REG_VERSION, data);
    check(data == 32'h00010000, "VERSION");
    read_ok(REG_FEED_UDP_PORT, data);
    check(data == 30001, "FEED_UDP_PORT power-on value");
    read_ok(REG_GAP_TIME, data);
    check(data == 1000, "GAP_TIME power-on value");
    read_ok(REG_HORIZON3, data);
    check(data == 1000000 && horizons[3] == 1000000 && horizons[0] == 1000, "horizon power-on values");
    write_ok(REG_SCRATCH, 32'hA5A5_0001);
    read_ok(REG_SCRATCH, data);
    check(data == 32'hA5A5_0001, "SCRATCH write and read");
    send_bytes('{8'h42, 8'h00, 8'h00, 8'd7});
    collect(2 + 28);
    check(!timed_out && reply[0] == 8'h62 && reply[1] == 0 &&
          {reply[2], reply[3], reply[4], reply[5]} == 32'h4C535753 &&
          {reply[26], reply[27], reply[28], reply[29]} == 32'hA5A5_0001,
          "burst read of seven words");
    send_bytes('{8'h13});
    collect(1);
    check(!timed_out && reply[0] == 8'hEE, "unknown command answered with 0xEE");
    read_ok(REG_ID, data);
    check(data == 32'h4C535753, "command after an unknown byte");

    // Map write and look-up through the registers
    write_ok(REG_MAP_ID, 32'hCAFE_0001);
    write_ok(REG_MAP_VALUE, 32'h0001_2123);
    write_ok(REG_MAP_COMMAND, 32'h0000_0101);
    write_ok(REG_MAP_COMMAND, 32'h0000_0003);
    read_ok(16'h0090, data);
    check(data == 32'h0003_2123, $sformatf("map look-up through the registers (%08x)", data));
    read_ok(REG_MAP_RESULT, data);
    check(data == 32'hCAFE_0001, "map result ID");

    // Valid and refused horizon sets
    write_ok(REG_HORIZON0, 2000);
    write_ok(REG_HORIZON1, 4000);
    write_ok(REG_HORIZON2, 8000);
    write_ok(REG_HORIZON3, 4194303);
    write_reg(REG_HORIZON_APPLY, 1, status);
    check(status == 0, "apply accepted");
    read_reg(REG_SCRATCH, status, data);
    check(status == 1 && data == 0, "access during the apply sweep is refused as busy");
    send_bytes('{8'h42, 8'h00, 8'h18, 8'd3});
    collect(2 + 12);
    check(!timed_out && reply[0] == 8'h62 && reply[1] == 8'h01 &&
          {reply[2], reply[3], reply[4], reply[5], reply[10], reply[11], reply[12], reply[13]} == 64'd0,
          "burst read during the sweep returns status 0x01 and zero words");
    send_bytes('{8'h42, 8'h00, 8'h00, 8'd0});
    collect(2);
    check(!timed_out && reply[0] == 8'h62 && reply[1] == 8'h00 && from_fpga.size() == 0,
          "burst read of zero words");
    read_ok(REG_HORIZON_STATUS, data);
    check(data == 0 && horizons[0] == 2000 && horizons[3] == 4194303, "valid set applied");
    write_ok(REG_HORIZON2, 7999);
    write_ok(REG_HORIZON_APPLY, 1);
    read_ok(REG_HORIZON_STATUS, data);
    check(data == 1 && horizons[2] == 8000, "set without doubling refused, horizons kept");
    write_ok(REG_HORIZON2, 8000);
    write_ok(REG_HORIZON3, 4194304);
    write_ok(REG_HORIZON_APPLY, 1);
    read_ok(REG_HORIZON_STATUS, data);
    check(data == 1 && horizons[3] == 4194303, "set above 2^22 - 1 refused");
    write_ok(REG_HORIZON0, 0);
    write_ok(REG_HORIZON3, 4194303);
    write_ok(REG_HORIZON_APPLY, 1);
    read_ok(REG_HORIZON_STATUS, data);
    check(data == 1 && horizons[0] == 2000, "zero horizon refused");
    read_ok(REG_COUNTER_BASE + 4 * 23, data);
    check(data == 3, $sformatf("refused sets counted (%0d)", data));

    // Counter reads while the counters count
    counting = 1;
    counter_at_read.delete();
    begin
      int good = 0;
      for (int i = 0; i < 12; i++) begin
        int k;
        k = i == 11 ? 24 : (i * 5) % 23;
        $display("  reading counter %0d", k);
        read_ok(REG_COUNTER_BASE + 16'(4 * k), data);
        if (counter_at_read.size() > 0 && data == counter_at_read[$]) good++;
      end
      check(good == 12, $sformatf("counter reads return the count at the request cycle (%0d of 12)", good));
    end

    // Core reset: busy until the sweep ends, counters cleared, configuration kept
    write_reg(REG_CONTROL, 32'h1, status);
    check(status == 0, "core soft reset requested");
    counting = 0;
    read_reg(REG_SCRATCH, status, data);
    check(status == 1, "access during the core reset is refused as busy");
    read_reg(REG_STATUS, status, data);
    check(status == 0, "STATUS is served during the core reset");
    repeat (2000) @(posedge core_clk);
    read_ok(REG_COUNTER_BASE + 4 * 10, data);
    check(data == 0, "counters cleared by the core reset");
    read_ok(REG_SCRATCH, data);
    check(data == 32'hA5A5_0001 && horizons[0] == 2000, "configuration kept through the core reset");
    check(logs_match(), "core reset: every request ran exactly once");

    // Access in the first cycle after a core reset
    release_with_request = 1;
    write_reg(REG_CONTROL, 32'h1, status);
    repeat (700) @(posedge core_clk);
    read_reg(REG_SCRATCH, status, data);
    check(status == 0 && data == 32'hA5A5_0001 && first_cycle_hits == 1,
          $sformatf("access in the first cycle after the core reset (%0d seen)", first_cycle_hits));
    release_with_request = 0;

    // Counter read a few cycles after a core reset, before its word is rewritten
    counting = 1;
    counter_at_read.delete();
    repeat (500) @(posedge core_clk);
    read_ok(REG_COUNTER_BASE + 4 * 20, data);
    check(data == counter_at_read[$] && data > 100, $sformatf("counter 20 counts %0d before the reset", data));
    release_with_request = 2;
    write_reg(REG_CONTROL, 32'h1, status);
    repeat (200) @(posedge core_clk);
    read_reg(REG_COUNTER_BASE + 4 * 20, status, data);
    check(status == 0 && data == counter_at_read[$] && data < 10 && dirty_at_read,
          $sformatf("counter read in the first cycles after a core reset (%0d, dirty %0d)", data, dirty_at_read));
    release_with_request = 0;
    repeat (100) @(posedge core_clk);
    begin
      int good;
      good = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        read_ok(REG_COUNTER_BASE + 16'(4 * k), data);
        if (data == counter_at_read[$]) good++;
      end
      check(good == COUNTERS, $sformatf("all %0d counters match while counting (%0d)", COUNTERS, good));
    end
    counting = 0;

    // Counter 24 at 0x0160 holds its own count, and the word after it reads zero
    repeat (2 * COUNTERS) @(posedge core_clk);
    counter_at_read.delete();
    read_ok(16'h0160, data);
    check(data == counter_at_read[$] && data == counter_model[24] && data > 100,
          $sformatf("counter 24 at 0x0160 reads %0d, model %0d", data, counter_model[24]));
    read_ok(16'h015C, data);
    check(data == counter_model[23], $sformatf("counter 23 at 0x015C reads %0d, model %0d", data, counter_model[23]));
    read_ok(16'h0164, data);
    check(data == 0, $sformatf("0x0164 beyond the last counter reads zero, got %0d", data));

    // Host reset from the board after odd and even access counts
    for (int parity = 0; parity < 2; parity++) begin
      int count_before;
      for (int i = 0; i < 3 + parity; i++) write_ok(REG_SCRATCH, 32'h1000 + i);
      check(crossing.request_toggle == (toggle_log.size() & 1), "toggle parity as expected");
      count_before = core_log.size();
      pulse_host_button(6);
      settle();
      repeat (100) @(posedge core_clk);
      check(core_log.size() == count_before,
            $sformatf("no phantom access after a host reset that follows %0d accesses", 3 + parity));
      read_ok(REG_SCRATCH, data);
      check(data == 32'h1000 + 2 + parity, "first command after the host reset");
    end

    // Access in the first cycle after a host reset: bytes wait in the FIFO
    rx_stall_percent = 0;
    @(posedge host_clk);
    #1 host_button = 1'b1;
    send_bytes('{8'h52, 8'h00, 8'h18});
    repeat (5) @(posedge host_clk);
    #1 host_button = 1'b0;
    begin
      int edges, released;
      released        = fifo_edges;
      first_read_edge = 0;
      collect(6);
      edges = first_read_edge - released;
      check(!timed_out && reply[0] == 8'h72 && reply[1] == 0 &&
            {reply[2], reply[3], reply[4], reply[5]} == 32'h1003 && edges == 3,
            $sformatf("command waiting at the release of the host reset, first byte on edge %0d", edges));
    end
    rx_stall_percent = 10;

    // Host reset at every phase of a write in flight
    begin
      int ok_runs, ran, dropped;
      logic [31:0] scratch_now;
      ok_runs     = 0;
      ran         = 0;
      dropped     = 0;
      scratch_now = 32'h1003;
      for (int delay = 0; delay < 160; delay += 3) begin
        int before_core;
        logic [31:0] value;
        before_core = core_log.size();
        value       = 32'h5000 + delay;
        send_bytes('{8'h57, 8'h00, 8'h18, value[31:24], value[23:16], value[15:8], value[7:0]});
        repeat (delay) @(posedge host_clk);
        pulse_host_button(4);
        settle();
        repeat (60) @(posedge core_clk);
        read_ok(REG_SCRATCH, data);
        // The write ran once and whole, or never
        if (logs_match() && core_log.size() - before_core == 2 && data == value) begin
          ok_runs++;
          ran++;
          scratch_now = value;
        end else if (logs_match() && core_log.size() - before_core == 1 && data == scratch_now) begin
          ok_runs++;
          dropped++;
        end else
          $display("  delay %0d: %0d accesses, SCRATCH %08x", delay, core_log.size() - before_core, data);
      end
      check(ok_runs == 54 && ran > 0 && dropped > 0,
            $sformatf("host reset in mid-access: %0d writes ran once, %0d dropped whole, %0d bad",
                      ran, dropped, 54 - ok_runs));
    end

    // Mid-traffic host resets with the counters running
    counting = 1;
    begin
      int answered = 0;
      for (int round = 0; round < 20; round++) begin
        fork
          begin
            for (int i = 0; i < 5; i++) begin
              write_reg(REG_SCRATCH, 32'h7000 + round * 8 + i, status);
              if (status == 0) answered++;
            end
          end
          begin
            repeat ($urandom_range(50, 400)) @(posedge host_clk);
            pulse_host_button(3);
          end
        join_any
        disable fork;
        settle();
        repeat (60) @(posedge core_clk);
      end
      check(logs_match(), $sformatf("mid-traffic host resets: every request ran once (%0d replies)", answered));
    end
    counting = 0;

    // Write to the host soft-reset bit itself
    begin
      int before_pulses, before_core;
      before_pulses = host_reset_pulses;
      before_core   = core_log.size();
      write_reg(REG_CONTROL, 32'h20, status);
      settle();
      repeat (200) @(posedge core_clk);
      check(host_reset_pulses == before_pulses + 1 && core_log.size() == before_core + 1,
            $sformatf("write to the host reset bit runs once (%0d pulses, %0d accesses)",
                      host_reset_pulses - before_pulses, core_log.size() - before_core));
      read_ok(REG_SCRATCH, data);
      check(logs_match(), "command after the host soft reset");
    end

    check(stability_errors == 0,
          $sformatf("crossing data held stable while its toggle is in flight (%0d errors)", stability_errors));
    check(bus_conflicts == 0 && bad_writes == 0,
          $sformatf("no bus conflict on the FIFO data lines (%0d, %0d)", bus_conflicts, bad_writes));
    check(setup_errors == 0,
          $sformatf("strobes and data reach the FIFO %.1f ns before its edge (%0d misses)", fifo_setup, setup_errors));

    $display("tb_host: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_host failed");
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "tb_host: timeout");
  end

endmodule
