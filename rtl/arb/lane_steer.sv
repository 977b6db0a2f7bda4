// Lane steering and update frames

module lane_steer
  import lsws_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  record_t           in_record,
  input  logic              in_gap,
  input  logic              in_found,
  input  index_t            in_index,
  input  horizon_t          in_horizon,
  output logic              in_ready,

  output logic [LANES-1:0]  lane_valid,
  output event_t            lane_event,
  input  logic [LANES-1:0]  lane_ready,
  input  logic [LANES-1:0]  lane_issued,

  output logic              close_valid,
  output slot_t             close_last,
  output logic [5:0]        close_count,

  input  logic              hold,
  output logic              drained,

  input  logic [8:0]        slot_release,

  output logic              count_unmapped
);

  // Output register towards the lanes
  logic       event_valid;
  logic [1:0] event_lane;
  logic       event_leaving, event_free;

  assign event_leaving = event_valid && lane_ready[event_lane];
  assign event_free    = !event_valid || event_leaving;

  always_comb
    for (int l = 0; l < LANES; l++)
      lane_valid[l] = event_valid && event_lane == 2'(l);

  // Update slots are counted with a lap bit. Steering waits while 256 slots
  // are still held by the formatter, so a slot is never reused before its
  // frame has left or been dropped.
  logic [8:0] slot_count;
  slot_t      next_slot;
  logic       slots_full;

  assign next_slot  = slot_count[7:0];
  assign slots_full = slot_count - slot_release >= 9'd256;

  // Close the open frame early on a gap or a full frame
  logic [5:0] open_count;
  logic       early_close, take;

  assign early_close = in_valid && in_found && open_count != 0 &&
                       (in_gap || open_count == 6'(MAX_RECORDS));
  assign take        = in_valid && !hold && !early_close &&
                       (!in_found || (event_free && !slots_full));
  assign in_ready    = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid    <= 1'b0;
      event_lane     <= '0;
      lane_event     <= '0;
      slot_count     <= '0;
      open_count     <= '0;
      close_valid    <= 1'b0;
      close_last     <= '0;
      close_count    <= '0;
      count_unmapped <= 1'b0;
    end else begin
      close_valid    <= 1'b0;
      count_unmapped <= 1'b0;

      if (event_leaving)
        event_valid <= 1'b0;

      if (early_close && !hold) begin
        close_valid <= 1'b1;
        close_last  <= next_slot - 1'b1;
        close_count <= open_count;
        open_count  <= '0;
      end

      // Push a mapped record, drop an unmapped one
      if (take && in_found) begin
        event_valid           <= 1'b1;
        event_lane            <= in_index[1:0];
        lane_event.index      <= in_index;
        lane_event.horizon    <= in_horizon;
        lane_event.seq        <= in_record.seq;
        lane_event.ts         <= in_record.ts;
        lane_event.price      <= in_record.price;
        lane_event.volume     <= in_record.volume;
        lane_event.flow       <= in_record.flow;
        lane_event.saturated  <= in_record.saturated;
        lane_event.gap        <= in_gap;
        lane_event.slot       <= next_slot;
        slot_count            <= slot_count + 1'b1;
        if (in_record.frame_last) begin
          close_valid <= 1'b1;
          close_last  <= next_slot;
          close_count <= open_count + 1'b1;
          open_count  <= '0;
        end else begin
          open_count  <= open_count + 1'b1;
        end
      end

      if (take && !in_found) begin
        count_unmapped <= 1'b1;
        if (in_record.frame_last && open_count != 0) begin
          close_valid <= 1'b1;
          close_last  <= next_slot - 1'b1;
          close_count <= open_count;
          open_count  <= '0;
        end
      end
    end
  end

  // Track events pushed but not yet issued
  logic [9:0] outstanding;
  logic [2:0] issued_now;

  always_comb begin
    issued_now = '0;
    for (int l = 0; l < LANES; l++)
      issued_now = issued_now + lane_issued[l];
  end

  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + 10'(event_leaving) - 10'(issued_now);
  end

  assign drained = hold && !event_valid && outstanding == '0;

endmodule
