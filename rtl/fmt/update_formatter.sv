// Update formatter

module update_formatter
  import lsws_pkg::*;
#(
  parameter int ISSUE_DEPTH = 16,
  parameter int CLOSE_DEPTH = 32,
  parameter int DESC_DEPTH  = 8
) (
  // Core side
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    upd_valid,
  input  slot_t                   upd_slot,
  input  logic [127:0]            upd_data,

  input  logic                    close_valid,
  input  slot_t                   close_last,
  input  logic [5:0]              close_count,

  output slot_t                   slot_release,

  output logic                    count_frame_sent,
  output logic [7:0]              count_updates_dropped,

  // Transmit side
  input  logic                    tx_clk,
  input  logic                    tx_rst,
  output logic                    tx_flush,

  output logic                    desc_valid,
  output logic [7:0]              desc_first,
  output logic [5:0]              desc_count,
  input  logic                    desc_take,
  input  logic                    desc_done,

  input  logic [8:0]              payload_address,
  output logic [63:0]             payload_data
);

  localparam int ISSUE_W = $clog2(ISSUE_DEPTH);
  localparam int CLOSE_W = $clog2(CLOSE_DEPTH);
  localparam int DESC_W  = $clog2(DESC_DEPTH);

  typedef logic [8:0] lap_t;

  // Payload RAM, two 64-bit rows per slot
  logic        payload_write;
  logic [8:0]  payload_write_address;
  logic [63:0] payload_write_data;

  payload_ram #(.WIDTH(64)) payload (
    .write_clk     (clk),
    .write_enable  (payload_write),
    .write_address (payload_write_address),
    .write_data    (payload_write_data),
    .read_clk      (tx_clk),
    .read_address  (payload_address),
    .read_data     (payload_data)
  );

  // Issue FIFO

  logic [ISSUE_W:0] issue_write, issue_read;
  logic             issue_full, issue_empty, issue_lost, issue_pop;
  logic [136:0]     issue_head;
  logic [136:0]     issue_entries [ISSUE_DEPTH];

  assign issue_full  = issue_write == {~issue_read[ISSUE_W], issue_read[ISSUE_W-1:0]};
  assign issue_empty = issue_write == issue_read;
  assign issue_lost  = upd_valid && issue_full;
  assign issue_head  = issue_entries[issue_read[ISSUE_W-1:0]];

  always_ff @(posedge clk)
    if (upd_valid && !issue_full)
      issue_entries[issue_write[ISSUE_W-1:0]] <= {upd_slot, upd_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_write <= '0;
      issue_read  <= '0;
    end else begin
      if (upd_valid && !issue_full)
        issue_write <= issue_write + 1'b1;
      if (issue_pop)
        issue_read <= issue_read + 1'b1;
    end
  end

  // Close FIFO

  logic [14:0]      close_entries [CLOSE_DEPTH];
  logic [CLOSE_W:0] close_write, close_read;
  logic             close_full, close_empty, close_lost;
  slot_t            head_last;
  logic [5:0]       head_count_in;

  assign close_full  = close_write == {~close_read[CLOSE_W], close_read[CLOSE_W-1:0]};
  assign close_empty = close_write == close_read;
  assign close_lost  = close_valid && close_full;
  assign {head_last, head_count_in} = close_entries[close_read[CLOSE_W-1:0]];

  always_ff @(posedge clk)
    if (close_valid && !close_full)
      close_entries[close_write[CLOSE_W-1:0]] <= {close_last, close_count};

  // Slot flags and pointers

  // One flag per slot: written and not yet released. The merge sets flags
  // in its store cycle and the release walk clears them in any other cycle,
  // so the flag RAM needs one write port only.
  logic       flag_write, flag_value;
  logic [7:0] flag_address;

  // Keep four flags per word, which needs a quarter of the distributed RAM.
  // A flag is changed by reading its word in the same cycle and writing it
  // back at the clock edge.
  logic [3:0] flag_words [UPDATE_SLOTS / 4];
  logic [3:0] flag_word_now, flag_word_next;

  function automatic logic flag_of(logic [7:0] slot, logic [3:0] word);
    return word[slot[1:0]];
  endfunction

  assign flag_word_now = flag_words[flag_address[7:2]];

  always_comb begin
    flag_word_next = flag_word_now;
    flag_word_next[flag_address[1:0]] = flag_value;
  end

  always_ff @(posedge clk)
    if (flag_write)
      flag_words[flag_address[7:2]] <= flag_word_next;

  // The merge takes an update in one cycle and stores it in the next, the
  // store phase. The cadence starts with the update, never with the core
  // reset or a free-running phase, so an update reaches the payload RAM a
  // fixed number of cycles after its issue.
  logic phase;
  logic clearing;
  lap_t clear_ptr;

  // Frame base, check pointer and release pointer, all with a lap bit
  lap_t base_ptr, check_ptr, release_ptr, release_limit;

  // Drop region from the frame base up to drop_until. Slots behind the base
  // are decided already, so the region needs no lower bound.
  logic drop_active, drop_valid;
  lap_t drop_until, drop_span;

  assign drop_span  = drop_until - base_ptr;
  assign drop_valid = drop_active && !drop_span[8];

  // Merge

  logic         merge_valid;
  slot_t        merge_slot;
  logic [127:0] merge_data;
  logic         merge_second;
  logic [63:0]  merge_low;
  logic [7:0]   merge_low_slot;

  assign issue_pop = !phase && !clearing && !issue_empty;

  function automatic logic covered(lap_t value, logic valid, lap_t limit);
    return valid && lap_t'(limit - value) < 9'd256;
  endfunction

  // Store an update only within the 256 slots from the release pointer,
  // the only ones steering may have given out. An update whose slot the
  // release pointer has passed is the late update of a dropped frame, and
  // behind the frame base an update belongs to a frame decided already.
  logic [8:0] merge_offset;
  logic       merge_late, merge_stale, merge_busy, merge_store, merge_lose;

  assign merge_offset = merge_slot - release_ptr;
  assign merge_late   = merge_offset >= 9'd256;
  assign merge_stale  = merge_late || lap_t'(merge_slot - base_ptr) >= 9'd256 ||
                        covered(merge_slot, drop_valid, drop_until);
  assign merge_busy   = flag_of(merge_slot[7:0], flag_words[merge_slot[7:2]]);
  assign merge_store  = merge_valid && !merge_stale && !merge_busy;
  assign merge_lose   = merge_valid && !merge_stale && merge_busy;

  // Losses

  // Register every lost slot with its lap, then move the end of the drop
  // region to the furthest one. A slot behind the base is decided already
  // and is ignored when the region moves. A lost update whose slot the
  // release pointer has passed is late and moves nothing.
  localparam int SOURCES = 3;

  logic [SOURCES-1:0] loss_valid;
  logic [7:0]         source_offset [SOURCES];
  logic [SOURCES-1:0] source_lost;
  logic [8:0]         issue_offset;

  assign issue_offset = upd_slot - release_ptr;

  always_comb begin
    source_offset[0] = issue_offset[7:0];
    source_lost[0]   = issue_lost && !issue_offset[8];
    source_offset[1] = merge_offset[7:0];
    source_lost[1]   = merge_lose;
    source_offset[2] = 8'(close_last - release_ptr);
    source_lost[2]   = close_lost;
  end

  // Offsets taken in one cycle share one release pointer, so they compare
  // directly, and only the furthest one is turned back into a lap
  logic [7:0] loss_offset [SOURCES];
  lap_t       loss_base, pair_base;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      loss_valid[k]  <= !rst && source_lost[k];
      loss_offset[k] <= source_offset[k];
    end
    loss_base <= release_ptr;
  end

  // Pick the furthest loss in two registered steps
  logic       pair_valid [2];
  logic [7:0] pair_offset [2];

  always_ff @(posedge clk) begin
    if (loss_valid[1] && (!loss_valid[0] || loss_offset[1] > loss_offset[0])) begin
      pair_valid[0]  <= !rst;
      pair_offset[0] <= loss_offset[1];
    end else begin
      pair_valid[0]  <= !rst && loss_valid[0];
      pair_offset[0] <= loss_offset[0];
    end
    pair_valid[1]  <= !rst && loss_valid[2];
    pair_offset[1] <= loss_offset[2];
    pair_base      <= loss_base;
  end

  logic loss_any;
  lap_t loss_furthest, loss_lead;

  always_ff @(posedge clk) begin
    logic       found;
    logic [7:0] best;
    found = 1'b0;
    best  = '0;
    for (int p = 0; p < 2; p++)
      if (pair_valid[p] && (!found || pair_offset[p] > best)) begin
        found = 1'b1;
        best  = pair_offset[p];
      end
    loss_any      <= !rst && found;
    loss_furthest <= pair_base + 9'(best);
  end

  assign loss_lead = loss_furthest - base_ptr;

  // Frame check

  // The head frame is loaded into registers one cycle before it is walked
  logic       head_loaded;
  lap_t       head_first_lap, head_end_lap;
  logic [5:0] head_count;
  logic       check_done, check_slot_ready, check_written;
  logic [6:0] frame_written, gap_written;
  logic       frame_drop, frame_decide;
  logic       desc_full;

  // A frame whose first slot lies in the drop region is dropped whole, so
  // the walk passes its slots without waiting for their updates
  assign check_done       = check_ptr == head_end_lap;
  assign check_written    = flag_of(check_ptr[7:0], flag_words[check_ptr[7:2]]);
  assign check_slot_ready = lap_t'(check_ptr - release_ptr) < 9'd256 &&
                            (check_written || covered(check_ptr, drop_valid, drop_until) ||
                             covered(head_first_lap, drop_valid, drop_until));
  assign frame_drop       = covered(head_first_lap, drop_valid, drop_until) || desc_full;
  assign frame_decide     = !clearing && head_loaded && check_done;

  // Descriptors

  lap_t                  desc_first_lap [DESC_DEPTH];
  logic [5:0]            desc_count_mem [DESC_DEPTH];
  logic [DESC_W:0]       desc_write, desc_ack, desc_write_gray;
  logic [DESC_W:0]       done_meta, done_core, done_bin;
  logic                  desc_push, ack_step;
  logic [DESC_DEPTH-1:0] desc_status;
  logic [DESC_DEPTH-1:0] status_meta, status_core;

  function automatic logic [DESC_W:0] gray_to_bin(logic [DESC_W:0] value);
    logic [DESC_W:0] result;
    result[DESC_W] = value[DESC_W];
    for (int i = DESC_W - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  assign desc_full = desc_write == {~desc_ack[DESC_W], desc_ack[DESC_W-1:0]};
  assign done_bin  = gray_to_bin(done_core);
  assign ack_step  = desc_ack != done_bin;
  assign desc_push = frame_decide && !frame_drop;

  logic release_step;

  assign release_step = release_ptr != release_limit;

  // The release limit only grows, so using last cycle's value is safe
  always_ff @(posedge clk)
    release_limit <= desc_ack != desc_write ? desc_first_lap[desc_ack[DESC_W-1:0]] : base_ptr;

  assign slot_release = release_ptr;

  // Counters

  logic       merge_dropped;
  logic [6:0] frame_dropped, unsent_dropped;

  always_ff @(posedge clk) begin
    merge_dropped  <= merge_valid && (merge_stale || merge_busy);
    frame_dropped  <= frame_decide ? (frame_drop ? frame_written : gap_written) : '0;
    unsent_dropped <= ack_step && !status_core[desc_ack[DESC_W-1:0]] ?
                      7'(desc_count_mem[desc_ack[DESC_W-1:0]]) : '0;
    count_updates_dropped <= 8'(issue_lost) + 8'(merge_dropped) + 8'(frame_dropped) +
                             8'(unsent_dropped);
    if (rst)
      count_updates_dropped <= '0;
  end

  // Core state

  // Flag writes: the merge in its store phase, the release walk or the
  // clearing sweep
  always_comb begin
    flag_write   = 1'b0;
    flag_value   = 1'b0;
    flag_address = release_ptr[7:0];
    if (clearing) begin
      flag_write   = 1'b1;
      flag_address = clear_ptr[7:0];
    end else if (phase) begin
      flag_write   = merge_store;
      flag_value   = 1'b1;
      flag_address = merge_slot[7:0];
    end else begin
      flag_write   = release_step;
    end
  end

  // Payload writes: high row with the flag, low row one cycle later
  always_comb begin
    payload_write         = 1'b0;
    payload_write_address = {merge_slot[7:0], 1'b0};
    payload_write_data    = merge_data[127:64];
    if (phase && merge_store) begin
      payload_write = 1'b1;
    end else if (merge_second) begin
      payload_write         = 1'b1;
      payload_write_address = {merge_low_slot, 1'b1};
      payload_write_data    = merge_low;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase            <= 1'b0;
      clearing         <= 1'b1;
      clear_ptr        <= '0;
      merge_valid      <= 1'b0;
      merge_second     <= 1'b0;
      close_write      <= '0;
      close_read       <= '0;
      head_loaded      <= 1'b0;
      base_ptr         <= '0;
      check_ptr        <= '0;
      release_ptr      <= '0;
      drop_active      <= 1'b0;
      drop_until       <= '0;
      frame_written    <= '0;
      gap_written      <= '0;
      desc_write       <= '0;
      desc_write_gray  <= '0;
      desc_ack         <= '0;
      count_frame_sent <= 1'b0;
    end else begin
      phase            <= issue_pop;
      count_frame_sent <= 1'b0;
      merge_second     <= 1'b0;

      // Clear every flag once after reset
      if (clearing) begin
        clear_ptr <= clear_ptr + 1'b1;
        if (clear_ptr == 9'(UPDATE_SLOTS - 1))
          clearing <= 1'b0;
      end

      // Take one update, store it in the next cycle
      merge_valid <= issue_pop;
      if (issue_pop)
        {merge_slot, merge_data} <= issue_head;
      if (phase) begin
        merge_second   <= merge_store;
        merge_low      <= merge_data[63:0];
        merge_low_slot <= merge_slot[7:0];
      end

      // Queue closes
      if (close_valid && !close_full)
        close_write <= close_write + 1'b1;

      // Grow the drop region on every loss
      if (loss_any && !loss_lead[8] && (!drop_valid || loss_lead > drop_span)) begin
        drop_active <= 1'b1;
        drop_until  <= loss_furthest;
      end else if (!drop_valid) begin
        drop_active <= 1'b0;
      end

      // Load the head frame
      if (!clearing && !head_loaded && !close_empty) begin
        head_loaded    <= 1'b1;
        head_end_lap   <= head_last + 1'b1;
        head_first_lap <= head_last + 1'b1 - 9'(head_count_in);
        head_count     <= head_count_in;
        close_read     <= close_read + 1'b1;
      end

      // Walk the head frame one slot per cycle, then decide it
      if (!clearing && head_loaded) begin
        if (check_done) begin
          head_loaded   <= 1'b0;
          base_ptr      <= head_end_lap;
          frame_written <= '0;
          gap_written   <= '0;
        end else if (check_slot_ready) begin
          check_ptr <= check_ptr + 1'b1;
          if (check_written) begin
            if (check_ptr - head_first_lap >= 9'd256)
              gap_written <= gap_written + 1'b1;
            frame_written <= frame_written + 1'b1;
          end
        end
      end

      // Hand a complete frame to the transmit side
      if (desc_push) begin
        desc_first_lap[desc_write[DESC_W-1:0]] <= head_first_lap;
        desc_count_mem[desc_write[DESC_W-1:0]] <= head_count;
        desc_write                             <= desc_write + 1'b1;
      end
      desc_write_gray <= desc_write ^ (desc_write >> 1);

      // Take back one finished descriptor per cycle
      if (ack_step) begin
        desc_ack         <= desc_ack + 1'b1;
        count_frame_sent <= status_core[desc_ack[DESC_W-1:0]];
      end

      // Release slots behind the frames still in use
      if (!clearing && !phase && release_step)
        release_ptr <= release_ptr + 1'b1;
    end
  end

  // Status and done pointer from the transmit side
  logic [DESC_W:0] done_gray;

  always_ff @(posedge clk) begin
    done_meta   <= done_gray;
    done_core   <= done_meta;
    status_meta <= desc_status;
    status_core <= status_meta;
  end

  // Transmit side

  logic            tx_side_reset;
  logic [DESC_W:0] write_meta, write_sync, read_ptr, read_gray, read_gray_plus;
  logic            busy, pending, pending_next, waiting;

  mac_reset_sync tx_reset_sync (.clk(tx_clk), .request(rst), .rst(tx_side_reset));

  assign tx_flush   = tx_side_reset;
  assign desc_valid = pending && !tx_rst && !tx_side_reset;
  assign desc_first = desc_first_lap[read_ptr[DESC_W-1:0]][7:0];
  assign desc_count = desc_count_mem[read_ptr[DESC_W-1:0]];

  // A transmit reset finishes the frame in progress and every queued one as
  // not sent, one per cycle, so the core side counts their updates dropped
  logic finish, finish_sent;

  assign finish      = tx_rst ? busy || waiting : busy && desc_done;
  assign finish_sent = !tx_rst;

  // Register whether a descriptor waits, from the next values of the read
  // pointer and of busy, to keep the compare off the take and finish paths.
  // The write pointer passes two flops first, so the compare adds a third
  // stage to the synchronizer. The Gray value of the following read pointer
  // is kept ready for it.
  function automatic logic [DESC_W:0] gray(logic [DESC_W:0] value);
    return value ^ (value >> 1);
  endfunction

  always_comb begin
    if (finish)
      pending_next = read_gray_plus != write_sync;
    else if (!tx_rst && desc_valid && desc_take)
      pending_next = 1'b0;
    else
      pending_next = read_gray != write_sync && (tx_rst || !busy);
  end

  always_ff @(posedge tx_clk or posedge tx_side_reset) begin
    if (tx_side_reset) begin
      write_meta <= '0;
      write_sync <= '0;
      read_ptr   <= '0;
      read_gray      <= '0;
      read_gray_plus <= gray(1);
      done_gray      <= '0;
      busy           <= 1'b0;
      pending        <= 1'b0;
      waiting        <= 1'b0;
    end else begin
      write_meta <= desc_write_gray;
      write_sync <= write_meta;
      pending    <= pending_next;
      waiting    <= finish ? read_gray_plus != write_sync : read_gray != write_sync;
      if (finish) begin
        read_ptr       <= read_ptr + 1'b1;
        read_gray      <= read_gray_plus;
        read_gray_plus <= gray(read_ptr + (DESC_W + 1)'(2));
        busy           <= 1'b0;
      end else if (tx_rst) begin
        busy <= 1'b0;
      end else if (desc_valid && desc_take) begin
        busy <= 1'b1;
      end
      done_gray <= read_ptr ^ (read_ptr >> 1);
    end
  end

  always_ff @(posedge tx_clk)
    if (finish)
      desc_status[read_ptr[DESC_W-1:0]] <= finish_sent;

endmodule
