// Receive path testbench

module tb_rgmii_rx;
  timeunit 1ns;
  timeprecision 1ps;
  import lsws_pkg::*;
  import tb_report::*;

  typedef logic [7:0] bytes_t [$];

  typedef enum {
    GOOD, BAD_FCS, RX_ERROR, NO_FCS, SHORT, NO_PREAMBLE, BAD_ETHERTYPE, BAD_VERSION,
    BAD_IHL, FRAGMENT_MF, FRAGMENT_OFFSET, BAD_PROTOCOL, BAD_CHECKSUM,
    BAD_TOTAL_LENGTH, BAD_PORT, BAD_UDP_LENGTH, NO_RECORDS, TOO_MANY_RECORDS,
    TRAILING_BYTE, MISSING_BYTE
  } fault_t;

  // The receive clock reaches the capture cells later than the data by the
  // insertion delay of the clock tree, which the data delay cells must match
  parameter int      INPUT_DELAY     = 98;
  parameter realtime CLOCK_INSERTION = 2.45;

  // Receive line and clocks
  logic       line_clk, rx_clk, rx_ctl;
  logic [3:0] rxd;

  rgmii_source #(.NAME("A")) source (.rxc(line_clk), .rx_ctl(rx_ctl), .rxd(rxd));

  assign #(CLOCK_INSERTION) rx_clk = line_clk;

  logic clk = 1'b0;
  always #10.0 clk = ~clk;

  // Resets as the reset controller drives them
  logic por = 1'b1;
  logic rst = 1'b1;
  logic rx_reset_request = 1'b1;
  logic rx_rst;
  logic rx_clock_lost;

  logic [1:0] rx_reset_stage = 2'b11;

  // Assert a request on the receive clock and a lost clock at once
  always_ff @(posedge rx_clk or posedge rx_clock_lost)
    if (rx_clock_lost) rx_reset_stage <= 2'b11;
    else               rx_reset_stage <= {rx_reset_stage[0], rx_reset_request};

  assign rx_rst = rx_reset_stage[1];

  logic [15:0] feed_udp_port = 16'd30001;

  // Units under test
  logic    rec_valid, frame_end, frame_good, frame_fcs_error, frame_malformed;
  record_t rec;
  logic    rx_link_up, rx_flush;

  rgmii_rx #(.INPUT_DELAY(INPUT_DELAY)) receiver (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .flush           (rx_flush),
    .rgmii_rxd       (rxd),
    .rgmii_rx_ctl    (rx_ctl),
    .feed_udp_port   (feed_udp_port),
    .rec_valid       (rec_valid),
    .rec             (rec),
    .frame_end       (frame_end),
    .frame_good      (frame_good),
    .frame_fcs_error (frame_fcs_error),
    .frame_malformed (frame_malformed),
    .link_up         (rx_link_up)
  );

  logic        head_valid, next_valid, pop, clock_active, link_up, in_reset;
  record_t     head;
  logic [63:0] next_seq;
  logic [1:0]  count_accepted, count_fcs_error, count_malformed, count_dropped_full;
  logic [2:0]  count_records;

  record_buffer buffer (
    .rx_clk             (rx_clk),
    .rx_rst             (rx_rst),
    .rx_flush           (rx_flush),
    .rec_valid          (rec_valid),
    .rec                (rec),
    .frame_end          (frame_end),
    .frame_good         (frame_good),
    .frame_fcs_error    (frame_fcs_error),
    .frame_malformed    (frame_malformed),
    .rx_link_up         (rx_link_up),
    .clk                (clk),
    .por                (por),
    .rst                (rst),
    .force_down         (1'b0),
    .rx_request         (rx_reset_request || rx_clock_lost),
    .head_valid         (head_valid),
    .head               (head),
    .next_valid         (next_valid),
    .next_seq           (next_seq),
    .pop                (pop),
    .clock_active       (clock_active),
    .rx_clock_lost      (rx_clock_lost),
    .link_up            (link_up),
    .in_reset           (in_reset),
    .count_accepted     (count_accepted),
    .count_fcs_error    (count_fcs_error),
    .count_malformed    (count_malformed),
    .count_dropped_full (count_dropped_full),
    .count_records      (count_records)
  );

  // Published Gray pointer moves at most one bit per receive cycle
  logic [$clog2(RECORD_BUFFER):0] gray_before;
  bit         gray_armed = 1'b0;
  int         gray_steps = 0;
  int         gray_errors = 0;

  always @(posedge rx_clk) begin
    if (!buffer.rx_side_reset && gray_armed) begin
      if ($countones(buffer.publish_gray ^ gray_before) > 1) begin
        gray_errors++;
        if (gray_errors < 5)
          fail($sformatf("published Gray pointer moved from %03h to %03h in one cycle",
                         gray_before, buffer.publish_gray));
      end
      if (buffer.publish_gray != gray_before) gray_steps++;
    end
    gray_before = buffer.publish_gray;
    gray_armed  = 1'b1;
  end

  // Check that each frame event counter moves one bit per change
  localparam string EVENT_NAMES [4] = '{"dropped", "malformed", "FCS error", "accepted"};

  logic [11:0] events_now, events_before;
  bit          events_armed = 1'b0;
  int          event_steps [4] = '{0, 0, 0, 0};
  int          event_errors = 0;

  assign events_now = {buffer.accepted_gray, buffer.fcs_gray, buffer.malformed_gray,
                       buffer.dropped_gray};

  always @(posedge rx_clk) begin
    if (!buffer.rx_side_reset && events_armed)
      for (int k = 0; k < 4; k++) begin
        logic [2:0] change;
        change = events_now[3*k +: 3] ^ events_before[3*k +: 3];
        if ($countones(change) > 1) begin
          event_errors++;
          if (event_errors < 5)
            fail($sformatf("%s counter Gray value moved from %03b to %03b in one cycle",
                           EVENT_NAMES[k], events_before[3*k +: 3], events_now[3*k +: 3]));
        end
        if (change != 0) event_steps[k]++;
      end
    events_before = events_now;
    events_armed  = 1'b1;
  end

  // Check that the read pointer returned to the receive side moves one bit per change
  logic [$clog2(RECORD_BUFFER):0] read_gray_before;
  bit         read_gray_armed = 1'b0;
  int         return_steps = 0;
  int         return_errors = 0;

  always @(posedge clk) begin
    if (!buffer.core_side_reset && read_gray_armed) begin
      if ($countones(buffer.read_gray_core ^ read_gray_before) > 1) begin
        return_errors++;
        if (return_errors < 5)
          fail($sformatf("read Gray pointer moved from %03h to %03h in one cycle",
                         read_gray_before, buffer.read_gray_core));
      end
      if (buffer.read_gray_core != read_gray_before) return_steps++;
    end
    read_gray_before = buffer.read_gray_core;
    read_gray_armed  = 1'b1;
  end

  // Counters as the register file adds them up
  int total_accepted = 0, total_fcs = 0, total_malformed = 0, total_dropped = 0;
  int total_records = 0;

  always @(posedge clk) begin
    total_accepted  += int'(count_accepted);
    total_fcs       += int'(count_fcs_error);
    total_malformed += int'(count_malformed);
    total_dropped   += int'(count_dropped_full);
    total_records   += int'(count_records);
  end

  // Consumer with the arbiter's pop rule and optional stalls
  record_t expected [$];
  bit      consume = 1'b1;
  int      stall_percent = 0;
  int      popped = 0;
  int      mismatches = 0;
  int      next_errors = 0;
  bit      popped_last = 1'b0;

  always @(posedge clk) begin
    pop <= 1'b0;
    popped_last <= pop;
    if (pop && head_valid) begin
      if (expected.size() == 0) begin
        mismatches++;
        fail($sformatf("unexpected record seq %0d", head.seq));
      end else begin
        record_t want;
        want = expected.pop_front();
        if (head !== want) begin
          mismatches++;
          if (mismatches < 5)
            fail($sformatf("record seq %0d: got %h expected %h", want.seq, head, want));
        end
      end
      popped++;
    end
    if (!in_reset && head_valid && next_valid && expected.size() > 1 &&
        next_seq !== expected[1].seq && !(pop && head_valid))
      next_errors++;
    if (consume && head_valid && !pop && !popped_last && ($urandom % 100) >= stall_percent)
      pop <= 1'b1;
  end

  // Reference CRC, bit by bit
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[k]) begin
      crc ^= {24'h0, data[k]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void put16(ref bytes_t data, input int at, input logic [15:0] value);
    data[at]     = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref bytes_t data, input int at, input logic [31:0] value);
    for (int k = 0; k < 4; k++) data[at + k] = value[31 - 8*k -: 8];
  endfunction

  function automatic void put64(ref bytes_t data, input int at, input logic [63:0] value);
    for (int k = 0; k < 8; k++) data[at + k] = value[63 - 8*k -: 8];
  endfunction

  // Saturation of the data formats, written out independently
  function automatic record_t expect_record(input logic [31:0] id, input logic [63:0] seq,
                                            input logic [31:0] volume, input int flow,
                                            input int price, input logic [63:0] ts,
                                            input bit last);
    record_t r;
    longint p = price, f = flow, v = volume;
    bit sat = 0;
    if (p > 8388607)  begin p = 8388607;  sat = 1; end
    if (p < -8388608) begin p = -8388608; sat = 1; end
    if (f > 2047)     begin f = 2047;     sat = 1; end
    if (f < -2048)    begin f = -2048;    sat = 1; end
    if (v > 4095)     begin v = 4095;     sat = 1; end
    r.id         = id;
    r.seq        = seq;
    r.ts         = ts;
    r.price      = p[23:0];
    r.volume     = v[11:0];
    r.flow       = f[11:0];
    r.saturated  = sat;
    r.frame_last = last;
    return r;
  endfunction

  longint next_sequence = 1000;

  function automatic int pick_value(input int range_code);
    case ($urandom % 8)
      0: return 32'sh7FFF_FFFF;
      1: return 32'sh8000_0000;
      2: return range_code;
      3: return -range_code - 1;
      4: return range_code + 1;
      5: return -range_code - 2;
      default: return int'($urandom % (2 * range_code)) - range_code;
    endcase
  endfunction

  // Build a feed frame from the destination MAC to the FCS
  function automatic bytes_t build_frame(input int records, input fault_t fault,
                                         input logic [15:0] port, ref record_t want [$]);
    bytes_t data;
    int length, total_length;
    logic [31:0] sum;
    logic [31:0] fcs;
    total_length = 28 + 32 * records;
    length = 42 + 32 * records;
    data = {};
    for (int k = 0; k < length; k++) data.push_back(8'h00);
    put32(data, 0, 32'h0100_5E01);
    put16(data, 4, 16'h0203);
    put32(data, 6, 32'h0200_0000);
    put16(data, 10, 16'h0001);
    put16(data, 12, 16'h0800);
    data[14] = 8'h45;
    data[15] = 8'h00;
    put16(data, 16, 16'(total_length));
    put16(data, 18, 16'h1234);
    put16(data, 20, 16'h4000);
    data[22] = 8'd32;
    data[23] = 8'd17;
    put32(data, 26, 32'h0A00_0001);
    put32(data, 30, 32'hEF01_0101);
    put16(data, 34, 16'd40000);
    put16(data, 36, port);
    put16(data, 38, 16'(8 + 32 * records));
    put16(data, 40, 16'h0000);

    // Records with fields on and around the saturation limits
    want = {};
    for (int r = 0; r < records; r++) begin
      logic [31:0] id, volume;
      logic [63:0] ts;
      int flow, price;
      id     = $urandom;
      volume = ($urandom % 4 == 0) ? $urandom : $urandom % 5000;
      flow   = pick_value(2047);
      price  = pick_value(8388607);
      ts     = {$urandom, $urandom};
      put32(data, 42 + 32*r, id);
      put64(data, 46 + 32*r, 64'(next_sequence));
      put32(data, 54 + 32*r, volume);
      put32(data, 58 + 32*r, flow);
      put32(data, 62 + 32*r, price);
      put64(data, 66 + 32*r, ts);
      want.push_back(expect_record(id, 64'(next_sequence), volume, flow, price, ts,
                                   r == records - 1));
      next_sequence++;
    end

    // Header faults before the checksum
    case (fault)
      BAD_ETHERTYPE:    put16(data, 12, 16'h86DD);
      BAD_VERSION:      data[14] = 8'h65;
      BAD_IHL:          data[14] = 8'h46;
      FRAGMENT_MF:      put16(data, 20, 16'h2000);
      FRAGMENT_OFFSET:  put16(data, 20, 16'h0001);
      BAD_PROTOCOL:     data[23] = 8'd6;
      BAD_TOTAL_LENGTH: begin
        put16(data, 16, 16'(total_length + 1));
        put16(data, 38, 16'(total_length - 19));
      end
      BAD_UDP_LENGTH:   put16(data, 38, 16'(8 + 32 * records + 32));
      BAD_PORT:         put16(data, 36, port + 16'd1);
      default: ;
    endcase

    sum = 0;
    for (int k = 14; k < 34; k += 2) sum += {data[k], data[k + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    put16(data, 24, ~sum[15:0]);
    if (fault == BAD_CHECKSUM) data[25] ^= 8'h01;

    // Length faults after the header
    if (fault == TRAILING_BYTE) data.push_back(8'h00);
    if (fault == MISSING_BYTE)  void'(data.pop_back());
    if (fault == SHORT) begin
      bytes_t runt;
      for (int k = 0; k < 40; k++) runt.push_back(data[k]);
      data = runt;
    end

    // A frame without FCS ends on a record boundary
    fcs = crc32(data);
    if (fault != NO_FCS)
      for (int k = 0; k < 4; k++) data.push_back(fcs[8*k +: 8]);
    length = data.size();
    if (fault == BAD_FCS) data[length - 1] ^= 8'h80;
    return data;
  endfunction

  // Send one frame and record what the buffer must deliver
  task automatic send(input int records, input fault_t fault = GOOD,
                      input logic [15:0] port = 16'd30001, input bit expect_kept = 1'b1);
    bytes_t data;
    record_t want [$];
    data = build_frame(records, fault, port, want);
    if (fault == NO_PREAMBLE) begin
      source.push_frame(data, 0);
    end else if (fault == RX_ERROR) begin
      for (int k = 0; k < 7; k++) source.line_queue.push_back({2'b10, 8'h55});
      source.line_queue.push_back({2'b10, 8'hD5});
      foreach (data[k]) source.line_queue.push_back({1'b1, k == 50, data[k]});
      for (int k = 0; k < 12; k++) source.line_queue.push_back({2'b00, 8'h00});
    end else begin
      source.push_frame(data, 7);
    end
    if (fault == GOOD && expect_kept)
      foreach (want[k]) expected.push_back(want[k]);
  endtask

  task automatic settle(input int cycles = 400);
    while (!(source.line_idle())) @(posedge clk);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((expected.size() != 0 || head_valid) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // Edges of the receive clock, counted from 1: the last one that samples
  // the rx reset high, the last one that samples the core reset high, and
  // the one whose capture cell samples the first RX_CTL high of a frame.
  // The IDDRX1F hands a byte to the fabric an edge after it samples it, so
  // the edge is taken from the cell's input.
  int   rx_edges = 0, release_edge = 0, core_high_edge = 0, first_dv_edge = 0;
  logic rx_rst_before = 1'b1, ctl_before = 1'b0;

  always @(posedge rx_clk) begin
    logic ctl;
    rx_edges++;
    ctl = receiver.delayed[4];
    if (rst) core_high_edge = rx_edges;
    if (!ctl_before && ctl) first_dv_edge = rx_edges;
    ctl_before = ctl;
    #0.01;
    if (rx_rst_before && !rx_rst) release_edge = rx_edges;
    rx_rst_before = rx_rst;
  end

  // Frame outcomes of the MAC, in order
  string outcomes [$];

  always @(posedge rx_clk) begin
    #0.01;
    if (frame_end)
      outcomes.push_back(frame_good ? "accepted" : frame_malformed ? "malformed" :
                         frame_fcs_error ? "FCS error" : "no outcome");
  end

  // Link status after an rx reset: low on every receive edge up to a limit,
  // on the core side too from a later edge because of its synchronizer,
  // and the first edge after the limit that finds the MAC's link up
  bit link_watch = 1'b0;
  int link_quiet_until = 0, link_core_from = 0;
  int link_early = 0, link_early_edge = 0, link_rose_edge = 0;

  always @(posedge rx_clk) begin
    #0.02;
    if (link_watch) begin
      if (rx_edges <= link_quiet_until && (rx_link_up || link_up && rx_edges >= link_core_from)) begin
        if (link_early == 0) link_early_edge = rx_edges;
        link_early++;
      end
      if (rx_edges > link_quiet_until && rx_link_up && link_rose_edge == 0)
        link_rose_edge = rx_edges;
    end
  end

  // Core-side link status when the first record after an rx reset appears
  bit head_watch = 1'b0, head_seen = 1'b0, head_live = 1'b0;

  always @(posedge clk)
    if (head_watch && !head_seen && head_valid) begin
      head_seen = 1'b1;
      head_live = link_up && !in_reset;
    end

  // Check the counters that moved since a snapshot
  int base_accepted, base_fcs, base_malformed, base_dropped, base_records;

  task automatic snapshot();
    base_accepted  = total_accepted;
    base_fcs       = total_fcs;
    base_malformed = total_malformed;
    base_dropped   = total_dropped;
    base_records   = total_records;
  endtask

  task automatic check_counts(input string what, input int accepted, input int fcs,
                              input int malformed, input int dropped, input int records);
    check(total_accepted - base_accepted == accepted,
          $sformatf("%s: %0d frames accepted, expected %0d", what,
                    total_accepted - base_accepted, accepted));
    check(total_fcs - base_fcs == fcs,
          $sformatf("%s: %0d FCS errors, expected %0d", what, total_fcs - base_fcs, fcs));
    check(total_malformed - base_malformed == malformed,
          $sformatf("%s: %0d malformed, expected %0d", what,
                    total_malformed - base_malformed, malformed));
    check(total_dropped - base_dropped == dropped,
          $sformatf("%s: %0d dropped full, expected %0d", what,
                    total_dropped - base_dropped, dropped));
    check(total_records - base_records == records,
          $sformatf("%s: %0d records, expected %0d", what, total_records - base_records,
                    records));
  endtask

  task automatic check_delivered(input string what);
    wait_drained();
    check(expected.size() == 0 && !head_valid,
          $sformatf("%s: %0d records still expected", what, expected.size()));
  endtask

  // Wait for the next receive edge, then step just past it
  task automatic next_edge();
    @(posedge rx_clk);
    #0.5;
  endtask

  // End an rx or a core reset just after edge `drop` and queue a frame just
  // after the edge before the one that is to sample its first preamble
  // byte. That edge lies `offset` edges from the last one that samples the
  // reset high: edge drop + 2 for an rx reset, behind its synchronizer, and
  // edge drop for the core reset itself.
  task automatic frame_at_release(input bit core, input int offset, input bit kept);
    bytes_t  data;
    record_t want [$];
    string   what, kind;
    int      drop, sampled, measured;
    kind = core ? "a core" : "an rx";
    what = $sformatf("frame sampled %0d edges from the end of %s reset", offset, kind);
    settle(50);
    if (core) rst = 1'b1;
    else      rx_reset_request = 1'b1;
    repeat (12) next_edge();
    snapshot();
    data = build_frame(2, GOOD, 16'd30001, want);
    drop = rx_edges + 4;
    sampled = drop + (core ? 0 : 2) + offset;
    while (rx_edges < drop || rx_edges < sampled - 1) begin
      next_edge();
      if (rx_edges == drop) begin
        if (core) rst = 1'b0;
        else      rx_reset_request = 1'b0;
      end
      if (rx_edges == sampled - 1) source.push_frame(data, 7);
    end
    if (kept) foreach (want[k]) expected.push_back(want[k]);
    settle();
    measured = first_dv_edge - (core ? core_high_edge : release_edge);
    check(measured == offset, $sformatf("%s: first byte sampled %0d edges from the last edge with the reset high",
                                        what, measured));
    check_delivered(what);
    check_counts(what, kept, 0, 0, 0, kept ? 2 : 0);
  endtask

  // A 700 ns rx reset with the line idle and a 1-record frame sampled from
  // the release edge. The MAC may take the link status only from two idle
  // cycles after that frame, which are sampled on release edge + 86 and
  // + 87, and it must have it within the 12 byte times of the gap.
  task automatic link_after_release();
    bytes_t  data;
    record_t want [$];
    int      aimed;
    settle(50);
    check(source.status_nibble() == 4'hD, $sformatf("in-band status on the idle line is %h, expected d",
                                                    source.status_nibble()));
    check(rx_link_up && link_up, "link up before the rx reset");
    snapshot();
    data = build_frame(1, GOOD, 16'd30001, want);
    next_edge();
    rx_reset_request = 1'b1;
    link_early = 0;
    link_rose_edge = 0;
    link_quiet_until = rx_edges + 1_000_000;
    link_core_from = rx_edges + 1_000_000;
    repeat (4) next_edge();
    link_watch = 1'b1;
    #(700.0 - 32.0);
    rx_reset_request = 1'b0;
    next_edge();
    source.push_frame(data, 7);
    aimed = rx_edges + 1;
    link_quiet_until = aimed + 87;
    link_core_from = aimed - 1;
    foreach (want[k]) expected.push_back(want[k]);
    head_seen = 1'b0;
    head_watch = 1'b1;
    while (rx_edges < aimed + 120) next_edge();
    link_watch = 1'b0;
    settle();
    head_watch = 1'b0;
    note($sformatf("700 ns rx reset: MAC link up from %0d rx edges after the release edge",
                   (link_early != 0 ? link_early_edge : link_rose_edge) - aimed));
    check(first_dv_edge == aimed && release_edge == aimed,
          $sformatf("700 ns rx reset: frame sampled on edge %0d, reset last high on %0d, aimed at %0d",
                    first_dv_edge, release_edge, aimed));
    check(link_early == 0,
          $sformatf("700 ns rx reset: link up %0d edges after the release edge, before the second idle cycle after the frame (edge 87)",
                    link_early_edge - aimed));
    check(link_rose_edge != 0 && link_rose_edge <= aimed + 97,
          $sformatf("700 ns rx reset: link up %0d edges after the release edge, expected in the gap after the frame (edges 88 to 97)",
                    link_rose_edge - aimed));
    check(head_seen && head_live, "700 ns rx reset: link up and out of reset when the frame's record reaches the core side");
    check_delivered("700 ns rx reset");
    check_counts("700 ns rx reset", 1, 0, 0, 0, 1);
  endtask

  // Change FEED_UDP_PORT around the port bytes of a 2-record frame, on every
  // receive cycle from 12 before the edge that samples the high byte to 4
  // after it, at four phases in the cycle. At each moment a frame with a mix
  // of the two values must be malformed, and of a frame to the old value and
  // one to the new value exactly one must be accepted. A change 10 cycles or
  // more before the edge that samples the high byte comes more than eight
  // cycles before the byte reaches the pins, so it must apply. A change
  // after the edge that samples the low byte must not.
  localparam int PORT_SWEEP_FROM = -12, PORT_SWEEP_TO = 4;

  task automatic port_sweep(input logic [15:0] old_value, input logic [15:0] new_value,
                            input logic [15:0] mixed_value);
    string   name;
    int      accepted = 0, malformed = 0, mixes = 0;
    name = $sformatf("port %h to %h", old_value, new_value);
    note($sformatf("%s around the port bytes, frames to %h, %h and %h", name, mixed_value,
                   old_value, new_value));
    snapshot();
    for (int cycle = PORT_SWEEP_FROM; cycle <= PORT_SWEEP_TO; cycle++)
      for (int phase = 1; phase < 8; phase += 2) begin
        string result [3];
        logic [15:0] ports [3];
        string moment, rule;
        ports = '{mixed_value, old_value, new_value};
        moment = $sformatf("%s %0d cycles and %0d ns from the high byte", name, cycle, phase);
        for (int k = 0; k < 3; k++) begin
          bytes_t  data;
          record_t want [$];
          int      high;
          feed_udp_port = old_value;
          while (!source.line_idle()) next_edge();
          repeat (20) next_edge();
          data = build_frame(2, GOOD, ports[k], want);
          outcomes = {};
          source.push_frame(data, 7);

          // Preamble and SFD on edges 1 to 8 after the push, then byte 36
          high = rx_edges + 1 + 8 + 36;
          while (rx_edges < high + cycle) next_edge();
          #(real'(phase) - 0.5);
          feed_udp_port = new_value;
          while (outcomes.size() == 0) next_edge();
          result[k] = outcomes.pop_front();
          if (result[k] == "accepted") begin
            foreach (want[r]) expected.push_back(want[r]);
            accepted++;
          end else if (result[k] == "malformed") begin
            malformed++;
          end
        end
        rule = "one value";
        if (cycle <= -10) rule = "the new value";
        if (cycle >= 1)   rule = "the old value";
        mixes += result[0] != "malformed";
        check(result[0] == "malformed", $sformatf("%s: frame to %h %s, expected malformed",
                                                  moment, mixed_value, result[0]));
        check((result[1] == "accepted") != (result[2] == "accepted") &&
              (cycle > -10 || result[2] == "accepted") && (cycle < 1 || result[1] == "accepted"),
              $sformatf("%s: frame to %h %s, to %h %s, expected %s", moment, old_value, result[1],
                        new_value, result[2], rule));
      end
    feed_udp_port = 16'd30001;
    repeat (20) next_edge();
    settle(100);
    check_delivered(name);
    check_counts(name, (PORT_SWEEP_TO - PORT_SWEEP_FROM + 1) * 4,
                 0, (PORT_SWEEP_TO - PORT_SWEEP_FROM + 1) * 8, 0,
                 (PORT_SWEEP_TO - PORT_SWEEP_FROM + 1) * 8);
    note($sformatf("%s: %0d frames accepted, %0d malformed, %0d to %h not malformed", name,
                   accepted, malformed, mixes, mixed_value));
  endtask

  initial begin
    bytes_t known;
    fault_t fault;
    int n;

    // Check the reference CRC on its standard test string
    for (int k = 0; k < 9; k++) known.push_back(8'h31 + 8'(k));
    check(crc32(known) == 32'hCBF4_3926, "reference CRC on \"123456789\"");

    repeat (5) @(posedge clk);
    por = 1'b0;
    rst = 1'b0;
    rx_reset_request = 1'b0;
    while (!(!in_reset && clock_active)) @(posedge clk);
    repeat (50) @(posedge clk);
    check(link_up, "in-band link status up after the gap");

    note($sformatf("input delay of %0d taps, receive clock %0.2f ns behind the pins",
                   INPUT_DELAY, CLOCK_INSERTION));
    note("good frames of 1 to 44 records");
    snapshot();
    send(1);
    send(44);
    send(2);
    for (int k = 0; k < 8; k++) send(1 + $urandom % 44);
    settle();
    check_delivered("good frames");
    n = popped;
    check_counts("good frames", 11, 0, 0, 0, total_records - base_records);
    check(total_records - base_records == n, "records counted equal records popped");
    check(next_errors == 0, $sformatf("next_seq wrong %0d times", next_errors));

    note("every check of the feed frame, each followed by a good frame");
    for (int f = BAD_FCS; f <= MISSING_BYTE; f++) begin
      fault = fault_t'(f);
      snapshot();
      send(fault == NO_RECORDS ? 0 : fault == TOO_MANY_RECORDS ? 45 : 2, fault);
      send(1);
      settle(100);
      check_delivered(fault.name());
      check_counts(fault.name(), 1, f <= NO_FCS, f > NO_FCS, 0, 1);
    end
    snapshot();
    send(2, GOOD, 16'd30002, 1'b0);
    settle(100);
    check_counts("other UDP port", 0, 0, 1, 0, 0);

    note("back-to-back frames with stalls on the core side");
    snapshot();
    stall_percent = 60;
    for (int k = 0; k < 40; k++) send(1 + $urandom % 44, k % 7 == 3 ? BAD_FCS : GOOD);
    settle();
    check_delivered("back-to-back frames");
    check_counts("back-to-back frames", 34, 6, 0, 0, total_records - base_records);
    stall_percent = 0;

    // Fill the buffer with full frames, then offer one record more than the
    // room left, then exactly the room left. The queue of three on the core
    // side adds to the depth.
    note($sformatf("buffer full: a frame that does not fit is dropped whole (%0d records)",
                   RECORD_BUFFER));
    snapshot();
    consume = 1'b0;
    for (int k = 0; k < RECORD_BUFFER / 44; k++) send(44);
    send(RECORD_BUFFER + 3 - 44 * (RECORD_BUFFER / 44) + 1, GOOD, 16'd30001, 1'b0);
    send(RECORD_BUFFER + 3 - 44 * (RECORD_BUFFER / 44));
    send(1, GOOD, 16'd30001, 1'b0);
    settle();
    check(head_valid && next_valid, "records waiting while the core does not pop");
    consume = 1'b1;
    check_delivered("buffer full");
    check_counts("buffer full", RECORD_BUFFER / 44 + 1, 0, 0, 2, RECORD_BUFFER + 3);

    note("after the full buffer drains, frames fit again");
    snapshot();
    send(44);
    send(44);
    settle();
    check_delivered("after full");
    check_counts("after full", 2, 0, 0, 0, 88);

    note("feed port change takes effect");
    snapshot();
    feed_udp_port = 16'd4000;
    repeat (20) @(posedge clk);
    send(2, GOOD, 16'd30001, 1'b0);
    send(2, GOOD, 16'd4000);
    settle();
    check_delivered("port change");
    check_counts("port change", 1, 0, 1, 0, 2);
    feed_udp_port = 16'd30001;
    repeat (20) @(posedge clk);

    note("feed port written between the port bytes of a frame");
    port_sweep(16'hABCD, 16'h1234, 16'hAB34);
    port_sweep(16'h1234, 16'hABCD, 16'h12CD);

    note("receive reset in mid-frame, then at once a good frame");
    snapshot();
    consume = 1'b0;
    send(10);
    send(30, GOOD, 16'd30001, 1'b0);
    while (!(source.line_queue.size() < 400)) @(posedge clk);
    expected = {};
    @(posedge clk);
    rx_reset_request <= 1'b1;
    repeat (2) @(posedge clk);
    rx_reset_request <= 1'b0;
    @(posedge clk);
    check(in_reset, "core side reports in_reset during a receive reset");
    while (!(!in_reset)) @(posedge clk);
    check(!head_valid, "buffer flushed by the receive reset");
    consume = 1'b1;
    send(5);
    settle();
    check_delivered("after receive reset");
    check_counts("receive reset", 2, 0, 0, 0, 15);

    note("frames sampled from two edges before the end of an rx reset to one after");
    frame_at_release(1'b0, -2, 1'b0);
    frame_at_release(1'b0, -1, 1'b0);
    frame_at_release(1'b0, 0, 1'b1);
    frame_at_release(1'b0, 1, 1'b1);

    note("link status after a 700 ns rx reset, frame sampled from the release edge");
    link_after_release();

    note("frames sampled on the last edge of a core reset and the first 16 ns after it");
    frame_at_release(1'b1, 0, 1'b0);
    frame_at_release(1'b1, 3, 1'b1);

    note("core reset in mid-frame, pop in the first cycle after it");
    consume = 1'b0;
    send(8);
    send(20, GOOD, 16'd30001, 1'b0);
    while (!(source.line_queue.size() < 300)) @(posedge clk);
    expected = {};
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check(in_reset, "core side in reset until both sides are out of reset");
    check(clock_active && !rx_clock_lost, "receive clock still reported active after the core reset");
    while (!(!in_reset)) @(posedge clk);
    check(!head_valid, "buffer flushed by the core reset");
    force pop = 1'b1;
    @(posedge clk);
    release pop;
    check(!head_valid && buffer.queue_count == 0, "pop in the first cycle after reset ignored");
    snapshot();
    consume = 1'b1;
    send(6);
    settle();
    check_delivered("after core reset");
    check_counts("after core reset", 1, 0, 0, 0, 6);

    note("receive clock drifting by up to 300 ppm, core stalls, Gray assertion");
    source.ppm_start = 0.0;
    source.ppm_rate  = 60.0;
    source.ppm_limit = 300.0;
    stall_percent = 30;
    snapshot();
    n = 0;
    for (int k = 0; k < 120; k++) begin
      send(1 + $urandom % 44);
      n++;
    end
    settle();
    check_delivered("drifting clock");
    check_counts("drifting clock", n, 0, 0, 0, total_records - base_records);
    note($sformatf("receive clock offset ranged %0.1f to %0.1f ppm",
                   source.ppm_low, source.ppm_high));
    stall_percent = 0;
    source.ppm_limit = 0.0;

    note("receive clock stops and returns");
    send(4);
    settle();
    check_delivered("before clock stop");
    source.clock_stopped = 1'b1;
    repeat (100) @(posedge clk);
    check(!clock_active && rx_clock_lost, "clock loss detected");
    check(in_reset, "port held in reset while its clock is lost");
    source.clock_stopped = 1'b0;
    while (!(clock_active)) @(posedge clk);
    check(!rx_clock_lost, "clock lost cleared when the clock runs");
    while (!(!in_reset)) @(posedge clk);
    repeat (20) @(posedge clk);
    snapshot();
    send(7);
    settle();
    check_delivered("after clock return");
    check_counts("after clock return", 1, 0, 0, 0, 7);

    note("link status follows the in-band bits");
    source.link_up = 1'b0;
    repeat (50) @(posedge clk);
    check(!link_up, "link down seen");
    source.link_up = 1'b1;
    repeat (50) @(posedge clk);
    check(link_up, "link up seen");

    check(gray_errors == 0, $sformatf("published Gray pointer moved more than one bit %0d times",
                                      gray_errors));
    check(gray_steps > 1000, $sformatf("published Gray pointer stepped %0d times", gray_steps));
    note($sformatf("event_errors %0d, steps %0d accepted %0d FCS %0d malformed %0d dropped",
                   event_errors, event_steps[3], event_steps[2], event_steps[1], event_steps[0]));
    check(event_errors == 0,
          $sformatf("event counter Gray values moved more than one bit %0d times",
                    event_errors));
    for (int k = 0; k < 4; k++)
      check(event_steps[k] > 1, $sformatf("%s counter Gray value stepped %0d times",
                                          EVENT_NAMES[k], event_steps[k]));
    note($sformatf("return_errors %0d, %0d steps", return_errors, return_steps));
    check(return_errors == 0, $sformatf("read Gray pointer moved more than one bit %0d times",
                                        return_errors));
    check(return_steps > 1000, $sformatf("read Gray pointer stepped %0d times", return_steps));
    check(mismatches == 0, $sformatf("%0d record mismatches", mismatches));
    check(next_errors == 0, $sformatf("next_seq wrong %0d times", next_errors));
    note($sformatf("%0d records popped", popped));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "receive path testbench failed");
    $finish;
  end

  initial begin
    #20ms;
    fail("timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "receive path testbench timed out");
  end

endmodule
