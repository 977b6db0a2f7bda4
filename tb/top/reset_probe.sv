// Reset probe of the top-level testbench

`include "reset_paths.svh"

module reset_probe;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;
  import lsws_pkg::*;

  localparam realtime CORE_PERIOD = 20.0;

  // Host edges from the edge after the last command byte is pushed to the
  // edge that flips the request toggle, with the bridge idle in RECEIVE,
  // and core edges from the toggle to the one that samples reg_req
  localparam int AIM_HOST_EDGES = 7;
  localparam int AIM_CORE_EDGES = 4;

  typedef struct {
    string   kind;
    int      episode;
    string   signal;
    string   clock;
    string   reference;
    int      first;
    int      last;
    int      value;
    int      offset;
    bit      armed;
    bit      done;
    bit      failed;
    realtime ref_time;
    int      count;
    int      seen;
    int      state;
    realtime mark;
  } check_t;

  typedef struct {
    int      id;
    string   kind;
    int      value;
    string   signal;
    int      episode;
    bit      purge;
    bit      served;
    bit      pushed;
    realtime target;
    bit      landed;
  } aim_t;

  typedef struct {
    string      port;
    int         episode;
    string      reference;
    int         offset;
    int         preamble;
    logic [7:0] bytes [$];
    bit         pushed;
    realtime    idle_after;
  } frame_aim_t;

  typedef struct {
    string         kind;
    int            episode;
    int            edge_number;
    int            lane;
    logic [199:0]  data;
    logic [15:0]   address;
    int            busy;
    logic [31:0]   value;
    logic [31:0]   mask;
    bit            done;
  } inject_t;

  bit         active = 1'b0;
  bit         plant = 1'b0;
  string      episodes [$];
  longint     episode_e0 [$];
  realtime    episode_t0 [$];
  int         started = 0;
  check_t     checks [$];
  aim_t       aims [$];
  frame_aim_t frame_aims [$];
  inject_t    injects [$];
  int         expected_duplicates = -1;
  int         probe_passed = 0, probe_failed = 0;
  realtime    button_at = 0.0, button_length = 0.0, button_release = -1.0;
  bit         button_pending = 1'b0;
  longint     core_edge = 0;
  realtime    core_time = 0.0, host_time = 0.0, host_period = 16.667;
  int         published [2] = '{0, 0};
  int         popped [2] = '{0, 0};
  int         flushed [2] = '{0, 0};
  bit         in_reset_last [2] = '{1'b0, 1'b0};
  localparam int LANES = `RESET_LANES;
  int         outstanding [LANES] = '{default: 0};

  // Every reset rises and falls on a rising edge of its own clock, except
  // where power-on or a lost receive clock asserts it
  logic power_on, lost_a, lost_b;
  assign power_on = !`RESET_BUTTON || !`RESET_DUT.pll_lock;
  assign lost_a   = power_on || `RESET_DUT.rx_a_clock_lost;
  assign lost_b   = power_on || `RESET_DUT.rx_b_clock_lost;

  reset_edge_monitor #(.NAME("rst_core")) core_edges (
    .clk(`RESET_DUT.clk_core), .rst(`RESET_DUT.rst_core), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_lane")) lane_edges (
    .clk(`RESET_DUT.clk_core), .rst(`RESET_DUT.rst_lane), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_sram")) sram_edges (
    .clk(`RESET_DUT.clk_sram), .rst(`RESET_DUT.rst_sram), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_tx")) tx_edges (
    .clk(`RESET_DUT.clk_tx), .rst(`RESET_DUT.rst_tx), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_rx_a")) rx_a_edges (
    .clk(`RESET_DUT.clk_rx_a), .rst(`RESET_DUT.rst_rx_a), .asynchronous(lost_a));
  reset_edge_monitor #(.NAME("rst_rx_b")) rx_b_edges (
    .clk(`RESET_DUT.clk_rx_b), .rst(`RESET_DUT.rst_rx_b), .asynchronous(lost_b));
  reset_edge_monitor #(.NAME("rst_host")) host_edges (
    .clk(`RESET_DUT.clk_host), .rst(`RESET_DUT.rst_host), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("record buffer A, core reset on rx_a")) buffer_a_rx_edges (
    .clk(`RESET_DUT.clk_rx_a), .rst(`RESET_BUFFER_A_RX), .asynchronous(lost_a));
  reset_edge_monitor #(.NAME("record buffer A, rx_a reset on core")) buffer_a_core_edges (
    .clk(`RESET_DUT.clk_core), .rst(`RESET_BUFFER_A_CORE), .asynchronous(lost_a));
  reset_edge_monitor #(.NAME("record buffer B, core reset on rx_b")) buffer_b_rx_edges (
    .clk(`RESET_DUT.clk_rx_b), .rst(`RESET_BUFFER_B_RX), .asynchronous(lost_b));
  reset_edge_monitor #(.NAME("record buffer B, rx_b reset on core")) buffer_b_core_edges (
    .clk(`RESET_DUT.clk_core), .rst(`RESET_BUFFER_B_CORE), .asynchronous(lost_b));
  reset_edge_monitor #(.NAME("formatter, core reset on tx")) formatter_tx_edges (
    .clk(`RESET_DUT.clk_tx), .rst(`RESET_FORMATTER_TX), .asynchronous(power_on));

  function automatic void edge_checks();
    core_edges.final_check();
    lane_edges.final_check();
    sram_edges.final_check();
    tx_edges.final_check();
    rx_a_edges.final_check();
    rx_b_edges.final_check();
    host_edges.final_check();
    buffer_a_rx_edges.final_check();
    buffer_a_core_edges.final_check();
    buffer_b_rx_edges.final_check();
    buffer_b_core_edges.final_check();
    formatter_tx_edges.final_check();
  endfunction

  // Read the reset items of a case
  function automatic logic [7:0] hex_byte(string text, int at);
    string pair = text.substr(2 * at, 2 * at + 1);
    return 8'(pair.atohex());
  endfunction

  task automatic load(input string path);
    int fd, code, episode;
    string line, word, a, b;
    int n1, n2, n3;
    check_t item;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    active = 1'b1;
    episode = -1;
    while ($fgets(line, fd) != 0) begin
      code = $sscanf(line, "%s", word);
      if (code != 1) continue;
      item = '{kind: word, episode: episode, signal: "", clock: "", reference: "", first: 0, last: 0,
               value: 0, offset: 0, armed: 1'b0, done: 1'b0, failed: 1'b0, ref_time: -1.0,
               count: 0, seen: 0, state: 0, mark: 0.0};
      if (word == "episode") begin
        code = $sscanf(line, "%s %s", word, a);
        episodes.push_back(a);
        episode_e0.push_back(-1);
        episode_t0.push_back(-1.0);
        episode++;
      end else if (word == "aim") begin
        aim_t aim;
        code = $sscanf(line, "%s %d %s %s %d", word, n1, a, b, n2);
        aim.id = n1;
        aim.kind = a;
        aim.episode = episode;
        aim.served = 1'b0;
        aim.pushed = 1'b0;
        aim.landed = 1'b0;
        aim.target = -1.0;
        aim.purge = 1'b0;
        if (a == "during") begin
          aim.signal = b;
          aim.purge = n2 != 0;
        end else begin
          code = $sscanf(line, "%s %d %s %d", word, n1, a, n2);
          aim.value = n2;
        end
        aims.push_back(aim);
      end else if (word == "frame") begin
        frame_aim_t frame;
        string data;
        code = $sscanf(line, "%s %s %s %d %d %d %s", word, a, b, n1, n2, n3, data);
        frame.port = a;
        frame.episode = episode;
        frame.reference = b;
        frame.offset = n1;
        frame.preamble = n2;
        for (int k = 0; k < n3; k++) frame.bytes.push_back(hex_byte(data, k));
        frame.pushed = 1'b0;
        frame.idle_after = -1.0;
        frame_aims.push_back(frame);
        item.kind = "frame";
        item.value = frame_aims.size() - 1;
        checks.push_back(item);
      end else if (word == "event" || word == "read") begin
        inject_t inject;
        inject.kind = word;
        inject.episode = episode;
        inject.done = 1'b0;
        if (word == "event")
          code = $sscanf(line, "%s %d %d %h", word, inject.edge_number, inject.lane, inject.data);
        else
          code = $sscanf(line, "%s %d %h %d %h %h", word, inject.edge_number, inject.address,
                         inject.busy, inject.value, inject.mask);
        injects.push_back(inject);
        item.kind = {"inject_", word};
        item.value = injects.size() - 1;
        checks.push_back(item);
      end else if (word == "level") begin
        code = $sscanf(line, "%s %s %d %d %d", word, item.signal, item.first, item.last, item.value);
        checks.push_back(item);
      end else if (word == "down_through_frame") begin
        code = $sscanf(line, "%s %s %d", word, item.signal, item.first);
        checks.push_back(item);
      end else if (word == "last_high") begin
        code = $sscanf(line, "%s %s %s %s %d %d", word, item.signal, item.clock, item.reference,
                       item.offset, item.value);
        checks.push_back(item);
      end else if (word == "accept") begin
        code = $sscanf(line, "%s %d %d %d %d", word, item.value, item.first, item.last, item.offset);
        checks.push_back(item);
      end else if (word == "first_pop") begin
        code = $sscanf(line, "%s %s %h", word, item.signal, item.value);
        checks.push_back(item);
      end else if (word == "live_before_head") begin
        code = $sscanf(line, "%s %s", word, item.signal);
        checks.push_back(item);
      end else if (word == "tx_cut" || word == "loader" || word == "wheel" || word == "round_trip" ||
                   word == "in_flight") begin
        code = $sscanf(line, "%s %d %d", word, item.value, item.offset);
        checks.push_back(item);
      end else if (word == "host_pins" || word == "sram_quiet" || word == "update_during") begin
        checks.push_back(item);
      end else if (word == "button") begin
        code = $sscanf(line, "%s %d %d", word, n1, n2);
        button_at = real'(n1);
        button_length = real'(n2);
        button_pending = 1'b1;
      end else if (word == "duplicates") begin
        code = $sscanf(line, "%s %d", word, n1);
        expected_duplicates = n1;
      end else if (word != "end") begin
        fail($sformatf("reset probe: unknown item '%s' in %s", word, path));
      end
    end
    $fclose(fd);
    note($sformatf("reset probe: %0d episodes, %0d checks, %0d aimed commands from %s",
                   episodes.size(), checks.size(), aims.size(), path));
  endtask

  function automatic void verdict(int index, bit ok, string text);
    checks[index].done = 1'b1;
    checks[index].failed = !ok;
    report(ok, {"reset ", episodes[checks[index].episode], ": ", text});
  endfunction

  function automatic void report(bit ok, string text);
    if (ok) probe_passed++;
    else    probe_failed++;
    check(ok, text);
  endfunction

  function automatic bit started_episode(int episode);
    return episode >= 0 && episode < started;
  endfunction

  function automatic int relative(int episode);
    return int'(core_edge - episode_e0[episode]);
  endfunction

  // Levels the checks name, sampled before the edge
  function automatic int sample(string name);
    case (name)
      "busy":         return int'(`RESET_DUT.rst_core || |`RESET_DUT.lane_sweep_busy);
      "live_a":       return int'(`RESET_DUT.port_live[0]);
      "live_b":       return int'(`RESET_DUT.port_live[1]);
      "clock_a":      return int'(`RESET_DUT.a_clock_active);
      "clock_b":      return int'(`RESET_DUT.b_clock_active);
      "link_a":       return int'(`RESET_DUT.a_link_up);
      "link_b":       return int'(`RESET_DUT.b_link_up);
      "update":       return int'(|`RESET_DUT.upd_valid);
      "sram_request": return int'(|`RESET_DUT.sram_req_valid);
      "rst_core":     return int'(`RESET_DUT.rst_core);
      "rst_sram":     return int'(`RESET_DUT.rst_sram);
      "rst_tx":       return int'(`RESET_DUT.rst_tx);
      "rst_rx_a":     return int'(`RESET_DUT.rst_rx_a);
      "rst_rx_b":     return int'(`RESET_DUT.rst_rx_b);
      "rst_host":     return int'(`RESET_DUT.rst_host);
      "por_core":     return int'(`RESET_DUT.por_core);
      "por_host":     return int'(`RESET_DUT.por_host);
      "tx_reset":     return int'(`RESET_DUT.rst_tx || `RESET_DUT.tx_flush);
      default: begin
        fail($sformatf("reset probe: unknown signal %s", name));
        return -1;
      end
    endcase
  endfunction

  // Aimed commands: the last byte is pushed so that the request reaches the
  // register file on the core edge aimed at
  always @(posedge `RESET_USB.clkout) begin
    if (host_time > 0.0) host_period = $realtime - host_time;
    host_time = $realtime;
    if (active && `RESET_USB.aim_waiting)
      foreach (aims[k])
        if (aims[k].id == `RESET_USB.aim_id && !aims[k].served) begin
          aims[k].served = 1'b1;
          fork
            serve_aim(k);
          join_none
        end
  end

  task automatic serve_aim(input int k);
    realtime target, flip, best, push;
    if (aims[k].kind == "during") begin
      while (sample(aims[k].signal) != 1) @(posedge `RESET_USB.clkout);
      repeat (4) @(posedge `RESET_USB.clkout);
      `RESET_USB.aim_purge = aims[k].purge;
      `RESET_USB.to_device.push_back(`RESET_USB.aim_last);
      `RESET_USB.aim_waiting = 1'b0;
      note($sformatf("reset probe: aimed command %0d pushed while %s is high", aims[k].id, aims[k].signal));
      aims[k].landed = 1'b1;
      return;
    end
    if (aims[k].kind == "edge") begin
      while (!started_episode(aims[k].episode)) @(posedge `RESET_USB.clkout);
      target = episode_t0[aims[k].episode] + CORE_PERIOD * aims[k].value;
    end else begin
      target = `RESET_USB.traffic_base + real'(aims[k].value);
      target = core_time + CORE_PERIOD * $ceil((target - core_time) / CORE_PERIOD);
    end

    // The toggle must flip between the fourth and the third core edge
    // before the target, so pick the host edge nearest the middle
    flip = target - CORE_PERIOD * (real'(AIM_CORE_EDGES) - 0.5);
    best = host_time + host_period * $floor((flip - host_time) / host_period + 0.5);
    push = best - host_period * real'(AIM_HOST_EDGES) - host_period / 2.0;
    aims[k].target = target;
    if (push < $realtime + 1.0) begin
      fail($sformatf("reset probe: aimed command %0d comes too late for %.3f ns", aims[k].id, target));
      `RESET_USB.to_device.push_back(`RESET_USB.aim_last);
      `RESET_USB.aim_waiting = 1'b0;
      return;
    end
    #(push - $realtime);
    if (`RESET_USB.to_device.size() != 0)
      fail($sformatf("reset probe: aimed command %0d pushed before its first bytes were read",
                     aims[k].id));
    `RESET_USB.to_device.push_back(`RESET_USB.aim_last);
    `RESET_USB.aim_waiting = 1'b0;
    aims[k].pushed = 1'b1;
  endtask

  // Button of the board
  initial begin
    wait (active);
    if (button_pending) begin
      wait (`RESET_USB.traffic_started);
      #(`RESET_USB.traffic_base + button_at - $realtime);
      note($sformatf("reset probe: reset button pressed for %.0f ns", button_length));
      `RESET_BUTTON = 1'b0;
      if (started < episodes.size() && episodes[started] == "button") start_episode();
      #(button_length);
      `RESET_BUTTON = 1'b1;
      button_release = $realtime;
    end
  end

  // Events and register accesses offered on an exact core edge
  task automatic drive_event(input int k);
    event_t value;
    value = event_t'(injects[k].data[$bits(event_t)-1:0]);
    #1.0;
    force `RESET_STEER_EVENT = value;
`ifdef LSWS_FOUR_LANES
    case (injects[k].lane)
      0: force `RESET_STEER_VALID[0] = 1'b1;
      1: force `RESET_STEER_VALID[1] = 1'b1;
      2: force `RESET_STEER_VALID[2] = 1'b1;
      default: force `RESET_STEER_VALID[3] = 1'b1;
    endcase
    @(posedge `RESET_DUT.clk_core);
    #1.0;
    case (injects[k].lane)
      0: force `RESET_STEER_VALID[0] = 1'b0;
      1: force `RESET_STEER_VALID[1] = 1'b0;
      2: force `RESET_STEER_VALID[2] = 1'b0;
      default: force `RESET_STEER_VALID[3] = 1'b0;
    endcase
    @(posedge `RESET_DUT.clk_core);
    #1.0;
    case (injects[k].lane)
      0: release `RESET_STEER_VALID[0];
      1: release `RESET_STEER_VALID[1];
      2: release `RESET_STEER_VALID[2];
      default: release `RESET_STEER_VALID[3];
    endcase
`else
    force `RESET_STEER_VALID = 1'b1;
    @(posedge `RESET_DUT.clk_core);
    #1.0;
    force `RESET_STEER_VALID = 1'b0;
    @(posedge `RESET_DUT.clk_core);
    #1.0;
    release `RESET_STEER_VALID;
`endif
    release `RESET_STEER_EVENT;
  endtask

  task automatic drive_read(input int k);
    logic [15:0] address;
    logic        write;
    #1.0;
    address = `RESET_REG_ADDR;
    write = `RESET_REG_WRITE;
    force `RESET_REG_ADDR = injects[k].address;
    force `RESET_REG_WRITE = 1'b0;
    force `RESET_REG_REQ = 1'b1;
    @(posedge `RESET_DUT.clk_core);
    #1.0;
    force `RESET_REG_REQ = 1'b0;
    force `RESET_REG_ADDR = address;
    force `RESET_REG_WRITE = write;
    @(posedge `RESET_DUT.clk_core);
    #1.0;
    release `RESET_REG_REQ;
    release `RESET_REG_ADDR;
    release `RESET_REG_WRITE;
  endtask

  // Frames that start on a receive edge chosen against a reset
  task automatic serve_frame(input int k, input int index);
    realtime edge_time, period, fall, sampled;
    int count;
    bit port_b;
    port_b = frame_aims[k].port == "b";
    while (!started_episode(frame_aims[k].episode)) @(posedge `RESET_DUT.clk_core);
    period = 8.0;
    if (frame_aims[k].reference == "release") begin
      // The first stage of the rx synchronizer falls on the first of the
      // three edges that release the reset. Queue the frame an edge ahead.
      if (port_b) @(negedge `RESET_RX_B_STAGE);
      else        @(negedge `RESET_RX_A_STAGE);
      count = 0;
      while (count < 1 + frame_aims[k].offset) begin
        if (port_b) @(posedge `RESET_DUT.clk_rx_b);
        else        @(posedge `RESET_DUT.clk_rx_a);
        count++;
      end
    end else begin
      fall = episode_t0[frame_aims[k].episode] + CORE_PERIOD * real'(frame_aims[k].offset);
      edge_time = $realtime;
      forever begin
        if (port_b) @(posedge `RESET_DUT.clk_rx_b);
        else        @(posedge `RESET_DUT.clk_rx_a);
        if ($realtime > edge_time) period = $realtime - edge_time;
        edge_time = $realtime;
        if (frame_aims[k].reference == "core_high" && edge_time + period < fall &&
            edge_time + 2.0 * period > fall) break;
        if (frame_aims[k].reference == "core_after" && edge_time < fall + 16.0 &&
            edge_time + period >= fall + 16.0) break;
      end
    end
    #1.0;
    if (port_b ? `RESET_SOURCE_B.line_queue.size() != 0 : `RESET_SOURCE_A.line_queue.size() != 0)
      fail($sformatf("reset probe: port %s busy when its aimed frame is pushed", frame_aims[k].port));
    if (port_b) `RESET_SOURCE_B.push_frame(frame_aims[k].bytes, frame_aims[k].preamble);
    else        `RESET_SOURCE_A.push_frame(frame_aims[k].bytes, frame_aims[k].preamble);
    frame_aims[k].pushed = 1'b1;

    // The first edge that samples RX_CTL high is the first preamble byte
    do begin
      if (port_b) @(posedge `RESET_DUT.clk_rx_b);
      else        @(posedge `RESET_DUT.clk_rx_a);
    end while (!(port_b ? tb_top.b_rx_ctl : tb_top.a_rx_ctl));
    sampled = $realtime;
    checks[index].mark = sampled;
    checks[index].armed = 1'b1;

    // Time the edge that samples the second idle byte after the frame
    repeat (frame_aims[k].preamble + frame_aims[k].bytes.size() + 2) begin
      if (port_b) @(posedge `RESET_DUT.clk_rx_b);
      else        @(posedge `RESET_DUT.clk_rx_a);
    end
    frame_aims[k].idle_after = $realtime;
  endtask

  // Core edges: episode starts, levels, acceptances, pops and the ring
  always @(posedge `RESET_DUT.clk_core) begin
    core_edge++;
    core_time = $realtime;
    if (active) core_checks();
  end

  // A CONTROL write that requests a reset is core edge 0 of its episode. The
  // button starts its episode when pressed, so core edge 1 follows the press.
  function automatic void start_episode();
    episode_e0[started] = core_edge;
    episode_t0[started] = $realtime;
    note($sformatf("reset probe: %s reset at %.3f ns", episodes[started], $realtime));
    for (int k = 0; k < frame_aims.size(); k++)
      if (frame_aims[k].episode == started)
        foreach (checks[c])
          if (checks[c].kind == "frame" && checks[c].value == k)
            fork
              serve_frame(k, c);
            join_none
    started++;
  endfunction

  function automatic void core_checks();
    int rel;
    bit control;
    control = `RESET_DUT.reg_req && `RESET_DUT.reg_write && `RESET_DUT.reg_addr == REG_CONTROL &&
              `RESET_DUT.reg_wdata[5:0] != 6'd0;
    if (started < episodes.size() && episodes[started] != "button" && control) start_episode();

    // Aimed commands land on their edge
    foreach (aims[k])
      if (aims[k].pushed && !aims[k].landed && aims[k].target > 0.0 && `RESET_DUT.reg_req) begin
        aims[k].landed = 1'b1;
        report(core_time - aims[k].target - (plant ? CORE_PERIOD : 0.0) < 1.0 &&
               aims[k].target + (plant ? CORE_PERIOD : 0.0) - core_time < 1.0,
               $sformatf("reset probe: aimed command %0d sampled at %.3f ns, aimed at %.3f ns",
                         aims[k].id, core_time, aims[k].target));
      end

    // Records published and popped, and left in a buffer that a reset empties
    published[0] += int'(`RESET_DUT.a_count_records);
    published[1] += int'(`RESET_DUT.b_count_records);
    if (`RESET_DUT.a_pop && `RESET_DUT.a_head_valid) popped[0]++;
    if (`RESET_DUT.b_pop && `RESET_DUT.b_head_valid) popped[1]++;
    for (int port = 0; port < 2; port++)
      if ((port == 0 ? `RESET_DUT.a_in_reset : `RESET_DUT.b_in_reset) && !in_reset_last[port]) begin
        if (published[port] != popped[port])
          note($sformatf("reset probe: %0d records emptied from the buffer of port %s",
                         published[port] - popped[port], port == 0 ? "A" : "B"));
        flushed[port] += published[port] - popped[port];
        popped[port] = published[port];
      end
    in_reset_last[0] = `RESET_DUT.a_in_reset;
    in_reset_last[1] = `RESET_DUT.b_in_reset;

    foreach (checks[k]) begin
      if (checks[k].done || !started_episode(checks[k].episode)) continue;
      rel = relative(checks[k].episode);
      case (checks[k].kind)
        "level": level_check(k, rel);
        "down_through_frame": down_check(k, rel);
        "accept": accept_check(k, rel);
        "first_pop": pop_check(k);
        "live_before_head": live_check(k);
        "wheel": wheel_check(k);
        "round_trip": trip_check(k, rel);
        "inject_event", "inject_read": inject_check(k, rel);
        "frame": frame_check(k);
        "update_during": during_check(k, rel);
        "in_flight": flight_check(k);
        default: ;
      endcase
    end

    // Events each lane has accepted and not yet issued
    for (int lane = 0; lane < LANES; lane++) begin
      if (`RESET_DUT.rst_core) outstanding[lane] = 0;
      else outstanding[lane] += int'(`RESET_BIT(`RESET_DUT.lane_accepted, lane)) -
                                int'(`RESET_BIT(`RESET_DUT.upd_valid, lane));
    end
  endfunction

  function automatic void level_check(int k, int rel);
    int want = checks[k].value ^ int'(plant);
    int got;
    if (rel < checks[k].first) return;
    got = sample(checks[k].signal);
    if (got != want && !checks[k].failed) begin
      verdict(k, 1'b0, $sformatf("%s reads %0d at core edge %0d, expected %0d from edge %0d to %0d",
                                 checks[k].signal, got, rel, want, checks[k].first, checks[k].last));
      return;
    end
    if (rel >= checks[k].last)
      verdict(k, 1'b1, $sformatf("%s is %0d from core edge %0d to %0d", checks[k].signal, want,
                                 checks[k].first, checks[k].last));
  endfunction

  // A port's status stays down through the frame aimed at its release and
  // up to the edge that samples the second idle byte after it
  function automatic void down_check(int k, int rel);
    int frame = -1;
    int got;
    if (rel < checks[k].first) return;
    foreach (frame_aims[f])
      if (frame_aims[f].episode == checks[k].episode) frame = f;
    if (frame < 0) begin
      verdict(k, 1'b0, $sformatf("%s: no aimed frame in this reset", checks[k].signal));
      return;
    end
    if (frame_aims[frame].idle_after >= 0.0 && core_time > frame_aims[frame].idle_after) begin
      verdict(k, 1'b1, $sformatf("%s is %0d from core edge %0d until the second idle byte after the aimed frame, core edge %0d",
                                 checks[k].signal, int'(plant), checks[k].first, rel - 1));
      return;
    end
    got = sample(checks[k].signal);
    if (got != int'(plant))
      verdict(k, 1'b0, $sformatf("%s reads %0d at core edge %0d, expected %0d from edge %0d until the second idle byte after the aimed frame",
                                 checks[k].signal, got, rel, int'(plant), checks[k].first));
  endfunction

  function automatic void accept_check(int k, int rel);
    int shift = plant ? 100 : 0;
    if (rel <= checks[k].offset || !`RESET_BIT(`RESET_DUT.lane_accepted, checks[k].value[1:0])) return;
    verdict(k, rel >= checks[k].first + shift && rel <= checks[k].last + shift,
            $sformatf("lane %0d accepts its first event at core edge %0d, expected %0d to %0d",
                      checks[k].value, rel, checks[k].first + shift, checks[k].last + shift));
  endfunction

  function automatic void pop_check(int k);
    bit b = checks[k].signal == "b";
    int want = (checks[k].value + int'(plant)) & 32'hFFFFFF;
    record_t head;
    bit in_reset;
    in_reset = b ? `RESET_DUT.b_in_reset : `RESET_DUT.a_in_reset;
    if (checks[k].state == 0 && in_reset) checks[k].state = 1;
    if (checks[k].state != 1 || in_reset) return;
    if (!(b ? `RESET_DUT.b_pop && `RESET_DUT.b_head_valid : `RESET_DUT.a_pop && `RESET_DUT.a_head_valid))
      return;
    head = b ? `RESET_DUT.b_head : `RESET_DUT.a_head;
    verdict(k, int'(head.seq[23:0]) == want,
            $sformatf("first record popped from port %s after its reset is %06x, expected %06x",
                      checks[k].signal, head.seq[23:0], want));
  endfunction

  function automatic void live_check(int k);
    bit b = checks[k].signal == "b";
    bit in_reset = b ? `RESET_DUT.b_in_reset : `RESET_DUT.a_in_reset;
    bit head = b ? `RESET_DUT.b_head_valid : `RESET_DUT.a_head_valid;
    bit live = `RESET_DUT.port_live[int'(b)];
    if (checks[k].state == 0 && in_reset) checks[k].state = 1;
    if (checks[k].state != 1 || in_reset || !head) return;
    verdict(k, live != plant, $sformatf("port %s %s live when its first record after the reset reaches the arbiter",
                                        checks[k].signal, live ? "is" : "is not"));
  endfunction

  function automatic void wheel_check(int k);
    int limit = plant ? 0 : checks[k].value;
    if (checks[k].state == 0 && `RESET_DUT.rst_sram) checks[k].state = 1;
    if (checks[k].state == 1 && !`RESET_DUT.rst_sram) begin
      checks[k].state = 2;
      checks[k].count = 0;
    end
    if (checks[k].state != 2) return;
    checks[k].count++;
    if (`RESET_WHEEL_FOUND)
      verdict(k, checks[k].count <= limit,
              $sformatf("the sram side finds the wheel %0d core edges after its reset, within %0d",
                        checks[k].count, limit));
    else if (checks[k].count > 64)
      verdict(k, 1'b0, "the sram side never finds the wheel");
  endfunction

  // Lanes issue updates while the transmit side is in reset, and the first
  // one after it is reported
  function automatic void during_check(int k, int rel);
    bit update = |`RESET_DUT.upd_valid;
    case (checks[k].state)
      0: if (`RESET_DUT.rst_tx) checks[k].state = 1;
      1: begin
        if (update && `RESET_DUT.rst_tx) checks[k].count++;
        if (!`RESET_DUT.rst_tx) begin
          checks[k].state = 2;
          checks[k].first = rel;
        end
      end
      default:
        if (update) begin
          note($sformatf("reset probe: first update after the transmit reset on core edge %0d, %0d after it",
                         rel, rel - checks[k].first));
          verdict(k, (checks[k].count > 0) != plant,
                  $sformatf("%0d updates issued while the transmit side is in reset", checks[k].count));
        end
    endcase
  endfunction

  // Lanes with events accepted and not issued when the core reset comes
  function automatic void flight_check(int k);
    int busy = 0;
    if (!`RESET_DUT.rst_core) return;
    for (int lane = 0; lane < LANES; lane++) busy += int'(outstanding[lane] > 0);
    verdict(k, busy >= checks[k].value + int'(plant),
            $sformatf("%0d lanes have events in flight at the core reset, expected %0d",
                      busy, checks[k].value + int'(plant)));
  endfunction

  // First ring read after the sweep, and its data SRAM_RT core cycles later
  function automatic void trip_check(int k, int rel);
    int want = checks[k].value + int'(plant);
    if (checks[k].state == 0 && rel > checks[k].offset && `RESET_WHEEL_SLOT)
      for (int lane = 0; lane < LANES; lane++)
        if (`RESET_DUT.sram_req_valid[lane] && !`RESET_DUT.sram_req[lane].write && checks[k].state == 0) begin
          checks[k].state = 1;
          checks[k].seen = lane;
          checks[k].first = rel;
        end
    if (checks[k].state == 1 && rel > checks[k].first && `RESET_DUT.sram_rsp_valid[checks[k].seen])
      verdict(k, rel - checks[k].first == want,
              $sformatf("first ring read after the sweep (lane %0d, core edge %0d) returns after %0d cycles, expected %0d",
                        checks[k].seen, checks[k].first, rel - checks[k].first, want));
  endfunction

  function automatic void inject_check(int k, int rel);
    int i = checks[k].value;
    if (!injects[i].done && rel == injects[i].edge_number - 1) begin
      injects[i].done = 1'b1;
      if (injects[i].kind == "read" && `RESET_REG_PENDING)
        verdict(k, 1'b0, "a host access is in flight where the probe offers a register read");
      fork
        if (injects[i].kind == "event") drive_event(i);
        else                             drive_read(i);
      join_none
      return;
    end
    if (injects[i].kind == "event") begin
      if (rel > injects[i].edge_number) checks[k].done = 1'b1;
      return;
    end
    if (rel > injects[i].edge_number && `RESET_DUT.reg_ack)
      verdict(k, int'(`RESET_DUT.reg_busy) == (injects[i].busy ^ int'(plant)) &&
                 ((`RESET_DUT.reg_rdata ^ injects[i].value) & injects[i].mask) == 0,
              $sformatf("register read of %04x at core edge %0d: busy %0d data %08x, expected busy %0d data %08x mask %08x",
                        injects[i].address, injects[i].edge_number, `RESET_DUT.reg_busy,
                        `RESET_DUT.reg_rdata, injects[i].busy ^ int'(plant), injects[i].value,
                        injects[i].mask));
  endfunction

  // An aimed frame starts on its receive edge: the release edge of its own
  // port, one before it, the last edge before rst_core falls or the first
  // edge 16 ns after
  function automatic void frame_check(int k);
    int i = checks[k].value;
    realtime sampled, reference;
    bit b = frame_aims[i].port == "b";
    if (!checks[k].armed) return;
    sampled = checks[k].mark;
    if (frame_aims[i].reference == "release") begin
      reference = b ? release_b : release_a;
      if (reference < episode_t0[checks[k].episode]) return;
      verdict(k, (sampled - reference) / 8.0 > real'(frame_aims[i].offset + int'(plant)) - 0.5 &&
                 (sampled - reference) / 8.0 < real'(frame_aims[i].offset + int'(plant)) + 0.5,
              $sformatf("frame on port %s starts %.3f ns from the rx release edge, aimed at %0d edges",
                        frame_aims[i].port, sampled - reference, frame_aims[i].offset));
    end else begin
      if (core_fall < episode_t0[checks[k].episode]) return;
      reference = core_fall;
      if (frame_aims[i].reference == "core_high")
        verdict(k, (sampled < reference && sampled + 8.5 > reference) != plant,
                $sformatf("frame on port %s starts %.3f ns before rst_core falls, on the last edge that samples it high",
                          frame_aims[i].port, reference - sampled));
      else
        verdict(k, (sampled >= reference + 16.0 && sampled < reference + 24.5) != plant,
                $sformatf("frame on port %s starts %.3f ns after rst_core falls, on the first edge 16 ns later",
                          frame_aims[i].port, sampled - reference));
    end
  endfunction

  // Release edges of the receive resets and the fall of rst_core
  realtime release_a = -1.0, release_b = -1.0, core_fall = -1.0;
  realtime high_a = -1.0, high_b = -1.0;

  always @(posedge `RESET_DUT.clk_rx_a) begin
    if (`RESET_DUT.rst_rx_a) high_a = $realtime;
    else if (high_a > 0.0) begin
      release_a = high_a;
      high_a = -1.0;
    end
    if (active) domain_edge("rx_a");
  end

  always @(posedge `RESET_DUT.clk_rx_b) begin
    if (`RESET_DUT.rst_rx_b) high_b = $realtime;
    else if (high_b > 0.0) begin
      release_b = high_b;
      high_b = -1.0;
    end
    if (active) domain_edge("rx_b");
  end

  always @(negedge `RESET_DUT.rst_core) if (active && started > 0) core_fall = $realtime;

  always @(posedge `RESET_DUT.clk_sram) if (active) domain_edge("sram");
  always @(posedge `RESET_DUT.clk_tx)   if (active) domain_edge("tx");
  always @(posedge `RESET_DUT.clk_host) if (active) domain_edge("host");
  always @(posedge `RESET_DUT.clk_core) if (active) domain_edge("core");

  // Checks counted in the edges of one clock
  function automatic void domain_edge(string clock);
    foreach (checks[k]) begin
      if (checks[k].done || !started_episode(checks[k].episode)) continue;
      if (checks[k].kind == "last_high" && checks[k].clock == clock) last_high_check(k);
      else if (clock == "host" && checks[k].kind == "host_pins") host_check(k);
      else if (clock == "tx" && checks[k].kind == "tx_cut") cut_check(k);
      else if (clock == "tx" && checks[k].kind == "loader") loader_check(k);
      else if (clock == "sram" && checks[k].kind == "sram_quiet") quiet_check(k);
    end
  endfunction

  // The n-th edge of a clock after a reference is the last that samples a
  // reset high
  function automatic void last_high_check(int k);
    int episode = checks[k].episode;
    int level;
    if (checks[k].ref_time < 0.0) begin
      if (checks[k].reference == "edge")
        checks[k].ref_time = episode_t0[episode] + CORE_PERIOD * checks[k].offset;
      else if (checks[k].reference == "button" && button_release > 0.0)
        checks[k].ref_time = button_release;
      else if ((checks[k].reference == "clock_a" || checks[k].reference == "clock_b") && checks[k].mark > 0.0)
        checks[k].ref_time = checks[k].mark + CORE_PERIOD * checks[k].offset;
    end
    level = sample(checks[k].signal);
    if (checks[k].ref_time >= 0.0 && $realtime > checks[k].ref_time + 0.001) checks[k].count++;
    if (level == 1) begin
      checks[k].state = 1;
      checks[k].seen = checks[k].count;
    end else if (checks[k].state == 1 && checks[k].ref_time >= 0.0) begin
      verdict(k, checks[k].seen == checks[k].value + int'(plant),
              $sformatf("%s is last sampled high on %s edge %0d after the %s reference, expected %0d",
                        checks[k].signal, checks[k].clock, checks[k].seen, checks[k].reference,
                        checks[k].value + int'(plant)));
    end
  endfunction

  // Clock monitor reference of the receive release after the button: the
  // first core edge that samples the clock active again
  always @(posedge `RESET_DUT.clk_core)
    if (active)
      foreach (checks[k])
        if (checks[k].kind == "last_high" && started_episode(checks[k].episode) && checks[k].mark == 0.0 &&
            (checks[k].reference == "clock_a" || checks[k].reference == "clock_b")) begin
          bit clock;
          clock = checks[k].reference == "clock_a" ? `RESET_DUT.a_clock_active : `RESET_DUT.b_clock_active;
          if (!clock) checks[k].armed = 1'b1;
          else if (checks[k].armed) checks[k].mark = $realtime;
        end

  // The bridge keeps its strobes high through a host reset and reads the
  // first waiting byte on the third edge after it
  function automatic void host_check(int k);
    int want_oe, want_rd;
    bit rst = `RESET_DUT.rst_host;
    case (checks[k].state)
      0: if (rst) checks[k].state = 1;
      1: begin
        if (!rst) begin
          checks[k].state = 2;
          checks[k].count = 1;
          if (!tb_top.usb_oe_n || !tb_top.usb_rd_n)
            verdict(k, 1'b0, "OE# or RD# low on the edge that ends the host reset");
        end else if (!(tb_top.usb_oe_n && tb_top.usb_rd_n && tb_top.usb_wr_n && &`RESET_DUT.fifo_data_hiz)
                     && !checks[k].failed) begin
          verdict(k, 1'b0, "a FIFO strobe is low or D is driven during the host reset");
        end
      end
      default: begin
        checks[k].count++;
        want_oe = checks[k].count >= 2 + int'(plant) ? 0 : 1;
        want_rd = checks[k].count >= 3 + int'(plant) ? 0 : 1;
        if (int'(tb_top.usb_oe_n) != want_oe || int'(tb_top.usb_rd_n) != want_rd)
          verdict(k, 1'b0, $sformatf("host edge %0d after the reset: OE# %0d RD# %0d, expected %0d %0d",
                                     checks[k].count, tb_top.usb_oe_n, tb_top.usb_rd_n, want_oe, want_rd));
        else if (checks[k].count == 3)
          verdict(k, !tb_top.usb_rxf_n,
                  "OE# low on the first host edge after the reset, RD# on the second and the first byte moves on the third");
      end
    endcase
  endfunction

  // The frame on the line ends with one error byte at the first tx edge of
  // the reset, and TX_EN stays low
  function automatic void cut_check(int k);
    int on_line = checks[k].value ^ int'(plant);
    case (checks[k].state)
      0: if (sample("tx_reset") == 1) begin
        checks[k].state = 1;
        checks[k].seen = int'(`RESET_TX_ENABLE);
        if (checks[k].offset != 0)
          fork
            begin
              #1.0;
              `RESET_SINK.reset_cut((checks[k].seen != 0) != plant);
            end
          join_none
      end
      1: begin
        checks[k].state = 2;
        if (checks[k].seen != on_line || int'(`RESET_TX_ENABLE) != on_line || int'(`RESET_TX_ERROR) != on_line)
          verdict(k, 1'b0, $sformatf("transmit MAC %s at the first tx edge of the reset, error byte %0d, expected %0d",
                                     checks[k].seen ? "in a frame" : "idle", `RESET_TX_ERROR, on_line));
      end
      default: begin
        if (`RESET_TX_ENABLE)
          verdict(k, 1'b0, "TX_EN high again during the transmit reset");
        else if (sample("tx_reset") == 0)
          verdict(k, 1'b1, on_line ? "the frame on the line ends with one error byte and TX_EN stays low"
                                   : "no frame on the line, TX_EN stays low");
      end
    endcase
  endfunction

  // A waiting frame is taken when the address loader has made two passes
  function automatic void loader_check(int k);
    int want = checks[k].value + int'(plant);
    case (checks[k].state)
      0: if (`RESET_DUT.rst_tx) checks[k].state = 1;
      1: if (!`RESET_DUT.rst_tx) begin
        checks[k].state = 2;
        checks[k].count = 1;
        checks[k].seen = 0;
      end
      default: begin
        if (`RESET_DUT.desc_take)
          verdict(k, checks[k].count == want && checks[k].seen > 0 && checks[k].seen < want,
                  $sformatf("frame taken on tx edge %0d after the reset, waiting from edge %0d, expected %0d",
                            checks[k].count, checks[k].seen, want));
        if (`RESET_DUT.desc_valid && checks[k].seen == 0) checks[k].seen = checks[k].count;
        checks[k].count++;
      end
    endcase
  endfunction

  // No write or access is issued and the address pins hold during an sram reset
  function automatic void quiet_check(int k);
    logic chip_enable_n = 1'b1;
`ifdef LSWS_SRAM_CE_N
    chip_enable_n = `RESET_DUT.sram_ce_n;
`endif
    if (`RESET_DUT.rst_sram) begin
      checks[k].count++;
      if (checks[k].count == 2) checks[k].seen = int'(`RESET_DUT.sram_addr);
      if (checks[k].count >= 2 && (!`RESET_DUT.sram_we_n == !plant || !chip_enable_n == !plant ||
                                   int'(`RESET_DUT.sram_addr) != checks[k].seen))
        if (!checks[k].failed)
          verdict(k, 1'b0, $sformatf("sram edge %0d of the reset: WE# %0d, CE# %0d, address %05x, held %05x",
                                     checks[k].count, `RESET_DUT.sram_we_n, chip_enable_n,
                                     `RESET_DUT.sram_addr, checks[k].seen));
    end else if (checks[k].count > 0) begin
      verdict(k, 1'b1, $sformatf("WE# and CE# high and the address held for %0d sram edges of the reset",
                                 checks[k].count - 1));
    end
  endfunction

  // Results after the run
  function automatic void final_checks();
    int duplicates;
    int shift = plant ? 256 : 0;
    edge_checks();
    if (!active) return;
    foreach (checks[k])
      if (!checks[k].done) begin
        probe_failed++;
        fail($sformatf("reset %s: check %s %s never ran to its end",
                       checks[k].episode >= 0 ? episodes[checks[k].episode] : "none",
                       checks[k].kind, checks[k].signal));
      end
    foreach (aims[k])
      if (!aims[k].served || !aims[k].landed)
        fail($sformatf("reset probe: aimed command %0d not served", aims[k].id));
    check(started == episodes.size(), $sformatf("reset probe: %0d of %0d resets seen", started, episodes.size()));
    if (expected_duplicates >= 0) begin
      duplicates = `RESET_USB.burst_words.size() > 11 ? int'(`RESET_USB.burst_words[11]) : -1;
      report(duplicates == expected_duplicates + shift - flushed[0] - flushed[1],
             $sformatf("reset probe: %0d duplicates, the model's %0d less %0d and %0d records emptied from the buffers of ports A and B",
                       duplicates, expected_duplicates + shift, flushed[0], flushed[1]));
    end
    note($sformatf("reset probe: %0d of %0d checks passed", probe_passed, probe_passed + probe_failed));
  endfunction

  initial begin
    string directory;
    if (!$value$plusargs("stimulus=%s", directory)) directory = "build/sim/short";
    plant = $test$plusargs("reset_plant");
    load({directory, "/resets.stim"});
    if (active && plant) note("reset probe: every expectation planted wrong");
  end

endmodule
