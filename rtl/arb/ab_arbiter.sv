// A/B feed arbiter

module ab_arbiter
  import lsws_pkg::*;
#(
  parameter int WINDOW = RECORD_BUFFER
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
  output logic        count_resync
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
  logic        quiet;
  logic [23:0] wait_count;

  // Classify the heads against E
  logic [1:0][63:0] distance;
  logic [1:0]       shown, current, ahead, duplicate, held, stray, stale;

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
  // before, and is skipped when a head, a next record or the liveness of a
  // port changed since then, so it never pops a port that has emptied.
  logic [1:0]             view_shown, view_current, view_ahead, view_duplicate;
  logic [1:0]             view_held, view_stray, view_stale;
  logic [7:0]             view_flags, flags;
  logic                   view_agree, view_every_ahead, view_confirmed;
  logic [WINDOW_BITS-1:0] view_ahead_distance;
  logic [63:0]            view_gap_target, view_held_target, view_init_target;

  assign flags = {live, head_valid[1], head_valid[0], next_valid[1], next_valid[0],
                  in_reset[1], in_reset[0]};

  always_ff @(posedge clk) begin
    view_shown          <= shown;
    view_current        <= current;
    view_ahead          <= ahead;
    view_duplicate      <= duplicate;
    view_held           <= held;
    view_stray          <= stray;
    view_stale          <= stale;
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
  logic output_free, fresh, expired;

  assign output_free = ~out_valid | out_ready;
  assign fresh       = view_flags == flags;
  assign expired     = wait_count >= gap_time;

  typedef enum logic [3:0] {
    NONE, INIT, FLUSH, DROP, STRAY, DELIVER, GAP, RESYNC
  } action_t;

  action_t action;
  logic    port;

  always_comb begin
    action = NONE;
    port   = 1'b0;

    if (!quiet && fresh) begin
      if (view_stale != 2'b00) begin
        action = FLUSH;
        port   = ~view_stale[0];
      end else if (!expected_valid) begin
        if (view_shown != 2'b00)
          action = INIT;
      end else if (view_duplicate != 2'b00) begin
        action = DROP;
        port   = ~view_duplicate[0];
      end else if (view_stray != 2'b00) begin
        action = STRAY;
        port   = ~view_stray[0];
      end else if (view_current != 2'b00) begin
        if (output_free) begin
          action = DELIVER;
          port   = ~view_current[0];
        end
      end else if (view_every_ahead) begin
        action = GAP;
      end else if (view_agree) begin
        action = RESYNC;
      end else if (expired && view_ahead != 2'b00) begin
        action = GAP;
      end else if (expired && view_held != 2'b00 && view_confirmed) begin
        action = RESYNC;
      end
    end
  end

  logic popping;

  assign popping = action == FLUSH || action == DROP || action == STRAY || action == DELIVER;
  assign a_pop   = popping && port == 1'b0;
  assign b_pop   = popping && port == 1'b1;

  // Update E, the timer and the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_valid <= 1'b0;
      expected       <= '0;
      gap_pending    <= 1'b0;
      quiet          <= 1'b1;
      wait_count     <= '0;
      out_valid      <= 1'b0;
      out_record     <= '0;
      out_gap        <= 1'b0;
    end else begin
      quiet <= action != NONE;

      if (action != NONE || view_shown == 2'b00 || view_current != 2'b00)
        wait_count <= '0;
      else if (wait_count != '1)
        wait_count <= wait_count + 1'b1;

      if (out_ready)
        out_valid <= 1'b0;

      case (action)
        INIT: begin
          expected_valid <= 1'b1;
          expected       <= view_init_target;
        end
        DELIVER: begin
          expected    <= expected + 64'd1;
          gap_pending <= 1'b0;
          out_valid   <= 1'b1;
          out_record  <= port ? head[1] : head[0];
          out_gap     <= gap_pending;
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
    end else begin
      count_delivered <= action == DELIVER;
      count_duplicate <= action == DROP;
      count_gap       <= action == GAP;
      skipped         <= 32'(view_ahead_distance);
      count_stray     <= action == STRAY;
      count_resync    <= action == RESYNC;
    end
  end

endmodule
