// Trace capture checker

module trace_monitor
  import lsws_pkg::*;
#(
  parameter int LANES = 1
) (
  input logic                    clk,
  input logic                    por,
  input logic                    rst_core,

  // Lanes and steering
  input logic [LANES-1:0]        accepted,
  input logic [LANES-1:0]        upd_valid,
  input logic [LANES-1:0][127:0] upd_data,
  input logic [LANES-1:0]        upd_forced,
  input logic [LANES-1:0]        lane_valid,
  input logic [LANES-1:0]        lane_ready,
  input event_t                  lane_event,
  input logic [1:0]             sram_req_valid,
  input sram_req_t [1:0]        sram_req,

  // Arbiter
  input logic                    a_pop,
  input logic                    b_pop,
  input record_t                 a_head,
  input record_t                 b_head,
  input logic                    count_duplicate,
  input logic                    count_stray,
  input logic                    count_gap,
  input logic                    count_resync,
  input logic [31:0]             skipped,
  input logic [1:0]              port_live,

  // Resets of the other domains: sram, tx, rx_a, rx_b, host
  input logic [4:0]              other_resets,

  // Register port of the capture
  input logic                    reg_sel,
  input logic                    reg_write,
  input logic [9:0]              reg_addr,
  input logic [31:0]             reg_wdata,

  input logic                    trigger_in,
  input logic                    trigger_out
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  localparam int ENTRIES = 2048;
  localparam int STAMP_W = 20;

  // Kinds as the entries carry them, with 0 for an issued event
  localparam int EVENT = 0, RING = 1, DUPLICATE = 2, STRAY = 3, GAP = 4, RESYNC = 5,
                 FAILOVER = 6, RESET = 7, TRIGGER = 8, MARK = 9;

  typedef struct {
    int          kind;
    int          lane;
    longint      stamp;
    longint      stamp_last;
    longint      accept;
    logic [46:0] payload;
    bit          used;
  } expected_t;

  typedef struct {
    int     source;
    longint first;
    longint last;
  } candidate_t;

  // Stamp counter as the capture keeps it: zero in the first cycle after
  // the power-on reset
  longint now = -1, next_stamp = 0;

  expected_t  expected [$];
  int         by_key [longint];
  // One spare element: Verilator 5.046 loses pushes and pops on an
  // unpacked array of one queue
  longint     accept_fifo [LANES + 1][$];
  candidate_t candidates [$];
  longint     out_rises [$];
  realtime    out_rise_times [$];
  int         out_widths [$];
  realtime    pin_rises [$];
  logic       pin_seen = 1'b0;

  // Configuration as written through the register port
  int         pre_count = 1024, kinds = 'h2FD, sources_enabled = 'h08;
  logic [10:0] match_index = '0;
  logic [31:0] match_seq = '0;

  // Capture state at the last arming write
  longint     arm_stamp = -1;
  int         arm_pre = 0, arm_kinds = 0;
  int         captures = 0;

  // Previous cycle, for the arbiter's popped head and the level taps
  logic       last_a_pop = 1'b0, last_b_pop = 1'b0, out_last = 1'b0;
  logic [23:0] last_a_seq, last_b_seq;
  logic [1:0] live_last = '0;
  logic [5:0] resets_last = '1;
  int         out_width = 0;
  bit         live_valid = 1'b0;

  function automatic longint key(int kind, int lane, longint stamp);
    return (stamp << 6) | longint'(kind << 2) | longint'(lane);
  endfunction

  function automatic void expect_entry(int kind, int lane, longint stamp, longint stamp_last,
                                       longint accept, logic [46:0] payload);
    expected_t item = '{kind, lane, stamp, stamp_last, accept, payload, 1'b0};
    if (stamp == stamp_last) by_key[key(kind, lane, stamp)] = expected.size();
    expected.push_back(item);
  endfunction

  // Record what the capture must see, cycle by cycle
  always @(posedge clk) begin
    logic [5:0] resets_now;
    if (por) begin
      next_stamp = 0;
      now = -1;
      expected.delete();
      by_key.delete();
      candidates.delete();
      out_rises.delete();
      out_rise_times.delete();
      out_widths.delete();
      for (int k = 0; k < LANES; k++) accept_fifo[k].delete();
      pre_count = 1024;
      kinds = 'h2FD;
      sources_enabled = 'h08;
      match_index = '0;
      match_seq = '0;
      arm_stamp = -1;
      live_last = '0;
      resets_last = '1;
      live_valid = 1'b0;
      out_last = 1'b0;
    end else begin
      now = next_stamp;
      next_stamp++;

      // Events: acceptance stamps per lane, popped at the issue
      for (int k = 0; k < LANES; k++) begin
        if (rst_core) accept_fifo[k].delete();
        else begin
          if (accepted[k]) accept_fifo[k].push_back(now);
          if (upd_valid[k] && !upd_forced[k]) begin
            if (accept_fifo[k].size() == 0)
              fail($sformatf("trace monitor: lane %0d issues without an acceptance", k));
            else
              expect_entry(EVENT, k, now, now, accept_fifo[k].pop_front(),
                           47'({upd_data[k][122:112], upd_data[k][81:64]}));
          end
        end
      end

      // Ring requests, both slots of a cycle in one entry
      if (sram_req_valid != '0)
        expect_entry(RING, 0, now, now, 0,
                     47'({sram_req_valid[1], sram_req_valid[1] && sram_req[1].write,
                          sram_req_valid[1] ? sram_req[1].addr : 20'd0,
                          sram_req_valid[0], sram_req_valid[0] && sram_req[0].write,
                          sram_req_valid[0] ? sram_req[0].addr : 20'd0}));

      // Arbiter entries, with the head popped in the cycle before
      if (count_duplicate)
        expect_entry(DUPLICATE, 0, now, now, 0, 47'({last_b_pop, last_b_pop ? last_b_seq : last_a_seq}));
      if (count_stray)
        expect_entry(STRAY, 0, now, now, 0, 47'({last_b_pop, last_b_pop ? last_b_seq : last_a_seq}));
      if (count_gap)
        expect_entry(GAP, 0, now, now, 0, 47'(skipped[23:0]));
      if (count_resync)
        expect_entry(RESYNC, 0, now, now, 0, '0);
      last_a_pop = a_pop;
      last_b_pop = b_pop;
      last_a_seq = a_head.seq[23:0];
      last_b_seq = b_head.seq[23:0];

      // Live ports, in the first cycle with the new value
      if (live_valid && port_live != live_last)
        expect_entry(FAILOVER, 0, now, now, 0, 47'({live_last, port_live}));
      live_last = port_live;
      live_valid = 1'b1;

      // Resets: the core's at once, the others after a two-flop synchronizer
      resets_now = {other_resets, rst_core};
      for (int d = 0; d < 6; d++)
        if (resets_now[d] && !resets_last[d]) begin
          if (d == 0) expect_entry(RESET, d, now, now, 0, 47'(1 << d));
          else        expect_entry(RESET, d, now + 1, now + 3, 0, 47'(1 << d));
        end
      resets_last = resets_now;

      if (now[STAMP_W-1:0] == '0)
        expect_entry(MARK, 0, now, now, 0, 47'(now >> STAMP_W));

      // Register writes: configuration, arming and the host trigger
      if (reg_sel && reg_write)
        case (reg_addr)
          10'h000: begin
            if (reg_wdata[0]) begin
              if (out_rises.size() > 1)
                fail($sformatf("trace: %0d trigger_out pulses before this arming, at most one expected",
                               out_rises.size()));
              arm_stamp = now;
              arm_pre   = pre_count;
              arm_kinds = kinds;
              candidates.delete();
              out_rises.delete();
              out_rise_times.delete();
              out_widths.delete();
            end else if (reg_wdata[1] && sources_enabled[3])
              candidates.push_back('{3, now, now});
          end
          10'h004: begin
            pre_count = int'(reg_wdata[10:0]);
            kinds     = int'(reg_wdata[25:16]);
          end
          10'h008: sources_enabled = int'(reg_wdata[4:0]);
          10'h00C: match_index = reg_wdata[10:0];
          10'h010: match_seq = reg_wdata;
          default: ;
        endcase

      // Instrument and sequence matches at the hand-off to a lane
      if (|(lane_valid & lane_ready)) begin
        if (sources_enabled[0] && lane_event.index == match_index) candidates.push_back('{0, now, now});
        if (sources_enabled[1] && lane_event.seq[31:0] == match_seq) candidates.push_back('{1, now, now});
      end

      // The pin: its rise was seen in this cycle
      if (pin_seen) begin
        pin_seen = 1'b0;
        if (sources_enabled[4]) candidates.push_back('{4, now + 2, now + 3});
      end

      // Pulses of trigger_out
      if (trigger_out && !out_last) begin
        out_rises.push_back(now);
        out_rise_times.push_back($realtime);
        out_width = 0;
      end
      if (trigger_out) out_width++;
      if (!trigger_out && out_last) out_widths.push_back(out_width);
      out_last = trigger_out;
    end
  end

  always @(posedge trigger_in) begin
    pin_rises.push_back($realtime);
    pin_seen = 1'b1;
  end

  // Check one capture read out through the window
  function automatic void check_capture(string label, logic [31:0] status, int held, int position,
                                        logic [31:0] dropped, int sources, int pages,
                                        logic [31:0] words [$]);
    int       errors = 0, matched = 0, missing = 0, triggers = 0, read_entries;
    longint   trigger_stamp = -1, low = -1, high = -1, base;
    longint   lane_last [LANES];
    longint   kind_last [16];
    logic [71:0] entry;
    int       kind, lane, found;
    longint   stamp;
    bit       recorded;

    note($sformatf("trace %s: status %08x, %0d entries, trigger at %0d, %0d dropped, %0d words read",
                   label, status, held, position, dropped, words.size()));
    if (arm_stamp < 0) begin
      fail($sformatf("trace %s: the capture was never armed", label));
      return;
    end
    foreach (expected[k]) expected[k].used = 1'b0;
    foreach (lane_last[k]) lane_last[k] = -1;
    foreach (kind_last[k]) kind_last[k] = -1;
    base = arm_stamp & ~longint'((1 << STAMP_W) - 1);

    // Status and the capture's shape
    check(status[1:0] == 2'd3, $sformatf("trace %s: state %0d, expected done", label, status[1:0]));
    check(!status[4], $sformatf("trace %s: stamp FIFO error clear", label));
    check(int'(status[12:8]) == sources,
          $sformatf("trace %s: sources %02x, expected %02x", label, status[12:8], sources));
    check(position <= arm_pre && held == position + ENTRIES - arm_pre,
          $sformatf("trace %s: %0d entries with the trigger at %0d for P = %0d", label, held,
                    position, arm_pre));
    read_entries = words.size() / 4;
    check(read_entries >= held || read_entries == pages * 32,
          $sformatf("trace %s: %0d entries read", label, read_entries));

    // Decode every entry and find it among the expected ones
    for (int i = 0; i < read_entries; i++) begin
      entry = {words[4 * i + 2][7:0], words[4 * i + 1], words[4 * i]};
      if (i >= held) begin
        if (entry != '0 || words[4 * i + 3] != '0) begin
          errors++;
          if (errors <= 10) fail($sformatf("trace %s: entry %0d beyond the %0d held reads %018x",
                                           label, i, held, entry));
        end
        continue;
      end
      if (words[4 * i + 3] != '0 || words[4 * i + 2][31:8] != '0) begin
        errors++;
        if (errors <= 10) fail($sformatf("trace %s: entry %0d has bits set above bit 71", label, i));
      end

      if (entry[71]) begin
        kind  = EVENT;
        lane  = int'(entry[70:69]);
        stamp = base | longint'(entry[19:0]);
        if (stamp < arm_stamp) stamp += longint'(1) << STAMP_W;
      end else begin
        kind  = int'(entry[70:67]);
        lane  = 0;
        stamp = base | longint'(entry[66:47]);
        if (stamp < arm_stamp) stamp += longint'(1) << STAMP_W;
        if (kind == MARK) stamp = longint'(entry[27:0]) << STAMP_W;
      end

      if (kind == TRIGGER) begin
        triggers++;
        trigger_stamp = stamp;
        check(i == position, $sformatf("trace %s: trigger entry at %0d, TRACE_POSITION %0d", label, i, position));
        check(int'(entry[4:0]) == sources && entry[46:5] == '0,
              $sformatf("trace %s: trigger entry sources %02x, expected %02x", label, entry[4:0], sources));
        continue;
      end

      // Entries come from events in the cycle after the arming write or later
      if (stamp <= arm_stamp) begin
        errors++;
        if (errors <= 10) fail($sformatf("trace %s: entry %0d of kind %0d stamped %0d, armed at %0d",
                                         label, i, kind, stamp, arm_stamp));
        continue;
      end

      found = -1;
      if (kind == RESET) begin
        foreach (expected[k])
          if (expected[k].kind == RESET && !expected[k].used && entry[expected[k].lane] &&
              stamp >= expected[k].stamp && stamp <= expected[k].stamp_last) begin
            expected[k].used = 1'b1;
            found = k;
          end
        recorded = found >= 0 && entry[46:6] == '0;
      end else begin
        if (by_key.exists(key(kind, lane, stamp))) found = by_key[key(kind, lane, stamp)];
        recorded = found >= 0 && !expected[found].used;
        if (recorded && kind == EVENT)
          recorded = entry[68:40] == expected[found].payload[28:0] &&
                     entry[39:20] == STAMP_W'(expected[found].accept);
        else if (recorded)
          recorded = entry[46:0] == expected[found].payload;
        if (recorded) expected[found].used = 1'b1;
      end

      if (!recorded) begin
        errors++;
        if (errors <= 10)
          fail($sformatf("trace %s: entry %0d (%018x) of kind %0d, lane %0d at stamp %0d %s", label,
                         i, entry, kind, lane, stamp,
                         found < 0 ? "matches nothing the testbench saw" :
                         kind == EVENT ? $sformatf("differs from index %03x seq %05x accepted at %0d",
                                                   expected[found].payload[28:18],
                                                   expected[found].payload[17:0],
                                                   expected[found].accept)
                                       : $sformatf("differs from payload %012x", expected[found].payload)));
        continue;
      end
      matched++;
      if (low < 0 || stamp < low) low = stamp;
      if (stamp > high) high = stamp;

      // Each source's entries in the order of their events
      if (kind == EVENT) begin
        if (stamp <= lane_last[lane]) begin
          errors++;
          if (errors <= 10) fail($sformatf("trace %s: event entry %0d of lane %0d out of order", label, i, lane));
        end
        lane_last[lane] = stamp;
      end else if (kind != RESET) begin
        if (stamp < kind_last[kind]) begin
          errors++;
          if (errors <= 10) fail($sformatf("trace %s: entry %0d of kind %0d out of order", label, i, kind));
        end
        kind_last[kind] = stamp;
      end

    end
    check(triggers == 1, $sformatf("trace %s: %0d trigger entries", label, triggers));

    // Non-event entries ahead of the trigger entry were made in the trigger cycle or earlier
    for (int i = 0; i < position && i < read_entries; i++) begin
      entry = {words[4 * i + 2][7:0], words[4 * i + 1], words[4 * i]};
      if (!entry[71]) begin
        stamp = base | longint'(entry[66:47]);
        if (stamp < arm_stamp) stamp += longint'(1) << STAMP_W;
        if (int'(entry[70:67]) != MARK && stamp > trigger_stamp) begin
          errors++;
          if (errors <= 10) fail($sformatf("trace %s: entry %0d before the trigger entry made at %0d, after the trigger at %0d",
                                           label, i, stamp, trigger_stamp));
        end
      end
    end

    // Every entry the capture should hold between the first and the last one
    // read, away from the edges where the merge reorders a few cycles
    if (read_entries >= held && low >= 0)
      foreach (expected[k]) begin
        if (expected[k].used || expected[k].stamp <= low + 40 || expected[k].stamp_last >= high - 40)
          continue;
        if (!arm_kinds[expected[k].kind]) continue;
        missing++;
        if (missing <= 10)
          fail($sformatf("trace %s: no entry for kind %0d, lane %0d at stamp %0d", label,
                         expected[k].kind, expected[k].lane, expected[k].stamp));
      end
    check(errors == 0, $sformatf("trace %s: %0d entries match what the testbench saw, %0d do not",
                                 label, matched, errors));
    check(missing == 0, $sformatf("trace %s: %0d entries missing between stamps %0d and %0d",
                                  label, missing, low, high));
    check(dropped == 32'(missing), $sformatf("trace %s: %0d entries dropped, %0d missing", label, dropped, missing));

    // The trigger: the first enabled source that fired after arming
    check_trigger(label, trigger_stamp, sources);
    captures++;
  endfunction

  function automatic void check_trigger(string label, longint trigger_stamp, int sources);
    int fired = 0;
    bit early = 1'b0;
    foreach (candidates[k]) begin
      if (candidates[k].first <= arm_stamp) continue;
      if (trigger_stamp >= candidates[k].first && trigger_stamp <= candidates[k].last)
        fired |= 1 << candidates[k].source;
      else if (candidates[k].last < trigger_stamp) begin
        early = 1'b1;
        fail($sformatf("trace %s: source %0d fired at %0d, before the trigger taken at %0d",
                       label, candidates[k].source, candidates[k].first, trigger_stamp));
      end
    end
    check(fired == sources && !early,
          $sformatf("trace %s: trigger at stamp %0d from sources %02x, expected %02x", label,
                    trigger_stamp, fired, sources));
    check(out_rises.size() == 1 && out_rises[0] == trigger_stamp + 2,
          $sformatf("trace %s: %0d trigger_out pulses since arming, first at %0d, expected one at %0d",
                    label, out_rises.size(), out_rises.size() != 0 ? out_rises[0] : -1, trigger_stamp + 2));
    check(out_widths.size() >= 1 && out_widths[0] == 8,
          $sformatf("trace %s: trigger_out high for %0d cycles", label,
                    out_widths.size() != 0 ? out_widths[0] : -1));
    if (sources == 'h10 && out_rise_times.size() != 0) begin
      realtime rise = -1.0;
      foreach (pin_rises[k]) if (pin_rises[k] < out_rise_times[0]) rise = pin_rises[k];
      check(out_rise_times[0] - rise >= 60.0 && out_rise_times[0] - rise <= 100.0,
            $sformatf("trace %s: trigger_in to trigger_out %.1f ns, expected 60 to 100", label,
                      out_rise_times[0] - rise));
    end
  endfunction

  // A trigger that the capture must ignore leaves trigger_out low
  function automatic void final_check();
    if (captures != 0)
      check(out_rises.size() <= 1,
            $sformatf("trace: %0d trigger_out pulses since the last arming, at most one expected",
                      out_rises.size()));
  endfunction

endmodule
