// Out-of-context timing wrappers

// Every port is registered here, so the timer sees the paths of the units
// between flip-flops. In the full design the record buffer heads come from
// EBR outputs, which arrive later than a flip-flop output.

module ooc_arb_chain
  import lsws_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in,
  input  logic              a_head_valid_in, b_head_valid_in,
  input  record_t           a_head_in, b_head_in,
  input  logic              a_next_valid_in, b_next_valid_in,
  input  logic [63:0]       a_next_seq_in, b_next_seq_in,
  input  logic [5:0]        status_in,
  input  logic [1:0]        force_down_in,
  input  logic [23:0]       gap_time_in,
  input  logic              cmd_valid_in,
  input  logic [1:0]        cmd_op_in,
  input  logic              cmd_hash_in,
  input  logic [1:0]        cmd_way_in,
  input  logic [31:0]       cmd_id_in,
  input  logic [31:0]       cmd_value_in,
  input  logic              lane_ready_in,
  input  logic              lane_issued_in,
  input  logic              hold_in,
  output logic [1:0]        pop_out,
  output logic [1:0]        live_out,
  output logic              lane_valid_out,
  output event_t            lane_event_out,
  output logic              close_valid_out,
  output slot_t             close_last_out,
  output logic [5:0]        close_count_out,
  output logic              drained_out,
  output logic [6:0]        count_out,
  output logic [31:0]       skipped_out,
  output logic              cmd_done_out,
  output logic [31:0]       result_id_out,
  output logic [31:0]       result_value_out
);

  logic             rst;
  logic             a_head_valid, b_head_valid, a_next_valid, b_next_valid;
  record_t          a_head, b_head;
  logic [63:0]      a_next_seq, b_next_seq;
  logic [5:0]       status;
  logic [1:0]       force_down, live;
  logic [23:0]      gap_time;
  logic             cmd_valid, cmd_hash, cmd_done;
  logic [1:0]       cmd_op, cmd_way;
  logic [31:0]      cmd_id, cmd_value, result_id, result_value, skipped;
  logic             lane_ready, lane_issued, lane_valid;
  logic             hold, drained, a_pop, b_pop;
  event_t           lane_event;
  logic             close_valid;
  slot_t            close_last;
  logic [5:0]       close_count;
  logic             count_delivered, count_duplicate, count_gap, count_stray, count_resync, count_unmapped;
  logic             count_port;

  // Register the inputs
  always_ff @(posedge clk) begin
    rst          <= rst_in;
    a_head_valid <= a_head_valid_in;
    b_head_valid <= b_head_valid_in;
    a_head       <= a_head_in;
    b_head       <= b_head_in;
    a_next_valid <= a_next_valid_in;
    b_next_valid <= b_next_valid_in;
    a_next_seq   <= a_next_seq_in;
    b_next_seq   <= b_next_seq_in;
    status       <= status_in;
    force_down   <= force_down_in;
    gap_time     <= gap_time_in;
    cmd_valid    <= cmd_valid_in;
    cmd_op       <= cmd_op_in;
    cmd_hash     <= cmd_hash_in;
    cmd_way      <= cmd_way_in;
    cmd_id       <= cmd_id_in;
    cmd_value    <= cmd_value_in;
    lane_ready   <= lane_ready_in;
    lane_issued  <= lane_issued_in;
    hold         <= hold_in;
  end

  // Arbiter, map and steering as connected in the core
  logic     arb_valid, arb_gap, arb_ready;
  record_t  arb_record;
  logic     map_valid, map_gap, map_found, map_ready;
  record_t  map_record;
  index_t   map_index;
  horizon_t map_horizon;

  ab_arbiter arbiter (
    .clk, .rst,
    .a_head_valid, .a_head, .a_next_valid, .a_next_seq, .a_pop,
    .a_clock_active(status[0]), .a_link_up(status[1]), .a_in_reset(status[2]),
    .b_head_valid, .b_head, .b_next_valid, .b_next_seq, .b_pop,
    .b_clock_active(status[3]), .b_link_up(status[4]), .b_in_reset(status[5]),
    .force_down, .gap_time,
    .out_valid(arb_valid), .out_record(arb_record), .out_gap(arb_gap), .out_ready(arb_ready),
    .live,
    .count_delivered, .count_duplicate, .count_gap, .skipped, .count_stray, .count_resync,
    .count_port
  );

  instrument_map map (
    .clk, .rst,
    .in_valid(arb_valid), .in_record(arb_record), .in_gap(arb_gap), .in_ready(arb_ready),
    .out_valid(map_valid), .out_record(map_record), .out_gap(map_gap), .out_found(map_found),
    .out_index(map_index), .out_horizon(map_horizon), .out_ready(map_ready),
    .cmd_valid, .cmd_op, .cmd_hash, .cmd_way, .cmd_id, .cmd_value,
    .cmd_done, .result_id, .result_value
  );

  lane_steer steer (
    .clk, .rst,
    .in_valid(map_valid), .in_record(map_record), .in_gap(map_gap), .in_found(map_found),
    .in_index(map_index), .in_horizon(map_horizon), .in_ready(map_ready),
    .lane_valid, .lane_event, .lane_ready, .lane_issued,
    .close_valid, .close_last, .close_count, .hold, .drained, .count_unmapped
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    pop_out          <= {b_pop, a_pop};
    live_out         <= live;
    lane_valid_out   <= lane_valid;
    lane_event_out   <= lane_event;
    close_valid_out  <= close_valid;
    close_last_out   <= close_last;
    close_count_out  <= close_count;
    drained_out      <= drained;
    count_out        <= {count_delivered, count_duplicate, count_gap, count_stray, count_resync,
                         count_unmapped, count_port};
    skipped_out      <= skipped;
    cmd_done_out     <= cmd_done;
    result_id_out    <= result_id;
    result_value_out <= result_value;
  end

endmodule

module ooc_register_file
  import lsws_pkg::*;
(
  input  logic        clk,
  input  logic        por_in,
  input  logic        core_in_reset_in,
  input  logic        reg_req_in,
  input  logic        reg_write_in,
  input  logic [15:0] reg_addr_in,
  input  logic [31:0] reg_wdata_in,
  input  logic [3:0]  control_in,
  input  logic [31:0] map_result_id_in,
  input  logic [31:0] map_result_value_in,
  input  logic [6:0]  status_in,
  input  logic [COUNTERS-1:0][5:0] count_amount_in,
  input  logic [31:0] count_skipped_in,
  input  logic [31:0] trace_rdata_in,
  input  logic        snap_done_in,
  input  logic [31:0] snap_word_in,
  output logic        reg_ack_out,
  output logic        reg_busy_out,
  output logic [31:0] reg_rdata_out,
  output logic [31:0] config_out
);

  logic        por, core_in_reset, reg_req, reg_write, reg_ack, reg_busy;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata, map_result_id, map_result_value, count_skipped;
  logic [3:0]  control;
  logic [6:0]  status;
  logic [COUNTERS-1:0][5:0] count_amount;
  logic [31:0] trace_rdata;
  logic        snap_done;
  logic [31:0] snap_word;

  // Register the inputs
  always_ff @(posedge clk) begin
    por              <= por_in;
    core_in_reset    <= core_in_reset_in;
    reg_req          <= reg_req_in;
    reg_write        <= reg_write_in;
    reg_addr         <= reg_addr_in;
    reg_wdata        <= reg_wdata_in;
    control          <= control_in;
    map_result_id    <= map_result_id_in;
    map_result_value <= map_result_value_in;
    status           <= status_in;
    count_amount     <= count_amount_in;
    count_skipped    <= count_skipped_in;
    trace_rdata      <= trace_rdata_in;
    snap_done        <= snap_done_in;
    snap_word        <= snap_word_in;
  end

  logic [5:0]  reset_request;
  logic [1:0]  force_down;
  logic [15:0] feed_udp_port, tx_src_port, tx_dst_port;
  logic [23:0] gap_time;
  logic [47:0] tx_dst_mac, tx_src_mac;
  logic [31:0] tx_src_ip, tx_dst_ip, map_cmd_id, map_cmd_value;
  logic [HORIZONS-1:0][HORIZON_W-1:0] horizons;
  logic        sweep, steer_hold, map_cmd_valid, map_cmd_hash;
  logic [1:0]  map_cmd_op, map_cmd_way;
  logic        trace_sel, mdc, mdio_out, mdio_oe;
  logic        snap_valid;
  index_t      snap_index;
  logic [5:0]  snap_word_addr;
  logic [1:0]  phy_reset_n;

  register_file unit (
    .clk, .por, .core_in_reset,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata,
    .reset_request, .force_down, .feed_udp_port, .gap_time,
    .tx_dst_mac, .tx_src_mac, .tx_src_ip, .tx_dst_ip, .tx_src_port, .tx_dst_port,
    .horizons, .sweep, .sweep_busy(control[0]), .steer_hold, .steer_drained(control[1]),
    .map_cmd_valid, .map_cmd_op, .map_cmd_hash, .map_cmd_way, .map_cmd_id, .map_cmd_value,
    .map_cmd_done(control[2]), .map_result_id, .map_result_value,
    .pll_lock(status[0]), .port_live(status[2:1]), .clock_active(status[4:3]), .link_up(status[6:5]),
    .count_amount, .count_skipped,
    .trace_sel, .trace_rdata, .snap_valid, .snap_index, .snap_word_addr, .snap_done, .snap_word,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(control[3]), .phy_reset_n
  );

  // Fold the configuration outputs into one register so none is removed
  always_ff @(posedge clk) begin
    reg_ack_out   <= reg_ack;
    reg_busy_out  <= reg_busy;
    reg_rdata_out <= reg_rdata;
    config_out    <= {reset_request, force_down, sweep, steer_hold, map_cmd_valid, map_cmd_hash,
                      map_cmd_op, map_cmd_way, 16'd0} ^ {16'd0, feed_udp_port} ^ {8'd0, gap_time} ^
                     tx_dst_mac[47:16] ^ tx_dst_mac[31:0] ^ tx_src_mac[47:16] ^ tx_src_mac[31:0] ^
                     tx_src_ip ^ tx_dst_ip ^ {tx_src_port, tx_dst_port} ^ map_cmd_id ^ map_cmd_value ^
                     32'(horizons[0]) ^ 32'(horizons[1]) ^ 32'(horizons[2]) ^ 32'(horizons[3]) ^
                     {trace_sel, snap_valid, snap_index, snap_word_addr, mdc, mdio_out, mdio_oe,
                      phy_reset_n, 8'd0};
  end

endmodule
