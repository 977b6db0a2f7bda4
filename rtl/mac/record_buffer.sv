// Dual-clock record buffer

module record_buffer
  import lsws_pkg::*;
(
  // Receive side
  input  logic        rx_clk,
  input  logic        rx_rst,
  output logic        rx_flush,

  input  logic        rec_valid,
  input  record_t     rec,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        frame_fcs_error,
  input  logic        frame_malformed,
  input  logic        rx_link_up,

  // Core side
  input  logic        clk,
  input  logic        por,
  input  logic        rst,
  input  logic        force_down,
  input  logic        rx_request,

  output logic        head_valid,
  output record_t     head,
  output logic        next_valid,
  output logic [63:0] next_seq,
  input  logic        pop,

  output logic        clock_active,
  output logic        rx_clock_lost,
  output logic        link_up,
  output logic        in_reset,

  output logic [1:0]  count_accepted,
  output logic [1:0]  count_fcs_error,
  output logic [1:0]  count_malformed,
  output logic [1:0]  count_dropped_full,
  output logic [2:0]  count_records
);

  localparam int ADDR_W  = $clog2(RECORD_BUFFER);
  localparam int PTR_W   = ADDR_W + 1;
  localparam int ROW_W   = 108;
  localparam int QUEUE   = 3;

  typedef logic [PTR_W-1:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t value);
    ptr_t result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Resets of both sides meet here, so either one flushes the buffer. The
  // rx reset arrives released on the receive clock already, so it bypasses
  // the synchronizer and the write side leaves reset in the same cycle.
  // The read side takes the rx request from the core domain, so it is in
  // reset before the write side clears the pointer that it synchronizes,
  // and it stays in reset until the rx reset has been seen to fall. Every
  // term is a core flop, so the read side reset changes only after a core
  // edge.
  logic       rx_side_reset, core_side_reset, core_reset_rx, down_rx, rx_reset_seen;
  logic [1:0] core_side_hold = 2'b11;

  // Synchronize the core reset and the forced-down flag apart, so that no
  // logic sits before a first stage
  mac_reset_sync rx_reset_sync   (.clk(rx_clk), .request(rst),        .rst(core_reset_rx));
  mac_reset_sync rx_down_sync    (.clk(rx_clk), .request(force_down), .rst(down_rx));
  mac_reset_sync core_reset_sync (.clk(clk),    .request(rx_rst),     .rst(rx_reset_seen));

  always_ff @(posedge clk)
    if (rst || force_down || rx_request)
      core_side_hold <= 2'b11;
    else
      core_side_hold <= {core_side_hold[0], 1'b0};

  assign core_side_reset = rst || force_down || core_side_hold[1] || rx_reset_seen;

  assign rx_side_reset = rx_rst || core_reset_rx || down_rx;

  assign rx_flush = rx_side_reset;
  assign in_reset = core_side_reset;

  // Record storage, two rows per record
  logic [ROW_W-1:0] memory [2*RECORD_BUFFER];
  logic             write_enable;
  logic [ADDR_W:0]  write_address;
  logic [ROW_W-1:0] write_data;
  logic             read_enable;
  logic [ADDR_W:0]  read_address;
  logic [ROW_W-1:0] read_data;

  // Register the write port to keep the full check off the RAM inputs
  logic             write_enable_q;
  logic [ADDR_W:0]  write_address_q;
  logic [ROW_W-1:0] write_data_q;

  always_ff @(posedge rx_clk) begin
    write_enable_q  <= write_enable;
    write_address_q <= write_address;
    write_data_q    <= write_data;
    if (write_enable_q)
      memory[write_address_q] <= write_data_q;
  end

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= memory[read_address];

  // Receive side

  ptr_t write_ptr, commit_ptr, publish_ptr, publish_gray;
  ptr_t read_gray_meta, read_gray_rx, read_gray_late, write_gray;
  ptr_t read_gray_core;
  logic frame_full, buffer_full;
  logic low_pending;
  logic [ROW_W-1:0] low_row;
  logic [2*ROW_W-1:0] packed_record;

  assign packed_record = {rec, {(2*ROW_W-$bits(record_t)){1'b0}}};

  // The full flag lags the write pointer by two cycles, which is safe
  // because records arrive at most one per 32 cycles and the pointer never
  // moves in the two cycles before a record. Compare in Gray code, where
  // full means the two top bits differ and the rest agree, to keep the
  // decode chain of the read pointer out of the path.
  always_ff @(posedge rx_clk) begin
    write_gray     <= to_gray(write_ptr);
    read_gray_late <= read_gray_rx;
    buffer_full    <= write_gray == (read_gray_late ^ ptr_t'(3 << (PTR_W - 2)));
  end

  // Write the high row with the record and the low row one cycle later
  always_comb begin
    write_enable  = 1'b0;
    write_address = {write_ptr[ADDR_W-1:0], 1'b0};
    write_data    = packed_record[2*ROW_W-1:ROW_W];
    if (low_pending) begin
      write_enable  = 1'b1;
      write_address = {write_ptr[ADDR_W-1:0] - 1'b1, 1'b1};
      write_data    = low_row;
    end else if (rec_valid && !frame_end && !frame_full && !buffer_full) begin
      write_enable = 1'b1;
    end
  end

  always_ff @(posedge rx_clk)
    if (rec_valid)
      low_row <= packed_record[ROW_W-1:0];

  // Frame outcome events, counted in Gray code
  logic [2:0] accepted_count, fcs_count, malformed_count, dropped_count;
  logic [2:0] accepted_gray, fcs_gray, malformed_gray, dropped_gray;

  always_ff @(posedge rx_clk or posedge rx_side_reset) begin
    if (rx_side_reset) begin
      write_ptr       <= '0;
      commit_ptr      <= '0;
      publish_ptr     <= '0;
      publish_gray    <= '0;
      read_gray_meta  <= '0;
      read_gray_rx    <= '0;
      frame_full      <= 1'b0;
      low_pending     <= 1'b0;
      accepted_count  <= '0;
      fcs_count       <= '0;
      malformed_count <= '0;
      dropped_count   <= '0;
      accepted_gray   <= '0;
      fcs_gray        <= '0;
      malformed_gray  <= '0;
      dropped_gray    <= '0;
    end else begin
      read_gray_meta <= read_gray_core;
      read_gray_rx   <= read_gray_meta;
      low_pending    <= 1'b0;

      if (rec_valid && !frame_end) begin
        if (frame_full || buffer_full) begin
          frame_full <= 1'b1;
        end else begin
          write_ptr   <= write_ptr + 1'b1;
          low_pending <= 1'b1;
        end
      end

      // Commit a good frame that fitted, rewind every other one
      if (frame_end) begin
        frame_full <= 1'b0;
        if (frame_good && !frame_full) begin
          commit_ptr     <= write_ptr;
          accepted_count <= accepted_count + 1'b1;
        end else begin
          write_ptr <= commit_ptr;
        end
        if (frame_good && frame_full)
          dropped_count <= dropped_count + 1'b1;
        if (frame_fcs_error)
          fcs_count <= fcs_count + 1'b1;
        if (frame_malformed)
          malformed_count <= malformed_count + 1'b1;
      end

      // Publish one record per cycle so that the Gray pointer moves one bit
      if (publish_ptr != commit_ptr)
        publish_ptr <= publish_ptr + 1'b1;
      publish_gray <= to_gray(publish_ptr);

      accepted_gray  <= accepted_count ^ (accepted_count >> 1);
      fcs_gray       <= fcs_count ^ (fcs_count >> 1);
      malformed_gray <= malformed_count ^ (malformed_count >> 1);
      dropped_gray   <= dropped_count ^ (dropped_count >> 1);
    end
  end

  // Core side

  ptr_t publish_meta, publish_core, publish_bin, publish_last;
  ptr_t fetch_ptr, taken_ptr;
  logic [11:0] events_meta, events_core, events_last;

  assign publish_bin = from_gray(publish_core);

  function automatic logic [2:0] count_from_gray(logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  always_ff @(posedge clk or posedge core_side_reset) begin
    if (core_side_reset) begin
      publish_meta <= '0;
      publish_core <= '0;
      publish_last <= '0;
      events_meta  <= '0;
      events_core  <= '0;
      events_last  <= '0;
    end else begin
      publish_meta <= publish_gray;
      publish_core <= publish_meta;
      publish_last <= publish_bin;
      events_meta  <= {accepted_gray, fcs_gray, malformed_gray, dropped_gray};
      events_core  <= events_meta;
      events_last  <= {count_from_gray(events_core[11:9]), count_from_gray(events_core[8:6]),
                       count_from_gray(events_core[5:3]), count_from_gray(events_core[2:0])};
    end
  end

  // Counter increments for the register file
  logic [11:0] events_bin;
  assign events_bin = {count_from_gray(events_core[11:9]), count_from_gray(events_core[8:6]),
                       count_from_gray(events_core[5:3]), count_from_gray(events_core[2:0])};

  assign count_accepted     = 2'(events_bin[11:9] - events_last[11:9]);
  assign count_fcs_error    = 2'(events_bin[8:6]  - events_last[8:6]);
  assign count_malformed    = 2'(events_bin[5:3]  - events_last[5:3]);
  assign count_dropped_full = 2'(events_bin[2:0]  - events_last[2:0]);
  assign count_records      = 3'(publish_bin - publish_last);

  // Fetch two rows per record into a short queue of registers
  record_t      queue [QUEUE];
  logic [1:0]   queue_count;
  logic         fetch_low, high_ready, low_ready;
  logic [ROW_W-1:0] high_row;
  logic         fetch_start, push;
  ptr_t         in_flight;

  assign in_flight   = fetch_ptr - taken_ptr;
  assign fetch_start = !fetch_low && fetch_ptr != publish_bin &&
                       PTR_W'(queue_count) + in_flight < PTR_W'(QUEUE);
  assign read_enable  = fetch_start || fetch_low;
  assign read_address = {fetch_ptr[ADDR_W-1:0], fetch_low};
  assign push         = low_ready;

  // The record sits at the top of its two rows, the padding below it
  record_t fetched;
  assign fetched = record_t'({high_row, read_data} >> (2*ROW_W - $bits(record_t)));

  always_ff @(posedge clk or posedge core_side_reset) begin
    if (core_side_reset) begin
      fetch_ptr      <= '0;
      taken_ptr      <= '0;
      read_gray_core <= '0;
      fetch_low      <= 1'b0;
      high_ready     <= 1'b0;
      low_ready      <= 1'b0;
      queue_count    <= '0;
    end else begin
      fetch_low  <= fetch_start;
      high_ready <= fetch_start;
      low_ready  <= fetch_low;
      if (fetch_low)
        fetch_ptr <= fetch_ptr + 1'b1;
      if (push)
        taken_ptr <= taken_ptr + 1'b1;
      read_gray_core <= to_gray(taken_ptr);
      queue_count <= queue_count + push - (pop && head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (high_ready)
      high_row <= read_data;

    // Shift on a pop, fill behind the last valid entry
    if (pop && head_valid)
      for (int i = 0; i < QUEUE - 1; i++)
        queue[i] <= queue[i+1];
    if (push)
      queue[queue_count - (pop && head_valid)] <= fetched;
  end

  assign head_valid = queue_count != 0;
  assign head       = queue[0];
  assign next_valid = queue_count > 1;
  assign next_seq   = queue[1].seq;

  // Clock activity and link status. The monitor runs through every soft
  // reset, so a core reset or a forced-down port never reports the clock lost.
  rx_clock_monitor monitor (
    .rx_clk       (rx_clk),
    .clk          (clk),
    .por          (por),
    .clock_active (clock_active),
    .clock_lost   (rx_clock_lost)
  );

  logic link_core;

  mac_bit_sync link_sync (.clk(clk), .in(rx_link_up), .out(link_core));

  assign link_up = link_core && clock_active;

endmodule
