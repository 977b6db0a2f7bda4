// Transmit path testbench

module tb_update_tx;
  timeunit 1ns;
  timeprecision 1ps;
  import lsws_pkg::*;
  import tb_report::*;

  typedef logic [7:0] bytes_t [$];

  // Clocks: core 50 MHz, tx 125 MHz and its quarter-period copy
  logic clk = 1'b0, tx_clk = 1'b0, tx_clk90 = 1'b0;
  always #10.0 clk = ~clk;
  always #4.0 tx_clk = ~tx_clk;
  initial begin
    #2.0;
    forever #4.0 tx_clk90 = ~tx_clk90;
  end

  logic rst = 1'b1, tx_rst = 1'b1;

  // Lane and steering side
  logic         upd_valid;
  slot_t        upd_slot;
  logic [127:0] upd_data;
  logic         close_valid;
  slot_t        close_last;
  logic [5:0]   close_count;
  logic         count_frame_sent;
  slot_t        slot_release;
  logic [7:0]   count_updates_dropped;

  logic        tx_flush, desc_valid, desc_take, desc_done;
  logic [7:0]  desc_first;
  logic [5:0]  desc_count;
  logic [8:0]  payload_address;
  logic [63:0] payload_data;

  update_formatter formatter (
    .clk                   (clk),
    .rst                   (rst),
    .upd_valid             (upd_valid),
    .upd_slot              (upd_slot),
    .upd_data              (upd_data),
    .close_valid           (close_valid),
    .close_last            (close_last),
    .close_count           (close_count),
    .slot_release          (slot_release),
    .count_frame_sent      (count_frame_sent),
    .count_updates_dropped (count_updates_dropped),
    .tx_clk                (tx_clk),
    .tx_rst                (tx_rst),
    .tx_flush              (tx_flush),
    .desc_valid            (desc_valid),
    .desc_first            (desc_first),
    .desc_count            (desc_count),
    .desc_take             (desc_take),
    .desc_done             (desc_done),
    .payload_address       (payload_address),
    .payload_data          (payload_data)
  );

  logic [47:0] dst_mac = '0, src_mac = '0;
  logic [31:0] src_ip = '0, dst_ip = '0;
  logic [15:0] src_port = '0, dst_port = '0;
  logic        txc, tx_ctl;
  logic [3:0]  txd;

  rgmii_tx transmitter (
    .clk             (tx_clk),
    .clk90           (tx_clk90),
    .rst             (tx_rst),
    .flush           (tx_flush),
    .dst_mac         (dst_mac),
    .src_mac         (src_mac),
    .src_ip          (src_ip),
    .dst_ip          (dst_ip),
    .src_port        (src_port),
    .dst_port        (dst_port),
    .desc_valid      (desc_valid),
    .desc_first      (desc_first),
    .desc_count      (desc_count),
    .desc_take       (desc_take),
    .desc_done       (desc_done),
    .payload_address (payload_address),
    .payload_data    (payload_data),
    .rgmii_txc       (txc),
    .rgmii_tx_ctl    (tx_ctl),
    .rgmii_txd       (txd)
  );

  // Counters as the register file adds them up
  int frames_sent = 0, updates_dropped = 0;

  always @(posedge clk) begin
    if (count_frame_sent) frames_sent++;
    updates_dropped += int'(count_updates_dropped);
  end

  // Check that the descriptor pointers move one bit per change
  logic [3:0] write_gray_before, done_gray_before;
  bit         write_gray_armed = 1'b0, done_gray_armed = 1'b0;
  int         write_gray_steps = 0, write_errors = 0;
  int         done_gray_steps = 0, done_errors = 0;
  realtime    done_gray_moved = 0.0, done_gray_closest = 1.0e9;

  always @(posedge clk) begin
    if (!rst && write_gray_armed) begin
      if ($countones(formatter.desc_write_gray ^ write_gray_before) > 1) begin
        write_errors++;
        if (write_errors < 5)
          fail($sformatf("descriptor write Gray pointer moved from %04b to %04b in one cycle",
                         write_gray_before, formatter.desc_write_gray));
      end
      if (formatter.desc_write_gray != write_gray_before) write_gray_steps++;
    end
    write_gray_before = formatter.desc_write_gray;
    write_gray_armed  = 1'b1;
  end

  always @(posedge tx_clk) begin
    if (!formatter.tx_side_reset && done_gray_armed) begin
      if ($countones(formatter.done_gray ^ done_gray_before) > 1) begin
        done_errors++;
        if (done_errors < 5)
          fail($sformatf("descriptor done Gray pointer moved from %04b to %04b in one cycle",
                         done_gray_before, formatter.done_gray));
      end
      if (formatter.done_gray != done_gray_before) begin
        if (done_gray_steps > 0 && $realtime - done_gray_moved < done_gray_closest)
          done_gray_closest = $realtime - done_gray_moved;
        done_gray_moved = $realtime;
        done_gray_steps++;
      end
    end
    done_gray_before = formatter.done_gray;
    done_gray_armed  = 1'b1;
  end

  // Keep the descriptors as the core side pushed them, by pointer value
  bit         pushed [16];
  logic [7:0] pushed_first [16];
  logic [5:0] pushed_count [16];
  realtime    pushed_at [16];
  int         entry_errors = 0, descriptors_published = 0, descriptors_taken = 0;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    return {value[3], ^value[3:2], ^value[3:1], ^value[3:0]};
  endfunction

  function automatic void entry_error(input string what);
    entry_errors++;
    if (entry_errors < 5) fail(what);
  endfunction

  // Check that a push never overwrites a descriptor the transmitter has not finished
  always @(posedge clk) begin
    if (rst) begin
      foreach (pushed[k]) pushed[k] = 1'b0;
    end else if (formatter.desc_push) begin
      logic [3:0] pointer;
      pointer = formatter.desc_write;
      if (4'(pointer - formatter.read_ptr) >= 4'd8)
        entry_error($sformatf("descriptor %0d overwrites unfinished descriptor %0d",
                              pointer, pointer - 4'd8));
      pushed[pointer]       = 1'b1;
      pushed[pointer ^ 8]   = 1'b0;
      pushed_first[pointer] = formatter.head_first_lap[7:0];
      pushed_count[pointer] = formatter.head_count;
      pushed_at[pointer]    = $realtime;
    end
  end

  // Check that every descriptor is written before the Gray pointer
  // publishes it. The pointer is watched for changes rather than sampled, so
  // that a pointer moving on the same edge as the write is caught.
  always @(formatter.desc_write_gray) begin
    logic [3:0] published;
    published = gray_to_binary(formatter.desc_write_gray) - 4'd1;
    if (!rst) begin
      descriptors_published++;
      if (!pushed[published] || !(pushed_at[published] < $realtime))
        entry_error($sformatf("descriptor %0d published at %0t before it was written",
                              published, $realtime));
    end
  end

  // Check that every descriptor taken is the one pushed under its pointer
  always @(posedge tx_clk)
    if (desc_valid && desc_take) begin
      logic [3:0] pointer;
      pointer = formatter.read_ptr;
      descriptors_taken++;
      if (!pushed[pointer])
        entry_error($sformatf("descriptor %0d taken but never written", pointer));
      else if (desc_first != pushed_first[pointer] || desc_count != pushed_count[pointer])
        entry_error($sformatf("descriptor %0d taken as %0d/%0d, pushed as %0d/%0d",
                              pointer, desc_first, desc_count,
                              pushed_first[pointer], pushed_count[pointer]));
    end

  // Check that the core writes no payload slot of an unfinished descriptor
  realtime    row_written [512];
  logic [8:0] address_history [2];
  logic [7:0] frame_first;
  logic [5:0] frame_count;
  realtime    frame_taken;
  int         payload_errors = 0, payload_rows_loaded = 0;
  int         write_messages = 0, load_messages = 0;

  // Count every fault, and print the first few of writes and of loads
  // apart, so that a run full of one kind still shows the other
  function automatic void payload_error(input string what, input bit load = 1'b0);
    payload_errors++;
    if (load) begin
      load_messages++;
      if (load_messages < 5) fail(what);
    end else begin
      write_messages++;
      if (write_messages < 5) fail(what);
    end
  endfunction

  always @(posedge clk)
    if (!rst && formatter.payload_write) begin
      logic [8:0] address;
      address = formatter.payload_write_address;
      row_written[address] = $realtime;
      for (logic [3:0] pointer = formatter.read_ptr; pointer != formatter.desc_write;
           pointer++)
        if (pushed[pointer] &&
            8'(address[8:1] - pushed_first[pointer]) < 8'(pushed_count[pointer]))
          payload_error($sformatf("payload row %03h written under unfinished descriptor %0d",
                                  address, pointer));
    end

  // Check that every payload row loaded for a frame lies in the frame and
  // was written before the frame was taken. The row loaded now was addressed
  // two transmit cycles earlier. The load on the edge that ends the payload
  // reads the slot after the frame and is never sent, so it is left out.
  always @(posedge tx_clk) begin
    if (desc_valid && desc_take) begin
      frame_first = desc_first;
      frame_count = desc_count;
      frame_taken = $realtime;
    end
    if (!transmitter.reset && !transmitter.payload_ending &&
        (transmitter.header_ending ||
         (transmitter.in_payload && transmitter.word_byte == 3'd7))) begin
      logic [8:0] address;
      address = address_history[1];
      payload_rows_loaded++;
      if (8'(address[8:1] - frame_first) >= 8'(frame_count))
        payload_error($sformatf("payload row %03h loaded for the frame of slots %0d to %0d",
                                address, frame_first, 8'(frame_first + frame_count - 1)), 1'b1);
      else if (!(row_written[address] < frame_taken))
        payload_error($sformatf("payload row %03h written at %0t, after its frame was taken at %0t",
                                address, row_written[address], frame_taken), 1'b1);
    end
    address_history[1] = address_history[0];
    address_history[0] = payload_address;
  end

  // Count the updates discarded because the release pointer had passed
  // their slot, and check that an update issued while the issue FIFO is
  // empty reaches its store cycle two cycles later, whatever the cycle
  int late_updates = 0, idle_merges = 0, merge_delay_errors = 0;
  int issue_cycle = 0, core_cycle = 0;
  bit merge_idle_at_issue = 1'b0;

  always @(posedge clk) begin
    core_cycle++;
    if (!rst && formatter.merge_valid && formatter.merge_late) late_updates++;
    if (!rst && formatter.phase && merge_idle_at_issue) begin
      idle_merges++;
      if (core_cycle - issue_cycle != 2) begin
        merge_delay_errors++;
        if (merge_delay_errors < 5)
          fail($sformatf("update stored %0d cycles after its issue, expected 2",
                         core_cycle - issue_cycle));
      end
      merge_idle_at_issue = 1'b0;
    end
    if (!rst && upd_valid && !formatter.clearing && formatter.issue_empty) begin
      issue_cycle         = core_cycle;
      merge_idle_at_issue = 1'b1;
    end
  end

  // Expected frames from the Python reference. A frame sent around an
  // address change may match its alternative, built with the old addresses.
  bytes_t expected [$];
  bytes_t alternative [$];

  task automatic load_expected(input string path);
    int fd, count, code;
    string word;
    logic [7:0] value;
    bytes_t frame;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "end") break;
      code = $fscanf(fd, "%d", count);
      frame = {};
      repeat (count) begin
        code = $fscanf(fd, "%h", value);
        frame.push_back(value);
      end
      if (word == "either") begin
        alternative[alternative.size() - 1] = frame;
      end else begin
        expected.push_back(frame);
        frame = {};
        alternative.push_back(frame);
      end
    end
    $fclose(fd);
    note($sformatf("%0d update frames expected", expected.size()));
  endtask

  // Capture the line on both edges of the forwarded clock
  logic [3:0] low_nibble;
  logic       rise_ctl;
  bytes_t     line;
  bit         line_error = 1'b0;
  int         frames_seen = 0, frames_matched = 0, error_frames = 0;
  int         frame_starts = 0;

  // Frames queued behind a frame in which the addresses changed
  int         sweep_frames [int];
  int         sweep_old = 0, sweep_new = 0, sweep_mixed = 0;

  function automatic string window(input bytes_t data, input int at);
    string text = "";
    for (int k = at - 3; k < at + 6; k++)
      if (k == at)
        text = {text, $sformatf("[%02x]", data[k])};
      else if (k >= 0 && k < data.size())
        text = {text, $sformatf(" %02x", data[k])};
    return text;
  endfunction

  function automatic int first_difference(input bytes_t data, input bytes_t want);
    foreach (want[k])
      if (k >= data.size() || data[k] !== want[k]) return k;
    return want.size();
  endfunction

  function automatic void finish_frame(input bytes_t data, input bit had_error);
    bytes_t body, want, other;
    int start;
    bit swept;
    frames_seen++;
    if (had_error) begin
      error_frames++;
      note($sformatf("frame %0d of %0d bytes ends with TX_ER", frames_seen, data.size()));
      return;
    end
    start = 0;
    while (start < data.size() && data[start] == 8'h55) start++;
    if (start != 7 || data[start] != 8'hD5) begin
      fail($sformatf("frame %0d: preamble of %0d bytes", frames_seen, start));
      return;
    end
    for (int k = start + 1; k < data.size(); k++) body.push_back(data[k]);
    if (expected.size() == 0) begin
      fail($sformatf("frame %0d of %0d bytes not expected", frames_seen, body.size()));
      return;
    end
    want  = expected.pop_front();
    other = alternative.pop_front();
    swept = sweep_frames.exists(frames_seen);
    if (other.size() != 0 && body == other) begin
      frames_matched++;
      if (swept) sweep_old++;
      pass($sformatf("frame %0d, with the addresses before the change", frames_seen));
      return;
    end
    if (other.size() != 0 && body != want) begin
      int old_at, new_at;
      string when;
      old_at = first_difference(body, other);
      new_at = first_difference(body, want);
      when   = swept ? $sformatf(" (addresses changed %0d tx cycles after the frame before it started)",
                                 sweep_frames[frames_seen]) : "";
      if (swept) sweep_mixed++;
      fail($sformatf("frame %0d%s matches neither address set: old set byte %0d got%s expected%s, new set byte %0d got%s expected%s",
                     frames_seen, when, old_at, window(body, old_at), window(other, old_at),
                     new_at, window(body, new_at), window(want, new_at)));
      return;
    end
    if (body.size() != want.size()) begin
      fail($sformatf("frame %0d: %0d bytes, expected %0d", frames_seen, body.size(), want.size()));
      return;
    end
    foreach (want[k])
      if (body[k] !== want[k]) begin
        fail($sformatf("frame %0d differs at byte %0d: got%s expected%s", frames_seen, k,
                       window(body, k), window(want, k)));
        return;
      end
    frames_matched++;
    if (swept) sweep_new++;
    pass($sformatf("frame %0d", frames_seen));
  endfunction

  always @(posedge txc) begin
    low_nibble = txd;
    rise_ctl   = tx_ctl;
  end

  always @(negedge txc) begin
    if (rise_ctl) begin
      if (line.size() == 0) frame_starts++;
      line.push_back({txd, low_nibble});
      if (tx_ctl ^ rise_ctl) line_error = 1'b1;
    end else if (line.size() != 0) begin
      finish_frame(line, line_error);
      line = {};
      line_error = 1'b0;
    end
  end

  // Interframe gap on the line
  realtime last_end = 0.0;
  realtime min_gap = 1.0e9;
  bit      line_busy = 1'b0;

  always @(posedge tx_clk) begin
    if (tx_ctl && !line_busy && last_end > 0.0 && $realtime - last_end < min_gap)
      min_gap = $realtime - last_end;
    if (!tx_ctl && line_busy) last_end = $realtime;
    line_busy = tx_ctl;
  end

  // Transmit reset while a frame is on the line
  task automatic reset_in_frame(input int delay, input int length);
    int starts;
    starts = frame_starts;
    while (frame_starts == starts) @(posedge tx_clk);
    repeat (delay) @(posedge tx_clk);
    note($sformatf("transmit reset in mid-frame for %0d cycles", length));
    tx_rst = 1'b1;
    repeat (length) @(posedge tx_clk);
    tx_rst = 1'b0;
  endtask

  // Change every address a given number of tx cycles after the next frame
  // starts on the line, between two tx edges
  task automatic swap_in_frame(input int delay, input logic [47:0] new_dst_mac, new_src_mac,
                               input logic [31:0] new_src_ip, new_dst_ip,
                               input logic [15:0] new_src_port, new_dst_port);
    int starts;
    starts = frame_starts;
    while (frame_starts == starts) @(posedge tx_clk);
    sweep_frames[frame_starts + 1] = delay;
    repeat (delay) @(posedge tx_clk);
    #1.0;
    dst_mac  = new_dst_mac;
    src_mac  = new_src_mac;
    src_ip   = new_src_ip;
    dst_ip   = new_dst_ip;
    src_port = new_src_port;
    dst_port = new_dst_port;
  endtask

  // Counters at a checkpoint of the stimulus
  function automatic void check_counters();
    check(frames_sent == expect_sent,
          $sformatf("frames sent counter %0d, expected %0d", frames_sent, expect_sent));
    check(updates_dropped == expect_dropped,
          $sformatf("updates dropped counter %0d, expected %0d", updates_dropped, expect_dropped));
  endfunction

  // Play the stimulus cycle by cycle in the core domain
  string path;
  int    expect_sent = -1, expect_dropped = -1;
  int    checkpoints = 0, late_checks = 0, swaps = 0;

  task automatic play(input string file);
    int fd, code, at, slot, count, cycle;
    string word;
    logic [127:0] data;
    logic [47:0] mac_a, mac_b;
    logic [31:0] ip_a, ip_b;
    logic [15:0] port_a, port_b;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", file));
      return;
    end
    code = $fscanf(fd, "config %h %h %h %h %h %h\n", mac_a, mac_b, ip_a, ip_b, port_a, port_b);
    if (code != 6) fail("no config line in the stimulus");
    dst_mac = mac_a;
    src_mac = mac_b;
    src_ip  = ip_a;
    dst_ip  = ip_b;
    src_port = port_a;
    dst_port = port_b;
    repeat (10) @(posedge clk);
    cycle = 0;
    while ($fscanf(fd, "%d %s", at, word) == 2) begin
      while (cycle < at) begin
        @(posedge clk);
        upd_valid   <= 1'b0;
        close_valid <= 1'b0;
        cycle++;
      end
      if (word == "update") begin
        code = $fscanf(fd, "%d %h", slot, data);
        if (code != 2) fail($sformatf("unreadable update in cycle %0d", at));
        upd_valid <= 1'b1;
        upd_slot  <= slot_t'(slot);
        upd_data  <= data;
      end else if (word == "close") begin
        code = $fscanf(fd, "%d %d", slot, count);
        close_valid <= 1'b1;
        close_last  <= slot_t'(slot);
        close_count <= 6'(count);
      end else if (word == "txreset") begin
        code = $fscanf(fd, "%d %d", slot, count);
        fork
          automatic int delay = slot, length = count;
          reset_in_frame(delay, length);
        join_none
      end else if (word == "txconfig") begin
        code = $fscanf(fd, "%h %h %h %h %h %h", mac_a, mac_b, ip_a, ip_b, port_a, port_b);
        note("new transmit addresses");
        dst_mac  = mac_a;
        src_mac  = mac_b;
        src_ip   = ip_a;
        dst_ip   = ip_b;
        src_port = port_a;
        dst_port = port_b;
      end else if (word == "txswap") begin
        code = $fscanf(fd, "%d %h %h %h %h %h %h", count, mac_a, mac_b, ip_a, ip_b, port_a, port_b);
        if (code != 7) fail($sformatf("unreadable address change in cycle %0d", at));
        swaps++;
        fork
          automatic int delay = count;
          automatic logic [47:0] dst = mac_a, src = mac_b;
          automatic logic [31:0] source_ip = ip_a, destination_ip = ip_b;
          automatic logic [15:0] source_port = port_a, destination_port = port_b;
          swap_in_frame(delay, dst, src, source_ip, destination_ip, source_port, destination_port);
        join_none
      end else if (word == "release") begin
        code = $fscanf(fd, "%d", slot);
        check(slot_release == slot_t'(slot),
              $sformatf("release pointer at slot %0d, expected %0d", slot_release, slot));
      end else if (word == "late") begin
        code = $fscanf(fd, "%d", count);
        late_checks++;
        note($sformatf("%0d updates discarded as late since the last mark", late_updates));
        if (count >= 0)
          check(late_updates == count,
                $sformatf("%0d late updates discarded, expected %0d", late_updates, count));
        late_updates = 0;
      end else if (word == "expect") begin
        code = $fscanf(fd, "%d %d", expect_sent, expect_dropped);
        checkpoints++;
        check_counters();
      end else if (word == "corereset") begin
        while (!tx_ctl) @(posedge clk);
        repeat (40) @(posedge clk);
        note("core reset while a frame is on the line");
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        rst             <= 1'b0;
        upd_valid       <= 1'b0;
        close_valid     <= 1'b0;
        frames_sent     = 0;
        updates_dropped = 0;
      end else begin
        fail($sformatf("unknown stimulus item %s", word));
      end
    end
    @(posedge clk);
    upd_valid   <= 1'b0;
    close_valid <= 1'b0;
    $fclose(fd);
  endtask

  initial begin
    upd_valid   = 1'b0;
    upd_slot    = '0;
    upd_data    = '0;
    close_valid = 1'b0;
    close_last  = '0;
    close_count = '0;
    if (!$value$plusargs("cases=%s", path)) path = "build/mac/fmt";
    load_expected({path, "/expected.txt"});

    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge tx_clk);
    tx_rst = 1'b0;

    note("playing the stimulus");
    play({path, "/stimulus.txt"});

    check(expected.size() == 0, $sformatf("%0d expected frames never sent", expected.size()));
    check(frames_matched + error_frames == frames_seen,
          $sformatf("%0d of %0d frames matched", frames_matched, frames_seen));
    check(checkpoints == 2, $sformatf("%0d counter checkpoints in the stimulus, expected 2",
                                      checkpoints));
    check(error_frames == 4, $sformatf("%0d frames ended with TX_ER, expected 4", error_frames));
    check(min_gap >= 96.0, $sformatf("shortest gap between frames %0.1f ns", min_gap));

    note($sformatf("write_errors %0d, %0d steps", write_errors, write_gray_steps));
    check(write_errors == 0,
          $sformatf("descriptor write Gray pointer moved more than one bit %0d times",
                    write_errors));
    check(write_gray_steps > 50, $sformatf("descriptor write Gray pointer stepped %0d times",
                                           write_gray_steps));
    note($sformatf("done_errors %0d, %0d steps, closest %0.1f ns apart", done_errors,
                   done_gray_steps, done_gray_closest));
    check(done_errors == 0,
          $sformatf("descriptor done Gray pointer moved more than one bit %0d times",
                    done_errors));
    check(done_gray_steps > 50, $sformatf("descriptor done Gray pointer stepped %0d times",
                                          done_gray_steps));
    note($sformatf("entry_errors %0d, %0d descriptors published, %0d taken",
                   entry_errors, descriptors_published, descriptors_taken));
    check(entry_errors == 0, $sformatf("%0d descriptor entries unsafe across the crossing",
                                       entry_errors));
    check(descriptors_published > 50 && descriptors_taken > 50,
          $sformatf("%0d descriptors published and %0d taken", descriptors_published,
                    descriptors_taken));
    note($sformatf("payload_errors %0d, %0d rows loaded", payload_errors, payload_rows_loaded));
    check(payload_errors == 0, $sformatf("%0d payload rows unsafe across the crossing",
                                         payload_errors));
    check(payload_rows_loaded > 1000, $sformatf("%0d payload rows loaded", payload_rows_loaded));

    note($sformatf("%0d updates issued to an idle merge, %0d stored late or early",
                   idle_merges, merge_delay_errors));
    check(merge_delay_errors == 0 && idle_merges > 100,
          $sformatf("%0d updates issued to an idle merge, %0d stored late or early",
                    idle_merges, merge_delay_errors));
    check(late_checks == 2, $sformatf("%0d late update checks in the stimulus, expected 2",
                                      late_checks));

    note($sformatf("%0d frames queued behind an address change: %0d old, %0d new, %0d neither",
                   sweep_frames.num(), sweep_old, sweep_new, sweep_mixed));
    check(swaps > 0 && sweep_frames.num() == swaps && sweep_old + sweep_new == swaps &&
          sweep_old > 0 && sweep_new > 0,
          $sformatf("%0d address changes in frame, %0d frames behind them with one whole set",
                    swaps, sweep_old + sweep_new));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "transmit path testbench failed");
    $finish;
  end

  initial begin
    #5ms;
    fail("timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "transmit path testbench timed out");
  end

endmodule
