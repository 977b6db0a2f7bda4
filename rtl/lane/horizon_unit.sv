// Horizon unit: decision, walk, cache and Welford steps of one horizon

module horizon_unit
  import lsws_pkg::*;
#(
  parameter int H      = 0,
  parameter int ADDR_W = 9,
  parameter int TAG_W  = 2
) (
  input  logic                     clk,
  input  logic                     rst,

  // Sweep: clear starts it, the registers then hold zeros for the writes
  input  logic                     clear,
  input  logic                     sweep_write,
  input  logic [ADDR_W-1:0]        sweep_addr,

  // Event, held by the lane from its cycle 1 until the next acceptance
  input  logic                     accept,
  input  logic                     read_window,
  input  logic                     decide,
  input  logic [ADDR_W-1:0]        window_addr,
  input  logic [ADDR_W-1:0]        ev_addr,
  input  logic [TAG_W-1:0]         ev_tag,
  input  logic [8:0]               ev_head,
  input  entry_t                   ev_entry,
  input  logic signed [12:0]       ev_negative_volume,
  input  logic signed [12:0]       ev_negative_flow,
  input  logic                     ev_evict_all,

  // Same instrument as the event before, taken at acceptance, and t - H,
  // taken by the strobe
  input  logic                     accept_same,
  input  logic                     limit_load,
  input  logic [23:0]              limit_value,

  // Ring reads
  output logic                     rq_valid,
  output logic [8:0]               rq_position,
  output logic [1:0]               rq_count,
  input  logic                     rq_grant,
  input  logic                     rsp_valid,
  input  entry_t                   rsp_entry,

  // Acceptance of the next event
  output logic                     decided,
  output logic [2:0]               ready_in,
  output logic [4:0]               free_in,

  // Reciprocal ROM port
  output logic [8:0]               rom_addr,
  input  logic [16:0]              rom_mant,

  // Results for the update
  output logic                     forced,
  output logic                     insert_issued,
  output logic [COUNT_W-1:0]       insert_count,
  output logic [TAG_W-1:0]         insert_tag,
  output logic                     mean_done,
  output logic signed [33:0]       mean_value,
  output logic [TAG_W-1:0]         mean_tag,
  output logic                     m2_done,
  output logic [63:0]              m2_value,
  output logic [TAG_W-1:0]         m2_tag,

  // Snapshot: read in a wheel slot, then read again after each write of one
  // event. A word is selected by its group and index in the cycle its
  // address is presented.
  input  logic                     snapshot_slot,
  input  logic                     snapshot_read,
  input  logic [ADDR_W-1:0]        snapshot_addr,
  input  logic                     snapshot_capture,
  input  logic [TAG_W-1:0]         snapshot_tag,
  input  logic                     snapshot_group,
  input  logic                     snapshot_forced_group,
  input  logic [2:0]               snapshot_index,
  output logic [31:0]              snapshot_word,
  output logic                     snapshot_flow_sign,
  output logic                     snapshot_mean_sign
);

  localparam int FORCED_W = (H == HORIZONS - 1) ? 16 : 0;
  localparam int WINDOW_W = FORCED_W + COUNT_W + SUM_VOLUME_W + SUM_FLOW_W + 2 * 72;
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(RING_DEPTH);

  typedef struct packed {
    logic [COUNT_W-1:0]              n;
    logic [SUM_VOLUME_W-1:0]         sum_volume;
    logic signed [SUM_FLOW_W-1:0]    sum_flow;
    entry_t                          c0;
    entry_t                          c1;
  } window_t;

  // Window registers, forwarded to an event on the same instrument
  window_t          window;
  logic [15:0]      forced_count;

  // Copies of the lane's event registers next to this unit, so that the
  // decision does not wait for wires across the die. Keep them, because
  // synthesis would merge the equal copies of the four units into one.
  logic        ev_same;
  logic [23:0] ev_limit;

  (* keep *) always_ff @(posedge clk) begin
    if (accept)     ev_same  <= accept_same;
    if (limit_load) ev_limit <= limit_value;
  end

  // Event registers, taken in the decision cycle
  logic [ADDR_W-1:0]  addr;
  logic [TAG_W-1:0]   tag;
  logic [8:0]         tail;
  logic [COUNT_W-1:0] n_before, op_start;

  //--------------------------------------------------------------------------
  // Macros

  logic [WINDOW_W-1:0] window_q, window_read, window_wdata, window_write_data;
  logic                window_we, window_write;
  logic [ADDR_W-1:0]   window_write_addr;
  logic [TAG_W-1:0]    window_write_tag;
  logic signed [33:0]  mean_q, mean_read;
  logic [63:0]         m2_q;
  logic [8:1]          decide_delay;
  logic [ADDR_W-1:0]   mean_addr, m2_addr;

  always_ff @(posedge clk)
    if (rst) decide_delay <= '0;
    else     decide_delay <= {decide_delay[7:1], decide};

  // Register the words read two cycles ahead, so that the decision and the
  // first op start from flip-flops and not from an EBR across the die. The
  // registers also keep each word from a snapshot read in the next wheel
  // slot, which replaces the macro output before the event takes it.
  logic signed [33:0] mean_word;
  logic [63:0]        m2_word;

  always_ff @(posedge clk) begin
    window_read <= window_q;
    mean_word   <= mean_q;
    m2_word     <= m2_q;
  end

  // Event reads fall between wheel slots and snapshot reads on them, so the
  // wheel slot alone selects the address
  logic [ADDR_W-1:0] window_read_addr, m2_read_addr;
  logic              window_reread, mean_reread, m2_reread;

  assign window_read_addr = snapshot_slot ? snapshot_addr : window_addr;
  assign m2_read_addr     = snapshot_slot ? snapshot_addr : addr;

  lane_macro #(.WIDTH(WINDOW_W), .ADDR_W(ADDR_W)) window_macro (
    .clk, .rd_en (read_window || snapshot_read || window_reread), .rd_addr (window_read_addr),
    .rd_data (window_q),
    .wr_en (window_write || sweep_write), .wr_addr (sweep_write ? sweep_addr : window_write_addr),
    .wr_data (window_write_data), .wr_be ('1)
  );

  lane_macro #(.WIDTH(34), .ADDR_W(ADDR_W)) mean_macro (
    .clk, .rd_en (read_window || snapshot_read || mean_reread), .rd_addr (window_read_addr),
    .rd_data (mean_q),
    .wr_en (mean_done || sweep_write), .wr_addr (sweep_write ? sweep_addr : mean_addr),
    .wr_data (mean_value), .wr_be ('1)
  );

  lane_macro #(.WIDTH(64), .ADDR_W(ADDR_W)) m2_macro (
    .clk, .rd_en (decide_delay[6] || snapshot_read || m2_reread), .rd_addr (m2_read_addr),
    .rd_data (m2_q),
    .wr_en (m2_done || sweep_write), .wr_addr (sweep_write ? sweep_addr : m2_addr),
    .wr_data (m2_value), .wr_be ('1)
  );

  //--------------------------------------------------------------------------
  // Decision

  window_t     source;
  logic [15:0] source_forced;
  logic [23:0] age0, age1;
  logic        due0, due1;
  logic        empty_all, forced_out, none, one, two, walk;

  if (FORCED_W > 0) begin : with_forced
    assign source        = ev_same ? window : window_t'(window_read[WINDOW_W-FORCED_W-1:0]);
    assign source_forced = ev_same ? forced_count : window_read[WINDOW_W-1 -: 16];
    assign window_wdata  = {forced_count, window};
  end else begin : without_forced
    assign source        = ev_same ? window : window_t'(window_read);
    assign source_forced = '0;
    assign window_wdata  = window;
  end

  // An entry is due when bit 23 of (t - H - ts) mod 2^24 is clear
  assign age0 = ev_limit - source.c0.ts;
  assign age1 = ev_limit - source.c1.ts;
  assign due0 = source.n != 0 && !age0[23];
  assign due1 = source.n > 1 && !age1[23];

  assign empty_all  = ev_evict_all && source.n != 0;
  assign forced_out = !empty_all && !due0 && source.n == FULL;
  assign none       = !empty_all && !due0 && source.n != FULL;
  assign one        = !empty_all && due0 && !due1;
  assign two        = !empty_all && due0 && due1 && source.n == 2;
  assign walk       = !empty_all && due0 && due1 && source.n > 2;

  // Start words of the first op, zero for an emptied window
  logic empty_event;

  always_ff @(posedge clk) begin
    if (decide && empty_all) mean_read <= '0;
    else if (decide)         mean_read <= mean_word;
    if (decide)              empty_event <= empty_all;
  end

  //--------------------------------------------------------------------------
  // Walk state

  logic               walking, fill_c1, checking, undecided;
  logic [COUNT_W-1:0] next_request, next_return, check_offset;
  logic [1:0]         outstanding;
  entry_t             walk_entry;
  logic [23:0]        walk_age;
  logic               walk_due, walk_last, check_due, check_stop;

  assign walk_age   = ev_limit - walk_entry.ts;
  assign walk_due   = !walk_age[23];
  assign walk_last  = check_offset + 1'b1 == n_before;
  assign check_due  = checking && walking && walk_due;
  assign check_stop = checking && walking && (!walk_due || walk_last);

  assign rq_valid    = rq_count != 0;
  assign rq_position = tail + 9'(next_request);

  // Cache entry selects
  window_t read_word;

  assign read_word = window_t'(window_read[WINDOW_W-FORCED_W-1:0]);

  logic c0_shift, c0_new, c1_new;
  logic c0_from_window_c1, c0_from_read_c1, c0_from_read_c0, c0_from_event, c0_from_walk, c0_take;
  logic c1_from_response, c1_from_read, c1_from_event, c1_take;

  assign c0_shift = forced_out || (one && source.n > 1);
  assign c0_new   = empty_all || two || (one && source.n == 1) || (none && source.n == 0);
  assign c1_new   = (none && source.n == 1) || (one && source.n == 2);

  assign c0_from_window_c1 = decide && c0_shift && ev_same;
  assign c0_from_read_c1   = decide && c0_shift && !ev_same;
  assign c0_from_read_c0   = decide && !c0_shift && !c0_new && !ev_same;
  assign c0_from_event     = (decide && c0_new) || (!decide && check_stop && walk_due);
  assign c0_from_walk      = !decide && check_stop && !walk_due;
  assign c0_take           = c0_from_window_c1 || c0_from_read_c1 || c0_from_read_c0
                             || c0_from_event || c0_from_walk;

  assign c1_from_response  = rsp_valid && fill_c1;
  assign c1_from_read      = !c1_from_response && decide && !c1_new && !ev_same;
  assign c1_from_event     = !c1_from_response && ((decide && c1_new)
                             || (!decide && check_stop && !walk_due && walk_last));
  assign c1_take           = c1_from_response || c1_from_read || c1_from_event;

  //--------------------------------------------------------------------------
  // Window next state. The sums follow one cycle after their decision or
  // check, which keeps the adders out of the decision path. No step adds
  // the new entry and removes two, so the sums take the removal and one
  // other term, the second removal or the new entry negated.

  logic                         sum_update, sum_from_base;
  logic [SUM_VOLUME_W-1:0]      base_volume;
  logic signed [SUM_FLOW_W-1:0] base_flow;
  logic signed [13:0]           remove_volume, other_volume, remove_flow, other_flow;

  always_ff @(posedge clk) begin
    sum_update    <= decide || check_due || check_stop;
    sum_from_base <= decide;
    if (decide) begin
      base_volume   <= (empty_all || two) ? '0 : source.sum_volume;
      base_flow     <= (empty_all || two) ? '0 : source.sum_flow;
      remove_volume <= (forced_out || one || walk) ? 14'(source.c0.volume) : '0;
      remove_flow   <= (forced_out || one || walk) ? 14'(source.c0.flow) : '0;
      other_volume  <= walk ? 14'(source.c1.volume) : 14'(ev_negative_volume);
      other_flow    <= walk ? 14'(source.c1.flow) : 14'(ev_negative_flow);
    end else begin
      remove_volume <= check_due ? 14'(walk_entry.volume) : '0;
      remove_flow   <= check_due ? 14'(walk_entry.flow) : '0;
      other_volume  <= check_stop ? 14'(ev_negative_volume) : '0;
      other_flow    <= check_stop ? 14'(ev_negative_flow) : '0;
    end

    if (sum_update) begin
      window.sum_volume <= (sum_from_base ? base_volume : window.sum_volume)
                         - 21'(remove_volume + other_volume);
      window.sum_flow   <= (sum_from_base ? base_flow : window.sum_flow)
                         - 21'(remove_flow + other_flow);
    end

    // Count
    if (decide)
      window.n <= empty_all || two ? 10'd1 :
                  forced_out       ? FULL :
                  none             ? source.n + 1'b1 :
                  one              ? source.n : source.n - 10'd2;
    else if (check_stop)
      window.n <= walk_due ? 10'd1 : window.n + 1'b1;
    else if (check_due)
      window.n <= window.n - 1'b1;

    // Oldest and second oldest entry, one select per source
    if (c0_take)
      window.c0 <= ({72{c0_from_window_c1}} & window.c1) | ({72{c0_from_read_c1}} & read_word.c1)
                 | ({72{c0_from_read_c0}} & read_word.c0) | ({72{c0_from_event}} & ev_entry)
                 | ({72{c0_from_walk}} & walk_entry);
    if (c1_take)
      window.c1 <= ({72{c1_from_response}} & rsp_entry) | ({72{c1_from_read}} & read_word.c1)
                 | ({72{c1_from_event}} & ev_entry);

    // Forced-out count, saturating
    if (decide)
      forced_count <= source_forced + 16'(forced_out && source_forced != '1);

    if (rst || clear) begin
      window       <= '0;
      forced_count <= '0;
      sum_update   <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Reads and their data

  // Take the entry count twice, once for the walk checks and once for the
  // Welford ops. Keep both, so that synthesis does not merge them into one
  // register that sits near neither.
  (* keep *) always_ff @(posedge clk)
    if (decide) n_before <= source.n;

  (* keep *) always_ff @(posedge clk)
    if (decide) op_start <= source.n;

  always_ff @(posedge clk) begin
    if (decide) begin
      addr     <= ev_addr;
      tag      <= ev_tag;
      tail     <= ev_head - 9'(source.n);
    end

    // Capture read data, refills straight into c1
    checking <= rsp_valid && !fill_c1;
    if (rsp_valid && !fill_c1) begin
      walk_entry   <= rsp_entry;
      check_offset <= next_return;
    end
    if (rsp_valid) next_return <= next_return + 1'b1;
    if (decide)    next_return <= 10'd2;

    if (decide)
      fill_c1 <= forced_out || (one && source.n > 2);
    else if (check_stop && !walk_due && !walk_last)
      fill_c1 <= 1'b1;
    else if (rsp_valid)
      fill_c1 <= 1'b0;

    // Requests: a due walk entry asks for the offset two beyond it
    if (decide)
      rq_count <= walk ? (source.n > 3 ? 2'd2 : 2'd1) : 2'(forced_out || (one && source.n > 2));
    else
      case ({rq_grant, check_due && !walk_last && check_offset + 10'd2 < n_before})
        2'b10:   rq_count <= rq_count - 1'b1;
        2'b01:   rq_count <= rq_count + 1'b1;
        default: ;
      endcase
    if (decide)        next_request <= 10'd2;
    else if (rq_grant) next_request <= next_request + 1'b1;

    case ({rq_grant, rsp_valid})
      2'b10:   outstanding <= outstanding + 1'b1;
      2'b01:   outstanding <= outstanding - 1'b1;
      default: ;
    endcase

    if (decide)          walking <= walk;
    else if (check_stop) walking <= 1'b0;

    if (accept)                                  undecided <= 1'b1;
    else if ((decide && !walk) || check_stop)    undecided <= 1'b0;

    forced <= decide && forced_out;

    if (rst || clear) begin
      walking     <= 1'b0;
      fill_c1     <= 1'b0;
      checking    <= 1'b0;
      undecided   <= 1'b0;
      rq_count    <= '0;
      outstanding <= '0;
      forced      <= 1'b0;
    end
  end

  assign decided = !undecided;

  //--------------------------------------------------------------------------
  // Window write-back once the event's registers are final

  logic write_due;

  always_ff @(posedge clk)
    if (rst || clear)   write_due <= 1'b0;
    else if (decide)    write_due <= 1'b1;
    else if (window_we) write_due <= 1'b0;

  assign window_we = write_due && !walking && !sum_update && rq_count == 0 && outstanding == 0
                     && !fill_c1;

  // Register the write-back, because the macro takes its write on the
  // falling edge and the enable logic with its fanout does not fit in half a
  // cycle. The word lands one cycle later. No event reads it that soon: a
  // later event on the same instrument either takes the forwarded registers
  // or is accepted at least eight cycles after the next event.
  always_ff @(posedge clk) begin
    window_write      <= window_we && !rst && !clear;
    window_write_addr <= addr;
    window_write_tag  <= tag;
    window_write_data <= clear ? '0 : window_wdata;
  end

  // Cycles until the last read's data is in the window registers
  always_ff @(posedge clk)
    if (rst || clear)       ready_in <= '0;
    else if (rq_grant)      ready_in <= 3'd6;
    else if (ready_in != 0) ready_in <= ready_in - 1'b1;

  //--------------------------------------------------------------------------
  // Op queue: one push a cycle, the second and third op of a decision follow
  // in the next cycles, which still leaves them four cycles apart at issue

  typedef struct packed {
    logic               insert;
    logic               first;
    logic               fresh;
    logic signed [23:0] price;
  } op_t;

  op_t                queue [4];
  logic [1:0]         queue_head, queue_tail;
  logic [2:0]         queue_count;
  logic [1:0]         cooldown;
  logic               pop, push;
  op_t                push_op, head_op;
  logic               defer_remove1, defer_insert, defer_insert2;
  logic signed [23:0] defer_price;
  logic               same_event;
  logic [COUNT_W-1:0] op_count, op_k;
  logic [8:0]         op_table;

  assign pop     = queue_count != 0 && cooldown == 0;
  assign free_in = 5'(cooldown) + 5'(queue_count) * 5'd4;
  assign head_op = queue[queue_head];

  always_comb begin
    push    = 1'b1;
    push_op = '{1'b1, 1'b0, 1'b0, ev_entry.price};
    if (decide) begin
      push_op.insert = empty_all || none;
      push_op.first  = 1'b1;
      push_op.fresh  = empty_all;
      if (!(empty_all || none)) push_op.price = source.c0.price;
    end else if (check_due) begin
      push_op = '{1'b0, 1'b0, 1'b0, walk_entry.price};
    end else if (check_stop) begin
      push_op.insert = 1'b1;
    end else if (defer_remove1) begin
      push_op = '{1'b0, 1'b0, 1'b0, defer_price};
    end else if (!defer_insert) begin
      push = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      defer_remove1 <= two || walk;
      defer_price   <= source.c1.price;
      defer_insert  <= forced_out || one;
      defer_insert2 <= two;
    end else if (defer_remove1) begin
      defer_remove1 <= 1'b0;
      defer_insert  <= defer_insert2;
      defer_insert2 <= 1'b0;
    end else if (check_due && check_stop) begin
      defer_insert <= 1'b1;
    end else if (!check_due && !check_stop) begin
      defer_insert <= 1'b0;
    end

    if (push) begin
      queue[queue_tail] <= push_op;
      queue_tail <= queue_tail + 1'b1;
    end
    queue_count <= queue_count + 3'(push) - 3'(pop);
    if (pop) queue_head <= queue_head + 1'b1;
    cooldown <= pop ? 2'd3 : (cooldown != 0 ? cooldown - 1'b1 : 2'd0);

    if (decide) same_event <= ev_same;
    if (pop)    op_count   <= op_k;

    if (rst || clear) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      cooldown      <= '0;
      defer_remove1 <= 1'b0;
      defer_insert  <= 1'b0;
      defer_insert2 <= 1'b0;
    end
  end

  // Window size after each op, counted through the event's ops
  always_comb begin
    logic [COUNT_W-1:0] previous;
    previous = !head_op.first ? op_count : head_op.fresh ? '0 : op_start;
    op_k     = head_op.insert ? previous + 1'b1 : previous - 1'b1;
    op_table = head_op.insert ? 9'(previous) : 9'(previous - 10'd2);
  end

  assign insert_issued = pop && head_op.insert;
  assign insert_count  = op_k;
  assign insert_tag    = tag;

  welford_unit #(.ADDR_W(ADDR_W), .TAG_W(TAG_W)) steps (
    .clk, .rst (rst || clear),
    .op_valid (pop), .op_insert (head_op.insert),
    .op_base (head_op.first && (!same_event || head_op.fresh)), .op_last (head_op.insert),
    .op_price (head_op.price), .op_k, .op_table, .op_addr (addr), .op_tag (tag),
    .rom_addr, .rom_mant,
    .mean_base (mean_read), .m2_base (m2_word),
    .m2_load (decide_delay[8] && (!same_event || empty_event)), .m2_zero (empty_event),
    .mean_done, .mean_value, .mean_addr, .mean_tag,
    .m2_done, .m2_value, .m2_addr, .m2_tag
  );

  //--------------------------------------------------------------------------
  // Snapshot holding registers. They load only from the macro outputs, once
  // from the read in the wheel slot and again for each word that the
  // tracked event writes after it, from a second read in the next wheel
  // slot. A later event on the instrument writes the same word at least two
  // cycles after the tracked one, so the second read comes first.

  typedef struct packed {
    logic [15:0]                  forced;
    logic [COUNT_W-1:0]           n;
    logic [SUM_VOLUME_W-1:0]      sum_volume;
    logic signed [SUM_FLOW_W-1:0] sum_flow;
  } held_t;

  window_t            read_window_word;
  held_t              held;
  logic [15:0]        read_forced;
  logic signed [33:0] held_mean;
  logic [63:0]        held_m2;
  logic               take_window, take_mean, take_m2;
  logic               window_again, mean_again, m2_again;
  logic               window_load, mean_load, m2_snapshot_load;

  assign read_window_word = window_t'(window_q[WINDOW_W-FORCED_W-1:0]);

  if (FORCED_W > 0) begin : held_with_forced
    assign read_forced = window_q[WINDOW_W-1 -: 16];
  end else begin : held_without_forced
    assign read_forced = '0;
  end

  // Writes of the tracked event
  assign take_window = snapshot_capture && window_write && window_write_tag == snapshot_tag;
  assign take_mean   = snapshot_capture && mean_done && mean_tag == snapshot_tag;
  assign take_m2     = snapshot_capture && m2_done && m2_tag == snapshot_tag;

  // Read each written word again in the first wheel slot from its write on
  assign window_reread = snapshot_slot && snapshot_capture && (window_again || take_window);
  assign mean_reread   = snapshot_slot && snapshot_capture && (mean_again || take_mean);
  assign m2_reread     = snapshot_slot && snapshot_capture && (m2_again || take_m2);

  always_ff @(posedge clk) begin
    if (rst || !snapshot_capture) begin
      window_again <= 1'b0;
      mean_again   <= 1'b0;
      m2_again     <= 1'b0;
    end else begin
      window_again <= (window_again || take_window) && !window_reread;
      mean_again   <= (mean_again || take_mean) && !mean_reread;
      m2_again     <= (m2_again || take_m2) && !m2_reread;
    end

    window_load      <= snapshot_read || window_reread;
    mean_load        <= snapshot_read || mean_reread;
    m2_snapshot_load <= snapshot_read || m2_reread;
  end

`ifndef SYNTHESIS
  // A word waiting for its second read must not be written again
  always_ff @(posedge clk)
    if (!rst && snapshot_capture)
      assert (!(window_again && window_write && window_write_addr == snapshot_addr)
              && !(mean_again && mean_done && mean_addr == snapshot_addr)
              && !(m2_again && m2_done && m2_addr == snapshot_addr)
              && !(sweep_write && (window_again || mean_again || m2_again)))
        else $error("horizon_unit %0d: snapshot word written again before its second read", H);
`endif

  always_ff @(posedge clk) begin
    if (window_load)
      held <= '{read_forced, read_window_word.n, read_window_word.sum_volume,
                read_window_word.sum_flow};
    if (mean_load)        held_mean <= mean_q;
    if (m2_snapshot_load) held_m2   <= m2_q;
  end

  // Word select. Each word is registered where it is selected and zero
  // elsewhere, so the word port is an OR of the selected registers instead
  // of a wide multiplexer.
  logic [COUNT_W-1:0]           selected_n;
  logic [SUM_VOLUME_W-1:0]      selected_volume;
  logic signed [SUM_FLOW_W-1:0] selected_flow;
  logic [31:0]                  selected_mean_low, selected_m2_low, selected_m2_high;
  logic [1:0]                   selected_mean_high;
  logic [15:0]                  selected_forced;

  always_ff @(posedge clk) begin
    selected_n         <= snapshot_group && snapshot_index == 3'd0 ? held.n : '0;
    selected_volume    <= snapshot_group && snapshot_index == 3'd1 ? held.sum_volume : '0;
    selected_flow      <= snapshot_group && snapshot_index == 3'd2 ? held.sum_flow : '0;
    selected_mean_low  <= snapshot_group && snapshot_index == 3'd3 ? held_mean[31:0] : '0;
    selected_mean_high <= snapshot_group && snapshot_index == 3'd4 ? held_mean[33:32] : '0;
    selected_m2_low    <= snapshot_group && snapshot_index == 3'd5 ? held_m2[31:0] : '0;
    selected_m2_high   <= snapshot_group && snapshot_index == 3'd6 ? held_m2[63:32] : '0;
    selected_forced    <= snapshot_forced_group && snapshot_index == 3'd5 ? held.forced : '0;
  end

  // The lane extends the signed words, once for all horizons
  assign snapshot_word      = 32'(selected_n) | 32'(selected_volume) | 32'(unsigned'(selected_flow))
                            | selected_mean_low | 32'(selected_mean_high) | selected_m2_low
                            | selected_m2_high | 32'(selected_forced);
  assign snapshot_flow_sign = selected_flow[SUM_FLOW_W-1];
  assign snapshot_mean_sign = selected_mean_high[1];

endmodule
