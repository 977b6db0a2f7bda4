// A/B feed arbiter

module ab_arbiter
  import lsws_pkg::*;
#(
  parameter int WINDOW = 256
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        a_head_valid,
  input  record_t     a_head,
  input  logic        a_next_valid,
  input  logic [63:0] a_next_seq,
  output logic        a_pop,
  input  logic        a_clock_active,
  input  logic        a_link_up,
  input  logic        a_in_reset,

  input  logic        b_head_valid,
  input  record_t     b_head,
  input  logic        b_next_valid,
  input  logic [63:0] b_next_seq,
  output logic        b_pop,
  input  logic        b_clock_active,
  input  logic        b_link_up,
  input  logic        b_in_reset,

  input  logic [1:0]  force_down,
  input  logic [23:0] gap_time,

  output logic        out_valid,
  output record_t     out_record,
  output logic        out_gap,
  input  logic        out_ready,

  output logic [1:0]  live,
  output logic        count_delivered,
  output logic        count_duplicate,
  output logic        count_gap,
  output logic [31:0] skipped,
  output logic        count_stray,
  output logic        count_resync,
  output logic        count_port
);

  localparam int WINDOW_BITS = $clog2(WINDOW);

  // Per-port views
  logic [1:0]       head_valid;
  record_t [1:0]    head;
  logic [1:0]       next_valid;
  logic [1:0][63:0] next_seq;
  logic [1:0]       in_reset;

  always_comb begin
    head_valid[0] = a_head_valid;
    head[0]       = a_head;
    next_valid[0] = a_next_valid;
    next_seq[0]   = a_next_seq;
    in_reset[0]   = a_in_reset;
    head_valid[1] = b_head_valid;
    head[1]       = b_head;
    next_valid[1] = b_next_valid;
    next_seq[1]   = b_next_seq;
    in_reset[1]   = b_in_reset;
  end

  assign live[0] = a_clock_active & a_link_up & ~a_in_reset & ~force_down[0];
  assign live[1] = b_clock_active & b_link_up & ~b_in_reset & ~force_down[1];

  // State
  logic        expected_valid;
  logic [63:0] expected;
  logic        gap_pending;
  logic [23:0] wait_count;

  // Classify the heads against E
  logic [1:0][63:0] distance;
  logic [1:0]       shown, current, ahead, duplicate, held, stray, stale, window_edge;

  for (genvar p = 0; p < 2; p++) begin : side
    logic [63:0] d, n;

    assign d = head[p].seq - expected;
    assign n = next_seq[p] - expected;

    assign distance[p]      = d;
    assign shown[p]         = live[p] & head_valid[p];
    assign current[p]       = shown[p] & (d == 64'd0);
    assign ahead[p]         = shown[p] & (d[63:WINDOW_BITS] == '0) & (d != 64'd0);
    assign duplicate[p]     = shown[p] & (d[63:WINDOW_BITS] == '1);
    assign held[p]          = shown[p] & ~current[p] & ~ahead[p] & ~duplicate[p];
    assign stray[p]         = held[p] & next_valid[p] &
                              ((n[63:WINDOW_BITS] == '0) | (n[63:WINDOW_BITS] == '1));
    assign stale[p]         = ~live[p] & ~in_reset[p] & head_valid[p];
    assign window_edge[p]   = shown[p] & ((d == 64'(-WINDOW)) | (d == 64'(WINDOW)) |
                                         (next_valid[p] & ((n == 64'(-WINDOW)) |
                                                           (n == 64'(WINDOW)))));
  end

  // Confirm a held head by its next record or by a held head of the other
  // port at most one window above it, so a lone stray is never taken
  logic [63:0] spread, spread_less_one;
  logic [1:0]  backed, confirmed;

  assign spread          = head[1].seq - head[0].seq;
  assign spread_less_one = spread - 64'd1;
  assign backed[0]       = held[1] & (spread_less_one[63:WINDOW_BITS] == '0);
  assign backed[1]       = held[0] & (spread[63:WINDOW_BITS] == '1);
  assign confirmed       = held & (next_valid | backed);

  // Pick the jump targets, a held head above E before one below it
  logic                   ahead_pick, held_pick;
  logic [WINDOW_BITS-1:0] ahead_distance;
  logic [63:0]            init_seq;
  logic [1:0]             above;

  assign above = {~distance[1][63], ~distance[0][63]};

  always_comb begin
    if (ahead[0] & ahead[1])
      ahead_pick = distance[1][WINDOW_BITS-1:0] < distance[0][WINDOW_BITS-1:0];
    else
      ahead_pick = ~ahead[0];
    ahead_distance = ahead_pick ? distance[1][WINDOW_BITS-1:0] : distance[0][WINDOW_BITS-1:0];

    if (held[0] & held[1])
      held_pick = above[0] != above[1] ? above[1] : head[1].seq < head[0].seq;
    else
      held_pick = ~held[0];

    if (shown == 2'b11)
      init_seq = head[1].seq < head[0].seq ? head[1].seq : head[0].seq;
    else
      init_seq = shown[0] ? head[0].seq : head[1].seq;
  end

  // Register the classification. A decision uses the view of the cycle
  // before. A port's view is steady when its head, next record, reset and
  // liveness have not changed since then, it was not popped in the cycle
  // before and E did not move, so the view still holds for that port alone.
  logic [1:0]             view_shown, view_current, view_ahead, view_duplicate;
  logic [1:0]             view_held, view_stray, view_stale, view_edge;
  logic [1:0][3:0]        view_flags, flags;
  logic                   view_agree, view_every_ahead, view_confirmed;
  logic [WINDOW_BITS-1:0] view_ahead_distance;
  logic [63:0]            view_gap_target, view_held_target, view_init_target;

  for (genvar p = 0; p < 2; p++) begin : port_flags
    assign flags[p] = {live[p], head_valid[p], next_valid[p], in_reset[p]};
  end

  always_ff @(posedge clk) begin
    view_shown          <= shown;
    view_current        <= current;
    view_ahead          <= ahead;
    view_duplicate      <= duplicate;
    view_held           <= held;
    view_stray          <= stray;
    view_stale          <= stale;
    view_edge           <= window_edge;
    view_flags          <= flags;
    view_agree          <= (live == 2'b11) & (held == 2'b11) & (head[0].seq == head[1].seq);
    view_every_ahead    <= (live != 2'b00) & ((ahead | ~live) == 2'b11);
    view_ahead_distance <= ahead_distance;
    view_gap_target     <= ahead_pick ? head[1].seq : head[0].seq;
    view_held_target    <= held_pick ? head[1].seq : head[0].seq;
    view_confirmed      <= held_pick ? confirmed[1] : confirmed[0];
    view_init_target    <= init_seq;
  end

  // Decide
  logic       output_free, expired;
  logic [1:0] quiet, steady, poppable;

  assign output_free = ~out_valid | out_ready;
  assign expired     = wait_count >= gap_time;
  assign poppable    = view_stale | view_duplicate | view_stray;

  for (genvar p = 0; p < 2; p++) begin : port_steady
    assign steady[p] = ~quiet[p] & (view_flags[p] == flags[p]);
  end

  typedef enum logic [1:0] {
    KEEP, FLUSH, DROP, STRAY
  } pop_t;

  typedef enum logic [1:0] {
    STAY, INIT, GAP, RESYNC
  } jump_t;

  logic  deliver, deliver_port;
  pop_t  drop;
  logic  drop_port;
  jump_t jump;

  // Rule 1, 2 or 3 for one port, in that order
  function automatic pop_t pop_rule(logic p);
    if (view_stale[p])     return FLUSH;
    if (view_duplicate[p]) return DROP;
    if (view_stray[p])     return STRAY;
    return KEEP;
  endfunction

  // Port A first within each rule
  function automatic logic first_port(logic [1:0] rule_1, logic [1:0] rule_2,
                                      logic [1:0] rule_3);
    if (rule_1 != 2'b00) return ~rule_1[0];
    if (rule_2 != 2'b00) return ~rule_2[0];
    return ~rule_3[0];
  endfunction

  // A delivery takes the pop of the other port along and depends only on
  // its own port's view. A pop alone is taken only when no record can be
  // delivered, so a duplicate never delays a delivery. The exception is a
  // head to pop on the other port whose head or next record lies exactly
  // W below E or W above it. It is popped first, as in one pop per
  // decision, because a delivery would move that record across the edge of
  // the window and change its class or that of the head before it. Below E
  // a repeat of the record would be confirmed and could later take a
  // resync. The hold lasts until a steady view of that port shows no such
  // head, so a head that the buffer presents late after a pop is still
  // popped first.
  logic [1:0] edge_owed, edge_hold, edge_wait;
  logic       other_edge;

  assign edge_owed  = view_edge & poppable;
  assign edge_wait  = edge_owed | (edge_hold & ~steady);
  assign other_edge = edge_wait[view_current[0]];

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (rst)
        edge_hold[p] <= 1'b0;
      else if (steady[p])
        edge_hold[p] <= edge_owed[p];

  always_comb begin
    deliver      = 1'b0;
    deliver_port = ~view_current[0];
    drop         = KEEP;
    drop_port    = first_port(view_stale & steady, view_duplicate & steady, view_stray & steady);
    jump         = STAY;

    if (!expected_valid) begin
      if ((view_stale & steady) != 2'b00) begin
        drop      = FLUSH;
        drop_port = ~(view_stale[0] & steady[0]);
      end else if (view_shown != 2'b00 && steady == 2'b11) begin
        jump = INIT;
      end
    end else if (view_current != 2'b00 && output_free && !other_edge) begin
      if (steady[deliver_port]) begin
        deliver   = 1'b1;
        drop_port = ~deliver_port;
        if (steady[drop_port])
          drop = pop_rule(drop_port);
      end
    end else if ((poppable & steady) != 2'b00) begin
      drop = pop_rule(drop_port);
    end else if (view_current == 2'b00 && steady == 2'b11) begin
      if (view_every_ahead)
        jump = GAP;
      else if (view_agree)
        jump = RESYNC;
      else if (expired && view_ahead != 2'b00)
        jump = GAP;
      else if (expired && view_held != 2'b00 && view_confirmed)
        jump = RESYNC;
    end
  end

  logic moving;
  logic [1:0] popped;

  assign moving    = deliver || jump != STAY;
  assign popped[0] = (deliver && deliver_port == 1'b0) || (drop != KEEP && drop_port == 1'b0);
  assign popped[1] = (deliver && deliver_port == 1'b1) || (drop != KEEP && drop_port == 1'b1);
  assign a_pop     = popped[0];
  assign b_pop     = popped[1];

  // Update E, the timer and the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_valid <= 1'b0;
      expected       <= '0;
      gap_pending    <= 1'b0;
      quiet          <= 2'b11;
      wait_count     <= '0;
      out_valid      <= 1'b0;
      out_record     <= '0;
      out_gap        <= 1'b0;
    end else begin
      quiet <= popped | {2{moving}};

      if (moving || popped != 2'b00 || view_shown == 2'b00 || view_current != 2'b00)
        wait_count <= '0;
      else if (wait_count != '1)
        wait_count <= wait_count + 1'b1;

      if (out_ready)
        out_valid <= 1'b0;

      if (deliver) begin
        expected    <= expected + 64'd1;
        gap_pending <= 1'b0;
        out_valid   <= 1'b1;
        out_record  <= deliver_port ? head[1] : head[0];
        out_gap     <= gap_pending;
      end

      case (jump)
        INIT: begin
          expected_valid <= 1'b1;
          expected       <= view_init_target;
        end
        GAP: begin
          expected    <= view_gap_target;
          gap_pending <= 1'b1;
        end
        RESYNC: begin
          expected    <= view_held_target;
          gap_pending <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      count_delivered <= 1'b0;
      count_duplicate <= 1'b0;
      count_gap       <= 1'b0;
      skipped         <= '0;
      count_stray     <= 1'b0;
      count_resync    <= 1'b0;
      count_port      <= 1'b0;
    end else begin
      count_delivered <= deliver;
      count_duplicate <= drop == DROP;
      count_gap       <= jump == GAP;
      skipped         <= 32'(view_ahead_distance);
      count_stray     <= drop == STRAY;
      count_resync    <= jump == RESYNC;
      count_port      <= drop_port;
    end
  end

endmodule
