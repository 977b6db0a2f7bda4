// RGMII PHY receive-side model

module rgmii_source #(
  parameter string NAME = "A"
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  localparam realtime NOMINAL_PERIOD = 8.0;

  // The PHY delays RXC by a quarter period so that it is centred on the data
  localparam realtime CLOCK_DELAY = 2.0;

  localparam int IDLE_BYTES = 12;

  // Clock offset in ppm, a triangle between -limit and +limit that moves
  // by ppm_rate every microsecond
  real ppm_start = 0.0;
  real ppm_rate  = 0.0;
  real ppm_limit = 100.0;
  real ppm_now   = 0.0;
  real ppm_low   = 0.0;
  real ppm_high  = 0.0;

  bit  clock_stopped = 1'b0;
  bit  link_up       = 1'b1;
  bit  halt_request  = 1'b0;
  bit  halt_level    = 1'b0;
  bit  halted        = 1'b0;
  bit  muted         = 1'b0;
  bit  player_done   = 1'b0;
  int  frames_sent   = 0;
  int  frames_lost   = 0;
  int  bytes_sent    = 0;

  // Byte times to send: {rx_dv, rx_er, data}
  logic [9:0] line_queue [$];

  function automatic real ppm_at(realtime now);
    real value, span;
    value = ppm_start + ppm_rate * (now / 1000.0);
    span  = 2.0 * ppm_limit;
    if (ppm_limit <= 0.0) return ppm_start;
    value = value + ppm_limit;
    while (value < 0.0) value += 2.0 * span;
    while (value >= 2.0 * span) value -= 2.0 * span;
    if (value > span) value = 2.0 * span - value;
    return value - ppm_limit;
  endfunction

  function automatic logic [3:0] status_nibble();
    // Full duplex, 125 MHz receive clock, link bit
    return {1'b1, 2'b10, link_up};
  endfunction

  // Queue one frame with preamble, SFD and the minimum gap
  task automatic push_frame(input logic [7:0] frame [$], input int preamble);
    if (clock_stopped || halt_request || muted) begin
      frames_lost++;
      return;
    end
    for (int k = 0; k < preamble; k++) line_queue.push_back({2'b10, 8'h55});
    line_queue.push_back({2'b10, 8'hD5});
    foreach (frame[k]) line_queue.push_back({2'b10, frame[k]});
    for (int k = 0; k < IDLE_BYTES; k++) line_queue.push_back({2'b00, 8'h00});
  endtask

  function automatic bit line_idle();
    return line_queue.size() == 0;
  endfunction

  // Drive one byte time per clock, DDR with the clock delayed
  initial begin : line
    realtime edge_time, period;
    int phase_ps;
    logic [9:0] item;
    bit from_queue;
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = status_nibble();
    edge_time = 1.0;

    // Move the clock by the receive phase of a pin latency run
    if ($value$plusargs("rx_phase_ps=%d", phase_ps)) edge_time += real'(phase_ps) / 1000.0;
    forever begin
      if (clock_stopped) begin
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        wait (!clock_stopped);
        edge_time = $realtime + NOMINAL_PERIOD;
      end

      // Halt with the clock low, RX_CTL and RXD frozen mid-byte
      if (halt_request && !halt_level) begin
        line_queue.delete();
        halted = 1'b1;
        wait (!halt_request);
        halted = 1'b0;
        edge_time = $realtime + NOMINAL_PERIOD / 2.0;
      end
      ppm_now = ppm_at(edge_time);
      if (ppm_now < ppm_low)  ppm_low  = ppm_now;
      if (ppm_now > ppm_high) ppm_high = ppm_now;
      period = NOMINAL_PERIOD * (1.0 + ppm_now * 1.0e-6);
      from_queue = line_queue.size() != 0;
      item = from_queue ? line_queue.pop_front() : {2'b00, 8'h00};
      if (from_queue) bytes_sent++;

      if (edge_time > $realtime) #(edge_time - $realtime);
      rx_ctl = item[9];
      rxd    = item[9] ? item[3:0] : status_nibble();
      #(edge_time + CLOCK_DELAY - $realtime);
      rxc = 1'b1;

      // Halt with the clock high. The held edge counts as taken, so the
      // clock falls half a period after it returns.
      if (halt_request && halt_level) begin
        line_queue.delete();
        halted = 1'b1;
        wait (!halt_request);
        halted = 1'b0;
        edge_time = $realtime - CLOCK_DELAY;
      end
      #(edge_time + period / 2.0 - $realtime);
      rx_ctl = item[9] ^ item[8];
      rxd    = item[9] ? item[7:4] : status_nibble();
      #(edge_time + period / 2.0 + CLOCK_DELAY - $realtime);
      rxc = 1'b0;
      edge_time += period;
    end
  end

  // Stop the clock at its next edge to the given level for a time, with
  // RX_CTL and RXD frozen. The player goes on, so that frames due meanwhile
  // are lost rather than sent late.
  task automatic halt_for(input longint length_ns, input bit level);
    fork
      begin
        halt_level   = level;
        halt_request = 1'b1;
        wait (halted);
        note($sformatf("port %s: receive clock held %0d for %0d ns", NAME, level, length_ns));
        #(real'(length_ns));
        halt_request = 1'b0;
        wait (!halted);
        note($sformatf("port %s: receive clock runs again", NAME));
      end
    join_none
  endtask

  // Drop RX_CTL at the next byte and send nothing for a time while the
  // clock runs, with the link reported down or still up
  task automatic cut_for(input longint length_ns, input bit link);
    fork
      begin
        muted   = 1'b1;
        link_up = link;
        line_queue.delete();
        if (link) note($sformatf("port %s: RX_CTL falls, feed stopped with the link up for %0d ns",
                                 NAME, length_ns));
        else      note($sformatf("port %s: RX_CTL falls, link down for %0d ns", NAME, length_ns));
        #(real'(length_ns));
        muted   = 1'b0;
        link_up = 1'b1;
        note($sformatf("port %s: feed back, link up", NAME));
      end
    join_none
  endtask

  // Play a stimulus file: timed frames, clock stops and link changes
  task automatic play(input string path, input realtime base = 0.0);
    int fd, count, preamble, code;
    longint at_ns, length_ns;
    string word;
    logic [7:0] value;
    logic [7:0] frame [$];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("port %s: cannot open %s", NAME, path));
      player_done = 1'b1;
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "end") break;
      if (word == "ppm") begin
        code = $fscanf(fd, "%f %f %f", ppm_start, ppm_rate, ppm_limit);
        ppm_low  = ppm_at($realtime);
        ppm_high = ppm_low;
        continue;
      end
      code = $fscanf(fd, "%d", at_ns);
      if (base + real'(at_ns) > $realtime) #(base + real'(at_ns) - $realtime);
      if (word == "frame") begin
        code = $fscanf(fd, "%d %d", preamble, count);
        frame.delete();
        repeat (count) begin
          code = $fscanf(fd, "%h", value);
          frame.push_back(value);
        end
        if (code != 1) fail($sformatf("port %s: short frame in %s", NAME, path));
        push_frame(frame, preamble);
        frames_sent++;
      end else if (word == "stop") begin
        code = $fscanf(fd, "%d", length_ns);
        note($sformatf("port %s: receive clock stops for %0d ns", NAME, length_ns));
        clock_stopped = 1'b1;
        line_queue.delete();
        #(real'(length_ns));
        clock_stopped = 1'b0;
        note($sformatf("port %s: receive clock runs again", NAME));
      end else if (word == "halt") begin
        code = $fscanf(fd, "%d %d", length_ns, count);
        halt_for(length_ns, count != 0);
      end else if (word == "cut") begin
        code = $fscanf(fd, "%d %d", length_ns, count);
        cut_for(length_ns, count != 0);
      end else if (word == "link") begin
        code = $fscanf(fd, "%d", count);
        link_up = count != 0;
        note($sformatf("port %s: link %s", NAME, link_up ? "up" : "down"));
      end else begin
        fail($sformatf("port %s: unknown item '%s' in %s", NAME, word, path));
        break;
      end
    end
    $fclose(fd);
    wait (line_queue.size() == 0);
    player_done = 1'b1;
  endtask

endmodule
