// Host script items of the top-level testbench

// Items that the FIFO model plays itself
function automatic bit fifo_item(string word);
  return word inside {"start", "note", "write", "read", "poll", "hostreset", "raw", "burst", "aimwrite", "aimread", "aimlost",
                      "lostwrite", "purge", "end"};
endfunction

// Next non-empty line of the script
function automatic bit next_line(int fd, output string line);
  int code;
  line = "";
  while (!$feof(fd)) begin
    code = $fgets(line, fd);
    if (code != 0 && line.len() > 1) return 1'b1;
  end
  return line.len() > 1;
endfunction

function automatic bit same_words(word_queue_t a, word_queue_t b);
  if (a.size() != b.size()) return 1'b0;
  foreach (a[k]) if (a[k] !== b[k]) return 1'b0;
  return 1'b1;
endfunction

function automatic bit same_bytes(byte_queue_t a, byte_queue_t b);
  if (a.size() != b.size()) return 1'b0;
  foreach (a[k]) if (a[k] !== b[k]) return 1'b0;
  return 1'b1;
endfunction

// Status byte as the script gives it: 00, 01 or xx for either
function automatic bit status_ok(string want, logic [7:0] status);
  if (want == "xx") return status == 8'h00 || status == 8'h01;
  return status == want.atohex();
endfunction

// Send several commands at once and check each reply in turn. The
// requests that follow the first must meet the reset of `domain` when the
// mode is "must", and are only reported when it is "report".
task automatic host_batch(input string label, input string domain, input string mode,
                          input string items [$]);
  logic [7:0]  command [$];
  logic [7:0]  reply [$];
  logic [31:0] address, value, mask, data;
  string       kind, want_status;
  int          code, count, first, domain_bit, meeting;
  bit          ok;

  first = bus.requests.size();
  foreach (items[k]) begin
    code = $sscanf(items[k], "%s %h", kind, address);
    if (kind == "w") begin
      code = $sscanf(items[k], "%s %h %h", kind, address, value);
      command = {command, 8'h57, address[15:8], address[7:0], value[31:24], value[23:16],
                 value[15:8], value[7:0]};
    end else if (kind == "r")
      command = {command, 8'h52, address[15:8], address[7:0]};
    else if (kind == "b") begin
      code = $sscanf(items[k], "%s %h %d", kind, address, count);
      command = {command, 8'h42, address[15:8], address[7:0], 8'(count)};
    end else
      fail($sformatf("usb: unknown batch item '%s'", items[k]));
  end
  usb.commands += items.size();
  usb.send(command);

  foreach (items[k]) begin
    code = $sscanf(items[k], "%s", kind);
    if (kind == "w") begin
      code = $sscanf(items[k], "%s %h %h %s", kind, address, value, want_status);
      usb.receive(2, reply, ok);
      check(ok && reply[0] == 8'h77 && status_ok(want_status, reply[1]),
            $sformatf("usb %s: write %04x = %08x, reply %p, status %s expected", label, address,
                      value, reply, want_status));
    end else if (kind == "r") begin
      code = $sscanf(items[k], "%s %h %h %h %s", kind, address, value, mask, want_status);
      usb.receive(6, reply, ok);
      data = ok ? {reply[2], reply[3], reply[4], reply[5]} : '0;
      check(ok && reply[0] == 8'h72 && status_ok(want_status, reply[1]) &&
            (reply[1] == 8'h01 ? data == '0 : (data & mask) == (value & mask)),
            $sformatf("usb %s: read %04x = %08x status %02x, expected %08x mask %08x status %s", label,
                      address, data, ok ? reply[1] : 8'hFF, value, mask, want_status));
    end else begin
      word_queue_t words;
      code = $sscanf(items[k], "%s %h %d %s", kind, address, count, want_status);
      usb.receive(2 + 4 * count, reply, ok);
      check(ok && reply[0] == 8'h62 && status_ok(want_status, reply[1]),
            $sformatf("usb %s: burst of %04x, status %02x expected %s", label, address,
                      ok ? reply[1] : 8'hFF, want_status));
      words = burst_words(items[k], 4);
      for (int n = 0; n < count && ok; n++) begin
        data = {reply[2 + 4 * n], reply[3 + 4 * n], reply[4 + 4 * n], reply[5 + 4 * n]};
        check((data & words[2 * n + 1]) == (words[2 * n] & words[2 * n + 1]),
              $sformatf("usb %s: burst word %0d of %04x = %08x, expected %08x mask %08x", label, n,
                        address, data, words[2 * n], words[2 * n + 1]));
      end
    end
  end

  // Requests of this batch that met the reset
  domain_bit = domain == "core" ? 0 : domain == "sram" ? 1 : domain == "tx" ? 2 :
               domain == "rx_a" ? 3 : domain == "rx_b" ? 4 : domain == "sweep" ? 5 : -1;
  if (domain_bit >= 0) begin
    meeting = bus.met(first + 1, domain_bit);
    if (domain_bit == 0 || domain_bit == 1) meeting += bus.met(first + 1, 5);
    if (mode == "must")
      check(meeting > 0, $sformatf("usb %s: %0d of %0d requests met the %s reset", label, meeting,
                                   bus.requests.size() - first - 1, domain));
    else
      note($sformatf("usb %s: %0d of %0d requests met the %s reset, the first came %.0f ns after it ended",
                     label, meeting, bus.requests.size() - first - 1, domain,
                     bus.requests.size() > first + 1 ?
                       bus.requests[first + 1].time_ns - bus.reset_end[domain_bit] : -1.0));
  end
endtask

// Expected words of a batch burst: value and mask pairs after the status
function automatic word_queue_t burst_words(string item, int skip);
  word_queue_t words;
  string       token = "";
  int          field = 0;
  for (int k = 0; k <= item.len(); k++) begin
    if (k == item.len() || item[k] == " " || item[k] == "\n") begin
      if (token.len() != 0) begin
        if (field >= skip) words.push_back(token.atohex());
        field++;
      end
      token = "";
    end else
      token = {token, item[k]};
  end
  return words;
endfunction

// One register access with its status and data
task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                           output logic [7:0] status, output logic [31:0] data);
  bit ok;
  usb.access(write, address, value, status, data, ok);
  if (!ok) status = 8'hFF;
endtask

// Read a burst and return its words
task automatic host_burst(input logic [15:0] address, input int count, output logic [7:0] status,
                          output word_queue_t words);
  logic [7:0] reply [$];
  bit ok;
  usb.commands++;
  usb.send('{8'h42, address[15:8], address[7:0], 8'(count)});
  usb.receive(2 + 4 * count, reply, ok);
  words.delete();
  status = ok && reply[0] == 8'h62 ? reply[1] : 8'hFF;
  if (!ok) begin
    fail($sformatf("usb: no reply to the burst of %04x", address));
    return;
  end
  for (int n = 0; n < count; n++)
    words.push_back({reply[2 + 4 * n], reply[3 + 4 * n], reply[4 + 4 * n], reply[5 + 4 * n]});
endtask

// Take a snapshot and check it against the model at the boundary the
// testbench saw. A second command can follow the first at once, or a
// horizon apply.
task automatic host_snapshot(input logic [10:0] index, input string follow,
                             input logic [10:0] first_index);
  logic [7:0]  status;
  logic [31:0] data;
  word_queue_t words;
  realtime     deadline;
  string       items [$];
  if (follow == "second") begin
    items.push_back($sformatf("w 0200 %08x 00", first_index));
    items.push_back($sformatf("w 0200 %08x 00", index));
    host_batch("snapshot_commands", "none", "report", items);
  end else if (follow == "apply") begin
    items.push_back($sformatf("w 0200 %08x 00", index));
    items.push_back("w 0030 00000001 00");
    host_batch("snapshot_and_apply", "none", "report", items);
  end else begin
    host_access(1'b1, 16'h0200, 32'(index), status, data);
    check(status == 8'h00, $sformatf("usb: SNAPSHOT_COMMAND %03x status %02x", index, status));
  end
  deadline = $realtime + 50_000.0;
  do host_access(1'b0, 16'h0204, '0, status, data);
  while (!(status == 8'h00 && data[0] && data[26:16] == index) && $realtime < deadline);
  host_burst(16'h0220, 40, status, words);
  check(status == 8'h00, $sformatf("usb: snapshot burst status %02x", status));
  host_access(1'b0, 16'h0204, '0, status, data);
  snap.check_words(index, data, words);
  last_snapshot = words;
endtask

// Read the snapshot words again: they keep their values until the next command
task automatic host_snapshot_again(input logic [10:0] index);
  logic [7:0]  status;
  word_queue_t words;
  host_burst(16'h0220, 40, status, words);
  check(status == 8'h00 && same_words(words, last_snapshot),
        $sformatf("snapshot of %03x: the words read again are unchanged", index));
endtask

// After a core reset bit 0 is clear and every word reads zero
task automatic host_snapshot_cleared();
  logic [7:0]  status;
  logic [31:0] data;
  word_queue_t words;
  bit          zero = 1'b1;
  host_access(1'b0, 16'h0204, '0, status, data);
  check(status == 8'h00 && !data[0], $sformatf("snapshot: SNAPSHOT_STATUS %08x after the core reset", data));
  host_burst(16'h0220, 40, status, words);
  foreach (words[k]) if (words[k] != '0) zero = 1'b0;
  check(status == 8'h00 && zero, "snapshot: every word zero after the core reset");
endtask

// Read a counter while it counts: the count before the request cycle
task automatic host_live_counter(input logic [15:0] address);
  logic [7:0]  status;
  logic [31:0] data;
  int          request;
  host_access(1'b0, address, '0, status, data);
  request = bus.requests.size() - 1;
  if (request < 0 || bus.requests[request].address != address) begin
    fail($sformatf("usb: the read of %04x was not seen on the register bus", address));
    return;
  end
  check(status == 8'h00 && longint'(data) == bus.issued_before(request),
        $sformatf("usb: counter %04x read %0d while counting, %0d updates issued before the request",
                  address, data, bus.issued_before(request)));
  live_reads++;

  // A read within 24 cycles of an update meets the counter's pending count
  if (bus.requests[request].since_issue >= 0 && bus.requests[request].since_issue <= 24) live_counting++;
  if (bus.core_reset_cycle < last_live_cycle)
    check(longint'(data) >= last_live, $sformatf("usb: counter %04x never goes back (%0d after %0d)",
                                                 address, data, last_live));
  last_live = longint'(data);
  last_live_cycle = bus.requests[request].cycle;
endtask

// Read out the trace capture through the window and check it
task automatic host_trace(input string label, input int sources, input int pages);
  logic [7:0]  status;
  logic [31:0] trace_status, held, position, dropped, data;
  word_queue_t words, page, again;
  host_access(1'b0, 16'h0418, '0, status, trace_status);
  host_access(1'b0, 16'h041C, '0, status, held);
  host_access(1'b0, 16'h0420, '0, status, position);
  host_access(1'b0, 16'h0424, '0, status, dropped);
  if (pages == 0) pages = (int'(held) + 31) / 32;
  note($sformatf("trace %s: reading %0d pages", label, pages));
  for (int p = 0; p < pages; p++) begin
    host_access(1'b1, 16'h0428, 32'(p), status, data);
    host_burst(16'h0600, 128, status, page);
    if (status != 8'h00) fail($sformatf("trace %s: page %0d status %02x", label, p, status));
    words = {words, page};
  end

  // The buffer is frozen once done, so a second read of a page is the same
  host_access(1'b1, 16'h0428, 32'(0), status, data);
  host_burst(16'h0600, 128, status, again);
  check(same_words(again, words[0:127]), $sformatf("trace %s: page 0 unchanged when read again", label));
  trace_check.check_capture(label, trace_status, int'(held), int'(position), dropped, sources, pages, words);
endtask

// Pulse the trigger pin, away from any clock edge
task automatic host_pin(input int width_ns);
  #3.3;
  trigger_in = 1'b1;
  #(real'(width_ns));
  trigger_in = 1'b0;
endtask

// Count host clock edges from the end of the host reset to the first byte
// taken from the FIFO, which the bridge moves on the third
task automatic first_byte_after_host_reset(input string label);
  int edges = 0, taken;
  wait (dut.rst_host);
  wait (!dut.rst_host);
  taken = usb.rx_count;
  while (usb.rx_count == taken && edges < 20) begin
    @(posedge usb_clkout);
    edges++;
    #1.0;
  end
  check(edges == 3, $sformatf("usb %s: first command byte taken on host edge %0d after the reset", label, edges));
endtask

// Host soft reset with a read queued behind the CONTROL write: the write is
// made once and its reply can be lost, the read is served after the reset
task automatic host_reset_read();
  byte_queue_t reply;
  byte_queue_t lost = '{8'h72, 8'h00, 8'h4C, 8'h53, 8'h57, 8'h53};
  byte_queue_t kept = '{8'h77, 8'h00, 8'h72, 8'h00, 8'h4C, 8'h53, 8'h57, 8'h53};
  int first = bus.requests.size();
  usb.commands += 2;
  usb.send('{8'h57, 8'h00, 8'h08, 8'h00, 8'h00, 8'h00, 8'h20, 8'h52, 8'h00, 8'h00});
  first_byte_after_host_reset("host reset");
  #20_000.0;
  reply = usb.from_device;
  usb.from_device.delete();
  check(same_bytes(reply, lost) || same_bytes(reply, kept),
        $sformatf("usb host reset: replies %p, expected the ID read with or without the write's reply", reply));
  check(bus.requests.size() - first == 2 && bus.requests[first].write &&
        bus.requests[first].address == 16'h0008 && !bus.requests[first + 1].write &&
        bus.requests[first + 1].address == 16'h0000,
        $sformatf("usb host reset: the CONTROL write and the read each made once (%0d requests)",
                  bus.requests.size() - first));
endtask

// Reset button: commands sent during the reset wait in the FIFO and are
// served after it
task automatic host_button(input int width_ns, input string items [$]);
  button_hold_ns = width_ns;
  button_n = 1'b0;
  wait (dut.por_host);
  button_taken = usb.rx_count;
  -> button_pressed;
  #100.0;
  host_batch("reset button", "none", "report", items);
endtask

// Release the button and watch the bridge while the host domain comes out of reset
initial forever begin
  @(button_pressed);
  #(real'(button_hold_ns));
  button_n = 1'b1;
end

initial forever begin
  @(button_pressed);
  wait (!dut.rst_host);
  check(usb.rx_count == button_taken,
        $sformatf("usb reset button: %0d bytes taken while the host domain was in reset",
                  usb.rx_count - button_taken));
end

initial forever begin
  @(button_pressed);
  first_byte_after_host_reset("reset button");
end

// Hand a run of FIFO items to the FIFO model's player through a file
task automatic play_segment(input string path, inout string segment [$]);
  int part;
  if (segment.size() == 0) return;
  part = $fopen(path, "w");
  foreach (segment[k]) $fwrite(part, "%s", segment[k]);
  $fclose(part);
  segment.delete();
  usb.play(path);
endtask

// Play a host script: runs of FIFO items go to the FIFO model's player
task automatic host_play(input string path);
  int          fd, code, count, width;
  string       line, word, label, domain, mode, segment_path, items [$];
  string       segment [$];
  logic [31:0] first, second;

  segment_path = {stimulus_dir, "/host-part.cmd"};
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("usb: cannot open %s", path));
    return;
  end
  while (next_line(fd, line)) begin
    code = $sscanf(line, "%s", word);
    if (fifo_item(word)) begin
      segment.push_back(line);
      if (word == "end") break;
      continue;
    end

    // Play the FIFO items gathered so far
    play_segment(segment_path, segment);

    // Wait for the time of the next item, and say when the script runs late,
    // because the model placed the item at that time
    if (word == "at") begin
      longint at_ns;
      code = $sscanf(line, "%s %d", word, at_ns);
      if (usb.traffic_base + real'(at_ns) > $realtime) #(usb.traffic_base + real'(at_ns) - $realtime);
      else if ($realtime - usb.traffic_base - real'(at_ns) > 5000.0)
        note($sformatf("usb: item of %0d ns runs %.1f us late", at_ns,
                       ($realtime - usb.traffic_base - real'(at_ns)) / 1000.0));
    end else if (word == "batch") begin
      code = $sscanf(line, "%s %s %s %s %d", word, label, domain, mode, count);
      items.delete();
      repeat (count) begin
        void'(next_line(fd, line));
        items.push_back(line);
      end
      host_batch(label, domain, mode, items);
    end else if (word == "live") begin
      code = $sscanf(line, "%s %h", word, first);
      host_live_counter(first[15:0]);
    end else if (word == "snapshot") begin
      code = $sscanf(line, "%s %h", word, first);
      host_snapshot(first[10:0], "", '0);
    end else if (word == "snapshot2") begin
      code = $sscanf(line, "%s %h %h", word, first, second);
      host_snapshot(second[10:0], "second", first[10:0]);
    end else if (word == "snapapply") begin
      code = $sscanf(line, "%s %h", word, first);
      host_snapshot(first[10:0], "apply", '0);
    end else if (word == "snapagain") begin
      code = $sscanf(line, "%s %h", word, first);
      host_snapshot_again(first[10:0]);
    end else if (word == "snapcleared") begin
      host_snapshot_cleared();
    end else if (word == "trace") begin
      code = $sscanf(line, "%s %s %h %d", word, label, first, count);
      host_trace(label, int'(first), count);
    end else if (word == "pin") begin
      code = $sscanf(line, "%s %d", word, width);
      host_pin(width);
    end else if (word == "hostresetread") begin
      host_reset_read();
    end else if (word == "button") begin
      code = $sscanf(line, "%s %d %d", word, width, count);
      items.delete();
      repeat (count) begin
        void'(next_line(fd, line));
        items.push_back(line);
      end
      host_button(width, items);
    end else begin
      fail($sformatf("usb: unknown item '%s' in %s", word, path));
      break;
    end
  end
  $fclose(fd);
  play_segment(segment_path, segment);
  usb.player_done = 1'b1;
endtask
