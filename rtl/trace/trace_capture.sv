// Trace capture

module trace_capture
  import lsws_pkg::*;
(
  input  logic                    clk,
  input  logic                    por,

  // Register port
  input  logic                    reg_sel,
  input  logic                    reg_write,
  input  logic [9:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  // Board
  input  logic                    trigger_in,
  output logic                    trigger_out,

  // Steering and the lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    lane_valid,
  input  logic                    lane_ready,
  input  event_t                  lane_event,
  input  logic                    lane_accepted,
  input  logic                    upd_valid,
  input  logic [127:0]            upd_data,
  input  logic [1:0]              sram_req_valid,
  input  sram_req_t [1:0]         sram_req,

  // Arbiter
  input  record_t                 a_head,
  input  record_t                 b_head,
  input  logic                    count_duplicate,
  input  logic                    count_stray,
  input  logic                    count_gap,
  input  logic                    count_resync,
  input  logic                    count_port,
  input  logic [31:0]             skipped,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]              port_live,
  input  logic [COUNTERS-1:0][5:0] count_amount,

  // Domain resets, each in its own clock except the core
  input  logic                    rst_core,
  input  logic                    rst_sram,
  input  logic                    rst_tx,
  input  logic                    rst_rx_a,
  input  logic                    rst_rx_b,
  input  logic                    rst_host
);

  localparam int ENTRIES   = 2048;
  localparam int ADDR_W    = 11;
  localparam int STAMP_W   = 20;
  localparam int COUNTER_W = 48;
  localparam int MARK_W    = COUNTER_W - STAMP_W;

  // Entry kinds
  localparam logic [3:0] KIND_RING     = 4'd1;
  localparam logic [3:0] KIND_ARBITER  = 4'd2;
  localparam logic [3:0] KIND_FAILOVER = 4'd6;
  localparam logic [3:0] KIND_RESET    = 4'd7;
  localparam logic [3:0] KIND_TRIGGER  = 4'd8;
  localparam logic [3:0] KIND_MARK     = 4'd9;

  // Register offsets
  localparam logic [9:0] OFFSET_CONTROL     = 10'h000;
  localparam logic [9:0] OFFSET_CONFIG      = 10'h004;
  localparam logic [9:0] OFFSET_TRIGGER     = 10'h008;
  localparam logic [9:0] OFFSET_MATCH_INDEX = 10'h00C;
  localparam logic [9:0] OFFSET_MATCH_SEQ   = 10'h010;
  localparam logic [9:0] OFFSET_ERROR_MASK  = 10'h014;
  localparam logic [9:0] OFFSET_STATUS      = 10'h018;
  localparam logic [9:0] OFFSET_ENTRIES     = 10'h01C;
  localparam logic [9:0] OFFSET_POSITION    = 10'h020;
  localparam logic [9:0] OFFSET_DROPPED     = 10'h024;
  localparam logic [9:0] OFFSET_PAGE        = 10'h028;

  typedef enum logic [2:0] {IDLE, ARMED, TAKEN, POST, DONE} state_t;

  state_t state;
  logic   capturing;

  assign capturing = state == ARMED || state == TAKEN || state == POST;

  //--------------------------------------------------------------------------
  // Configuration

  logic [ADDR_W-1:0]   pre_count;
  logic [9:0]          kinds;
  logic [4:0]          sources_enabled;
  index_t              match_index;
  logic [31:0]         match_seq;
  logic [COUNTERS-1:0] error_mask;
  logic [5:0]          page;
  logic                write_access, read_access;

  assign write_access = reg_sel && reg_write;
  assign read_access  = reg_sel && !reg_write;

  always_ff @(posedge clk)
    if (por) begin
      pre_count       <= ADDR_W'(1024);
      kinds           <= 10'h2FD;
      sources_enabled <= 5'h08;
      match_index     <= '0;
      match_seq       <= '0;
      error_mask      <= '0;
      page            <= '0;
    end else if (write_access)
      case (reg_addr)
        OFFSET_CONFIG: begin
          pre_count <= reg_wdata[10:0];
          kinds     <= reg_wdata[25:16] & 10'h2FF;
        end
        OFFSET_TRIGGER:     sources_enabled <= reg_wdata[4:0];
        OFFSET_MATCH_INDEX: match_index     <= reg_wdata[10:0];
        OFFSET_MATCH_SEQ:   match_seq       <= reg_wdata;
        // Counter 23 counts inside the register file, so its bit stays clear
        OFFSET_ERROR_MASK:  error_mask      <= {reg_wdata[24], 1'b0, reg_wdata[22:0]};
        OFFSET_PAGE:        page            <= reg_wdata[5:0];
        default: ;
      endcase

  //--------------------------------------------------------------------------
  // Stamp counter, power-on reset only

  logic [COUNTER_W-1:0] stamp, tap_stamp;

  always_ff @(posedge clk)
    if (por) stamp <= '0;
    else     stamp <= stamp + 1'b1;

  //--------------------------------------------------------------------------
  // Synchronize the pin and the resets of other domains

  logic       pin_meta, pin_level, pin_last;
  logic [4:0] reset_meta, reset_level;

  always_ff @(posedge clk) begin
    pin_meta    <= trigger_in;
    pin_level   <= pin_meta;
    pin_last    <= pin_level;
    reset_meta  <= {rst_host, rst_rx_b, rst_rx_a, rst_tx, rst_sram};
    reset_level <= reset_meta;
  end

  //--------------------------------------------------------------------------
  // Register every tap once. A duplicate or stray pulse comes one cycle
  // after its pop, and a delivery can pop the other port's head in the same
  // cycle, so both heads are held a cycle and the arbiter's count_port picks
  // the dropped one.

  logic                            pop_port;
  logic [23:0]                     pop_seq, a_seq_q, b_seq_q;

  always_ff @(posedge clk) begin
    a_seq_q <= a_head.seq[23:0];
    b_seq_q <= b_head.seq[23:0];
  end

  assign pop_port = count_port;
  assign pop_seq  = count_port ? b_seq_q : a_seq_q;

  // Ring payload of one core cycle, slot 1 above slot 0
  localparam int RING_W = 2 * (2 + SRAM_ADDR_W);

  logic                            arm_q, host_fire_q;
  logic                            match_index_q, match_seq_q, error_q, pin_q;
  logic                            accepted_q, issued_q;
  index_t                          issued_index_q;
  logic [17:0]                     issued_seq_q;
  logic                            rst_core_q;
  logic                            ring_valid_q;
  logic [RING_W-1:0]               ring_payload_q;
  logic                            arbiter_valid_q, arbiter_port_q;
  logic [1:0]                      arbiter_kind_q;
  logic [23:0]                     arbiter_value_q;
  logic [1:0]                      live_q, live_last;
  logic [5:0]                      reset_q, reset_last;
  logic                            mark_q;
  logic [9:0]                      kinds_q;
  logic [4:0]                      enabled_q;
  logic                            handed;
  logic [COUNTERS-1:0]             counting;
  logic [1:0][RING_W/2-1:0]        ring_slot;

  assign handed = lane_valid && lane_ready;

  always_comb
    for (int k = 0; k < COUNTERS; k++)
      counting[k] = count_amount[k] != '0;

  // Clear the fields of an idle slot
  always_comb
    for (int k = 0; k < 2; k++)
      ring_slot[k] = sram_req_valid[k] ? {1'b1, sram_req[k].write, sram_req[k].addr} : '0;

  always_ff @(posedge clk) begin
    tap_stamp     <= stamp;
    arm_q         <= write_access && reg_addr == OFFSET_CONTROL && reg_wdata[0];
    host_fire_q   <= write_access && reg_addr == OFFSET_CONTROL && reg_wdata[1];
    match_index_q <= handed && lane_event.index == match_index;
    match_seq_q   <= handed && lane_event.seq[31:0] == match_seq;
    error_q       <= |(counting & error_mask);
    pin_q         <= pin_level && !pin_last;
    mark_q        <= stamp[STAMP_W-1:0] == '0;
    kinds_q       <= kinds;
    enabled_q     <= sources_enabled;

    // Lane
    accepted_q     <= lane_accepted;
    issued_q       <= upd_valid;
    rst_core_q     <= rst_core;
    issued_index_q <= upd_data[122:112];
    issued_seq_q   <= upd_data[81:64];

    // Ring requests of both slots
    ring_valid_q   <= sram_req_valid != '0;
    ring_payload_q <= {ring_slot[1], ring_slot[0]};

    // Arbiter, kinds in the order duplicate, stray, gap, resync
    arbiter_valid_q <= count_duplicate || count_stray || count_gap || count_resync;
    arbiter_kind_q  <= count_stray ? 2'd1 : count_gap ? 2'd2 : count_resync ? 2'd3 : 2'd0;
    arbiter_port_q  <= (count_duplicate || count_stray) && pop_port;
    arbiter_value_q <= count_gap ? skipped[23:0] : (count_duplicate || count_stray) ? pop_seq : '0;
  end

  // Start the level taps at their reset values, so power-on makes no entry
  always_ff @(posedge clk)
    if (por) begin
      live_q     <= '0;
      live_last  <= '0;
      reset_q    <= '1;
      reset_last <= '1;
    end else begin
      live_q     <= port_live;
      live_last  <= live_q;
      reset_q    <= {reset_level, rst_core};
      reset_last <= reset_q;
    end

  //--------------------------------------------------------------------------
  // Trigger

  logic [4:0] fired;
  logic       take;
  logic [4:0] trigger_sources;
  logic [2:0] pulse_remaining;

  assign fired = enabled_q & {pin_q, host_fire_q, error_q, match_seq_q, match_index_q};
  assign take  = state == ARMED && fired != '0 && !arm_q;

  always_ff @(posedge clk)
    if (por) begin
      trigger_out     <= 1'b0;
      pulse_remaining <= '0;
    end else if (take) begin
      trigger_out     <= 1'b1;
      pulse_remaining <= 3'd7;
    end else if (pulse_remaining != '0)
      pulse_remaining <= pulse_remaining - 1'b1;
    else
      trigger_out <= 1'b0;

  //--------------------------------------------------------------------------
  // Acceptance stamps, kept in step with the lane in every state of the
  // capture. The lane issues in acceptance order.

  logic               stamp_full, stamp_valid;
  logic [STAMP_W-1:0] accept_stamp;
  logic               stamp_error;

  trace_queue #(.WIDTH(STAMP_W)) accept_fifo (
    .clk, .flush (por || rst_core_q),
    .push (accepted_q), .push_data (tap_stamp[STAMP_W-1:0]), .full (stamp_full),
    .pop (issued_q), .valid (stamp_valid), .head (accept_stamp)
  );

  //--------------------------------------------------------------------------
  // Hold the newest event entry. The merge serves the holder first, so it
  // is empty again in the cycle after every push.

  localparam int EVENT_W = 2 + 11 + 18 + 2 * STAMP_W;

  logic               flush_queues, recording;
  logic               event_push, event_held;
  logic [EVENT_W-1:0] event_data;

  assign flush_queues = por || arm_q;
  assign recording    = capturing && !arm_q;
  assign event_push   = recording && issued_q && !rst_core_q && kinds_q[0];

  always_ff @(posedge clk) begin
    if (flush_queues)    event_held <= 1'b0;
    else if (event_push) event_held <= 1'b1;
    else if (recording)  event_held <= 1'b0;
    if (event_push)
      event_data <= {2'b00, issued_index_q, issued_seq_q, accept_stamp, tap_stamp[STAMP_W-1:0]};
  end

  //--------------------------------------------------------------------------
  // Queue the other entries. Ring accesses push directly and the others wait
  // in holders for a cycle without one.

  localparam int OTHER_W = 4 + STAMP_W + RING_W;

  logic               arbiter_held, reset_held, failover_held, mark_held;
  logic               arbiter_take, reset_take, failover_take, mark_take;
  logic [STAMP_W-1:0] arbiter_stamp, reset_stamp, failover_stamp;
  logic [1:0]         arbiter_kind;
  logic [24:0]        arbiter_payload;
  logic [5:0]         reset_rising, reset_began;
  logic [3:0]         failover_change;
  logic [MARK_W-1:0]  mark_high;
  logic               ring_push, arbiter_push, reset_push, failover_push, mark_push;
  logic               other_push, other_full, other_ready, other_pop;
  logic [OTHER_W-1:0] other_data, other_head;

  assign ring_push     = recording && ring_valid_q && kinds_q[1];
  assign arbiter_push  = recording && arbiter_valid_q && kinds_q[2 + arbiter_kind_q];
  assign reset_began   = reset_q & ~reset_last;
  assign reset_push    = recording && reset_began != '0 && kinds_q[7];
  assign failover_push = recording && live_q != live_last && kinds_q[6];
  assign mark_push     = recording && mark_q && kinds_q[9];

  always_comb begin
    arbiter_take  = 1'b0;
    reset_take    = 1'b0;
    failover_take = 1'b0;
    mark_take     = 1'b0;
    other_push    = !other_full;
    if (ring_push)
      other_data = {KIND_RING, tap_stamp[STAMP_W-1:0], ring_payload_q};
    else if (arbiter_held) begin
      arbiter_take = !other_full;
      other_data   = {KIND_ARBITER + 4'(arbiter_kind), arbiter_stamp, RING_W'(arbiter_payload)};
    end else if (reset_held) begin
      reset_take = !other_full;
      other_data = {KIND_RESET, reset_stamp, RING_W'(reset_rising)};
    end else if (failover_held) begin
      failover_take = !other_full;
      other_data    = {KIND_FAILOVER, failover_stamp, RING_W'(failover_change)};
    end else begin
      mark_take  = mark_held && !other_full;
      other_push = mark_held && !other_full;
      other_data = {KIND_MARK, STAMP_W'(0), RING_W'(mark_high)};
    end
  end

  always_ff @(posedge clk)
    if (flush_queues) begin
      arbiter_held  <= 1'b0;
      reset_held    <= 1'b0;
      failover_held <= 1'b0;
      mark_held     <= 1'b0;
    end else begin
      if (arbiter_push && (!arbiter_held || arbiter_take)) begin
        arbiter_held    <= 1'b1;
        arbiter_stamp   <= tap_stamp[STAMP_W-1:0];
        arbiter_kind    <= arbiter_kind_q;
        arbiter_payload <= {arbiter_port_q, arbiter_value_q};
      end else if (arbiter_take)
        arbiter_held <= 1'b0;

      if (reset_push && (!reset_held || reset_take)) begin
        reset_held   <= 1'b1;
        reset_stamp  <= tap_stamp[STAMP_W-1:0];
        reset_rising <= reset_began;
      end else if (reset_take)
        reset_held <= 1'b0;

      if (failover_push && (!failover_held || failover_take)) begin
        failover_held   <= 1'b1;
        failover_stamp  <= tap_stamp[STAMP_W-1:0];
        failover_change <= {live_last, live_q};
      end else if (failover_take)
        failover_held <= 1'b0;

      if (mark_push && (!mark_held || mark_take)) begin
        mark_held <= 1'b1;
        mark_high <= tap_stamp[COUNTER_W-1:STAMP_W];
      end else if (mark_take)
        mark_held <= 1'b0;
    end

  trace_queue #(.WIDTH(OTHER_W)) others (
    .clk, .flush (flush_queues),
    .push (other_push), .push_data (other_data), .full (other_full),
    .pop (other_pop), .valid (other_ready), .head (other_head)
  );

  //--------------------------------------------------------------------------
  // Count drops

  logic [3:0]  drops;
  logic [31:0] dropped;

  always_comb begin
    drops = 4'(ring_push && other_full) + 4'(arbiter_push && arbiter_held && !arbiter_take) +
            4'(reset_push && reset_held && !reset_take) +
            4'(failover_push && failover_held && !failover_take) +
            4'(mark_push && mark_held && !mark_take);
  end

  always_ff @(posedge clk)
    if (por || arm_q) dropped <= '0;
    else              dropped <= dropped + 32'(drops);

  //--------------------------------------------------------------------------
  // Trigger holder and the merge, one entry per cycle in fixed order

  logic               trigger_held, trigger_pop;
  logic [STAMP_W-1:0] trigger_stamp;
  logic [4:0]         trigger_fired;

  always_ff @(posedge clk)
    if (flush_queues)
      trigger_held <= 1'b0;
    else if (take) begin
      trigger_held  <= 1'b1;
      trigger_stamp <= tap_stamp[STAMP_W-1:0];
      trigger_fired <= fired;
    end else if (trigger_pop)
      trigger_held <= 1'b0;

  logic        merge_valid, write_valid, write_trigger;
  logic [71:0] merge_entry, write_entry;

  always_comb begin
    trigger_pop = 1'b0;
    other_pop   = 1'b0;
    merge_valid = recording;
    if (event_held)
      merge_entry = {1'b1, event_data};
    else if (trigger_held) begin
      trigger_pop = recording;
      merge_entry = {1'b0, KIND_TRIGGER, trigger_stamp, 42'd0, trigger_fired};
    end else begin
      other_pop   = recording && other_ready;
      merge_valid = recording && other_ready;
      merge_entry = {1'b0, other_head[OTHER_W-1 -: 4 + STAMP_W], 3'd0, other_head[RING_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    write_valid   <= merge_valid && !flush_queues;
    write_trigger <= trigger_pop;
    write_entry   <= merge_entry;
  end

  //--------------------------------------------------------------------------
  // Array and capture bookkeeping

  logic [71:0]       array [ENTRIES];
  logic [ADDR_W-1:0] write_address, start;
  logic [ADDR_W:0]   held, position;
  logic [ADDR_W-1:0] post_remaining, share;
  logic              writing;

  assign writing = write_valid && capturing && !arm_q;

  always_ff @(posedge clk)
    if (writing) array[write_address] <= write_entry;

  always_ff @(posedge clk)
    if (por) begin
      state           <= IDLE;
      write_address   <= '0;
      start           <= '0;
      held            <= '0;
      position        <= '0;
      post_remaining  <= '0;
      trigger_sources <= '0;
      share           <= '0;
    end else if (arm_q) begin
      state           <= ARMED;
      share           <= pre_count;
      write_address   <= '0;
      start           <= '0;
      held            <= '0;
      position        <= '0;
      trigger_sources <= '0;
    end else begin
      if (take) begin
        state           <= TAKEN;
        trigger_sources <= fired;
      end

      if (writing) begin
        write_address <= write_address + 1'b1;
        if (state == POST) begin
          held           <= held + 1'b1;
          post_remaining <= post_remaining - 1'b1;
          if (post_remaining == ADDR_W'(1)) state <= DONE;
        end else if (write_trigger) begin
          held           <= held + 1'b1;
          position       <= held;
          post_remaining <= ~share;
          state          <= share == '1 ? DONE : POST;
        end else if (held < {1'b0, share})
          held <= held + 1'b1;
        else
          start <= start + 1'b1;
      end
    end

  // Flag a stamp FIFO that overflows or underflows
  always_ff @(posedge clk)
    if (por || arm_q) stamp_error <= 1'b0;
    else if (!rst_core_q && (accepted_q && stamp_full || issued_q && !stamp_valid))
      stamp_error <= 1'b1;

  //--------------------------------------------------------------------------
  // Register reads, valid in the cycle after the request

  logic [ADDR_W-1:0] logical;
  logic [71:0]       array_q;
  logic              window_q, present_q;
  logic [1:0]        word_q;
  logic [31:0]       value_q;
  logic [1:0]        state_code;

  assign logical = {page, reg_addr[8:4]};

  always_comb
    case (state)
      ARMED:       state_code = 2'd1;
      TAKEN, POST: state_code = 2'd2;
      DONE:        state_code = 2'd3;
      default:     state_code = 2'd0;
    endcase

  always_ff @(posedge clk)
    if (read_access && reg_addr[9]) array_q <= array[start + logical];

  always_ff @(posedge clk)
    if (por) begin
      window_q  <= 1'b0;
      present_q <= 1'b0;
      word_q    <= '0;
      value_q   <= '0;
    end else if (read_access) begin
      window_q  <= reg_addr[9];
      present_q <= {1'b0, logical} < held && reg_addr[1:0] == 2'd0;
      word_q    <= reg_addr[3:2];
      case (reg_addr)
        OFFSET_CONFIG:      value_q <= {6'd0, kinds, 5'd0, pre_count};
        OFFSET_TRIGGER:     value_q <= {27'd0, sources_enabled};
        OFFSET_MATCH_INDEX: value_q <= {21'd0, match_index};
        OFFSET_MATCH_SEQ:   value_q <= match_seq;
        OFFSET_ERROR_MASK:  value_q <= 32'(error_mask);
        OFFSET_STATUS:      value_q <= {19'd0, trigger_sources, 3'd0, stamp_error, 2'd0, state_code};
        OFFSET_ENTRIES:     value_q <= {20'd0, held};
        OFFSET_POSITION:    value_q <= {20'd0, position};
        OFFSET_DROPPED:     value_q <= dropped;
        OFFSET_PAGE:        value_q <= {26'd0, page};
        default:            value_q <= '0;
      endcase
    end

  always_comb
    if (!window_q)       reg_rdata = value_q;
    else if (!present_q) reg_rdata = '0;
    else
      case (word_q)
        2'd0:    reg_rdata = array_q[31:0];
        2'd1:    reg_rdata = array_q[63:32];
        2'd2:    reg_rdata = {24'd0, array_q[71:64]};
        default: reg_rdata = '0;
      endcase

endmodule
