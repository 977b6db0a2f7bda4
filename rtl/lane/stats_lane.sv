// Statistics lane

module stats_lane
  import lsws_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Event queue
  input  logic                        in_valid,
  input  event_t                      in_event,
  output logic                        in_ready,
  output logic                        accepted,

  // Ring, two request slots per cycle
  output logic [1:0]                  sram_req_valid,
  output sram_req_t [1:0]             sram_req,
  input  logic [1:0]                  sram_rsp_valid,
  input  logic [1:0][SRAM_DATA_W-1:0] sram_rsp_data,

  // Formatter
  output logic                        upd_valid,
  output slot_t                       upd_slot,
  output logic [127:0]                upd_data,

  // Configuration
  input  logic [3:0][21:0]            horizons,
  input  logic                        sweep,
  output logic                        sweep_busy,

  // Snapshot
  input  logic                        snap_valid,
  input  index_t                      snap_index,
  output logic                        snap_done,
  input  logic [5:0]                  snap_word_addr,
  output logic [31:0]                 snap_word
);

  localparam int          QUEUE      = 4;
  localparam int          ALLOWANCE  = 13;
  localparam logic [10:0] CREDIT_MAX = 11'd1600;
  localparam int          DECIDE [4] = '{1, 2, 3, 5};
  localparam int          WINDOW_W   = 212;
  localparam int          POINTER_W  = 144;

  typedef struct packed {
    logic [15:0]        extra;       // epoch in horizons 0 to 2, forced-out count in 3
    entry_t             c1;
    entry_t             c0;
    logic signed [20:0] flow;
    logic [20:0]        volume;
    logic [9:0]         n;
  } window_word_t;

  typedef struct packed {
    logic [6:0]  epoch;              // horizon 3
    logic [63:0] seq;
    logic [63:0] ts;
    logic [8:0]  head;
  } pointer_word_t;

  //--------------------------------------------------------------------------
  // Event queue

  event_t     queue [QUEUE];
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  event_t     head;
  logic       push, accept;

  assign head     = queue[queue_head];
  assign push     = in_valid && in_ready;
  assign in_ready = !rst && queue_count != 3'(QUEUE);

  always_ff @(posedge clk) begin
    if (push) queue[2'(queue_head + queue_count[1:0])] <= in_event;
    if (rst) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(accept);
      if (accept) queue_head <= queue_head + 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Wheel sequencer: acceptance, wheel count and credit

  logic        running, ending, all_complete;
  logic [10:0] cycle;
  logic [8:0]  wheels, wheels_max;
  logic [10:0] credit;
  logic [11:0] credit_next;
  logic        sweep_request, sweep_active, sweep_start, sweep_tail;
  logic [3:0]  complete;
  logic [7:0]  phase;
  logic        wheel_end;

  assign all_complete = &complete;
  assign ending       = wheel_end && (all_complete || wheels >= wheels_max);
  assign accept       = queue_count != 0 && !rst && !sweep_request && !sweep_active && !sweep_tail
                        && (!running || ending);
  assign accepted     = accept;
  assign wheels_max   = 9'((12'(credit) + 12'(ALLOWANCE)) >> 2);
  assign credit_next  = 12'(credit) + 12'(ALLOWANCE) - {1'b0, wheels, 2'b00};

  // Cycles 0 to 7 of the event, one-hot, and the last cycle of each wheel
  // from the second on, registered so that no decoder of the cycle count
  // drives a wide load
  always_ff @(posedge clk) begin
    if (rst)                      phase <= '0;
    else if (accept)              phase <= 8'd1;
    else if (running && !ending)  phase <= phase << 1;
    else                          phase <= '0;
    wheel_end <= !rst && !accept && running && !ending && cycle[1:0] == 2'd2 && cycle >= 11'd6;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      cycle   <= '0;
      wheels  <= 9'd2;
    end else if (ending) begin
      running <= 1'b0;
    end else if (running) begin
      cycle <= cycle + 1'b1;
      if (wheel_end) wheels <= wheels + 1'b1;
    end

    if (rst)                 credit <= CREDIT_MAX;
    else if (ending)         credit <= credit_next > 12'(CREDIT_MAX) ? CREDIT_MAX : credit_next[10:0];
  end

  //--------------------------------------------------------------------------
  // Event registers, loaded at acceptance

  event_t      ev;
  logic        ev_forward;
  logic [1:0]  ev_tag, next_tag;
  logic        forward_valid;
  index_t      forward_index;

  always_ff @(posedge clk) begin
    if (accept) begin
      ev            <= head;
      ev_forward    <= forward_valid && head.index == forward_index;
      ev_tag        <= next_tag;
      forward_index <= head.index;
    end
    if (rst || sweep_start) forward_valid <= 1'b0;
    else if (accept)        forward_valid <= 1'b1;
    if (rst)         next_tag <= '0;
    else if (accept) next_tag <= next_tag + 1'b1;
  end

  //--------------------------------------------------------------------------
  // State macros, four banks each

  logic          snap_read;
  index_t        snap_target;
  logic          macro_read;
  index_t        macro_index;
  logic          write_pointer;
  logic [3:0]    write_horizon;
  index_t        write_index;
  logic [8:0]    sweep_addr;

  pointer_word_t pointer_out, pointer_in;
  window_word_t  [3:0] window_out, window_in;
  logic [3:0][33:0] sum_out, sum_in;
  logic [3:0][55:0] square_out, square_in;

  // Read at the queue head's index in every cycle in which it may be
  // accepted, so the read does not wait for the acceptance decision
  assign macro_read  = snap_read || queue_count != 0;
  assign macro_index = snap_read ? snap_target : head.index;

  // Each word is presented in the cycle before its write, and every bank
  // registers it for the write. A sweep presents zeros at word i in cycle i
  // of the sweep.
  logic [4:0][3:0] write_bank;
  logic [8:0]      write_word;
  pointer_word_t   pointer_written;
  window_word_t  [3:0] window_written;
  logic [3:0][33:0] sum_written;
  logic [3:0][55:0] square_written;

  assign write_word = sweep_active ? sweep_addr : write_index[10:2];

  lane_bank #(.WIDTH(POINTER_W)) pointer_macro (
    .clk, .rd_en (macro_read), .rd_index (macro_index), .rd_data (pointer_out),
    .wr_bank (write_bank[4]), .wr_word (write_word), .wr_data (pointer_in),
    .written (pointer_written)
  );

  for (genvar h = 0; h < HORIZONS; h++) begin : macros
    lane_bank #(.WIDTH(WINDOW_W)) window_macro (
      .clk, .rd_en (macro_read), .rd_index (macro_index), .rd_data (window_out[h]),
      .wr_bank (write_bank[h]), .wr_word (write_word), .wr_data (window_in[h]),
      .written (window_written[h])
    );
    lane_bank #(.WIDTH(34)) sum_macro (
      .clk, .rd_en (macro_read), .rd_index (macro_index), .rd_data (sum_out[h]),
      .wr_bank (write_bank[h]), .wr_word (write_word), .wr_data (sum_in[h]),
      .written (sum_written[h])
    );
    lane_bank #(.WIDTH(56)) square_macro (
      .clk, .rd_en (macro_read), .rd_index (macro_index), .rd_data (square_out[h]),
      .wr_bank (write_bank[h]), .wr_word (write_word), .wr_data (square_in[h]),
      .written (square_written[h])
    );
  end

  //--------------------------------------------------------------------------
  // Cycle 0: load the words read at acceptance, clamp the timestamp

  logic [6:0]          load_epoch;
  window_word_t  [3:0] load_window;
  logic [3:0][33:0]    load_sum;
  logic [3:0][55:0]    load_square;
  logic [8:0]          pointer_head;
  logic [63:0]         pointer_ts;
  logic [63:0]         pointer_seq;

  logic [8:0]  source_head;
  logic [63:0] source_ts;
  logic [64:0] difference;
  logic        start_cycle;

  assign start_cycle = phase[0];
  assign source_head = ev_forward ? pointer_head : pointer_out.head;
  assign source_ts   = ev_forward ? pointer_ts : pointer_out.ts;
  assign difference  = {1'b0, ev.ts} - {1'b0, source_ts};

  logic [63:0] ev_t;
  logic [63:0] ev_elapsed;
  logic        ev_clamped;
  logic [8:0]  ev_head;
  entry_t      ev_entry;

  always_ff @(posedge clk)
    if (start_cycle) begin
      load_epoch   <= pointer_out.epoch;
      load_window  <= window_out;
      load_sum     <= sum_out;
      load_square  <= square_out;
      ev_clamped   <= difference[64];
      ev_t         <= difference[64] ? source_ts : ev.ts;
      ev_elapsed   <= difference[64] ? '0 : difference[63:0];
      ev_head      <= source_head;
    end

  assign ev_entry = '{ev_t[23:0], ev.price, ev.volume, ev.flow};

  // Pointer registers take the event's words after the previous event's
  // pointer word is loaded for its write
  always_ff @(posedge clk)
    if (phase[6]) begin
      pointer_head <= ev_head + 1'b1;
      pointer_ts   <= ev_t;
      pointer_seq  <= ev.seq;
    end

  //--------------------------------------------------------------------------
  // Horizons in force, sampled when a sweep starts

  logic [3:0][21:0] horizon_q;

  always_ff @(posedge clk)
    if (rst || sweep_start) horizon_q <= horizons;

  //--------------------------------------------------------------------------
  // Horizon units

  logic [3:0][1:0]  want_first, want_walk, granted;
  logic [3:0]       first_checked;
  logic [3:0][8:0]  read_next, tail;
  logic [3:0][1:0]  rsp_mine;
  logic [1:0][8:0]  rsp_offset;
  logic [1:0]       rsp_checked;
  logic [3:0]       resolved, unit_lag, unit_forced;
  logic [3:0][10:0] insert_at;
  logic [3:0][1:0]  unit_tag;
  logic [3:0][9:0]  unit_n;
  logic [3:0][20:0] unit_volume;
  logic [3:0][20:0] unit_flow;
  logic [3:0][33:0] unit_sum;
  logic [3:0][55:0] unit_square;
  entry_t [3:0]     unit_c0, unit_c1;
  logic [3:0][6:0]  unit_epoch;
  logic [3:0][15:0] unit_forced_count;

  for (genvar h = 0; h < HORIZONS; h++) begin : units
    logic over;

    assign over = ev_elapsed[63:22] != 0 || ev_elapsed[21:0] >= horizon_q[h];

    horizon_unit #(.H(h), .DECIDE(DECIDE[h])) unit (
      .clk, .rst,
      .running, .cycle, .phase, .forward (ev_forward), .tag (ev_tag), .t31 (ev_t[30:0]),
      .horizon (horizon_q[h]), .elapsed_over (over), .new_entry (ev_entry),
      .new_epoch (ev_t[30:24]), .head (ev_head), .wheels_max, .ending,
      .load_n (load_window[h].n), .load_volume (load_window[h].volume),
      .load_flow (load_window[h].flow), .load_c0 (load_window[h].c0),
      .load_c1 (load_window[h].c1),
      .load_epoch (h == HORIZONS - 1 ? load_epoch : load_window[h].extra[6:0]),
      .load_forced (load_window[h].extra), .load_sum (load_sum[h]),
      .load_square (load_square[h]),
      .want_first (want_first[h]), .first_checked (first_checked[h]),
      .want_walk (want_walk[h]), .read_next (read_next[h]), .tail (tail[h]),
      .granted (granted[h]),
      .rsp_mine (rsp_mine[h]), .rsp_offset, .rsp_checked, .rsp_data (sram_rsp_data),
      .complete (complete[h]), .resolved_out (resolved[h]), .insert_out (insert_at[h]),
      .unit_tag (unit_tag[h]), .lag (unit_lag[h]), .forced (unit_forced[h]),
      .n (unit_n[h]), .sum_volume (unit_volume[h]), .sum_flow (unit_flow[h]),
      .sum_price (unit_sum[h]), .sum_square (unit_square[h]), .c0 (unit_c0[h]),
      .c1 (unit_c1[h]), .epoch (unit_epoch[h]), .forced_count (unit_forced_count[h])
    );
  end

  //--------------------------------------------------------------------------
  // Read slots: the entries asked for first, lowest horizon first, then walk
  // reads, one to each walking horizon, lowest first. Wheel cycle 1 holds the
  // write.

  typedef struct packed {
    logic       valid;
    logic [1:0] tag;
    logic [1:0] horizon;
    logic [8:0] offset;
    logic       checked;
  } slot_use_t;

  slot_use_t [1:0] slot_use;
  logic            read_cycle, write_cycle;

  assign read_cycle  = running && cycle[1:0] != 2'd1;
  assign write_cycle = phase[5];

  // Requests in order of priority: the first reads of horizons 0 to 3,
  // then their walk reads. Slot 0 takes the first request, and slot 1 its
  // second read or the next request. A walk takes both slots only when no
  // other horizon asks.
  logic [7:0]      asked, first_one, second_one;
  logic            second_same;
  logic [7:0][1:0] wanted;

  always_comb begin
    for (int h = 0; h < HORIZONS; h++) begin
      wanted[h]     = want_first[h];
      wanted[4 + h] = want_walk[h];
    end
    for (int i = 0; i < 8; i++) asked[i] = read_cycle && wanted[i] != 0;
    first_one   = asked & (~asked + 8'd1);
    second_same = 1'b0;
    for (int i = 0; i < 8; i++)
      if (first_one[i] && wanted[i] == 2'd2 && (i < 4 || (asked & ~first_one) == '0))
        second_same = 1'b1;
    second_one = second_same ? first_one : (asked & ~first_one) & (~(asked & ~first_one) + 8'd1);
  end

  always_comb begin
    granted  = '0;
    slot_use = '0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] h;
      h = 2'(i % 4);
      if (first_one[i]) begin
        slot_use[0] = '{1'b1, ev_tag, h, read_next[h], i < 4 ? first_checked[h] : 1'b1};
        granted[h]  = granted[h] + 2'd1;
      end
      if (second_one[i]) begin
        slot_use[1] = '{1'b1, ev_tag, h, read_next[h] + 9'(second_same),
                        i < 4 ? first_checked[h] : 1'b1};
        granted[h]  = granted[h] + 2'd1;
      end
    end
  end

  always_comb begin
    sram_req_valid = '0;
    sram_req       = '0;
    for (int k = 0; k < 2; k++)
      if (slot_use[k].valid) begin
        sram_req_valid[k] = 1'b1;
        sram_req[k].addr  = {ev.index, tail[slot_use[k].horizon] + slot_use[k].offset};
      end
    if (write_cycle) begin
      sram_req_valid[0] = 1'b1;
      sram_req[0].write = 1'b1;
      sram_req[0].addr  = {ev.index, ev_head};
      sram_req[0].wdata = ev_entry;
    end
  end

  // Route each response to the unit that asked, SRAM_RT cycles later. A
  // walk read beyond the end of the walk can return after the unit's next
  // decision, so a response whose event tag is no longer the unit's is
  // dropped.
  slot_use_t [SRAM_RT-1:0][1:0] track;

  always_ff @(posedge clk)
    if (rst) track <= '0;
    else     track <= {track[SRAM_RT-2:0], slot_use};

  always_comb
    for (int k = 0; k < 2; k++) begin
      rsp_offset[k]  = track[SRAM_RT-1][k].offset;
      rsp_checked[k] = track[SRAM_RT-1][k].checked;
      for (int h = 0; h < HORIZONS; h++)
        rsp_mine[h][k] = sram_rsp_valid[k] && track[SRAM_RT-1][k].valid
                         && track[SRAM_RT-1][k].horizon == 2'(h)
                         && track[SRAM_RT-1][k].tag == unit_tag[h];
    end

  //--------------------------------------------------------------------------
  // Update trackers, one per event tag. The division starts in the cycle
  // after the last insertion and the update issues 12 cycles later.

  typedef struct packed {
    logic        active;
    logic        started;
    logic [10:0] age;                // event cycle less one
    logic [3:0]  known;
    logic [3:0][10:0] insert;
    logic [3:0]  lag;
    logic        overflow;
    logic [3:0]  wait_issue;
    logic [1:0]  horizon;
    logic        gap;
    logic        clamped;
    logic        saturated;
    index_t      index;
    logic [23:0] seq;
    slot_t       slot;
    logic [9:0]  count;
  } tracker_t;

  tracker_t [3:0] trackers;
  logic [3:0]     start_now, issue_now;
  logic           divide_start;
  logic [9:0]     divide_n;
  logic signed [33:0] divide_sum;
  logic [55:0]    divide_square;

  // The division starts when every insertion cycle is known, none is
  // later than the previous cycle and one is the previous cycle. Each
  // horizon is compared on its own, so no maximum is formed.
  logic [3:0][3:0]        known_now;
  logic [3:0][3:0][10:0]  insert_now;
  logic [3:0]             all_before, one_last;

  always_comb begin
    start_now = '0;
    issue_now = '0;
    for (int t = 0; t < 4; t++) begin
      all_before[t] = 1'b1;
      one_last[t]   = 1'b0;
      for (int h = 0; h < HORIZONS; h++) begin
        known_now[t][h]  = trackers[t].known[h] || (unit_tag[h] == 2'(t) && resolved[h]);
        insert_now[t][h] = trackers[t].known[h] ? trackers[t].insert[h] : insert_at[h];
        if (insert_now[t][h] > trackers[t].age) all_before[t] = 1'b0;
        if (insert_now[t][h] == trackers[t].age) one_last[t] = 1'b1;
      end
      start_now[t] = trackers[t].active && !trackers[t].started && known_now[t] == 4'hF
                     && all_before[t] && one_last[t];
      issue_now[t] = trackers[t].active && trackers[t].started && trackers[t].wait_issue == 4'd11;
    end
  end

  // The division takes the chosen horizon of the oldest event that has not
  // started, because events start in tag order
  logic [1:0] oldest_tag, divide_horizon;

  always_ff @(posedge clk)
    if (rst)             oldest_tag <= '0;
    else if (|start_now) oldest_tag <= oldest_tag + 1'b1;

  always_comb begin
    divide_horizon = trackers[oldest_tag].horizon;
    divide_start   = |start_now;
    divide_n       = unit_n[divide_horizon];
    divide_sum     = unit_sum[divide_horizon];
    divide_square  = unit_square[divide_horizon];
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      tracker_t k;
      k = trackers[t];
      k.age = k.age + 1'b1;
      if (k.active && !k.started) begin
        k.known  = known_now[t];
        k.insert = insert_now[t];
      end
      for (int h = 0; h < HORIZONS; h++)
        if (unit_tag[h] == 2'(t) && k.active) k.lag[h] = unit_lag[h];
      if (unit_tag[HORIZONS-1] == 2'(t) && k.active) k.overflow = unit_forced[HORIZONS-1];
      if (start_now[t]) begin
        k.started    = 1'b1;
        k.wait_issue = '0;
        k.count      = unit_n[k.horizon];
      end else if (k.started) begin
        k.wait_issue = k.wait_issue + 1'b1;
      end
      if (issue_now[t]) k.active = 1'b0;
      if (start_cycle && ev_tag == 2'(t)) begin
        k             = '0;
        k.active      = 1'b1;
        k.horizon     = ev.horizon;
        k.gap         = ev.gap;
        k.saturated   = ev.saturated;
        k.index       = ev.index;
        k.seq         = ev.seq[23:0];
        k.slot        = ev.slot;
      end
      // The clamp is known at the end of cycle 0
      if (phase[1] && ev_tag == 2'(t)) k.clamped = ev_clamped;
      if (rst) k.active = 1'b0;
      trackers[t] <= k;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert ($countones(start_now) <= 1)
        else $error("stats_lane: two divisions start in one cycle");
      assert (start_now == 0 || start_now[oldest_tag])
        else $error("stats_lane: a division starts out of event order");
      for (int t = 0; t < 4; t++)
        assert (!(trackers[t].active && !trackers[t].started && known_now[t] == 4'hF
                  && all_before[t] && !one_last[t]))
          else $error("stats_lane: the last insertion of event tag %0d was known too late (cycle %0d)",
                      t, trackers[t].age + 11'd1);
    end
`endif

  //--------------------------------------------------------------------------
  // Update divider and issue

  logic        divide_done;
  logic [31:0] divide_mean;
  logic [30:0] divide_m2;

  update_divider divider (
    .clk, .rst, .start (divide_start), .n (divide_n), .sum (divide_sum),
    .square_sum (divide_square), .done (divide_done), .mean (divide_mean), .m2 (divide_m2)
  );

  // The division's results arrive in the issue cycle itself
  always_comb begin
    upd_valid = 1'b0;
    upd_slot  = '0;
    upd_data  = '0;
    for (int t = 0; t < 4; t++)
      if (issue_now[t]) begin
        upd_valid = !rst;
        upd_slot  = trackers[t].slot;
        upd_data  = {pack_header('{1'b0, trackers[t].gap, trackers[t].overflow,
                                   trackers[t].clamped, trackers[t].saturated,
                                   trackers[t].index, trackers[t].horizon,
                                   trackers[t].count, 2'd0, 10'd0, trackers[t].seq}),
                     divide_mean, trackers[t].lag[trackers[t].horizon], divide_m2};
      end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && |issue_now)
      assert (divide_done) else $error("stats_lane: update issued without its division");
`endif

  //--------------------------------------------------------------------------
  // Macro writes after the end of an event: horizon h in cycle 4w + d_h + 1,
  // the pointer with horizon 3's epoch in cycle 4w + 6

  logic [2:0] write_step;
  logic [1:0] write_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_step <= '0;
    end else if (ending) begin
      write_step  <= 3'd1;
      write_index <= ev.index;
      write_tag   <= ev_tag;
    end else if (write_step != 0) begin
      write_step <= write_step == 3'd7 ? 3'd0 : write_step + 1'b1;
    end
  end

  // Present each word in the cycle before its write, 4w + d_h for horizon h
  // and 4w + 5 for the pointer
  logic [4:0] present;

  always_comb begin
    for (int h = 0; h < HORIZONS; h++) present[h] = write_step == 3'(DECIDE[h] + 1);
    present[4] = write_step == 3'd6;
    for (int m = 0; m < 5; m++)
      write_bank[m] = sweep_active ? 4'hF : present[m] ? 4'(1) << write_index[1:0] : 4'd0;
    for (int h = 0; h < HORIZONS; h++) begin
      window_in[h] = '{h == HORIZONS - 1 ? unit_forced_count[h] : {9'd0, unit_epoch[h]},
                       unit_c1[h], unit_c0[h], unit_flow[h], unit_volume[h], unit_n[h]};
      sum_in[h]    = unit_sum[h];
      square_in[h] = unit_square[h];
    end
    pointer_in = '{unit_epoch[HORIZONS-1], pointer_seq, pointer_ts, pointer_head};
    if (sweep_active) begin
      window_in  = '0;
      sum_in     = '0;
      square_in  = '0;
      pointer_in = '0;
    end
  end

  // Writes of an event, one cycle after they are presented
  always_ff @(posedge clk)
    if (rst) begin
      write_horizon <= '0;
      write_pointer <= 1'b0;
    end else begin
      write_horizon <= present[3:0];
      write_pointer <= present[4];
    end

  //--------------------------------------------------------------------------
  // Sweep

  logic idle;

  always_comb begin
    idle = !running && write_step == 0;
    for (int t = 0; t < 4; t++)
      if (trackers[t].active) idle = 1'b0;
  end

  // The last word of the sweep is written in the cycle after it is
  // presented
  assign sweep_start = sweep_request && !sweep_active && !sweep_tail && idle && !rst;
  assign sweep_busy  = sweep_request || sweep_active || sweep_tail;

  always_ff @(posedge clk) begin
    if (rst || sweep)  sweep_request <= 1'b1;
    else if (sweep_start) sweep_request <= 1'b0;

    sweep_tail <= sweep_active && &sweep_addr;
    if (rst) begin
      sweep_tail   <= 1'b0;
      sweep_active <= 1'b0;
      sweep_addr   <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) sweep_active <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Snapshot. The macros are read in a cycle without an acceptance. When an
  // event on the instrument is running or still writing, its writes after
  // the read are taken from the write data as they happen.

  typedef struct packed {
    logic [9:0]         n;
    logic [20:0]        volume;
    logic signed [20:0] flow;
    logic signed [33:0] sum;
    logic [55:0]        square;
  } held_horizon_t;

  logic          snap_pending, snap_load, snap_track, snap_wait_end;
  logic [1:0]    snap_tag;
  logic [63:0]   held_seq, held_ts;
  logic [8:0]    held_head;
  logic [15:0]   held_forced;
  held_horizon_t [3:0] held;

  // Read in a cycle in which no event can be accepted
  logic accept_possible;

  assign accept_possible = queue_count != 0 && (!running || wheel_end);
  assign snap_read       = snap_pending && !accept_possible && !sweep_busy && !rst;

  // Find the last event on the instrument whose writes are still to come
  logic match_running, match_found;

  assign match_running = running && ev.index == snap_target;
  assign match_found   = match_running
                         || (write_step != 0 && write_step != 3'd7 && write_index == snap_target);

  always_ff @(posedge clk) begin
    // A read in the cycle of a new request belongs to the abandoned one
    snap_load <= snap_read && !snap_valid && !rst;
    if (snap_valid) snap_target <= snap_index;

    if (snap_read) begin
      snap_track <= match_found;
      snap_wait_end <= match_running && !ending;
      snap_tag <= match_running ? ev_tag : write_tag;
    end else if (snap_wait_end && ending && ev_tag == snap_tag) begin
      snap_wait_end <= 1'b0;
    end

    if (rst) begin
      snap_pending <= 1'b0;
      snap_done    <= 1'b0;
    end else if (snap_valid) begin
      snap_pending <= 1'b1;
      snap_done    <= 1'b0;
      snap_track   <= 1'b0;
    end else if (snap_read) begin
      snap_pending <= 1'b0;
    end else if (snap_load && !snap_track) begin
      snap_done <= 1'b1;
    end else if (snap_track && !snap_wait_end && write_pointer && write_tag == snap_tag) begin
      snap_done  <= 1'b1;
      snap_track <= 1'b0;
    end

    // Load the words read, then the tracked event's writes after the read
    if (snap_load) begin
      {held_seq, held_ts, held_head} <= {pointer_out.seq, pointer_out.ts, pointer_out.head};
      held_forced <= window_out[HORIZONS-1].extra;
      for (int h = 0; h < HORIZONS; h++)
        held[h] <= '{window_out[h].n, window_out[h].volume, window_out[h].flow, sum_out[h],
                     square_out[h]};
    end
    if (snap_track && !snap_wait_end && write_tag == snap_tag) begin
      for (int h = 0; h < HORIZONS; h++)
        if (write_horizon[h])
          held[h] <= '{window_written[h].n, window_written[h].volume, window_written[h].flow,
                       sum_written[h], square_written[h]};
      if (write_pointer) begin
        {held_seq, held_ts, held_head} <= {pointer_written.seq, pointer_written.ts,
                                           pointer_written.head};
        held_forced <= window_written[HORIZONS-1].extra;
      end
    end
  end

  // Word port, two cycles from address to word
  logic [5:0]  word_addr;
  logic [31:0] word;

  always_ff @(posedge clk)
    word_addr <= snap_word_addr;

  always_comb begin
    held_horizon_t item;
    item = held[word_addr[4:3]];
    word = '0;
    if (word_addr[5:3] == 3'b001) begin
      case (word_addr[2:0])
        3'd0: word = held_seq[31:0];
        3'd1: word = held_seq[63:32];
        3'd2: word = held_ts[31:0];
        3'd3: word = held_ts[63:32];
        3'd4: word = 32'(held_head);
        3'd5: word = 32'(held_forced);
        default: word = '0;
      endcase
    end else if (word_addr >= 6'd16 && word_addr < 6'd48) begin
      item = held[2'((word_addr - 6'd16) >> 3)];
      case (word_addr[2:0])
        3'd0: word = 32'(item.n);
        3'd1: word = 32'(item.volume);
        3'd2: word = 32'(signed'(item.flow));
        3'd3: word = item.sum[31:0];
        3'd4: word = {{30{item.sum[33]}}, item.sum[33:32]};
        3'd5: word = item.square[31:0];
        3'd6: word = {8'd0, item.square[55:32]};
        default: word = '0;
      endcase
    end
  end

  always_ff @(posedge clk)
    snap_word <= snap_done && !rst ? word : '0;

endmodule
