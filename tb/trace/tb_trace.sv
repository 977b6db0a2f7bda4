// Trace capture testbench

`timescale 1ns/1ps

module tb_trace;
  import lsws_pkg::*;
  import tb_report::*;

  localparam int DEPTH      = 2048;
  localparam int STAMP_FIFO = 16;
  localparam int IN_FLIGHT  = 3;
  localparam int ACCEPT_GAP = 8;
  localparam int ISSUE_GAP  = 6;
  localparam int WINDOW     = 64;
  localparam int UNBOUNDED  = 1 << 30;

  localparam logic [31:0] CONFIG_POWER_ON  = 32'h02FD0400;
  localparam logic [31:0] TRIGGER_POWER_ON = 32'h00000008;
  localparam logic [31:0] CONFIG_MASK      = 32'h02FF07FF;
  localparam logic [31:0] ERROR_MASK_BITS  = 32'h017FFFFF;

  // Register offsets in the range
  localparam logic [9:0] TRACE_CONTROL     = 10'h000;
  localparam logic [9:0] TRACE_CONFIG      = 10'h004;
  localparam logic [9:0] TRACE_TRIGGER     = 10'h008;
  localparam logic [9:0] TRACE_MATCH_INDEX = 10'h00C;
  localparam logic [9:0] TRACE_MATCH_SEQ   = 10'h010;
  localparam logic [9:0] TRACE_ERROR_MASK  = 10'h014;
  localparam logic [9:0] TRACE_STATUS      = 10'h018;
  localparam logic [9:0] TRACE_ENTRIES     = 10'h01C;
  localparam logic [9:0] TRACE_POSITION    = 10'h020;
  localparam logic [9:0] TRACE_DROPPED     = 10'h024;
  localparam logic [9:0] TRACE_PAGE        = 10'h028;
  localparam logic [9:0] TRACE_WINDOW      = 10'h200;

  // Kinds enabled, TRACE_CONFIG bits 25:16
  localparam logic [9:0] KINDS_DEFAULT = 10'h2FD;
  localparam logic [9:0] KINDS_RING    = 10'h2FF;

  // Trigger sources
  localparam int SOURCE_INDEX = 0;
  localparam int SOURCE_SEQ   = 1;
  localparam int SOURCE_ERROR = 2;
  localparam int SOURCE_HOST  = 3;
  localparam int SOURCE_PIN   = 4;

  // Entry sources
  localparam int FROM_EVENT    = 0;
  localparam int FROM_RING     = 1;
  localparam int FROM_ARBITER  = 2;
  localparam int FROM_RESET    = 3;
  localparam int FROM_FAILOVER = 4;
  localparam int FROM_MARK     = 5;
  localparam int FROM_TRIGGER  = 6;
  localparam int FROM_COUNT    = 7;

  // Reset domains, bits as in CONTROL
  localparam int CORE = 0, SRAM = 1, TX = 2, RX_A = 3, RX_B = 4, HOST = 5;

  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic                    por = 1'b1;
  logic                    reg_sel = 1'b0;
  logic                    reg_write = 1'b0;
  logic [9:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic [31:0]             reg_rdata;
  logic                    trigger_in = 1'b0;
  logic                    trigger_out;
  logic                    lane_valid = '0;
  logic                    lane_ready = '0;
  event_t                  lane_event = '0;
  logic                    lane_accepted = '0;
  logic                    upd_valid = '0;
  logic [127:0]            upd_data = '0;
  logic [1:0]              sram_req_valid = '0;
  sram_req_t [1:0]         sram_req = '0;
  logic                    a_pop = 1'b0, b_pop = 1'b0, count_port = 1'b0;
  record_t                 a_head = '0, b_head = '0;
  logic                    count_duplicate = 1'b0, count_stray = 1'b0;
  logic                    count_gap = 1'b0, count_resync = 1'b0;
  logic [31:0]             skipped = '0;
  logic [1:0]              port_live = 2'b11;
  logic [COUNTERS-1:0][5:0] count_amount = '0;
  logic                    rst_core = 1'b0, rst_sram = 1'b0, rst_tx = 1'b0;
  logic                    rst_rx_a = 1'b0, rst_rx_b = 1'b0, rst_host = 1'b0;

  trace_capture dut (.*);

  // Name the popped port beside its count pulse, as the arbiter does
  always @(posedge clk) count_port <= b_pop;

  // Ticks never restart, cycles restart with the power-on reset as the stamp counter does
  longint tick  = 0;
  longint cycle = 0;
  int     seed  = 0;

  // Reference model

  typedef struct {
    logic [71:0] value;
    longint      cycle;
    int          source;
  } made_t;

  made_t       made[$];
  longint      stamp_fifo[$];
  logic [31:0] m_config, m_trigger, m_match_seq, m_error_mask;
  logic [10:0] m_match_index;
  logic [5:0]  m_page;
  bit          m_armed, m_taken, m_fifo_error;
  int          m_pre;
  longint      m_arm_cycle, m_trigger_cycle;
  logic [4:0]  m_trigger_sources;
  int          m_trigger_index;
  longint      trigger_out_from[$];
  logic [1:0]  pin_sync;
  logic        pin_sync_last;
  logic [4:0]  reset_sync1, reset_sync2, reset_sync_last;
  logic        core_last;
  logic [1:0]  live_last;
  bit          live_known;
  logic        popped_port;
  logic [23:0] popped_seq;
  int          trigger_out_errors = 0;
  logic        trigger_out_last = 1'b0;

  function automatic void model_reset();
    made.delete();
    stamp_fifo.delete();
    m_config          = CONFIG_POWER_ON;
    m_trigger         = TRIGGER_POWER_ON;
    m_match_index     = '0;
    m_match_seq       = '0;
    m_error_mask      = '0;
    m_page            = '0;
    m_armed           = 1'b0;
    m_pre             = 0;
    m_taken           = 1'b0;
    m_fifo_error      = 1'b0;
    m_trigger_sources = '0;
    m_trigger_index   = -1;
    trigger_out_from.delete();
    pin_sync          = '0;
    pin_sync_last     = 1'b0;
    reset_sync1       = '0;
    reset_sync2       = '0;
    reset_sync_last   = '0;
    core_last         = 1'b0;
    live_known        = 1'b0;
    popped_port       = 1'b0;
    popped_seq        = '0;
    cycle             = 0;
  endfunction

  function automatic void add(int source, logic [71:0] value, longint at);
    made_t m;
    m.value  = value;
    m.cycle  = at;
    m.source = source;
    made.push_back(m);
  endfunction

  function automatic logic [71:0] other_entry(logic [3:0] kind, longint at, logic [46:0] payload);
    return {1'b0, kind, at[19:0], payload};
  endfunction

  function automatic bit kind_on(int kind);
    return m_config[16 + kind];
  endfunction

  // Step the model over one core cycle, as the capture samples it at the edge
  function automatic void model_step(longint c);
    bit          capturing = m_armed && c > m_arm_cycle;
    bit          writing = reg_sel && reg_write;
    bit          arming = writing && reg_addr == TRACE_CONTROL && reg_wdata[0];
    bit          handed = lane_valid && lane_ready;
    logic [4:0]  fired = '0;
    logic [4:0]  domains;
    logic [5:0]  seen;

    // Trigger sources of this cycle
    fired[SOURCE_INDEX] = handed && lane_event.index == m_match_index;
    fired[SOURCE_SEQ]   = handed && lane_event.seq[31:0] == m_match_seq;
    for (int k = 0; k < COUNTERS; k++)
      if (k != 23 && m_error_mask[k] && count_amount[k] != 6'd0) fired[SOURCE_ERROR] = 1'b1;
    fired[SOURCE_HOST]  = writing && reg_addr == TRACE_CONTROL && reg_wdata[1];
    fired[SOURCE_PIN]   = pin_sync[1] && !pin_sync_last;
    if (capturing && !m_taken && !arming && |(fired & m_trigger[4:0])) begin
      m_taken           = 1'b1;
      m_trigger_cycle   = c;
      m_trigger_sources = fired & m_trigger[4:0];
      m_trigger_index   = made.size();
      if (verbose > 1) note($sformatf("model: trigger taken in cycle %0d, sources 0x%02h", c, m_trigger_sources));
      trigger_out_from.push_back(c + 2);
      add(FROM_TRIGGER, other_entry(4'd8, c, 47'(m_trigger_sources)), c);
    end

    // Stamp FIFO and event entries
    if (rst_core) begin
      stamp_fifo.delete();
    end else begin
      if (upd_valid) begin
        longint accepted_at = 0;
        if (stamp_fifo.size() == 0) m_fifo_error = 1'b1;
        else accepted_at = stamp_fifo.pop_front();
        if (capturing && kind_on(0))
          add(FROM_EVENT, {1'b1, 2'b00, upd_data[122:112], upd_data[81:64],
                           accepted_at[19:0], c[19:0]}, c);
      end
      if (lane_accepted) begin
        if (stamp_fifo.size() >= STAMP_FIFO) m_fifo_error = 1'b1;
        else stamp_fifo.push_back(c);
      end
    end

    // Ring requests of both slots, an idle slot as zero
    if (capturing && kind_on(1) && sram_req_valid != 2'b00) begin
      logic [1:0][21:0] slot;
      for (int k = 0; k < 2; k++)
        slot[k] = sram_req_valid[k] ? {1'b1, sram_req[k].write, sram_req[k].addr} : 22'd0;
      add(FROM_RING, other_entry(4'd1, c, 47'(slot)), c);
    end

    // Arbiter entries
    if (capturing && count_duplicate && kind_on(2))
      add(FROM_ARBITER, other_entry(4'd2, c, {22'd0, popped_port, popped_seq}), c);
    if (capturing && count_stray && kind_on(3))
      add(FROM_ARBITER, other_entry(4'd3, c, {22'd0, popped_port, popped_seq}), c);
    if (capturing && count_gap && kind_on(4))
      add(FROM_ARBITER, other_entry(4'd4, c, {23'd0, skipped[23:0]}), c);
    if (capturing && count_resync && kind_on(5))
      add(FROM_ARBITER, other_entry(4'd5, c, 47'd0), c);
    if (a_pop) begin
      popped_port = 1'b0;
      popped_seq  = a_head.seq[23:0];
    end else if (b_pop) begin
      popped_port = 1'b1;
      popped_seq  = b_head.seq[23:0];
    end

    // Failover
    if (capturing && live_known && port_live != live_last && kind_on(6))
      add(FROM_FAILOVER, other_entry(4'd6, c, {43'd0, live_last, port_live}), c);
    live_last  = port_live;
    live_known = 1'b1;

    // Domain resets, the core direct and the others after two flops
    seen = {reset_sync2 & ~reset_sync_last, rst_core && !core_last};
    if (capturing && seen != '0 && kind_on(7))
      add(FROM_RESET, other_entry(4'd7, c, 47'(seen)), c);
    domains         = {rst_host, rst_rx_b, rst_rx_a, rst_tx, rst_sram};
    reset_sync_last = reset_sync2;
    reset_sync2     = reset_sync1;
    reset_sync1     = domains;
    core_last       = rst_core;

    // Time mark
    if (capturing && c[19:0] == 20'd0 && kind_on(9))
      add(FROM_MARK, {1'b0, 4'd9, 20'd0, 19'd0, c[47:20]}, c);

    pin_sync_last = pin_sync[1];
    pin_sync      = {pin_sync[0], trigger_in};

    // Register writes take effect in the next cycle
    if (writing) begin
      case (reg_addr)
        TRACE_CONTROL: if (reg_wdata[0]) begin
          m_armed           = 1'b1;
          m_arm_cycle       = c;
          m_pre             = int'(m_config[10:0]);
          m_taken           = 1'b0;
          m_fifo_error      = 1'b0;
          m_trigger_sources = '0;
          m_trigger_index   = -1;
          made.delete();
        end
        TRACE_CONFIG:      m_config      = reg_wdata & CONFIG_MASK;
        TRACE_TRIGGER:     m_trigger     = reg_wdata & 32'h1F;
        TRACE_MATCH_INDEX: m_match_index = reg_wdata[10:0];
        TRACE_MATCH_SEQ:   m_match_seq   = reg_wdata;
        TRACE_ERROR_MASK:  m_error_mask  = reg_wdata & ERROR_MASK_BITS;
        TRACE_PAGE:        m_page        = reg_wdata[5:0];
        default: ;
      endcase
    end
  endfunction

  always @(posedge clk) begin
    if (por) model_reset();
    else begin
      model_step(cycle);
      cycle++;
    end
    tick++;
  end

  // Compare trigger_out in every cycle
  always @(negedge clk) begin
    if (!por) begin
      logic expected;
      expected = 1'b0;
      foreach (trigger_out_from[i])
        if (cycle >= trigger_out_from[i] && cycle < trigger_out_from[i] + 8) expected = 1'b1;
      if (verbose > 1 && trigger_out !== trigger_out_last)
        note($sformatf("trigger_out %0b from cycle %0d", trigger_out, cycle));
      trigger_out_last = trigger_out;
      if (trigger_out !== expected) begin
        trigger_out_errors++;
        if (trigger_out_errors <= 5)
          note($sformatf("trigger_out in cycle %0d: expected %0b, got %0b", cycle, expected, trigger_out));
      end
    end
  end

  // Stimulus

  typedef struct {
    longint      due;
    logic [10:0] index;
    logic [63:0] seq;
  } pending_t;

  event_t   lane_input[$];
  pending_t pending[$];
  longint   last_due;
  longint   last_accept;

  // Traffic knobs
  int     handoff_percent = 0;
  int     stall_percent   = 10;
  int     accept_percent  = 100;
  int     latency_min     = 13;
  int     latency_max     = 120;
  int     ring_percent    = 0;
  int     pop_percent     = 0;
  int     drop_percent    = 50;
  int     stray_percent   = 20;
  int     gap_percent     = 0;
  int     resync_percent  = 0;
  int     live_permille   = 0;
  int     count_percent   = 0;
  bit     reset_garbage   = 1'b0;
  bit     full_line       = 1'b0;
  bit     overload        = 1'b0;
  bit     wheel_ring      = 1'b0;
  longint full_line_start = 0;
  logic [31:0] full_line_seq = 32'h0100_0000;
  bit     popped_last     = 1'b0;
  longint live_next       = 0;

  // Scheduled stimulus, by tick. A planned acceptance gives its latency and
  // issues exactly then, closer to its neighbours than the lane would.
  int          accept_plan[longint];
  logic [10:0] accept_index_at[longint];
  bit          raw_accept_at[longint];
  bit          raw_issue_at[longint];
  logic [1:0]  ring_at[longint];
  int          arbiter_at[longint];
  logic [1:0]  live_at[longint];
  int          count_at[longint];
  event_t      handoff_at[longint];
  bit          handoff_ready_at[longint];
  longint      reset_from[6] = '{default: 0};
  longint      reset_to[6]   = '{default: 0};
  longint      pin_from = 0, pin_to = 0;
  longint      por_from = 0, por_to = 8;

  function automatic event_t random_event();
    event_t e;
    e       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    e.index = 11'($urandom_range(0, 1023));
    e.seq   = {$urandom, 1'b0, 31'($urandom)};
    return e;
  endfunction

  function automatic logic [127:0] update_of(logic [10:0] index, logic [63:0] seq);
    logic [127:0] u = {$urandom, $urandom, $urandom, $urandom};
    u[127]     = 1'b0;
    u[122:112] = index;
    u[87:64]   = seq[23:0];
    return u;
  endfunction

  function automatic void lane_flush();
    lane_input.delete();
    pending.delete();
    last_due    = 0;
    last_accept = -ACCEPT_GAP;
  endfunction

  // Accept an event, issued in order and at least ISSUE_GAP cycles after the
  // one before unless it is planned
  function automatic void accept(longint t, int latency, logic [10:0] index, logic [63:0] seq, bit planned);
    pending_t p;
    p.due   = planned || t + latency > last_due + ISSUE_GAP ? t + latency : last_due + ISSUE_GAP;
    p.index = index;
    p.seq   = seq;
    last_due    = p.due;
    last_accept = t;
    pending.push_back(p);
    lane_accepted = 1'b1;
  endfunction

  function automatic void drive(longint t);
    bit core_reset;

    por            = t >= por_from && t < por_to;
    rst_core       = t >= reset_from[CORE] && t < reset_to[CORE];
    rst_sram       = t >= reset_from[SRAM] && t < reset_to[SRAM];
    rst_tx         = t >= reset_from[TX]   && t < reset_to[TX];
    rst_rx_a       = t >= reset_from[RX_A] && t < reset_to[RX_A];
    rst_rx_b       = t >= reset_from[RX_B] && t < reset_to[RX_B];
    rst_host       = t >= reset_from[HOST] && t < reset_to[HOST];
    trigger_in     = t >= pin_from && t < pin_to;
    core_reset     = rst_core;
    lane_valid     = 1'b0;
    lane_ready     = 1'($urandom);
    lane_accepted  = 1'b0;
    upd_valid      = '0;
    sram_req_valid = '0;
    a_pop          = 1'b0;
    b_pop          = 1'b0;
    a_head         = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    b_head         = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    count_duplicate = 1'b0;
    count_stray     = 1'b0;
    count_gap       = 1'b0;
    count_resync    = 1'b0;
    skipped         = $urandom;
    count_amount    = '0;

    if (por) begin
      lane_flush();
      return;
    end

    // Steering hand-off
    if (handoff_at.exists(t)) begin
      lane_event = handoff_at[t];
      lane_valid = 1'b1;
      lane_ready = handoff_ready_at[t];
    end else if (!core_reset && overload) begin
      lane_event = random_event();
      lane_valid = 1'b1;
      lane_ready = 1'b1;
    end else if (!core_reset && full_line) begin
      longint position = (t - full_line_start) % 590;
      if (position < 176 && position % 4 == 2) begin
        lane_event     = random_event();
        lane_event.seq = {32'd0, full_line_seq};
        lane_valid     = 1'b1;
        lane_ready     = 1'b1;
      end
    end else if (!core_reset && $urandom_range(0, 99) < handoff_percent) begin
      lane_event = random_event();
      lane_valid = 1'b1;
      lane_ready = lane_input.size() < 4 && $urandom_range(0, 99) >= stall_percent;
    end
    if (lane_valid && lane_ready && !core_reset) lane_input.push_back(lane_event);

    // Lane
    if (core_reset) begin
      lane_flush();
      if (reset_garbage) begin
        lane_accepted = 1'($urandom);
        upd_valid     = 1'($urandom);
        upd_data      = update_of(11'($urandom), {$urandom, $urandom});
      end
    end else begin
      if (pending.size() != 0 && pending[0].due == t) begin
        pending_t p = pending.pop_front();
        upd_valid = 1'b1;
        upd_data  = update_of(p.index, p.seq);
      end
      if (accept_plan.exists(t)) begin
        accept(t, accept_plan[t], accept_index_at.exists(t) ? accept_index_at[t] : 11'($urandom_range(0, 1023)),
               {$urandom, $urandom}, 1'b1);
      end else if (t >= last_accept + ACCEPT_GAP && lane_input.size() != 0 && pending.size() < IN_FLIGHT &&
                   $urandom_range(0, 99) < accept_percent) begin
        event_t e = lane_input.pop_front();
        accept(t, overload ? 20 : int'($urandom_range(latency_min, latency_max)), e.index, e.seq, 1'b0);

        // Requests of the event's two wheels, the write in cycle 1 of the second
        if (wheel_ring)
          for (int k = 0; k < 2 * 4; k++)
            if (k != 1) ring_at[t + 1 + k] = k == 5 ? 2'b01 : 2'b11;
      end
      if (raw_accept_at.exists(t)) lane_accepted = 1'b1;
      if (raw_issue_at.exists(t)) begin
        upd_valid = 1'b1;
        upd_data  = update_of(11'($urandom), {$urandom, $urandom});
      end
    end

    // Ring requests: two reads, a read in slot 0, or a write in slot 0 alone
    begin
      logic [1:0] slots = '0;
      if (ring_at.exists(t)) slots = ring_at[t];
      else if (!core_reset && $urandom_range(0, 99) < ring_percent) slots = 2'($urandom_range(1, 3));
      for (int k = 0; k < 2; k++)
        if (slots[k]) begin
          sram_req_valid[k] = 1'b1;
          sram_req[k]       = {$urandom, $urandom, $urandom};
        end
      if (slots == 2'b01 && (wheel_ring || $urandom_range(0, 1) == 0)) sram_req[0].write = 1'b1;
      else if (slots[1]) begin
        sram_req[0].write = 1'b0;
        sram_req[1].write = 1'b0;
      end
    end

    // Arbiter
    if (arbiter_at.exists(t)) begin
      case (arbiter_at[t])
        1: a_pop = 1'b1;
        2: b_pop = 1'b1;
        3: count_duplicate = 1'b1;
        4: count_stray = 1'b1;
        5: count_gap = 1'b1;
        6: count_resync = 1'b1;
        default: ;
      endcase
    end else if (!core_reset && full_line) begin
      longint position = (t - full_line_start) % 590;
      if (position < 176) begin
        case (position % 4)
          0: begin a_pop = 1'b1; a_head.seq = {32'd0, full_line_seq}; end
          2: begin b_pop = 1'b1; b_head.seq = {32'd0, full_line_seq}; full_line_seq++; end
          3: count_duplicate = 1'b1;
          default: ;
        endcase
      end
    end else if (!core_reset) begin
      if (t % 2 == 0) begin
        popped_last = $urandom_range(0, 99) < pop_percent;
        if (popped_last) begin
          if ($urandom_range(0, 1) == 0) a_pop = 1'b1;
          else b_pop = 1'b1;
        end
      end else begin
        if (popped_last && $urandom_range(0, 99) < drop_percent) begin
          if ($urandom_range(0, 99) < stray_percent) count_stray = 1'b1;
          else count_duplicate = 1'b1;
        end else if ($urandom_range(0, 99) < gap_percent) count_gap = 1'b1;
        else if ($urandom_range(0, 99) < resync_percent) count_resync = 1'b1;
        popped_last = 1'b0;
      end
    end

    // Live ports
    if (live_at.exists(t)) port_live = live_at[t];
    else if (live_permille != 0 && t >= live_next && $urandom_range(0, 999) < live_permille) begin
      logic [1:0] live = 2'($urandom);
      if (live != port_live) begin
        port_live = live;
        live_next = t + 64;
      end
    end

    // Counter increments
    if ($urandom_range(0, 99) < count_percent) count_amount[$urandom_range(0, 11)] = 6'($urandom_range(1, 63));
    if ($urandom_range(0, 99) < count_percent) count_amount[24] = 6'd1;
    if (count_at.exists(t)) count_amount[count_at[t]] = 6'd1;
  endfunction

  always @(negedge clk) drive(tick);

  function automatic void quiet();
    handoff_percent = 0;
    ring_percent    = 0;
    pop_percent     = 0;
    gap_percent     = 0;
    resync_percent  = 0;
    live_permille   = 0;
    count_percent   = 0;
    full_line       = 1'b0;
    overload        = 1'b0;
    wheel_ring      = 1'b0;
    reset_garbage   = 1'b0;
    latency_min     = 13;
    latency_max     = 120;
    accept_percent  = 100;
  endfunction

  function automatic void moderate();
    quiet();
    handoff_percent = 20;
    latency_max     = 160;
    ring_percent    = 15;
    pop_percent     = 30;
    gap_percent     = 2;
    resync_percent  = 1;
    live_permille   = 4;
    count_percent   = 10;
  endfunction

  function automatic void schedule_reset(int domain, longint from, int length);
    reset_from[domain] = from;
    reset_to[domain]   = from + length;
  endfunction

  function automatic void schedule_handoff(longint t, logic [10:0] index, logic [31:0] seq, bit ready);
    event_t e = random_event();
    e.index              = index;
    e.seq[31:0]          = seq;
    handoff_at[t]        = e;
    handoff_ready_at[t]  = ready;
  endfunction

  // Plan an acceptance at t that issues at t + latency with the given index
  function automatic void plan_event(longint t, int latency, logic [10:0] index);
    accept_plan[t]     = latency;
    accept_index_at[t] = index;
  endfunction

  // Register port

  task automatic wait_tick(longint t);
    while (tick < t) @(negedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    reg_sel   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_sel   = 1'b0;
    reg_write = 1'b0;
    @(negedge clk);
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] data);
    reg_sel   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    @(negedge clk);
    data      = reg_rdata;
    reg_sel   = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (cycle %0d)",
                                       what, 10'h400 + address, data, expected, cycle));
  endtask

  task automatic arm();
    write_register(TRACE_CONTROL, 32'h1);
  endtask

  task automatic set_config(int pre, logic [9:0] kinds);
    write_register(TRACE_CONFIG, {6'd0, kinds, 5'd0, 11'(pre)});
  endtask

  task automatic wait_state(logic [1:0] state, int limit, string what, output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int i = 0; i < limit; i++) begin
      read_register(TRACE_STATUS, status);
      if (status[1:0] == state) begin
        reached = 1'b1;
        break;
      end
      wait_cycles(30);
    end
    check(reached, $sformatf("%s: state %0d reached (cycle %0d)", what, state, cycle));
  endtask

  // Read entries 0 to n - 1 through the window
  int window_errors;

  task automatic read_buffer(int n, output logic [71:0] held[]);
    logic [31:0] word0, word1, word2, word3;
    int page = -1;
    held = new[n];
    for (int i = 0; i < n; i++) begin
      logic [9:0] at = TRACE_WINDOW + 10'(16 * (i % 32));
      if (i / 32 != page) begin
        page = i / 32;
        write_register(TRACE_PAGE, 32'(page));
      end
      read_register(at, word0);
      read_register(at + 10'd4, word1);
      read_register(at + 10'd8, word2);
      if (i % 7 == 0) read_register(at + 10'd12, word3);
      else word3 = '0;
      if (word2[31:8] != 0 || word3 != 0) window_errors++;
      held[i] = {word2[7:0], word1, word0};
    end
  endtask

  // Buffer check

  function automatic string describe(logic [71:0] value);
    if (value[71])
      return $sformatf("event index %0d seq 0x%05h accepted %0d issued %0d (L %0d)",
                       value[68:58], value[57:40], value[39:20], value[19:0],
                       (value[19:0] - value[39:20]) & 20'hFFFFF);
    return $sformatf("kind %0d stamp %0d payload 0x%012h", value[70:67], value[66:47], value[46:0]);
  endfunction

  // Match the entries held against the entries made since arming. With a
  // trigger at q the pre-trigger part is checked against P, and entries
  // missing from the middle of a source's run must have been dropped.
  task automatic check_held(string name, logic [71:0] held[], int n, int q, int pre,
                            longint dropped, bit drops_allowed, bit exact_drops, int window);
    int      index_of[logic [71:0]];
    int      mapped[];
    bit      kept[];
    int      last_of[FROM_COUNT];
    int      unknown = 0, disorder = 0, crossed = 0, late_pre = 0, interior = 0, earlier = 0;
    int      late_events = 0, lost_events = 0;
    int      duplicate_values = 0;
    longint  running = -1;
    longint  first = -1, last = -1;
    longint  trigger_at = q >= 0 ? m_trigger_cycle : 0;

    foreach (made[k]) begin
      if (index_of.exists(made[k].value)) duplicate_values++;
      else index_of[made[k].value] = k;
    end
    mapped = new[n];
    kept   = new[made.size()];
    foreach (last_of[s]) last_of[s] = -1;

    for (int i = 0; i < n; i++) begin
      if (!index_of.exists(held[i])) begin
        mapped[i] = -1;
        unknown++;
        if (unknown <= 5) note($sformatf("%s: entry %0d was never made: %s", name, i, describe(held[i])));
        continue;
      end
      mapped[i] = index_of[held[i]];
      kept[mapped[i]] = 1'b1;
      begin
        made_t m = made[mapped[i]];
        if (mapped[i] <= last_of[m.source]) begin
          disorder++;
          if (disorder <= 5) note($sformatf("%s: entry %0d out of its source's order: %s", name, i, describe(held[i])));
        end
        last_of[m.source] = mapped[i];
        if (i == q) continue;
        if (q >= 0 && i < q && m.cycle > trigger_at && m.source == FROM_EVENT) late_events++;
        if (q >= 0 && i < q && m.cycle > trigger_at && (m.source != FROM_EVENT || m.cycle > trigger_at + window)) begin
          late_pre++;
          if (late_pre <= 5) note($sformatf("%s: entry %0d of cycle %0d held before the trigger of cycle %0d: %s",
                                            name, i, m.cycle, trigger_at, describe(held[i])));
        end
        if (m.cycle + window < running) begin
          crossed++;
          if (crossed <= 5) note($sformatf("%s: entry %0d of cycle %0d follows one of cycle %0d", name, i, m.cycle, running));
        end
        if (m.cycle > running) running = m.cycle;
        if (first < 0 || m.cycle < first) first = m.cycle;
        if (m.cycle > last) last = m.cycle;
      end
    end
    if (q >= 0 && trigger_at > last) last = trigger_at;

    // Entries made and not held
    foreach (made[k]) begin
      bit allowed;
      if (kept[k] || made[k].source == FROM_TRIGGER) continue;
      if (q >= 0 && made[k].cycle < trigger_at) earlier++;
      if (q >= 0 && made[k].cycle < trigger_at && made[k].source == FROM_EVENT) lost_events++;
      allowed = made[k].cycle + window >= last || (q == pre && made[k].cycle <= first + window);
      if (!allowed) begin
        interior++;
        if (!drops_allowed && interior <= 5)
          note($sformatf("%s: entry of cycle %0d missing: %s", name, made[k].cycle, describe(made[k].value)));
      end
    end

    check(duplicate_values == 0, $sformatf("%s: the model made %0d repeated entries", name, duplicate_values));
    check(unknown == 0, $sformatf("%s: every entry held was made (%0d of %0d unknown)", name, unknown, n));
    check(disorder == 0, $sformatf("%s: entries of one source in event order (%0d out of order)", name, disorder));
    check(crossed <= 0, $sformatf("%s: entries of different sources within %0d cycles of order (%0d not)",
                                  name, window, crossed));
    if (q >= 0) begin
      check(q < n && mapped[q] == m_trigger_index,
            $sformatf("%s: trigger entry at position %0d: %s", name, q, q < n ? describe(held[q]) : "beyond"));
      check(late_pre == 0, $sformatf("%s: no entry but an event made after the trigger cycle precedes the trigger entry (%0d)",
                                     name, late_pre));
    end
    if (!drops_allowed) begin
      check(interior == 0, $sformatf("%s: no entry missing between the first and last held (%0d missing)", name, interior));
      check(dropped == 0, $sformatf("%s: TRACE_DROPPED %0d, expected 0", name, dropped));
    end else begin
      check(dropped >= interior, $sformatf("%s: TRACE_DROPPED %0d covers the %0d entries missing interior",
                                         name, dropped, interior));
    end
    if (exact_drops)
      check(lost_events == 0, $sformatf("%s: no event entry dropped (%0d made before the trigger and not held)",
                                        name, lost_events));
    if (exact_drops)
      check(dropped == earlier, $sformatf("%s: TRACE_DROPPED %0d equals the %0d entries made before the trigger and not held",
                                         name, dropped, earlier));
    note($sformatf("%s: %0d entries held, %0d made since arming, trigger at %0d, %0d dropped, %0d later events ahead of it",
                   name, n, made.size(), q, dropped, late_events));
  endtask

  // Check a frozen capture, and return what it holds
  task automatic check_capture(string name, int window, bit drops_allowed, bit exact_drops,
                               output logic [71:0] held[]);
    logic [31:0] status, entries, position, dropped, beyond;
    int pre = m_pre;
    int q, n;

    read_register(TRACE_STATUS, status);
    read_register(TRACE_ENTRIES, entries);
    read_register(TRACE_POSITION, position);
    read_register(TRACE_DROPPED, dropped);
    q = int'(position[11:0]);
    n = int'(entries[11:0]);
    check(m_taken, $sformatf("%s: the model took a trigger", name));
    check(status[1:0] == 2'd3, $sformatf("%s: state done, got %0d", name, status[1:0]));
    check(status[12:8] == m_trigger_sources, $sformatf("%s: TRACE_STATUS sources 0x%02h, expected 0x%02h",
                                                       name, status[12:8], m_trigger_sources));
    check(status[4] == m_fifo_error, $sformatf("%s: TRACE_STATUS bit 4 is %0b, expected %0b", name, status[4], m_fifo_error));
    check(status[31:13] == 0 && status[7:5] == 0 && status[3:2] == 0,
          $sformatf("%s: TRACE_STATUS unused bits zero, got 0x%08h", name, status));
    check(entries[31:12] == 0 && position[31:12] == 0, $sformatf("%s: unused bits of the counts zero", name));
    check(q <= pre && n == q + DEPTH - pre,
          $sformatf("%s: TRACE_ENTRIES %0d with trigger at %0d and P %0d, expected %0d", name, n, q, pre, q + DEPTH - pre));
    if (n > DEPTH) n = DEPTH;
    window_errors = 0;
    read_buffer(n, held);
    check(window_errors == 0, $sformatf("%s: window words 2 and 3 hold no other bits (%0d not)", name, window_errors));
    if (n < DEPTH) begin
      write_register(TRACE_PAGE, 32'(n / 32));
      read_register(TRACE_WINDOW + 10'(16 * (n % 32)), beyond);
      check(beyond == 0, $sformatf("%s: entry %0d beyond TRACE_ENTRIES reads zero, got 0x%08h", name, n, beyond));
      write_register(TRACE_PAGE, 32'd63);
      read_register(TRACE_WINDOW + 10'h1F0 + 10'd4, beyond);
      check(beyond == 0, $sformatf("%s: entry 2047 beyond TRACE_ENTRIES reads zero", name));
    end
    check_held(name, held, n, q, pre, longint'(dropped), drops_allowed, exact_drops, window);
  endtask

  function automatic int count_kind(logic [71:0] held[], int kind);
    int total = 0;
    foreach (held[i])
      if (kind == 0 ? held[i][71] : (!held[i][71] && held[i][70:67] == 4'(kind))) total++;
    return total;
  endfunction

  // Fire a trigger source in cycle t (a tick at least three ahead)
  task automatic fire(int source, longint t, logic [10:0] index, logic [31:0] seq, int counter);
    case (source)
      SOURCE_INDEX: schedule_handoff(t, index, 32'h0000_0001, 1'b1);
      SOURCE_SEQ:   schedule_handoff(t, 11'd5, seq, 1'b1);
      SOURCE_ERROR: count_at[t] = counter;
      SOURCE_PIN: begin
        pin_from = t - 2;
        pin_to   = t + 2;
      end
      default: ;
    endcase
    wait_tick(t);
    if (source == SOURCE_HOST) write_register(TRACE_CONTROL, 32'h2);
  endtask

  // Tests

  localparam logic [10:0] MATCH_INDEX = 11'd1500;
  localparam logic [31:0] MATCH_SEQ   = 32'hC0DE_0042;

  logic [71:0] frozen[];

  task automatic test_power_on();
    logic [31:0] data, held_data;
    note("power-on: registers and masks");
    wait_tick(por_to);
    expect_register(TRACE_STATUS, 32'h0, "power-on, first cycle");
    expect_register(TRACE_CONFIG, CONFIG_POWER_ON, "power-on");
    expect_register(TRACE_TRIGGER, TRIGGER_POWER_ON, "power-on");
    expect_register(TRACE_CONTROL, 32'h0, "power-on");
    expect_register(TRACE_MATCH_INDEX, 32'h0, "power-on");
    expect_register(TRACE_MATCH_SEQ, 32'h0, "power-on");
    expect_register(TRACE_ERROR_MASK, 32'h0, "power-on");
    expect_register(TRACE_ENTRIES, 32'h0, "power-on");
    expect_register(TRACE_POSITION, 32'h0, "power-on");
    expect_register(TRACE_DROPPED, 32'h0, "power-on");
    expect_register(TRACE_PAGE, 32'h0, "power-on");
    expect_register(TRACE_WINDOW, 32'h0, "power-on window");
    expect_register(TRACE_WINDOW + 10'h1F8, 32'h0, "power-on window");
    expect_register(10'h02C, 32'h0, "unmapped");
    expect_register(10'h1FC, 32'h0, "unmapped");

    // Write every bit and read back the fields
    write_register(TRACE_CONFIG, 32'hFFFF_FFFF);
    expect_register(TRACE_CONFIG, CONFIG_MASK, "all ones");
    write_register(TRACE_TRIGGER, 32'hFFFF_FFFF);
    expect_register(TRACE_TRIGGER, 32'h1F, "all ones");
    write_register(TRACE_MATCH_INDEX, 32'hFFFF_FFFF);
    expect_register(TRACE_MATCH_INDEX, 32'h7FF, "all ones");
    write_register(TRACE_MATCH_SEQ, 32'hFFFF_FFFF);
    expect_register(TRACE_MATCH_SEQ, 32'hFFFF_FFFF, "all ones");
    write_register(TRACE_ERROR_MASK, 32'hFFFF_FFFF);
    expect_register(TRACE_ERROR_MASK, ERROR_MASK_BITS, "all ones");
    write_register(TRACE_PAGE, 32'hFFFF_FFFF);
    expect_register(TRACE_PAGE, 32'h3F, "all ones");

    // Writes to read-only and unmapped addresses have no effect
    write_register(TRACE_STATUS, 32'hFFFF_FFFF);
    write_register(TRACE_ENTRIES, 32'hFFFF_FFFF);
    write_register(TRACE_POSITION, 32'hFFFF_FFFF);
    write_register(TRACE_DROPPED, 32'hFFFF_FFFF);
    write_register(10'h02C, 32'hFFFF_FFFF);
    write_register(TRACE_WINDOW + 10'h10, 32'hFFFF_FFFF);
    expect_register(TRACE_STATUS, 32'h0, "after writes to read-only registers");
    expect_register(TRACE_ENTRIES, 32'h0, "after writes to read-only registers");
    expect_register(TRACE_POSITION, 32'h0, "after writes to read-only registers");
    expect_register(TRACE_DROPPED, 32'h0, "after writes to read-only registers");
    expect_register(10'h02C, 32'h0, "unmapped after a write");
    expect_register(TRACE_CONFIG, CONFIG_MASK, "after unmapped writes");

    // Read data holds until the next read
    read_register(TRACE_MATCH_SEQ, held_data);
    write_register(TRACE_PAGE, 32'h0);
    wait_cycles(3);
    check(reg_rdata === held_data, $sformatf("reg_rdata held 0x%08h over a write, got 0x%08h", held_data, reg_rdata));

    // Restore and try a trigger while idle
    write_register(TRACE_CONFIG, CONFIG_POWER_ON);
    write_register(TRACE_TRIGGER, 32'h1F);
    write_register(TRACE_MATCH_INDEX, 32'(MATCH_INDEX));
    write_register(TRACE_MATCH_SEQ, MATCH_SEQ);
    write_register(TRACE_ERROR_MASK, 32'h0);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    fire(SOURCE_PIN, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    fire(SOURCE_INDEX, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    read_register(TRACE_STATUS, data);
    check(data == 32'h0, $sformatf("a trigger while idle is ignored, TRACE_STATUS 0x%08h", data));
    expect_register(TRACE_ENTRIES, 32'h0, "idle after triggers");
    write_register(TRACE_TRIGGER, TRIGGER_POWER_ON);
  endtask

  // Every kind of entry, one at a time, P = 2047 so the trigger entry is last
  task automatic test_every_kind();
    logic [71:0] held[];
    logic [31:0] status, entries;
    longint base;
    note("every kind: one entry of each, sparse");
    quiet();
    set_config(2047, KINDS_RING);
    base = (tick + 20) & ~longint'(1);

    // An event accepted before arming and issued after it
    accept_plan[base - 10] = 60;
    wait_tick(base - 1);
    arm();
    expect_register(TRACE_STATUS, 32'h1, "armed");
    expect_register(TRACE_ENTRIES, 32'h0, "armed");

    accept_plan[base + 100] = 30;
    accept_plan[base + 110] = 28;
    accept_plan[base + 150] = 40;
    accept_plan[base + 160] = 36;
    ring_at[base + 200] = 2'b01;
    ring_at[base + 201] = 2'b11;
    ring_at[base + 204] = 2'b01;
    arbiter_at[base + 250] = 1;
    arbiter_at[base + 251] = 3;
    arbiter_at[base + 300] = 2;
    arbiter_at[base + 301] = 3;
    arbiter_at[base + 350] = 2;
    arbiter_at[base + 351] = 4;
    arbiter_at[base + 400] = 1;
    arbiter_at[base + 401] = 4;
    arbiter_at[base + 450] = 5;
    arbiter_at[base + 500] = 6;
    live_at[base + 550] = 2'b01;
    live_at[base + 600] = 2'b11;
    schedule_reset(CORE, base + 700, 20);
    wait_tick(base + 760);
    schedule_reset(TX, base + 800, 20);
    schedule_reset(RX_A, base + 900, 20);
    schedule_reset(RX_B, base + 1000, 20);
    schedule_reset(HOST, base + 1100, 20);
    wait_tick(base + 1150);
    schedule_reset(SRAM, base + 1200, 20);
    schedule_reset(CORE, base + 1200, 20);
    wait_tick(base + 1250);
    schedule_reset(TX, base + 1300, 20);
    schedule_reset(CORE, base + 1302, 20);
    wait_tick(base + 1400);

    // Entries while armed are held in order
    read_register(TRACE_STATUS, status);
    read_register(TRACE_ENTRIES, entries);
    check(status[1:0] == 2'd1, $sformatf("every kind: still armed, TRACE_STATUS 0x%08h", status));
    check(entries == 32'(made.size()), $sformatf("every kind: TRACE_ENTRIES %0d while armed, %0d made",
                                                   entries, made.size()));
    read_buffer(int'(entries[11:0]), held);
    check_held("every kind, armed", held, int'(entries[11:0]), -1, 2047, 0, 1'b0, 1'b0, WINDOW);

    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("every kind", WINDOW, 1'b0, 1'b0, held);
    for (int kind = 0; kind <= 8; kind++)
      check(count_kind(held, kind) != 0, $sformatf("every kind: kind %0d held", kind));
    check(count_kind(held, 1) == 3, $sformatf("every kind: one ring entry per cycle with a request, %0d held", count_kind(held, 1)));
    begin
      int both = 0;
      foreach (held[i])
        if (!held[i][71] && held[i][70:67] == 4'd1) begin
          check(held[i][46:44] == 3'd0 && held[i][21], $sformatf("every kind: ring entry with slot 0, %s", describe(held[i])));
          if (held[i][43]) both++;
        end
      check(both == 1, $sformatf("every kind: one ring entry with both slots, %0d held", both));
    end
    check(count_kind(held, 7) == 8, $sformatf("every kind: eight reset entries, %0d held", count_kind(held, 7)));
  endtask

  // Random traffic, one trigger source, a given P and set of kinds
  task automatic test_random(string name, int source, int pre, logic [9:0] kinds, int wait_for);
    logic [71:0] held[];
    bit reached;
    int counter = int'($urandom_range(12, 23));
    if (counter == 23) counter = 24;
    note($sformatf("%s: source %0d, P %0d, kinds 0x%03h", name, source, pre, kinds));
    quiet();
    set_config(pre, kinds);
    write_register(TRACE_TRIGGER, 32'(1 << source));
    write_register(TRACE_ERROR_MASK, 32'(1 << counter));
    moderate();
    wait_cycles(200);
    arm();
    wait_cycles(wait_for);
    fire(source, tick + 4, MATCH_INDEX, MATCH_SEQ, counter);
    wait_state(2'd3, 2000, name, reached);

    // Ring requests in consecutive cycles can keep a holder full, so drops
    // are allowed, and counted, only while ring entries are recorded
    check_capture(name, WINDOW, kinds[1], 1'b0, held);
    frozen = held;
  endtask

  // Read again after traffic, soft resets and triggers: nothing may change
  task automatic test_frozen();
    logic [71:0] held[];
    logic [31:0] first_read[4], second_read[4];
    int changed = 0;
    note("frozen: reads after traffic, resets and triggers");
    read_register(TRACE_STATUS, first_read[0]);
    read_register(TRACE_ENTRIES, first_read[1]);
    read_register(TRACE_POSITION, first_read[2]);
    read_register(TRACE_DROPPED, first_read[3]);
    moderate();
    write_register(TRACE_TRIGGER, 32'h1F);
    for (int domain = 0; domain < 6; domain++) begin
      longint ends = tick + 4 + 16 + domain;
      schedule_reset(domain, tick + 4, 16 + domain);
      if (domain == SRAM) schedule_reset(CORE, tick + 4, 16 + domain);
      wait_tick(ends);
      expect_register(TRACE_STATUS, first_read[0], $sformatf("frozen, first cycle after the reset of domain %0d", domain));
      wait_cycles(40);
    end
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    fire(SOURCE_PIN, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    fire(SOURCE_INDEX, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(500);
    read_buffer(frozen.size(), held);
    foreach (held[i]) if (held[i] != frozen[i]) changed++;
    check(changed == 0, $sformatf("frozen: %0d of %0d entries changed", changed, frozen.size()));
    read_register(TRACE_STATUS, second_read[0]);
    read_register(TRACE_ENTRIES, second_read[1]);
    read_register(TRACE_POSITION, second_read[2]);
    read_register(TRACE_DROPPED, second_read[3]);
    for (int i = 0; i < 4; i++)
      check(second_read[i] == first_read[i], $sformatf("frozen: register %0d reads 0x%08h, before 0x%08h", i, second_read[i], first_read[i]));
    expect_register(TRACE_TRIGGER, 32'h1F, "frozen, after soft resets");
    expect_register(TRACE_MATCH_INDEX, 32'(MATCH_INDEX), "frozen, after soft resets");
    expect_register(TRACE_MATCH_SEQ, MATCH_SEQ, "frozen, after soft resets");
    quiet();
    wait_cycles(300);
  endtask

  // All five sources in one cycle, then only some of them enabled
  task automatic test_several_sources();
    logic [71:0] held[];
    logic [4:0] enabled[2] = '{5'h1F, 5'h15};
    note("several sources in one cycle");
    for (int round = 0; round < 2; round++) begin
      longint t;
      quiet();
      set_config(2047, KINDS_DEFAULT);
      write_register(TRACE_TRIGGER, 32'(enabled[round]));
      write_register(TRACE_ERROR_MASK, 32'h0000_1000);
      moderate();
      arm();
      wait_cycles(300);
      t = tick + 6;
      schedule_handoff(t, MATCH_INDEX, MATCH_SEQ, 1'b1);
      count_at[t] = 12;
      pin_from = t - 2;
      pin_to   = t + 2;
      wait_tick(t);
      write_register(TRACE_CONTROL, 32'h2);
      wait_cycles(100);
      check(m_trigger_sources == enabled[round],
            $sformatf("several sources: the model saw 0x%02h fire", m_trigger_sources));
      check_capture($sformatf("several sources 0x%02h", enabled[round]), WINDOW, 1'b0, 1'b0, held);
      check(held.size() > 0 && held[held.size() - 1][4:0] == enabled[round],
            $sformatf("several sources: trigger entry payload 0x%02h", held.size() > 0 ? held[held.size() - 1][4:0] : 0));
    end
  endtask

  // Arming and a trigger in one cycle, a trigger in the next
  task automatic test_arm_with_trigger();
    logic [71:0] held[];
    logic [31:0] status;
    longint t;
    note("arming and a trigger in one cycle");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h1F);
    write_register(TRACE_ERROR_MASK, 32'h0080_1000);
    moderate();

    // Arm and host trigger in one write
    write_register(TRACE_CONTROL, 32'h3);
    wait_cycles(40);
    read_register(TRACE_STATUS, status);
    check(status == 32'h1, $sformatf("arm with the host trigger bit arms only, TRACE_STATUS 0x%08h", status));

    // Counter 23 never fires
    write_register(TRACE_TRIGGER, 32'h04);
    count_at[tick + 4] = 23;
    wait_cycles(30);
    read_register(TRACE_STATUS, status);
    check(status == 32'h1, $sformatf("counter 23 fires no trigger, TRACE_STATUS 0x%08h", status));
    write_register(TRACE_TRIGGER, 32'h1F);

    // Index match, error and pin in the arming cycle, sequence match in the next
    t = tick + 6;
    schedule_handoff(t, MATCH_INDEX, 32'h0, 1'b1);
    count_at[t] = 12;
    pin_from = t - 2;
    pin_to   = t + 2;
    schedule_handoff(t + 1, 11'd7, MATCH_SEQ, 1'b1);
    wait_tick(t);
    arm();
    wait_cycles(100);
    check_capture("trigger after the arming cycle", WINDOW, 1'b0, 1'b0, held);
    check(m_trigger_sources == 5'b00010, $sformatf("only the sequence match is taken, sources 0x%02h", m_trigger_sources));

    // A hand-off without ready fires nothing
    write_register(TRACE_TRIGGER, 32'h03);
    arm();
    schedule_handoff(tick + 4, MATCH_INDEX, MATCH_SEQ, 1'b0);
    wait_cycles(40);
    read_register(TRACE_STATUS, status);
    check(status == 32'h1, $sformatf("a hand-off without lane_ready fires nothing, TRACE_STATUS 0x%08h", status));
  endtask

  // Triggers during the post-trigger part and after done are ignored
  task automatic test_post_trigger();
    logic [71:0] held[];
    logic [31:0] status, position;
    bit reached;
    note("triggers during post-trigger capture");
    quiet();
    set_config(2000, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h1F);
    write_register(TRACE_ERROR_MASK, 32'h0000_1000);
    moderate();
    handoff_percent = 5;
    pop_percent = 5;
    ring_percent = 0;
    arm();
    wait_cycles(400);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(40);
    read_register(TRACE_STATUS, status);
    check(status[1:0] == 2'd2, $sformatf("post-trigger: state triggered, TRACE_STATUS 0x%08h", status));

    // Arm again while triggered, and change P, which waits for the next arming
    arm();
    expect_register(TRACE_STATUS, 32'h001, "post-trigger: armed again");
    expect_register(TRACE_POSITION, 32'h0, "post-trigger: armed again");
    set_config(100, KINDS_DEFAULT);
    expect_register(TRACE_CONFIG, {6'd0, KINDS_DEFAULT, 5'd0, 11'd100}, "post-trigger: new P");
    wait_cycles(400);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(40);
    read_register(TRACE_STATUS, status);
    check(status[1:0] == 2'd2, $sformatf("post-trigger: triggered again, TRACE_STATUS 0x%08h", status));
    read_register(TRACE_POSITION, position);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    fire(SOURCE_PIN, tick + 6, MATCH_INDEX, MATCH_SEQ, 0);
    fire(SOURCE_SEQ, tick + 8, MATCH_INDEX, MATCH_SEQ, 0);
    count_at[tick + 10] = 12;
    wait_cycles(40);
    read_register(TRACE_STATUS, status);
    check(status[12:8] == 5'h08, $sformatf("post-trigger: sources of the first trigger kept, TRACE_STATUS 0x%08h", status));
    expect_register(TRACE_POSITION, position, "post-trigger: position kept");
    wait_state(2'd3, 2000, "post-trigger", reached);
    check_capture("post-trigger", WINDOW, 1'b0, 1'b0, held);
    check(count_kind(held, 8) == 1, $sformatf("post-trigger: one trigger entry, %0d held", count_kind(held, 8)));
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(40);
    expect_register(TRACE_STATUS, 32'h803, "done: a trigger is ignored");
  endtask

  // Core and sram resets in mid-traffic with the lane busy
  task automatic test_core_reset();
    logic [71:0] held[];
    bit reached;
    int after_reset = 0;
    int spanning = 0;
    longint reset_at, reset_end;
    note("core reset in mid-traffic");
    quiet();
    set_config(1024, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h08);
    moderate();
    ring_percent = 0;
    handoff_percent = 45;
    latency_max = 300;
    reset_garbage = 1'b1;
    arm();
    wait_cycles(800);

    // Core reset, and an acceptance in the first cycle after it
    reset_at  = (tick + 10) | 1;
    reset_end = reset_at + 21;
    schedule_reset(CORE, reset_at, 21);
    plan_event(reset_end, 20, 11'd2040);
    wait_tick(reset_end);
    expect_register(TRACE_STATUS, 32'h1, "first cycle after a core reset");
    expect_register(TRACE_CONFIG, {6'd0, KINDS_DEFAULT, 5'd0, 11'd1024}, "first cycle after a core reset");
    wait_cycles(600);

    // An sram reset takes the core with it
    reset_at = (tick + 10) | 1;
    schedule_reset(SRAM, reset_at, 19);
    schedule_reset(CORE, reset_at, 19);
    wait_tick(reset_at + 19);
    expect_register(TRACE_STATUS, 32'h1, "first cycle after an sram reset");
    wait_cycles(600);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_state(2'd3, 2000, "core reset", reached);
    check_capture("core reset", WINDOW, 1'b0, 1'b0, held);
    foreach (held[i]) begin
      if (!held[i][71]) continue;
      if (held[i][39:20] >= 20'((reset_end - por_to) & 20'hFFFFF)) after_reset++;
    end
    check(after_reset != 0, $sformatf("core reset: %0d events accepted after the reset issued", after_reset));
    reset_garbage = 1'b0;
  endtask

  // Finding R9: the full line loses nothing, and an overload is counted
  task automatic test_r9();
    logic [71:0] held[];
    note("R9: the lane at the full line rate, default kinds");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h08);
    latency_min = 20;
    latency_max = 22;
    full_line_start = tick + 10;
    full_line = 1'b1;
    wait_cycles(100);
    arm();
    wait_tick(full_line_start + 3 * 590 + 400);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("R9 full line", WINDOW, 1'b0, 1'b0, held);
    check(count_kind(held, 0) > 100 && count_kind(held, 2) > 100,
          $sformatf("R9 full line: %0d events and %0d duplicates held", count_kind(held, 0), count_kind(held, 2)));

    note("R9: the lane at the full line rate, ring requests of every wheel, duplicates off");
    quiet();
    set_config(2047, KINDS_RING & ~10'h004);
    latency_min = 20;
    latency_max = 22;
    wheel_ring = 1'b1;
    full_line_start = tick + 10;
    full_line = 1'b1;
    wait_cycles(100);
    arm();
    wait_tick(full_line_start + 3 * 590 + 400);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("R9 full line with the ring", WINDOW, 1'b0, 1'b0, held);
    check(count_kind(held, 0) > 100 && count_kind(held, 1) > 700,
          $sformatf("R9 full line with the ring: %0d events and %0d ring entries held", count_kind(held, 0), count_kind(held, 1)));

    note("R9: the arbiter at its highest rate, with events");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    arm();
    overload = 1'b1;
    pop_percent = 100;
    drop_percent = 100;
    wait_cycles(400);
    quiet();
    drop_percent = 50;
    wait_cycles(400);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("R9 arbiter", UNBOUNDED, 1'b0, 1'b1, held);

    note("R9: overload with a ring request in every cycle");
    quiet();
    set_config(2047, KINDS_RING);
    arm();
    overload = 1'b1;
    ring_percent = 100;
    pop_percent = 100;
    drop_percent = 100;
    wait_cycles(400);
    quiet();
    drop_percent = 50;
    wait_cycles(400);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("R9 overload", UNBOUNDED, 1'b1, 1'b1, held);
    begin
      logic [31:0] dropped;
      read_register(TRACE_DROPPED, dropped);
      check(dropped != 0, $sformatf("R9 overload: TRACE_DROPPED counts, %0d", dropped));
      arm();
      expect_register(TRACE_DROPPED, 32'h0, "R9: arming clears the dropped count");
      expect_register(TRACE_ENTRIES, 32'h0, "R9: arming empties the buffer");
      expect_register(TRACE_POSITION, 32'h0, "R9: arming clears the position");
    end
  endtask

  // Stamp FIFO error bit
  task automatic test_fifo_error();
    logic [71:0] held[];
    logic [31:0] status;
    note("stamp FIFO error bit");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h08);
    arm();
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(40);
    expect_register(TRACE_STATUS, 32'h803, "FIFO: done, no error");

    // Overflow the FIFO while done, then empty it with a core reset. The
    // unit's own assertion on these cases is switched off meanwhile.
    $assertoff(0, dut);
    for (int i = 0; i < STAMP_FIFO + 1; i++) raw_accept_at[tick + 4 + 2 * i] = 1'b1;
    wait_cycles(2 * STAMP_FIFO + 10);
    expect_register(TRACE_STATUS, 32'h813, "FIFO: overflow sets bit 4");
    schedule_reset(CORE, tick + 4, 16);
    wait_cycles(40);
    expect_register(TRACE_STATUS, 32'h813, "FIFO: bit 4 kept through a core reset");
    arm();
    expect_register(TRACE_STATUS, 32'h001, "FIFO: arming clears bit 4");
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(40);

    // An update with an empty FIFO
    raw_issue_at[tick + 4] = 1'b1;
    wait_cycles(20);
    expect_register(TRACE_STATUS, 32'h813, "FIFO: underflow sets bit 4");
    $asserton(0, dut);
    arm();
    expect_register(TRACE_STATUS, 32'h001, "FIFO: arming clears bit 4 again");
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(40);
    check_capture("FIFO", WINDOW, 1'b0, 1'b0, held);
  endtask

  // A change of the kinds takes effect in the cycle after the write
  task automatic test_config_timing();
    logic [71:0] held[];
    longint t;
    bit kept[4] = '{default: 0};
    note("configuration change among four events");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h08);
    arm();
    t = (tick + 60) & ~longint'(1);
    for (int k = 0; k < 4; k++) plan_event(t - 32 + 8 * k, 31 - 7 * k, 11'(2001 + k));
    wait_tick(t);
    set_config(2047, KINDS_DEFAULT & ~10'h001);
    wait_cycles(200);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("configuration change", WINDOW, 1'b0, 1'b0, held);
    foreach (held[i]) if (held[i][71] && held[i][68:58] >= 11'd2001 && held[i][68:58] <= 11'd2004) kept[held[i][68:58] - 11'd2001] = 1'b1;
    check(kept[0] && kept[1] && !kept[2] && !kept[3],
          $sformatf("configuration change: events of the cycles before, of and after the write kept %0b %0b %0b %0b, expected 1 1 0 0",
                    kept[0], kept[1], kept[2], kept[3]));

    // Turn the ring kind off between two requests
    set_config(2047, KINDS_RING);
    arm();
    t = (tick + 40) & ~longint'(1);
    ring_at[t] = 2'b11;
    ring_at[t + 1] = 2'b01;
    ring_at[t + 2] = 2'b11;
    wait_tick(t);
    set_config(2047, KINDS_RING & ~10'h002);
    wait_cycles(200);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("ring kind change", WINDOW, 1'b0, 1'b0, held);
    check(held.size() == 2 && !held[0][71] && held[0][70:67] == 4'd1 && held[0][43] && held[0][21],
          "ring kind change: the requests of the write cycle kept, none after");
  endtask

  // Entries of the arming cycle are discarded, those of the next cycle kept
  task automatic test_arming_boundary();
    logic [71:0] held[];
    longint w;
    bit kept[4] = '{default: 0};
    note("arming boundary");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h08);
    arm();
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    w = (tick + 60) & ~longint'(1);
    for (int k = 0; k < 4; k++) plan_event(w - 32 + 8 * k, 31 - 7 * k, 11'(2011 + k));
    live_at[w] = 2'b10;
    live_at[w + 1] = 2'b10;
    arbiter_at[w + 1] = 6;
    wait_tick(w);
    arm();
    wait_cycles(200);
    live_at[tick + 2] = 2'b11;
    fire(SOURCE_HOST, tick + 200, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("arming boundary", WINDOW, 1'b0, 1'b0, held);
    foreach (held[i]) if (held[i][71] && held[i][68:58] >= 11'd2011 && held[i][68:58] <= 11'd2014) kept[held[i][68:58] - 11'd2011] = 1'b1;
    check(!kept[0] && !kept[1] && kept[2] && kept[3],
          $sformatf("arming boundary: events of the cycles before, of and after arming kept %0b %0b %0b %0b, expected 0 0 1 1",
                    kept[0], kept[1], kept[2], kept[3]));
    check(count_kind(held, 5) == 1 && count_kind(held, 6) == 1,
          $sformatf("arming boundary: the resync after arming and one failover kept, %0d and %0d",
                    count_kind(held, 5), count_kind(held, 6)));
  endtask

  // A status read in the trigger cycle returns the value before it
  task automatic test_status_timing();
    logic [71:0] held[];
    logic [31:0] status;
    longint t;
    note("status read in the trigger cycle");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h10);
    arm();
    wait_cycles(20);
    t = tick + 6;
    pin_from = t - 2;
    pin_to   = t + 2;
    wait_tick(t);
    read_register(TRACE_STATUS, status);
    check(status == 32'h001, $sformatf("status timing: read in the trigger cycle returns 0x%08h, expected 0x00000001", status));
    read_register(TRACE_STATUS, status);
    check(status[1] && status[12:8] == 5'h10,
          $sformatf("status timing: read after the trigger returns 0x%08h, expected triggered or done from trigger_in", status));
    read_register(TRACE_POSITION, status);
    check(status == 32'h0, $sformatf("status timing: TRACE_POSITION %0d, expected 0", status));
    wait_cycles(20);
    check_capture("status timing", WINDOW, 1'b0, 1'b0, held);
  endtask

  // Time marks at 2^20, and none at 2^21 with kind 9 disabled
  task automatic test_time_marks();
    logic [71:0] held[];
    logic [31:0] status;
    note("time marks: waiting for cycle 2^20");
    quiet();
    set_config(2047, KINDS_DEFAULT);
    write_register(TRACE_TRIGGER, 32'h08);
    wait_tick(por_to + (longint'(1) << 20) - 600);
    moderate();
    ring_percent = 0;
    arm();
    wait_tick(por_to + (longint'(1) << 20) + 300);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("time mark", WINDOW, 1'b0, 1'b0, held);
    check(count_kind(held, 9) == 1, $sformatf("time mark: one held, %0d", count_kind(held, 9)));
    foreach (held[i])
      if (!held[i][71] && held[i][70:67] == 4'd9)
        check(held[i][66:0] == 67'd1, $sformatf("time mark: stamp zero and payload 1, got %s", describe(held[i])));

    note("time marks: waiting for cycle 2^21 with kind 9 disabled");
    quiet();
    set_config(2047, KINDS_DEFAULT & ~10'h200);
    wait_tick(por_to + (longint'(1) << 21) - 300);
    moderate();
    ring_percent = 0;
    arm();
    wait_tick(por_to + (longint'(1) << 21) + 300);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("time mark disabled", WINDOW, 1'b0, 1'b0, held);
    check(count_kind(held, 9) == 0, $sformatf("time mark disabled: none held, %0d", count_kind(held, 9)));
    quiet();
  endtask

  // Power-on reset in mid-capture, then a capture on the restarted counter
  task automatic test_power_on_reset();
    logic [71:0] held[];
    note("power-on reset in mid-capture");
    quiet();
    set_config(500, KINDS_RING);
    write_register(TRACE_TRIGGER, 32'h1F);
    moderate();
    arm();
    wait_cycles(700);
    por_from = tick + 4;
    por_to   = tick + 14;
    wait_tick(por_to);
    expect_register(TRACE_STATUS, 32'h0, "first cycle after a power-on reset");
    expect_register(TRACE_CONFIG, CONFIG_POWER_ON, "after a power-on reset");
    expect_register(TRACE_TRIGGER, TRIGGER_POWER_ON, "after a power-on reset");
    expect_register(TRACE_ENTRIES, 32'h0, "after a power-on reset");
    expect_register(TRACE_POSITION, 32'h0, "after a power-on reset");
    expect_register(TRACE_DROPPED, 32'h0, "after a power-on reset");
    expect_register(TRACE_MATCH_INDEX, 32'h0, "after a power-on reset");
    expect_register(TRACE_WINDOW, 32'h0, "window after a power-on reset");
    set_config(2047, KINDS_DEFAULT);
    arm();
    wait_cycles(300);
    fire(SOURCE_HOST, tick + 4, MATCH_INDEX, MATCH_SEQ, 0);
    wait_cycles(20);
    check_capture("after a power-on reset", WINDOW, 1'b0, 1'b0, held);
  endtask

  // Run one test and check trigger_out over it
  int trigger_out_seen = 0;

  task automatic finish_test(string name);
    check(trigger_out_errors == trigger_out_seen,
          $sformatf("%s: trigger_out as expected in every cycle (%0d cycles wrong)", name, trigger_out_errors - trigger_out_seen));
    trigger_out_seen = trigger_out_errors;
  endtask

  initial begin
    void'($value$plusargs("verilator+seed+%d", seed));
    void'($value$plusargs("verbose=%d", verbose));
    model_reset();
    lane_flush();
    note($sformatf("tb_trace: seed %0d", seed));

    test_power_on();
    finish_test("power on");
    test_every_kind();
    finish_test("every kind");
    test_random("instrument match", SOURCE_INDEX, 1024, KINDS_DEFAULT, 4000);
    finish_test("instrument match");
    test_frozen();
    finish_test("frozen");
    test_random("sequence match", SOURCE_SEQ, 100, KINDS_RING, 3000);
    finish_test("sequence match");
    test_random("error class", SOURCE_ERROR, 2047, KINDS_RING, 7000);
    finish_test("error class");
    test_random("host command", SOURCE_HOST, 0, 10'h2F1, 500);
    finish_test("host command");
    test_random("trigger_in", SOURCE_PIN, 1500, KINDS_RING, 600);
    finish_test("trigger_in");
    test_random("pre-trigger part not full", SOURCE_HOST, 1800, KINDS_RING, 300);
    finish_test("pre-trigger part not full");
    test_random("P of one", SOURCE_PIN, 1, KINDS_DEFAULT, 2000);
    finish_test("P of one");
    test_several_sources();
    finish_test("several sources");
    test_arm_with_trigger();
    finish_test("arm with trigger");
    test_post_trigger();
    finish_test("post trigger");
    test_core_reset();
    finish_test("core reset");
    test_r9();
    finish_test("r9");
    test_fifo_error();
    finish_test("fifo error");
    test_config_timing();
    finish_test("config timing");
    test_arming_boundary();
    finish_test("arming boundary");
    test_status_timing();
    finish_test("status timing");
    test_time_marks();
    finish_test("time marks");
    test_power_on_reset();
    finish_test("power on reset");

    $display("tb_trace: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_trace failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200ms;
    $display("FAIL: tb_trace: timeout in cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_trace: timeout");
  end

endmodule
