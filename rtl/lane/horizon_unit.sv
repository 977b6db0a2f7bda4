// Horizon unit of the statistics lane

module horizon_unit
  import lsws_pkg::*;
#(
  parameter int H      = 0,
  parameter int DECIDE = 1
) (
  input  logic                     clk,
  input  logic                     rst,

  // Event
  input  logic                     running,
  input  logic [10:0]              cycle,
  input  logic [7:0]               phase,
  input  logic                     forward,
  input  logic [1:0]               tag,
  input  logic [30:0]              t31,
  input  logic [21:0]              horizon,
  input  logic                     elapsed_over,
  input  entry_t                   new_entry,
  input  logic [6:0]               new_epoch,
  input  logic [8:0]               head,
  input  logic [8:0]               wheels_max,
  input  logic                     ending,

  // Macro words read at acceptance
  input  logic [9:0]               load_n,
  input  logic [20:0]              load_volume,
  input  logic signed [20:0]       load_flow,
  input  entry_t                   load_c0,
  input  entry_t                   load_c1,
  input  logic [6:0]               load_epoch,
  input  logic [15:0]              load_forced,
  input  logic signed [33:0]       load_sum,
  input  logic [55:0]              load_square,

  // Read requests and grants
  output logic [1:0]               want_first,
  output logic                     first_checked,
  output logic [1:0]               want_walk,
  output logic [8:0]               read_next,
  output logic [8:0]               tail,
  input  logic [1:0]               granted,

  // Responses, slot 0 and slot 1
  input  logic [1:0]               rsp_mine,
  input  logic [1:0][8:0]          rsp_offset,
  input  logic [1:0]               rsp_checked,
  input  logic [1:0][71:0]         rsp_data,

  // Status for the sequencer and the update
  output logic                     complete,
  output logic                     resolved_out,
  output logic [10:0]              insert_out,
  output logic [1:0]               unit_tag,
  output logic                     lag,
  output logic                     forced,

  // Window state, also the macro write data
  output logic [9:0]               n,
  output logic [20:0]              sum_volume,
  output logic signed [20:0]       sum_flow,
  output logic signed [33:0]       sum_price,
  output logic [55:0]              sum_square,
  output entry_t                   c0,
  output entry_t                   c1,
  output logic [6:0]               epoch,
  output logic [15:0]              forced_count
);

  typedef struct packed {
    entry_t     entry;
    logic [6:0] epoch;
  } cached_t;

  //--------------------------------------------------------------------------
  // Due test on 31-bit ages. x = t - ts on 31 bits, so the age is x less the
  // epoch times 2^24, and a horizon below 2^22 leaves only the epoch bits to
  // compare above bit 23.

  function automatic logic is_due(input logic [30:0] now, input logic [23:0] ts,
                                  input logic [6:0] entry_epoch, input logic [21:0] limit);
    logic [30:0] x;
    x = now - {7'd0, ts};
    return x[30:24] != entry_epoch || x[23:0] >= {2'b00, limit};
  endfunction

  function automatic logic [6:0] extend(input logic [23:0] ts, input logic [23:0] previous,
                                        input logic [6:0] previous_epoch);
    return previous_epoch + 7'(ts < previous);
  endfunction

  //--------------------------------------------------------------------------
  // Decision source: forwarded registers or the words read at acceptance

  logic [9:0]         source_n;
  cached_t            source_c0, source_c1;
  logic [15:0]        source_forced;

  always_comb begin
    source_n        = forward ? n : load_n;
    source_c0       = forward ? '{c0, epoch} : '{load_c0, load_epoch};
    source_forced   = forward ? forced_count : load_forced;
    source_c1.entry = forward ? c1 : load_c1;
    source_c1.epoch = extend(source_c1.entry.ts, source_c0.entry.ts, source_c0.epoch);
  end

  //--------------------------------------------------------------------------
  // Decision in cycle DECIDE

  typedef enum logic [1:0] {IDLE, SETTLED, REFILL, WALK} mode_t;

  logic       decide;
  logic       c0_due, c1_due, evict, forced_now;
  mode_t      mode_now;
  logic [1:0] removed_now;

  assign decide = phase[DECIDE];

  always_comb begin
    c0_due      = is_due(t31, source_c0.entry.ts, source_c0.epoch, horizon);
    c1_due      = source_n >= 2 && is_due(t31, source_c1.entry.ts, source_c1.epoch, horizon);
    evict       = elapsed_over && source_n != 0;
    forced_now  = source_n == 10'd512 && !c0_due;
    removed_now = '0;
    if (evict || source_n == 0 || (!c0_due && !forced_now)) begin
      mode_now = SETTLED;
    end else if (!c0_due || !c1_due || source_n <= 2) begin
      removed_now = c0_due && c1_due ? 2'd2 : 2'd1;
      mode_now    = source_n >= 3 && removed_now == 2'd1 ? REFILL : SETTLED;
    end else begin
      mode_now = WALK;
    end
  end

  // Event registers of the unit, kept after the event for its late
  // responses. The new entry is kept too, because a walk may settle after
  // the next event has been accepted.
  mode_t       mode;
  logic [9:0]  window_n;
  logic [30:0] event_t31;
  logic [21:0] event_horizon;
  logic        after_decide, evict_q, walking;
  logic [1:0]  removed_q;
  cached_t     own;
  logic [10:0] cycle_next;

  always_ff @(posedge clk) begin
    after_decide <= decide && !rst;
    cycle_next   <= cycle + 1'b1;
    if (decide) begin
      window_n      <= source_n;
      event_t31     <= t31;
      event_horizon <= horizon;
      evict_q       <= evict;
      removed_q     <= removed_now;
      tail          <= head - source_n[8:0];
      unit_tag      <= tag;
      own           <= '{new_entry, new_epoch};
    end
    // The first event after a reset takes tag 0
    if (rst) unit_tag <= 2'd3;
    if (rst)         mode <= IDLE;
    else if (decide) mode <= mode_now;
  end

  //--------------------------------------------------------------------------
  // Responses, each extended from the entry before it in offset order

  typedef struct packed {
    logic       valid;
    logic       checked;
    logic       due;
    logic [8:0] offset;
    cached_t    item;
  } result_t;

  result_t [1:0] arrival, result;
  logic    [23:0] last_ts;
  logic    [6:0]  last_epoch;

  always_comb begin
    logic [23:0] previous;
    logic [6:0]  previous_epoch;
    previous       = last_ts;
    previous_epoch = last_epoch;
    for (int k = 0; k < 2; k++) begin
      arrival[k].valid      = rsp_mine[k];
      arrival[k].checked    = rsp_checked[k];
      arrival[k].offset     = rsp_offset[k];
      arrival[k].item.entry = entry_t'(rsp_data[k]);
      arrival[k].item.epoch = extend(arrival[k].item.entry.ts, previous, previous_epoch);
      arrival[k].due        = is_due(event_t31, arrival[k].item.entry.ts, arrival[k].item.epoch,
                                     event_horizon);
      if (rsp_mine[k]) begin
        previous       = arrival[k].item.entry.ts;
        previous_epoch = arrival[k].item.epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    result <= arrival;
    if (decide) begin
      last_ts    <= source_c1.entry.ts;
      last_epoch <= source_c1.epoch;
    end else if (rsp_mine[1]) begin
      last_ts    <= arrival[1].item.entry.ts;
      last_epoch <= arrival[1].item.epoch;
    end else if (rsp_mine[0]) begin
      last_ts    <= arrival[0].item.entry.ts;
      last_epoch <= arrival[0].item.epoch;
    end
  end

  //--------------------------------------------------------------------------
  // Walk prefix. The results of a response cycle are counted in that cycle
  // and registered, so the prefix P of entries known due and the first
  // entry known not due (E) are registers in the cycle the results are
  // known.

  logic [9:0]  prefix;
  logic        end_found, end_new;
  logic [8:0]  end_offset;
  logic [10:0] end_insert, prefix_cycle;
  logic [1:0]  take, take_next;
  logic        walk_open, end_next, paired_next;
  logic [8:0]  end_offset_next;
  logic [10:0] cycle_next_now;

  // The cycle in which this cycle's responses are known
  assign cycle_next_now = cycle + 1'b1;
  assign walk_open      = mode == WALK && walking && !end_found;

  always_comb begin
    take_next       = '0;
    end_next        = 1'b0;
    paired_next     = 1'b0;
    end_offset_next = end_offset;
    if (walk_open) begin
      if (arrival[0].valid && arrival[0].checked) begin
        if (arrival[0].due) begin
          take_next[0] = 1'b1;
          if (arrival[1].valid && arrival[1].checked) begin
            if (arrival[1].due) take_next[1] = 1'b1;
            else begin
              end_next        = 1'b1;
              paired_next     = 1'b1;
              end_offset_next = arrival[1].offset;
            end
          end
        end else begin
          end_next        = 1'b1;
          end_offset_next = arrival[0].offset;
        end
      end else if (arrival[1].valid && arrival[1].checked) begin
        if (arrival[1].due) take_next[1] = 1'b1;
        else begin
          end_next        = 1'b1;
          end_offset_next = arrival[1].offset;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    take    <= take_next;
    end_new <= end_next;
    if (decide) begin
      prefix    <= 10'd2;
      end_found <= 1'b0;
    end else begin
      prefix <= prefix + 10'(take_next[0]) + 10'(take_next[1]);
      if (take_next != 0) prefix_cycle <= cycle_next_now;
      if (end_next) begin
        end_found  <= 1'b1;
        end_offset <= end_offset_next;
        end_insert <= cycle_next_now + 11'(paired_next);
      end
    end
    if (rst) begin
      take    <= '0;
      end_new <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Reads: the entries asked for first, then speculative walk reads

  logic [9:0] first_limit, after_end;
  logic [8:0] next_read_q;
  logic       start_done;

  assign read_next   = next_read_q;
  assign first_limit = window_n < 10'd4 ? window_n : 10'd4;
  assign after_end   = 10'(end_offset) + 10'd1;

  always_comb begin
    want_first    = '0;
    first_checked = 1'b0;
    want_walk     = '0;
    start_done    = 10'(next_read_q) >= first_limit;
    if (walking) begin
      if (mode == REFILL) begin
        want_first = next_read_q == 9'd2 ? 2'd1 : 2'd0;
      end else if (mode == WALK) begin
        if (!start_done) begin
          want_first    = 2'(first_limit - 10'(next_read_q));
          first_checked = 1'b1;
        end else if (end_found) begin
          want_first = 10'(next_read_q) == after_end && after_end < window_n ? 2'd1 : 2'd0;
        end else if (10'(next_read_q) < window_n) begin
          want_walk = window_n - 10'(next_read_q) >= 10'd2 ? 2'd2 : 2'd1;
        end
      end
    end
  end

  // Reads made by the deadline 4w + d - 7: at the end of a wheel that is
  // the read count of 5 - d cycles ago, and for the last wheel that the
  // credit allows a count that stops at its deadline
  localparam int BACK = 5 - DECIDE;

  logic [10:0] deadline_max;
  logic [9:0]  reads_now, reads_max;
  logic [9:0]  reads_after;
  logic [4:0][8:0] read_past;

  assign deadline_max = 11'({wheels_max, 2'b00}) + 11'(DECIDE) - 11'd7;
  assign reads_after  = 10'(next_read_q) + 10'(granted);

  if (BACK == 0) begin : reads_here
    assign reads_now = 10'(next_read_q);
  end else begin : reads_back
    assign reads_now = 10'(read_past[BACK-1]);
  end

  always_ff @(posedge clk) begin
    read_past <= {read_past[3:0], next_read_q};
    if (decide) begin
      next_read_q <= 9'd2;
      reads_max   <= 10'd2;
    end else begin
      next_read_q <= 9'(reads_after);
      if (running && cycle <= deadline_max) reads_max <= reads_after;
    end
  end

  //--------------------------------------------------------------------------
  // End check of the wheel, and the cut. A cut takes effect in the next
  // cycle: the removals beyond the kept prefix are given back, the cache
  // takes the kept entries and the lag is known.

  logic       complete_walk, cut, cut_q;
  logic [9:0] keep, keep_q, prefix_cut, prefix_before;

  always_comb begin
    complete_walk = end_found ? after_end >= window_n || after_end < reads_now
                              : prefix >= window_n;
    if (reads_max >= window_n || prefix + 10'd2 <= reads_max) keep = prefix;
    else                                                    keep = reads_max - 10'd2;
  end

  assign complete = !(mode == WALK && walking) || complete_walk;
  assign cut      = mode == WALK && walking && ending && !complete_walk;

  always_ff @(posedge clk) begin
    cut_q <= cut && !rst;
    if (cut) begin
      keep_q        <= keep;
      prefix_cut    <= prefix;
      prefix_before <= prefix - 10'(take[0]) - 10'(take[1]);
    end
  end

  //--------------------------------------------------------------------------
  // Squarers, two lanes. Lane 0 takes the insertion one cycle before the
  // decision and c0 at the decision, lane 1 c1, and both take the responses
  // of their slot. x^2 is formed from the signed top 12 bits and the
  // unsigned low 12 bits of the price.

  typedef struct packed {
    logic       valid;
    logic       add;
    logic       walk;
    logic [8:0] offset;
    cached_t    item;
  } square_in_t;

  square_in_t [1:0]        square_in, square_q;
  logic [1:0][22:0]        high_q;
  logic [1:0][23:0]        low_q;
  logic signed [1:0][23:0] middle_q;

  always_comb begin
    square_in = '0;
    for (int k = 0; k < 2; k++)
      if (rsp_mine[k]) square_in[k] = '{1'b1, 1'b0, 1'b1, rsp_offset[k], arrival[k].item};
    // The insertion, then c0 and c1, never meet a response of this unit
    if (phase[DECIDE - 1])
      square_in[0] = '{1'b1, 1'b1, 1'b0, 9'd0, '{new_entry, new_epoch}};
    if (decide) begin
      square_in[0] = '{removed_now != 0 || mode_now == WALK, 1'b0, 1'b0, 9'd0, source_c0};
      square_in[1] = '{removed_now == 2'd2 || mode_now == WALK, 1'b0, 1'b0, 9'd1, source_c1};
    end
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      logic signed [23:0] top, bottom, high, middle;
      logic        [23:0] low;
      top         = 24'(signed'(square_in[k].item.entry.price[23:12]));
      bottom      = {12'd0, square_in[k].item.entry.price[11:0]};
      high        = top * top;
      middle      = top * bottom;
      low         = bottom[11:0] * bottom[11:0];
      square_q[k] <= square_in[k];
      high_q[k]   <= high[22:0];
      middle_q[k] <= middle;
      low_q[k]    <= low;
      if (rst) square_q[k].valid <= 1'b0;
    end

  // The square of -2^23 takes 47 bits
  logic [1:0][46:0] square;

  always_comb
    for (int k = 0; k < 2; k++)
      square[k] = 47'($signed({1'b0, high_q[k], low_q[k]}) + (48'($signed(middle_q[k])) <<< 13));

  //--------------------------------------------------------------------------
  // Ops into the sums, one per squarer lane, and the last two walk removals

  typedef struct packed {
    logic               valid;
    logic               add;
    logic               walk;
    logic [8:0]         offset;
    logic signed [23:0] price;
    logic [46:0]        square;
    logic [11:0]        volume;
    logic signed [11:0] flow;
  } op_t;

  // The signed steps of each op into the sums
  typedef struct packed {
    logic               valid;
    logic               walk;
    logic [8:0]         offset;
    logic [9:0]         n;
    logic [20:0]        volume;
    logic [20:0]        flow;
    logic [33:0]        price;
    logic [55:0]        square;
  } step_t;

  op_t   [1:0] op_next, history;
  step_t [1:0] step_next, step_q;

  function automatic step_t step_of(input op_t op);
    step_t step;
    step.valid  = op.valid;
    step.walk   = op.walk;
    step.offset = op.offset;
    step.n      = op.add ? 10'd1 : 10'h3FF;
    step.volume = op.add ? 21'(op.volume) : -21'(op.volume);
    step.flow   = op.add ? 21'(op.flow) : -21'(op.flow);
    step.price  = op.add ? 34'(op.price) : -34'(op.price);
    step.square = op.add ? 56'(op.square) : -56'(op.square);
    return step;
  endfunction

  always_comb
    for (int k = 0; k < 2; k++) begin
      op_next[k]   = '{square_q[k].valid && (!square_q[k].walk || (take[k] && walking)),
                       square_q[k].add, square_q[k].walk, square_q[k].offset,
                       square_q[k].item.entry.price, square[k], square_q[k].item.entry.volume,
                       square_q[k].item.entry.flow};
      step_next[k] = step_of(op_next[k]);
    end

  always_ff @(posedge clk) begin
    step_q <= step_next;
    if (rst) begin
      step_q[0].valid <= 1'b0;
      step_q[1].valid <= 1'b0;
    end

    // Keep the newest removal first
    if (after_decide && mode == WALK)
      history <= {op_next[1], op_next[0]};
    else if (op_next[0].valid && op_next[0].walk && op_next[1].valid && op_next[1].walk)
      history <= {op_next[1], op_next[0]};
    else if (op_next[1].valid && op_next[1].walk)
      history <= {op_next[1], history[1]};
    else if (op_next[0].valid && op_next[0].walk)
      history <= {op_next[0], history[1]};
  end

  //--------------------------------------------------------------------------
  // Sums. The insertion applies in DECIDE + 1 from the source words, or from
  // zero when the window is emptied at once. In the cycle after a cut the
  // removals beyond the kept prefix are masked, or given back when they
  // were made before.

  step_t [1:0] apply;

  always_comb
    for (int k = 0; k < 2; k++) begin
      op_t undone;
      undone     = history[k];
      undone.add = 1'b1;
      if (cut_q && 10'(history[k].offset) >= keep_q && 10'(history[k].offset) < prefix_before)
        apply[k] = step_of(undone);
      else if (step_q[k].valid && !(cut_q && step_q[k].walk && 10'(step_q[k].offset) >= keep_q))
        apply[k] = step_q[k];
      else
        apply[k] = '0;
    end

  logic               base_zero, base_load;
  logic [9:0]         base_n;
  logic [20:0]        base_volume;
  logic signed [20:0] base_flow;
  logic signed [33:0] base_sum;
  logic [55:0]        base_square;

  assign base_zero = after_decide && evict_q;
  assign base_load = after_decide && !forward;

  always_comb begin
    base_n      = base_load ? load_n : n;
    base_volume = base_load ? load_volume : sum_volume;
    base_flow   = base_load ? load_flow : sum_flow;
    base_sum    = base_load ? load_sum : sum_price;
    base_square = base_load ? load_square : sum_square;
    if (base_zero) begin
      base_n = '0; base_volume = '0; base_flow = '0; base_sum = '0; base_square = '0;
    end
  end

  always_ff @(posedge clk) begin
    n          <= base_n + apply[0].n + apply[1].n;
    sum_volume <= base_volume + apply[0].volume + apply[1].volume;
    sum_flow   <= base_flow + apply[0].flow + apply[1].flow;
    sum_price  <= base_sum + apply[0].price + apply[1].price;
    sum_square <= base_square + apply[0].square + apply[1].square;
  end

  //--------------------------------------------------------------------------
  // Walk state and the insertion cycle. A walk settles when its end and the
  // entry after it are read by the deadline of the last wheel that the
  // credit allows, or when every entry is known due. That is decided from
  // registers, so an insertion in the cycle before is known in time.

  logic        resolved, late_resolve;
  logic [10:0] insert_at, late_insert;

  always_comb begin
    late_resolve = mode == WALK && !resolved && !cut_q
                   && (end_found ? after_end >= window_n || after_end < reads_max
                                 : prefix >= window_n);
    late_insert  = end_found ? end_insert : prefix_cycle + 11'd1;
  end

  assign resolved_out = resolved || late_resolve;
  assign insert_out   = resolved ? insert_at : late_insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking  <= 1'b0;
      resolved <= 1'b0;
    end else if (decide) begin
      walking   <= mode_now == REFILL || mode_now == WALK;
      resolved  <= mode_now != WALK;
      insert_at <= 11'(DECIDE + 1) + 11'(removed_now != 0);
    end else begin
      if (late_resolve) begin
        resolved  <= 1'b1;
        insert_at <= late_insert;
      end
      if (cut_q) begin
        resolved  <= 1'b1;
        insert_at <= cycle_next;
      end
      if (ending) walking <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Cache entries after the event. c0 and c1 take the entries at two
  // offsets b and b + 1 of the window before the event, or the new entry at
  // offset n, when the event settles them: in DECIDE + 2 when it does not
  // walk (b is the number of removals), when a walk ends or when it is cut.
  // Responses are kept in four places by offset bits 1:0, so the two
  // entries are either held there, the new entry or a later response.

  typedef struct packed {
    logic       valid;
    logic [8:0] offset;
    cached_t    item;
  } held_t;

  held_t [3:0]     held;
  logic            settle, settle_decided, all_due;
  logic [1:0][9:0] target_now, target, target_q;
  logic [1:0]      pending, waiting, is_new, is_none, is_held;

  assign all_due = mode == WALK && walking && !end_found && prefix >= window_n
                   && prefix_cycle == cycle;
  assign settle  = settle_decided || cut_q || (mode == WALK && walking && (end_new || all_due));

  always_comb begin
    if (settle_decided) target_now[0] = evict_q ? window_n : 10'(removed_q);
    else if (cut_q)     target_now[0] = keep_q;
    else if (end_new)   target_now[0] = 10'(end_offset);
    else                target_now[0] = window_n;
    target_now[1] = target_now[0] + 10'd1;
    for (int k = 0; k < 2; k++) begin
      is_new[k]  = target_now[k] == window_n;
      is_none[k] = target_now[k] > window_n;
      is_held[k] = held[target_now[k][1:0]].valid
                   && 10'(held[target_now[k][1:0]].offset) == target_now[k];
      waiting[k] = settle ? !is_new[k] && !is_none[k] && !is_held[k] : pending[k];
      target[k]  = settle ? target_now[k] : target_q[k];
    end
  end

  always_ff @(posedge clk) begin
    settle_decided <= after_decide && mode != WALK && !rst;

    // Keep each response by its offset bits 1:0
    for (int j = 0; j < 4; j++)
      if (rsp_mine[1] && rsp_offset[1][1:0] == 2'(j))
        held[j] <= '{1'b1, rsp_offset[1], arrival[1].item};
      else if (rsp_mine[0] && rsp_offset[0][1:0] == 2'(j))
        held[j] <= '{1'b1, rsp_offset[0], arrival[0].item};
      else if (after_decide && j == 0)
        held[j] <= '{1'b1, 9'd0, source_c0};
      else if (after_decide && j == 1)
        held[j] <= '{1'b1, 9'd1, source_c1};
      else if (after_decide)
        held[j].valid <= 1'b0;

    if (settle) target_q <= target_now;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic arrived;
      cached_t item;
      arrived = 1'b0;
      item    = '0;
      for (int a = 0; a < 2; a++)
        if (waiting[k] && rsp_mine[a] && 10'(rsp_offset[a]) == target[k]) begin
          arrived = 1'b1;
          item    = arrival[a].item;
        end
      if (settle && is_new[k])        item = own;
      else if (settle && is_held[k]) item = held[target_now[k][1:0]].item;
      if (arrived || (settle && (is_new[k] || is_held[k]))) begin
        if (k == 0) {c0, epoch} <= item;
        else        c1 <= item.entry;
      end
      pending[k] <= waiting[k] && !arrived;
    end

    if (rst || decide) pending <= '0;
  end

  //--------------------------------------------------------------------------
  // Lag: a cut walk whose new oldest entry is still due

  logic       lag_pending;
  logic [8:0] lag_offset;

  always_ff @(posedge clk) begin
    if (rst || decide) begin
      lag         <= 1'b0;
      lag_pending <= 1'b0;
    end else if (cut_q) begin
      lag         <= keep_q < prefix_cut;
      lag_pending <= keep_q == prefix_cut;
      lag_offset  <= 9'(keep_q);
      for (int k = 0; k < 2; k++) begin
        if (keep_q == prefix_cut && result[k].valid && 10'(result[k].offset) == keep_q) begin
          lag         <= result[k].due;
          lag_pending <= 1'b0;
        end
        if (keep_q == prefix_cut && rsp_mine[k] && 10'(rsp_offset[k]) == keep_q) begin
          lag         <= arrival[k].due;
          lag_pending <= 1'b0;
        end
      end
    end else if (lag_pending) begin
      for (int k = 0; k < 2; k++)
        if (rsp_mine[k] && rsp_offset[k] == lag_offset) begin
          lag         <= arrival[k].due;
          lag_pending <= 1'b0;
        end
    end
  end

  //--------------------------------------------------------------------------
  // Forced out of a full ring, counted in horizon 3. The count changes
  // after the previous event's write in DECIDE + 1.

  always_ff @(posedge clk) begin
    if (rst) forced <= 1'b0;
    else if (decide) forced <= forced_now;
    if (after_decide)
      forced_count <= H == HORIZONS - 1 && forced && source_forced != 16'hFFFF
                      ? source_forced + 16'd1 : source_forced;
  end

endmodule
