// FT2232H synchronous 245 FIFO model with a host command player

module usb_fifo #(
  // Datasheet figures, assumed
  parameter realtime PERIOD    = 16.667,
  parameter realtime T_CLOCK_Q = 7.15,
  parameter realtime T_SETUP   = 8.0,
  parameter realtime T_OE_ON   = 7.15,
  parameter realtime T_OE_OFF  = 7.15,
  parameter realtime REPLY_TIMEOUT = 200_000.0,
  parameter realtime AIM_TIMEOUT   = 2_000_000.0
) (
  output logic       clkout,
  inout  wire  [7:0] d,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  logic [7:0] to_device [$];
  logic [7:0] from_device [$];

  // Pauses of RXF# and TXE#, as the USB side empties and fills in packets
  int  rx_pause_every = 61;
  int  rx_pause_length = 9;
  int  tx_busy_every = 37;
  int  tx_busy_length = 5;

  logic [7:0] drive_data = 8'h00;
  logic       drive_on   = 1'b0;
  assign d = drive_on ? drive_data : 'z;

  bit      player_done = 1'b0;
  bit      traffic_started = 1'b0;
  realtime traffic_base = 0.0;
  int      commands = 0, busy_replies = 0, protocol_errors = 0;
  realtime last_input_change = -100.0;
  longint  cycle = 0;
  int      rx_count = 0, tx_count = 0, rx_paused = 0, tx_busy = 0;
  bit      armed = 1'b0;

  // Aimed commands: the last byte is left to another model, which pushes it
  // at a time of its choice and clears aim_waiting
  int         aim_id = 0;
  bit         aim_waiting = 1'b0;
  bit         aim_purge = 1'b0;
  logic [7:0] aim_last = 8'h00;
  logic [31:0] burst_words [$];

  initial begin
    clkout = 1'b0;
    forever begin
      #(PERIOD / 2.0) clkout = 1'b1;
      #(PERIOD / 2.0) clkout = 1'b0;
    end
  end

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  function automatic void protocol_error(string what);
    protocol_errors++;
    if (protocol_errors <= 10) fail($sformatf("usb fifo: %s", what));
  endfunction

  always @(rd_n or wr_n or oe_n) last_input_change = $realtime;

  // Drive the data bus while OE# is low
  always @(oe_n) begin
    if (!oe_n) fork
      begin
        #(T_OE_ON);
        if (!oe_n) drive_on = 1'b1;
      end
    join_none
    else fork
      begin
        #(T_OE_OFF);
        if (oe_n) drive_on = 1'b0;
      end
    join_none
  end

  // Check for bus contention
  always @(d or negedge clkout) begin
    if (drive_on && d !== drive_data)
      protocol_error($sformatf("bus contention, FIFO drives %02x, bus shows %02x", drive_data, d));
  end

  // Transfer on the rising edge of CLKOUT
  always @(posedge clkout) begin
    bit take, give;
    cycle++;

    // Check the strobes once the bridge has released them after reset
    if (rd_n === 1'b1 && wr_n === 1'b1 && oe_n === 1'b1) armed = 1'b1;
    if (armed && $realtime - last_input_change < T_SETUP)
      protocol_error($sformatf("strobe setup %.3f ns", $realtime - last_input_change));
    if (armed && !rd_n && !wr_n) protocol_error("RD# and WR# low together");
    if (armed && !oe_n && !wr_n) protocol_error("WR# low while OE# is low");

    take = armed && !rxf_n && !rd_n && !oe_n;
    give = armed && !txe_n && !wr_n;
    if (take) begin
      void'(to_device.pop_front());
      rx_count++;
    end
    if (give) begin
      if ($isunknown(d)) protocol_error("write data unknown");
      from_device.push_back(d);
      tx_count++;
    end

    // Update the flags and the read data after the clock-to-output time
    if (rx_paused > 0) rx_paused--;
    else if (take && rx_pause_every > 0 && rx_count % rx_pause_every == 0) rx_paused = rx_pause_length;
    if (tx_busy > 0) tx_busy--;
    else if (give && tx_busy_every > 0 && tx_count % tx_busy_every == 0) tx_busy = tx_busy_length;
    fork
      begin
        #(T_CLOCK_Q);
        rxf_n = !(to_device.size() != 0 && rx_paused == 0);
        txe_n = tx_busy != 0;
        if (to_device.size() != 0) drive_data = to_device[0];
      end
    join_none
  end

  // Host side
  task automatic send(input logic [7:0] data [$]);
    foreach (data[k]) to_device.push_back(data[k]);
  endtask

  task automatic receive(input int count, output logic [7:0] data [$], output bit ok);
    realtime deadline = $realtime + REPLY_TIMEOUT;
    data.delete();
    ok = 1'b1;
    while (data.size() < count) begin
      if (from_device.size() != 0) data.push_back(from_device.pop_front());
      else if ($realtime > deadline) begin
        ok = 1'b0;
        return;
      end else @(posedge clkout);
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [7:0] status, output logic [31:0] data, output bit ok);
    logic [7:0] command [$];
    logic [7:0] reply [$];
    commands++;
    if (write) command = '{8'h57, address[15:8], address[7:0],
                           value[31:24], value[23:16], value[15:8], value[7:0]};
    else       command = '{8'h52, address[15:8], address[7:0]};
    send(command);
    receive(write ? 2 : 6, reply, ok);
    status = 8'hFF;
    data   = '0;
    if (!ok) begin
      fail($sformatf("usb: no reply to %s of %04x", write ? "write" : "read", address));
      return;
    end
    if (reply[0] != (write ? 8'h77 : 8'h72)) begin
      fail($sformatf("usb: reply %02x to %s of %04x", reply[0], write ? "write" : "read", address));
      ok = 1'b0;
      return;
    end
    status = reply[1];
    if (!write) data = {reply[2], reply[3], reply[4], reply[5]};
    if (status == 8'h01) busy_replies++;
  endtask

  // Send a command but its last byte, and wait until that byte is pushed
  task automatic aim_command(input int id, input logic [7:0] command [$], output bit ok);
    realtime deadline;
    commands++;
    aim_last = command[command.size() - 1];
    command.pop_back();
    send(command);
    aim_purge   = 1'b0;
    aim_id      = id;
    aim_waiting = 1'b1;
    deadline = $realtime + AIM_TIMEOUT;
    while (aim_waiting && $realtime < deadline) @(posedge clkout);
    ok = !aim_waiting;
    aim_waiting = 1'b0;
    if (!ok) fail($sformatf("usb: the last byte of aimed command %0d was never pushed", id));
    if (aim_purge) begin
      note($sformatf("usb: %0d reply bytes purged after aimed command %0d", from_device.size(), id));
      from_device.delete();
    end
  endtask

  // Play a host script: register accesses checked against expected values
  task automatic play(input string path);
    int fd, code, count, timeout_ns;
    longint at_ns;
    string word, label;
    logic [15:0] address;
    logic [31:0] value, expect_value, mask, data;
    logic [7:0]  status, expect_status, byte_value;
    logic [7:0]  command [$];
    logic [7:0]  reply [$];
    logic [7:0]  want [$];
    bit ok, matched;
    realtime deadline;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("usb: cannot open %s", path));
      player_done = 1'b1;
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "end") break;
      if (word == "at") begin
        code = $fscanf(fd, "%d", at_ns);
        if (traffic_base + real'(at_ns) > $realtime) #(traffic_base + real'(at_ns) - $realtime);
      end else if (word == "start") begin
        traffic_base = $realtime;
        traffic_started = 1'b1;
        note("usb: configuration done, traffic starts");
      end else if (word == "note") begin
        code = $fscanf(fd, "%s", label);
        note($sformatf("usb: %s", label));
      end else if (word == "write") begin
        code = $fscanf(fd, "%h %h %h", address, value, expect_status);
        access(1'b1, address, value, status, data, ok);
        if (ok) check(status == expect_status,
                      $sformatf("usb: write %04x = %08x, status %02x expected %02x",
                                address, value, status, expect_status));
      end else if (word == "read") begin
        code = $fscanf(fd, "%h %h %h %s", address, expect_value, mask, label);
        access(1'b0, address, 32'h0, status, data, ok);
        if (ok) check(status == 8'h00 && (data & mask) == (expect_value & mask),
                      $sformatf("usb: read %s (%04x) = %08x status %02x, expected %08x mask %08x",
                                label, address, data, status, expect_value, mask));
      end else if (word == "poll") begin
        code = $fscanf(fd, "%h %h %h %d %s", address, expect_value, mask, timeout_ns, label);
        deadline = $realtime + real'(timeout_ns);
        matched = 1'b0;
        do begin
          access(1'b0, address, 32'h0, status, data, ok);
          matched = ok && status == 8'h00 && (data & mask) == (expect_value & mask);
          if (!matched) #(200.0);
        end while (ok && !matched && $realtime < deadline);
        check(matched, $sformatf("usb: poll %s (%04x) for %08x mask %08x, last %08x status %02x",
                                 label, address, expect_value, mask, data, status));
      end else if (word == "hostreset") begin
        // Reset the bridge through CONTROL bit 5, whose reply may be lost,
        // then purge both directions of the FIFO as a host would
        code = $fscanf(fd, "%d", timeout_ns);
        commands++;
        send('{8'h57, 8'h00, 8'h08, 8'h00, 8'h00, 8'h00, 8'h20});
        #(real'(timeout_ns));
        note($sformatf("usb: host reset, %0d reply bytes purged", from_device.size()));
        from_device.delete();
        to_device.delete();
      end else if (word == "aimwrite" || word == "aimread") begin
        if (word == "aimwrite") begin
          code = $fscanf(fd, "%d %h %h %h", count, address, value, expect_status);
          command = '{8'h57, address[15:8], address[7:0],
                      value[31:24], value[23:16], value[15:8], value[7:0]};
          expect_value = '0;
          mask = '0;
          label = "write";
        end else begin
          code = $fscanf(fd, "%d %h %h %h %h %s", count, address, expect_value, mask,
                         expect_status, label);
          command = '{8'h52, address[15:8], address[7:0]};
        end
        aim_command(count, command, ok);
        if (ok) receive(word == "aimwrite" ? 2 : 6, reply, ok);
        if (!ok) fail($sformatf("usb: no reply to aimed command %0d (%04x)", count, address));
        else begin
          data = word == "aimwrite" ? '0 : {reply[2], reply[3], reply[4], reply[5]};
          check(reply[0] == (word == "aimwrite" ? 8'h77 : 8'h72) && reply[1] == expect_status &&
                (data & mask) == (expect_value & mask),
                $sformatf("usb: aimed %s %0d of %s (%04x), reply %02x status %02x data %08x, expected status %02x data %08x mask %08x",
                          word == "aimwrite" ? "write" : "read", count, label, address,
                          reply[0], reply[1], data, expect_status, expect_value, mask));
          if (reply[1] == 8'h01) busy_replies++;
        end
      end else if (word == "aimlost") begin
        // An aimed write whose reply a reset cuts: nothing is expected back
        code = $fscanf(fd, "%d %h %h", count, address, value);
        aim_command(count, '{8'h57, address[15:8], address[7:0],
                             value[31:24], value[23:16], value[15:8], value[7:0]}, ok);
      end else if (word == "lostwrite") begin
        // A write whose reply a reset may cut: nothing is expected back
        code = $fscanf(fd, "%h %h", address, value);
        commands++;
        send('{8'h57, address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]});
      end else if (word == "purge") begin
        note($sformatf("usb: %0d reply bytes purged", from_device.size()));
        from_device.delete();
        to_device.delete();
      end else if (word == "raw") begin
        code = $fscanf(fd, "%d", count);
        command.delete();
        repeat (count) begin
          code = $fscanf(fd, "%h", byte_value);
          command.push_back(byte_value);
        end
        code = $fscanf(fd, "%d", count);
        want.delete();
        repeat (count) begin
          code = $fscanf(fd, "%h", byte_value);
          want.push_back(byte_value);
        end
        send(command);
        receive(want.size(), reply, ok);
        check(ok && reply == want, $sformatf("usb: raw command %02x, reply %p expected %p",
                                             command[0], reply, want));
      end else if (word == "burst") begin
        code = $fscanf(fd, "%h %d", address, count);
        command = '{8'h42, address[15:8], address[7:0], 8'(count)};
        send(command);
        receive(2 + 4 * count, reply, ok);
        if (!ok || reply[0] != 8'h62 || reply[1] != 8'h00)
          fail($sformatf("usb: burst read of %04x, reply %p", address, reply));
        burst_words.delete();
        if (ok && reply.size() == 2 + 4 * count)
          for (int k = 0; k < count; k++)
            burst_words.push_back({reply[2 + 4 * k], reply[3 + 4 * k], reply[4 + 4 * k], reply[5 + 4 * k]});
        for (int k = 0; k < count; k++) begin
          code = $fscanf(fd, "%h %h", expect_value, mask);
          if (ok && reply.size() == 2 + 4 * count) begin
            data = {reply[2 + 4 * k], reply[3 + 4 * k], reply[4 + 4 * k], reply[5 + 4 * k]};
            check((data & mask) == (expect_value & mask),
                  $sformatf("usb: burst word %0d of %04x = %08x, expected %08x",
                            k, address, data, expect_value));
          end
        end
      end else begin
        fail($sformatf("usb: unknown item '%s' in %s", word, path));
        break;
      end
    end
    $fclose(fd);
    player_done = 1'b1;
  endtask

endmodule
