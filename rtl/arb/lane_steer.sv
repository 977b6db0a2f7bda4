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

  output logic              lane_valid,
  output event_t            lane_event,
  input  logic              lane_ready,
  input  logic              lane_issued,

  output logic              close_valid,
  output slot_t             close_last,
  output logic [5:0]        close_count,

  input  logic              hold,
  output logic              drained,

  input  slot_t             slot_release,

  output logic              count_unmapped
);

  // Output register towards the lane queue
  logic event_leaving, event_free;

  assign event_leaving = lane_valid && lane_ready;
  assign event_free    = !lane_valid || event_leaving;

  // Update slots count modulo 512, bit 8 being the lap. Steering waits while
  // 256 slots are still held by the formatter, so a slot is never reused
  // before its frame has left or been dropped.
  slot_t next_slot;
  logic  slots_full;

  assign slots_full = next_slot - slot_release >= 9'd256;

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
      lane_valid     <= 1'b0;
      lane_event     <= '0;
      next_slot      <= '0;
      open_count     <= '0;
      close_valid    <= 1'b0;
      close_last     <= '0;
      close_count    <= '0;
      count_unmapped <= 1'b0;
    end else begin
      close_valid    <= 1'b0;
      count_unmapped <= 1'b0;

      if (event_leaving)
        lane_valid <= 1'b0;

      if (early_close && !hold) begin
        close_valid <= 1'b1;
        close_last  <= next_slot - 1'b1;
        close_count <= open_count;
        open_count  <= '0;
      end

      // Push a mapped record, drop an unmapped one
      if (take && in_found) begin
        lane_valid            <= 1'b1;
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
        next_slot             <= next_slot + 1'b1;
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

  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + 10'(event_leaving) - 10'(lane_issued);
  end

  assign drained = hold && !lane_valid && outstanding == '0;

endmodule
