// Statistics lane

module stats_lane
  import lsws_pkg::*;
#(
  parameter int    LANE     = 0,
  parameter int    LOCAL_W  = 9,
  parameter string ROM_FILE = "rtl/lane/recip_rom.hex"
) (
  input  logic                   clk,
  input  logic                   rst,

  // Lane input
  input  logic                   in_valid,
  input  event_t                 in_event,
  output logic                   in_ready,
  output logic                   accepted,

  // Ring controller
  input  logic                   wheel_slot,
  output logic                   sram_req_valid,
  output sram_req_t              sram_req,
  input  logic                   sram_rsp_valid,
  input  logic [SRAM_DATA_W-1:0] sram_rsp_data,

  // Formatter
  output logic                   upd_valid,
  output slot_t                  upd_slot,
  output logic [127:0]           upd_data,

  // Configuration
  input  logic [3:0][21:0]       horizons,
  input  logic                   sweep,
  output logic                   sweep_busy,

  // Snapshot. The inputs default to idle so that a lane whose snapshot port
  // is not wired yet still builds and runs.
  input  logic                   snap_valid     = 1'b0,
  input  logic [LOCAL_W-1:0]     snap_local     = '0,
  output logic                   snap_done,
  input  logic [5:0]             snap_word_addr = '0,
  output logic [31:0]            snap_word
);

  localparam int TAG_W   = 2;
  localparam int RECORDS = 2 ** TAG_W;
  localparam int QUEUE   = 4;

  //--------------------------------------------------------------------------
  // Input queue

  event_t     queue [QUEUE];
  logic [1:0] queue_head;
  logic [2:0] queue_count, queue_next;
  event_t     head;
  logic       push, pop;

  assign head       = queue[queue_head];
  assign push       = in_valid && in_ready;
  assign queue_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (push) queue[2'(queue_head + queue_count[1:0])] <= in_event;
    if (rst) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_next;
      if (pop) queue_head <= queue_head + 1'b1;
    end
  end

  assign in_ready = !rst && queue_count != 3'(QUEUE);

  //--------------------------------------------------------------------------
  // Pointer macro, read in the cycle before each wheel slot

  typedef struct packed {
    logic [8:0]  head;
    logic [63:0] ts;
    logic [63:0] seq;
  } pointer_t;

  pointer_t           pointer_q, pointer_wdata;
  logic               pointer_read, pointer_ok, pointer_we;
  logic               sweep_active;
  logic [LOCAL_W-1:0] sweep_addr;
  logic [LOCAL_W-1:0] ev_local;
  logic               snap_read;
  logic [LOCAL_W-1:0] snap_addr;

  assign pointer_read = !wheel_slot && queue_count != 0;

  always_ff @(posedge clk)
    pointer_ok <= pointer_read && !rst;

  lane_macro #(.WIDTH($bits(pointer_t)), .ADDR_W(LOCAL_W)) pointer_macro (
    .clk, .rd_en (pointer_read || snap_read),
    .rd_addr (snap_read ? snap_addr : head.index[LOCAL_W+1:2]), .rd_data (pointer_q),
    .wr_en (pointer_we || sweep_active), .wr_addr (sweep_active ? sweep_addr : ev_local),
    .wr_data (pointer_wdata), .wr_be ('1)
  );

  //--------------------------------------------------------------------------
  // Horizons in force, sampled when a sweep starts

  logic [3:0][21:0] horizon_q;
  logic             sweep_start;

  always_ff @(posedge clk)
    if (rst || sweep_start) horizon_q <= horizons;

  //--------------------------------------------------------------------------
  // Acceptance

  logic [3:0]       decided, rq_valid, rq_grant;
  logic [3:0][2:0]  ready_in;
  logic [3:0][4:0]  free_in;
  logic [3:0][1:0]  rq_count;
  logic [3:0][8:0]  rq_position;
  logic             write_pending, write_issue, read_issue;
  logic             sweep_request;
  logic [2:0]       pending_reads;
  logic             slots_clear, units_clear;
  logic             accept;

  assign pending_reads = 3'(rq_count[0]) + 3'(rq_count[1]) + 3'(rq_count[2]) + 3'(rq_count[3]);

  // The last read may go in this slot only for horizon 3, whose next
  // decision comes late enough for its data
  assign slots_clear = pending_reads == 0 ||
                       (pending_reads == 1 && rq_count[3] == 2'd1 && !write_pending);

  always_comb begin
    units_clear = &decided;
    for (int h = 0; h < HORIZONS; h++)
      if (32'(ready_in[h]) > 1 + 2 * h || 32'(free_in[h]) > 2 + 2 * h) units_clear = 1'b0;
  end

  assign accept   = wheel_slot && queue_count != 0 && pointer_ok && !rst && !sweep_request
                    && !sweep_active && slots_clear && units_clear;
  assign pop      = accept;
  assign accepted = accept;

  //--------------------------------------------------------------------------
  // Event registers, from cycle 1 until the next acceptance

  logic [10:0]        ev_index;
  logic [63:0]        ev_elapsed;
  entry_t             ev_entry;
  logic signed [12:0] ev_negative_volume, ev_negative_flow;
  logic [8:0]         ev_head;
  logic [TAG_W-1:0]   ev_tag, next_tag;
  logic [10:0]        prev_index;
  logic               prev_valid;
  logic               behind;
  logic [63:0]        clamped_ts;
  logic [3:0]         evict_all;
  logic               same;
  logic [3:0][23:0]   limit;
  logic [64:0]        elapsed;
  logic [23:0]        limit_from_event, limit_from_last;

  // Clamp: the borrow of t - T says the event is behind the last timestamp
  assign elapsed    = {1'b0, head.ts} - {1'b0, pointer_q.ts};
  assign behind     = elapsed[64];
  assign clamped_ts = behind ? pointer_q.ts : head.ts;

  // Form t - H_0 from both candidates so the clamp only selects. Horizon 0
  // decides in cycle 1. The other horizons decide later and take t - H from
  // the registered entry in cycle 1.
  assign limit_from_event = head.ts[23:0] - 24'(horizon_q[0]);
  assign limit_from_last  = pointer_q.ts[23:0] - 24'(horizon_q[0]);

  always_comb begin
    limit[0] = behind ? limit_from_last : limit_from_event;
    for (int h = 1; h < HORIZONS; h++)
      limit[h] = ev_entry.ts - 24'(horizon_q[h]);
  end

  assign same = prev_valid && head.index == prev_index;

  always_ff @(posedge clk) begin
    if (accept) begin
      ev_index   <= head.index;
      ev_local   <= head.index[LOCAL_W+1:2];
      ev_entry   <= '{clamped_ts[23:0], head.price, head.volume, head.flow};
      ev_negative_volume <= -13'(head.volume);
      ev_negative_flow   <= -13'(head.flow);
      ev_head    <= pointer_q.head;
      ev_tag     <= next_tag;
      prev_index <= head.index;
    end
    if (accept && behind) ev_elapsed <= '0;
    else if (accept)      ev_elapsed <= elapsed[63:0];
    if (rst || sweep_start) begin
      prev_valid <= 1'b0;
      next_tag   <= '0;
    end else if (accept) begin
      prev_valid <= 1'b1;
      next_tag   <= next_tag + 1'b1;
    end
  end

  always_comb
    for (int h = 0; h < HORIZONS; h++)
      evict_all[h] = ev_elapsed[63:22] != 0 || ev_elapsed[21:0] >= horizon_q[h];

  // Pointer write in cycle 1
  logic [2*HORIZONS+1:0] accept_delay;

  always_ff @(posedge clk)
    if (rst) accept_delay <= '0;
    else     accept_delay <= {accept_delay[2*HORIZONS:0], accept};

  assign pointer_we = accept_delay[0];

  always_ff @(posedge clk)
    if (rst || sweep_start) pointer_wdata <= '0;
    else if (accept)        pointer_wdata <= '{pointer_q.head + 1'b1, clamped_ts, head.seq};

  //--------------------------------------------------------------------------
  // Horizon units

  logic [3:0][8:0]   rom_addr;
  logic [3:0][16:0]  rom_mant;
  logic [3:0]        forced, insert_issued, mean_done, m2_done;
  logic [3:0][COUNT_W-1:0] insert_count;
  logic [3:0][TAG_W-1:0]   insert_tag, mean_tag, m2_tag;
  logic [3:0][33:0]  mean_value;
  logic [3:0][63:0]  m2_value;
  logic [3:0]        rsp_route;
  logic [3:0]        read_window, decide;
  logic              snap_capture;
  logic [TAG_W-1:0]  snap_tag;
  logic [3:0]        snap_group;
  logic              snap_forced_group;
  logic [2:0]        snap_index;
  logic [3:0][31:0]  unit_word;
  logic [3:0]        unit_flow_sign, unit_mean_sign;

  for (genvar r = 0; r < 2; r++) begin : roms
    recip_rom #(.FILE(ROM_FILE)) table_rom (
      .clk,
      .addr_a (rom_addr[2*r]),   .mant_a (rom_mant[2*r]),
      .addr_b (rom_addr[2*r+1]), .mant_b (rom_mant[2*r+1])
    );
  end

  // Window macro 0 is read with the pointer macro, before acceptance
  assign read_window[0] = pointer_read;
  assign decide[0]      = accept_delay[0];
  for (genvar h = 1; h < HORIZONS; h++) begin : strobes
    assign read_window[h] = accept_delay[2*h-2];
    assign decide[h]      = accept_delay[2*h];
  end

  for (genvar h = 0; h < HORIZONS; h++) begin : units
    horizon_unit #(.H(h), .ADDR_W(LOCAL_W), .TAG_W(TAG_W)) unit (
      .clk, .rst,
      .clear (sweep_start), .sweep_write (sweep_active), .sweep_addr,
      .accept, .read_window (read_window[h]), .decide (decide[h]),
      .window_addr (h == 0 ? head.index[LOCAL_W+1:2] : ev_local),
      .ev_addr (ev_local), .ev_tag, .ev_head, .ev_entry, .ev_negative_volume,
      .ev_negative_flow, .ev_evict_all (evict_all[h]),
      .accept_same (same), .limit_load (h == 0 ? accept : accept_delay[0]),
      .limit_value (limit[h]),
      .rq_valid (rq_valid[h]), .rq_position (rq_position[h]), .rq_count (rq_count[h]),
      .rq_grant (rq_grant[h]), .rsp_valid (rsp_route[h]), .rsp_entry (entry_t'(sram_rsp_data)),
      .decided (decided[h]), .ready_in (ready_in[h]), .free_in (free_in[h]),
      .rom_addr (rom_addr[h]), .rom_mant (rom_mant[h]),
      .forced (forced[h]), .insert_issued (insert_issued[h]), .insert_count (insert_count[h]),
      .insert_tag (insert_tag[h]),
      .mean_done (mean_done[h]), .mean_value (mean_value[h]), .mean_tag (mean_tag[h]),
      .m2_done (m2_done[h]), .m2_value (m2_value[h]), .m2_tag (m2_tag[h]),
      .snapshot_slot (wheel_slot), .snapshot_read (snap_read), .snapshot_addr (snap_addr),
      .snapshot_capture (snap_capture), .snapshot_tag (snap_tag),
      .snapshot_group (snap_group[h]), .snapshot_forced_group (h == HORIZONS - 1 && snap_forced_group),
      .snapshot_index (snap_index), .snapshot_word (unit_word[h]),
      .snapshot_flow_sign (unit_flow_sign[h]), .snapshot_mean_sign (unit_mean_sign[h])
    );
  end

  //--------------------------------------------------------------------------
  // Wheel slots: reads by horizon order, the ring write when no read waits

  always_comb begin
    rq_grant = '0;
    for (int h = HORIZONS - 1; h >= 0; h--)
      if (rq_valid[h]) rq_grant = 4'(1) << h;
    if (!wheel_slot) rq_grant = '0;
  end

  assign read_issue  = rq_grant != 0;
  assign write_issue = wheel_slot && write_pending && rq_valid == 0;

  always_ff @(posedge clk)
    if (rst || sweep_start) write_pending <= 1'b0;
    else if (accept)        write_pending <= 1'b1;
    else if (write_issue)   write_pending <= 1'b0;

  // The write data is left on the bus for reads too, because the controller
  // drives it only for a write
  always_comb begin
    sram_req       = '0;
    sram_req_valid = read_issue || write_issue;
    sram_req.wdata = ev_entry;
    if (write_issue) begin
      sram_req.write = 1'b1;
      sram_req.addr  = {ev_index, ev_head};
    end else
      for (int h = 0; h < HORIZONS; h++)
        if (rq_grant[h]) sram_req.addr = {ev_index, rq_position[h]};
  end

  // Route read data to the unit that asked, SRAM_RT cycles later
  logic [SRAM_RT-1:0][3:0] read_track;

  always_ff @(posedge clk)
    if (rst) read_track <= '0;
    else     read_track <= {read_track[SRAM_RT-2:0], rq_grant};

  assign rsp_route = sram_rsp_valid ? read_track[SRAM_RT-1] : '0;

  //--------------------------------------------------------------------------
  // Update records, one per event in flight, the header written at
  // acceptance

  typedef struct packed {
    logic               gap;
    logic               clamped;
    logic               saturated;
    logic [10:0]        index;
    logic [23:0]        seq;
    slot_t              slot;
  } header_t;

  header_t               headers [RECORDS];
  logic [1:0]            chosen [RECORDS];
  logic [RECORDS-1:0]    overflow;
  logic [3:0]            inserted [RECORDS];
  logic [TAG_W-1:0]      done_tag;
  logic                  done;
  logic [3:0]            done_mask;

  always_comb begin
    done_mask = inserted[done_tag];
    for (int h = 0; h < HORIZONS; h++)
      if (insert_issued[h] && insert_tag[h] == done_tag) done_mask[h] = 1'b1;
  end

  assign done = done_mask == 4'hF && inserted[done_tag] != 4'hF;

  always_ff @(posedge clk)
    if (accept)
      headers[next_tag] <= '{head.gap, behind, head.saturated, head.index, head.seq[23:0],
                             head.slot};

  always_ff @(posedge clk) begin
    if (accept) begin
      chosen[next_tag]   <= head.horizon;
      overflow[next_tag] <= 1'b0;
      inserted[next_tag] <= '0;
    end
    for (int h = 0; h < HORIZONS; h++)
      if (insert_issued[h]) inserted[insert_tag[h]][h] <= 1'b1;
    if (forced[HORIZONS-1]) overflow[ev_tag] <= 1'b1;
    if (rst || sweep_start) begin
      done_tag <= '0;
      for (int t = 0; t < RECORDS; t++) inserted[t] <= 4'hF;
    end else if (done) begin
      done_tag <= done_tag + 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Issue 13 cycles after the last insertion op

  logic [12:1]                   issue_valid;
  logic [12:1][TAG_W-1:0]        issue_tag;

  always_ff @(posedge clk) begin
    if (rst) issue_valid <= '0;
    else     issue_valid <= {issue_valid[11:1], done};
    issue_tag <= {issue_tag[11:1], done_tag};
  end

  // Keep the results of the chosen horizon only. Horizons 0 and 1 share one
  // store and horizons 2 and 3 the other. Two events insert on their chosen
  // horizons in the same cycle only when those horizons are at least two
  // apart (the acceptance rule), so each store has one writer at a time.
  logic [1:0][COUNT_W-1:0] result_count;
  logic [1:0][33:0]        result_mean;
  logic [1:0][63:0]        result_m2;
  logic [3:0]              count_chosen, mean_chosen, m2_chosen;

  always_comb
    for (int h = 0; h < HORIZONS; h++) begin
      count_chosen[h] = insert_issued[h] && chosen[insert_tag[h]] == 2'(h);
      mean_chosen[h]  = mean_done[h] && chosen[mean_tag[h]] == 2'(h);
      m2_chosen[h]    = m2_done[h] && chosen[m2_tag[h]] == 2'(h);
    end

  for (genvar p = 0; p < 2; p++) begin : results
    logic [COUNT_W-1:0] counts [RECORDS];
    logic [33:0]        means [RECORDS];
    logic [63:0]        m2s [RECORDS];

    always_ff @(posedge clk) begin
      if (count_chosen[2*p+1])    counts[insert_tag[2*p+1]] <= insert_count[2*p+1];
      else if (count_chosen[2*p]) counts[insert_tag[2*p]]   <= insert_count[2*p];
      if (mean_chosen[2*p+1])     means[mean_tag[2*p+1]]    <= mean_value[2*p+1];
      else if (mean_chosen[2*p])  means[mean_tag[2*p]]      <= mean_value[2*p];
      if (m2_chosen[2*p+1])       m2s[m2_tag[2*p+1]]        <= m2_value[2*p+1];
      else if (m2_chosen[2*p])    m2s[m2_tag[2*p]]          <= m2_value[2*p];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst)
        assert (!(count_chosen[2*p+1] && count_chosen[2*p]) && !(mean_chosen[2*p+1] && mean_chosen[2*p])
                && !(m2_chosen[2*p+1] && m2_chosen[2*p]))
          else $error("stats_lane: two results for result store %0d in one cycle", p);
`endif

    assign result_count[p] = counts[issue_tag[12]];
    assign result_mean[p]  = means[issue_tag[12]];
    assign result_m2[p]    = m2s[issue_tag[10]];
  end

  logic [31:0]        m2_bits;
  header_t            issued;
  logic [1:0]         issued_horizon;
  logic signed [33:0] issued_mean, mean_rounded;

  // Pick the M2 store a cycle ahead, to keep the select off the path into
  // the normalizer
  logic m2_upper;

  always_ff @(posedge clk)
    m2_upper <= chosen[issue_tag[9]][1];

  m2_float convert (.clk, .m2 (result_m2[m2_upper]), .value (m2_bits));

  assign issued         = headers[issue_tag[12]];
  assign issued_horizon = chosen[issue_tag[12]];
  assign issued_mean    = result_mean[issued_horizon[1]];
  assign mean_rounded   = (issued_mean + 34'sd2) >>> 2;

  // Drop an update when rst rises, because its event is lost
  always_ff @(posedge clk) begin
    upd_valid <= !rst && issue_valid[12];
    upd_slot  <= issued.slot;
    upd_data[127:32] <= {pack_header('{1'b0, issued.gap, overflow[issue_tag[12]], issued.clamped,
                                       issued.saturated, issued.index, issued_horizon,
                                       result_count[issued_horizon[1]], 2'd0, 10'd0, issued.seq}),
                         mean_rounded[31:0]};
  end

  assign upd_data[31:0] = m2_bits;

  //--------------------------------------------------------------------------
  // Snapshot. Each update record keeps its event's local index and is busy
  // from acceptance until the update issues, which is after the event's
  // last macro write.

  logic [RECORDS-1:0]              record_busy;
  logic [RECORDS-1:0][LOCAL_W-1:0] record_local;

  always_ff @(posedge clk) begin
    if (accept) record_local[next_tag] <= head.index[LOCAL_W+1:2];
    if (rst) begin
      record_busy <= '0;
    end else begin
      if (issue_valid[12]) record_busy[issue_tag[12]] <= 1'b0;
      if (accept)          record_busy[next_tag]      <= 1'b1;
    end
  end

  // Find the newest busy record of the instrument, the last event that the
  // snapshot includes. Compare every record in place, then rank the matches
  // by age, to keep the index arithmetic off the wide compares.
  logic [RECORDS-1:0] record_match;
  logic               match_found;
  logic [TAG_W-1:0]   match_tag;

  always_comb
    for (int t = 0; t < RECORDS; t++)
      record_match[t] = record_busy[t] && record_local[t] == snap_addr;

  always_comb begin
    match_found = 1'b0;
    match_tag   = '0;
    for (int k = RECORDS; k >= 1; k--)
      if (record_match[TAG_W'(next_tag - TAG_W'(k))]) begin
        match_found = 1'b1;
        match_tag   = TAG_W'(next_tag - TAG_W'(k));
      end
  end

  // Read in the first wheel slot after the request, then wait for the
  // tracked event to issue while the horizon units read its writes again
  logic snap_pending, snap_active, snap_load, snap_track, snap_finish;

  assign snap_read    = snap_pending && wheel_slot && !sweep_request && !sweep_active && !rst;
  assign snap_capture = snap_active && snap_track;
  assign snap_finish  = snap_active && (!snap_track || !record_busy[snap_tag]);

  always_ff @(posedge clk) begin
    snap_load <= snap_read;
    if (snap_valid) snap_addr <= snap_local;
    if (snap_read) begin
      snap_track <= match_found;
      snap_tag   <= match_tag;
    end

    if (rst) begin
      snap_pending <= 1'b0;
      snap_active  <= 1'b0;
      snap_done    <= 1'b0;
    end else if (snap_valid) begin
      snap_pending <= 1'b1;
      snap_active  <= 1'b0;
      snap_done    <= 1'b0;
    end else if (snap_read) begin
      snap_pending <= 1'b0;
      snap_active  <= 1'b1;
    end else if (snap_finish) begin
      snap_active  <= 1'b0;
      snap_done    <= 1'b1;
    end
  end

  // Pointer words, loaded from the read
  logic [63:0] held_seq, held_ts;
  logic [8:0]  held_head;

  always_ff @(posedge clk)
    if (snap_load) {held_head, held_ts, held_seq} <= pointer_q;

`ifndef SYNTHESIS
  // Finish every second read of the tracked event's words before done. The
  // selected registers would otherwise show a word that is still changing.
  for (genvar h = 0; h < HORIZONS; h++) begin : snapshot_checks
    always_ff @(posedge clk)
      if (!rst && snap_finish)
        assert (!units[h].unit.window_again && !units[h].unit.mean_again
                && !units[h].unit.m2_again && !units[h].unit.window_reread
                && !units[h].unit.mean_reread && !units[h].unit.m2_reread
                && (snap_load || !(units[h].unit.window_load || units[h].unit.mean_load
                                   || units[h].unit.m2_snapshot_load)))
          else $error("stats_lane: snapshot done before horizon %0d read its words again", h);
  end
`endif

  // Word port, two cycles from address to word. Group 1 holds the pointer
  // words and the forced-out count of horizon 3 (word 13), groups 2 to 5 the
  // horizons. Word 7 of each horizon is reserved. The selected registers
  // take nothing in the cycle in which the words are loaded, so an address
  // presented then reads zero instead of the old word.
  logic [5:1] group;

  always_comb
    for (int g = 1; g <= 5; g++)
      group[g] = snap_word_addr[5:3] == 3'(g) && !snap_load;

  assign snap_group        = group[5:2];
  assign snap_forced_group = group[1];
  assign snap_index        = snap_word_addr[2:0];

  logic [31:0] selected_seq_low, selected_seq_high, selected_ts_low, selected_ts_high;
  logic [8:0]  selected_head;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    selected_seq_low  <= group[1] && snap_index == 3'd0 ? held_seq[31:0] : '0;
    selected_seq_high <= group[1] && snap_index == 3'd1 ? held_seq[63:32] : '0;
    selected_ts_low   <= group[1] && snap_index == 3'd2 ? held_ts[31:0] : '0;
    selected_ts_high  <= group[1] && snap_index == 3'd3 ? held_ts[63:32] : '0;
    selected_head     <= group[1] && snap_index == 3'd4 ? held_head : '0;
  end

  // Extend the flow and mean words of every horizon from their sign bits
  assign word = selected_seq_low | selected_seq_high | selected_ts_low | selected_ts_high
              | 32'(selected_head) | unit_word[0] | unit_word[1] | unit_word[2] | unit_word[3]
              | {{(32 - SUM_FLOW_W){|unit_flow_sign}}, {SUM_FLOW_W{1'b0}}}
              | {{30{|unit_mean_sign}}, 2'b00};

  always_ff @(posedge clk)
    snap_word <= snap_done && !snap_valid && !rst ? word : '0;

  //--------------------------------------------------------------------------
  // Sweep

  logic [4:0] in_flight;

  always_ff @(posedge clk)
    if (rst) in_flight <= '0;
    else     in_flight <= in_flight + 5'(accept) - 5'(upd_valid);

  assign sweep_start = sweep_request && !sweep_active && in_flight == 0 && !write_pending
                       && pending_reads == 0 && read_track == '0 && !rst;

  always_ff @(posedge clk) begin
    if (rst || sweep) sweep_request <= 1'b1;
    else if (sweep_start)  sweep_request <= 1'b0;

    if (rst) begin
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

  assign sweep_busy = sweep_request || sweep_active;

endmodule
