// Clause 22 PHY model

module mdio_phy #(
  parameter string   NAME         = "A",
  parameter int      ADDRESS      = 1,
  parameter bit      BUS_CHECKS   = 1'b1,
  parameter realtime OUTPUT_DELAY = 300.0
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic reset_n
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  localparam realtime TOLERANCE = 0.01;
  localparam realtime PROBE_AT  = 107.0;
  localparam realtime PROBE_FOR = 2.0;
  localparam int      WRITE     = 1;
  localparam int      READ      = 2;

  typedef struct {
    int          op;
    int          phy;
    int          register_address;
    logic [15:0] data;
    logic [15:0] mask;
    string       outcome;
  } frame_t;

  // Figures of the expectation file
  realtime bit_time = 0.0, half_time = 0.0, setup_time = 0.0, hold_time = 0.0, idle_time = 0.0;
  realtime min_reset = 0.0, recovery = 0.0;
  bit      loaded = 1'b0;

  logic [15:0] defaults [32];
  logic [15:0] writable [32];
  logic [15:0] registers [32];
  logic [15:0] final_values [32];
  bit          final_listed [32];
  frame_t      expected_frames [$];
  frame_t      expected_accesses [$];
  int          expected_pulses = 0;
  int          expected_level = 0;

  int frames_seen = 0, answered = 0, ignored = 0, cut = 0, pulses = 0, frames_cut = 0, probes = 0;

  // Line drivers: the PHY's output and the release probe
  logic drive = 1'b0, level = 1'b1, probe = 1'b0;
  assign mdio = (drive || probe) ? (level && !probe) : 1'bz;

  // Read the expectation file
  task automatic load(input string path);
    int fd, code, phy, register_address, count;
    string word, outcome;
    logic [15:0] value, mask;
    frame_t item;
    for (int k = 0; k < 32; k++) begin
      defaults[k] = '0;
      writable[k] = '0;
      final_listed[k] = 1'b0;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("phy %s: cannot open %s", NAME, path));
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "end") begin
        loaded = 1'b1;
        break;
      end
      if (word == "timing") begin
        code = $fscanf(fd, "%f %f %f %f %f %f %f", bit_time, half_time, setup_time, hold_time,
                       idle_time, min_reset, recovery);
      end else if (word == "register") begin
        code = $fscanf(fd, "%d %d %h %h", phy, register_address, value, mask);
        if (phy == ADDRESS) begin
          defaults[register_address] = value;
          writable[register_address] = mask;
        end
      end else if (word == "frame" || word == "access") begin
        code = $fscanf(fd, "%d %d %d %h %h %s", item.op, item.phy, item.register_address,
                       item.data, item.mask, item.outcome);
        if (word == "frame") expected_frames.push_back(item);
        else if (item.phy == ADDRESS) expected_accesses.push_back(item);
      end else if (word == "final") begin
        code = $fscanf(fd, "%d %d %h", phy, register_address, value);
        if (phy == ADDRESS) begin
          final_values[register_address] = value;
          final_listed[register_address] = 1'b1;
        end
      end else if (word == "pulses") begin
        code = $fscanf(fd, "%d %d %d", phy, count, register_address);
        if (phy == ADDRESS) begin
          expected_pulses = count;
          expected_level = register_address;
        end
      end else begin
        fail($sformatf("phy %s: unknown item '%s' in %s", NAME, word, path));
        break;
      end
    end
    $fclose(fd);
    if (!loaded) fail($sformatf("phy %s: %s ends without 'end'", NAME, path));
    if (!BUS_CHECKS) expected_frames.delete();
    foreach (registers[k]) registers[k] = defaults[k];
    note($sformatf("phy %s at address %0d: %0d accesses expected, output delay %.0f ns",
                   NAME, ADDRESS, expected_accesses.size(), OUTPUT_DELAY));
  endtask

  // Reset pin: every low pulse lasts the minimum, registers return to defaults
  realtime low_since = 0.0, ready_at = 0.0;
  int      epoch = 0;
  bit      answering = 1'b0;

  initial begin
    #0.5;
    check(reset_n == 1'b0, $sformatf("phy %s: reset pin low at power-on", NAME));
  end

  always @(negedge reset_n) begin
    low_since = $realtime;
    epoch++;
    drive = 1'b0;
    foreach (registers[k]) registers[k] = defaults[k];
    if (answering) begin
      answering = 1'b0;
      cut++;
      note($sformatf("phy %s: reset during its own access, line released", NAME));
      current.outcome = "cut";
    end
  end

  always @(posedge reset_n) begin
    pulses++;
    ready_at = $realtime + recovery;
    check($realtime - low_since >= min_reset - TOLERANCE,
          $sformatf("phy %s: reset pulse of %.3f us, at least %.3f us", NAME,
                    ($realtime - low_since) / 1000.0, min_reset / 1000.0));
    note($sformatf("phy %s: reset pin rises after %.3f us low", NAME, ($realtime - low_since) / 1000.0));
  end

  // Bus monitor: frame fields on each rising edge of MDC
  int          index = -1, ones = 0, bits_in_frame = 0;
  bit          in_frame = 1'b0, any_frame = 1'b0;
  frame_t      current;
  logic [31:0] shift;
  realtime     last_rise = 0.0, last_fall = 0.0, frame_end = 0.0, last_change = 0.0, hold_from = 0.0;
  bit          hold_pending = 1'b0, probing = 1'b0, rose_in_frame = 1'b0;

  function automatic bit master_drives(int position);
    return position <= 45 || (position <= 63 && current.op == WRITE);
  endfunction

  task automatic release_probe(input realtime after, input string where);
    bit high_before, low_during;
    #(after + PROBE_AT);
    probing = 1'b1;
    high_before = mdio;
    probe = 1'b1;
    #(PROBE_FOR);
    low_during = !mdio;
    probe = 1'b0;
    #(TOLERANCE);
    probing = 1'b0;
    probes++;
    if (!high_before) fail($sformatf("mdio: line released in %s, driven low", where));
    else if (!low_during) fail($sformatf("mdio: line released in %s, driven high", where));
    else pass($sformatf("mdio: line released in %s", where));
  endtask

  // Drive a level after the PHY's output delay, unless a reset came in between
  task automatic drive_later(input bit on, input bit value);
    int started = epoch;
    fork
      begin
        #(OUTPUT_DELAY);
        if (epoch == started && reset_n) begin
          drive = on;
          level = value;
        end
      end
    join_none
  endtask

  always @(negedge mdc) begin
    if (BUS_CHECKS && rose_in_frame)
      check($realtime - last_rise >= half_time - TOLERANCE && $realtime - last_rise <= half_time + TOLERANCE,
            $sformatf("mdc: high for %.3f ns, %.0f expected", $realtime - last_rise, half_time));
    last_fall = $realtime;
    rose_in_frame = 1'b0;
  end

  always @(mdio) begin
    if (!probing) begin
      if (BUS_CHECKS && hold_pending)
        check($realtime - hold_from >= hold_time - TOLERANCE,
              $sformatf("mdio: hold %.3f ns after MDC rises in bit %0d, %.0f required",
                        $realtime - hold_from, bits_in_frame - 1, hold_time));
      hold_pending = 1'b0;
      last_change = $realtime;
    end
  end

  always @(posedge mdc) begin
    logic    sample;
    int      position;
    realtime now;
    sample = mdio;
    now = $realtime;

    // A rising edge after more than two bit times ends a frame cut short
    if (in_frame && now - last_rise > 2.0 * bit_time) begin
      frames_cut++;
      if (BUS_CHECKS) fail($sformatf("mdio: frame cut after %0d bits", bits_in_frame));
      in_frame = 1'b0;
      index = -1;
      ones = 0;
      answering = 1'b0;
      drive = 1'b0;
    end

    // Clock timing within a frame and the idle bit between frames
    if (BUS_CHECKS) begin
      if (in_frame) begin
        check(now - last_rise >= bit_time - TOLERANCE && now - last_rise <= bit_time + TOLERANCE,
              $sformatf("mdc: period %.3f ns, %.0f expected", now - last_rise, bit_time));
        check(now - last_fall >= half_time - TOLERANCE && now - last_fall <= half_time + TOLERANCE,
              $sformatf("mdc: low for %.3f ns, %.0f expected", now - last_fall, half_time));
      end else begin
        check(now - last_fall >= half_time - TOLERANCE,
              $sformatf("mdc: low for %.3f ns before a frame", now - last_fall));
        if (any_frame)
          check(now - frame_end >= idle_time - TOLERANCE,
                $sformatf("mdc: %.3f ns from the last rising edge of a frame to the first of the next, %.0f required",
                          now - frame_end, idle_time));
      end
    end
    if (!in_frame) begin
      in_frame = 1'b1;
      bits_in_frame = 0;
      current = '{op: 0, phy: 0, register_address: 0, data: '0, mask: 16'hFFFF, outcome: "none"};
    end
    position = bits_in_frame;
    bits_in_frame++;
    last_rise = now;
    rose_in_frame = 1'b1;

    // Setup of every bit that the master drives
    if (BUS_CHECKS) begin
      hold_pending = 1'b0;
      if (index < 0 || master_drives(index + 1)) begin
        check(now - last_change >= setup_time - TOLERANCE,
              $sformatf("mdio: setup %.3f ns before MDC rises in bit %0d, %.0f required",
                        now - last_change, position, setup_time));
        hold_pending = 1'b1;
        hold_from = now;
      end
    end

    // Preamble and start
    if (index < 0) begin
      if (sample) ones++;
      else begin
        if (BUS_CHECKS) check(ones == 32, $sformatf("mdio: preamble of %0d ones, 32 expected", ones));
        index = 32;
      end
    end else begin
      index++;
      shift = {shift[30:0], sample};
      if (index == 33 && BUS_CHECKS) check(sample == 1'b1, "mdio: start bits 01");
      if (index == 35) begin
        current.op = int'(shift[1:0]);
        if (BUS_CHECKS) check(current.op == WRITE || current.op == READ,
                              $sformatf("mdio: op code %02b", shift[1:0]));
      end
      if (index == 40) current.phy = int'(shift[4:0]);
      if (index == 45) begin
        current.register_address = int'(shift[4:0]);
        if (current.phy == ADDRESS) begin
          if (!reset_n || now < ready_at) begin
            string kind, state;
            kind = "write";
            if (current.op == READ) kind = "read";
            state = "its reset pin is low";
            if (reset_n) state = "it recovers from reset";
            ignored++;
            current.outcome = "reset";
            note($sformatf("phy %s: %s of register %0d while %s, ignored", NAME, kind,
                           current.register_address, state));
          end else begin
            answering = 1'b1;
            current.outcome = "answered";
          end
        end
        if (BUS_CHECKS && current.op == READ)
          fork release_probe(half_time, "the first turnaround bit of a read"); join_none
      end

      // Turnaround: the master drives 10 in a write, the PHY drives 0 in a read
      if (index == 46 && current.op == WRITE && BUS_CHECKS)
        check(sample == 1'b1, "mdio: first turnaround bit of a write is 1");
      if (index == 47 && current.op == WRITE && BUS_CHECKS)
        check(sample == 1'b0, "mdio: second turnaround bit of a write is 0");
      if (answering && current.op == READ) begin
        if (index >= 47 && !level && drive)
          check(sample == 1'b0, $sformatf("phy %s: line low while it drives 0 in bit %0d", NAME, index));
        if (index == 46) drive_later(1'b1, 1'b0);
        if (index >= 47 && index < 63) drive_later(1'b1, registers[current.register_address][62 - index]);
        if (index == 63) drive_later(1'b0, 1'b1);
      end

      // End of the frame at the last data bit
      if (index == 63) begin
        current.data = shift[15:0];
        frames_seen++;
        if (answering && current.op == WRITE) begin
          registers[current.register_address] =
              (registers[current.register_address] & ~writable[current.register_address]) |
              (current.data & writable[current.register_address]);
        end
        if (answering) answered++;
        answering = 1'b0;
        if (verbose > 0)
          note($sformatf("phy %s: frame op %0d phy %0d register %0d data %04x", NAME, current.op,
                         current.phy, current.register_address, current.data));
        compare_frame();
        in_frame = 1'b0;
        any_frame = 1'b1;
        frame_end = now;
        index = -1;
        ones = 0;
        if (BUS_CHECKS) fork release_probe(half_time, "the idle bit"); join_none
      end
    end
  end

  // Compare a finished frame with the next expected one on the bus and at this PHY
  function automatic void compare_frame();
    frame_t want;
    if (BUS_CHECKS) begin
      if (expected_frames.size() == 0)
        fail($sformatf("mdio: unexpected frame op %0d phy %0d register %0d data %04x",
                       current.op, current.phy, current.register_address, current.data));
      else begin
        want = expected_frames.pop_front();
        check(current.op == want.op && current.phy == want.phy &&
              current.register_address == want.register_address &&
              (current.data & want.mask) == (want.data & want.mask),
              $sformatf("mdio: frame %0d op %0d phy %0d register %0d data %04x, expected op %0d phy %0d register %0d data %04x mask %04x",
                        frames_seen, current.op, current.phy, current.register_address, current.data,
                        want.op, want.phy, want.register_address, want.data, want.mask));
      end
    end
    if (current.phy != ADDRESS) return;
    if (expected_accesses.size() == 0) begin
      fail($sformatf("phy %s: unexpected %s access to register %0d", NAME, current.outcome,
                     current.register_address));
      return;
    end
    want = expected_accesses.pop_front();
    check(current.op == want.op && current.register_address == want.register_address &&
          (current.data & want.mask) == (want.data & want.mask) && current.outcome == want.outcome,
          $sformatf("phy %s: %s op %0d register %0d data %04x, expected %s op %0d register %0d data %04x mask %04x",
                    NAME, current.outcome, current.op, current.register_address, current.data,
                    want.outcome, want.op, want.register_address, want.data, want.mask));
  endfunction

  // Expectations left at the end of the run
  function automatic void final_checks();
    check(loaded, $sformatf("phy %s: expectations loaded", NAME));
    if (BUS_CHECKS) begin
      check(expected_frames.size() == 0,
            $sformatf("mdio: %0d expected frames not seen", expected_frames.size()));
      check(!in_frame, $sformatf("mdio: frame unfinished at the end, %0d bits", bits_in_frame));
      note($sformatf("mdio: %0d frames, %0d cut, %0d release probes", frames_seen, frames_cut, probes));
    end
    check(expected_accesses.size() == 0,
          $sformatf("phy %s: %0d expected accesses not seen", NAME, expected_accesses.size()));
    check(pulses == expected_pulses && int'(reset_n) == expected_level,
          $sformatf("phy %s: %0d reset pulses ended and pin at %0d, expected %0d and %0d",
                    NAME, pulses, reset_n, expected_pulses, expected_level));
    for (int k = 0; k < 32; k++)
      if (final_listed[k])
        check(registers[k] == final_values[k],
              $sformatf("phy %s: register %0d holds %04x at the end, expected %04x",
                        NAME, k, registers[k], final_values[k]));
    if (!reset_n)
      note($sformatf("phy %s: reset pin low for the last %.3f us", NAME, ($realtime - low_since) / 1000.0));
    note($sformatf("phy %s: %0d accesses answered, %0d ignored in reset, %0d cut by reset",
                   NAME, answered, ignored, cut));
  endfunction

endmodule
