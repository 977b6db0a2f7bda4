// lamongan-sws top level

module lsws_top
  import lsws_pkg::*;
(
  // Board
  input  logic        osc_25m,
  input  logic        reset_button_n,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [7:0]  led,

  // PHY A
  input  logic        a_rxc,
  input  logic        a_rx_ctl,
  input  logic [3:0]  a_rxd,
  output logic        a_txc,
  output logic        a_tx_ctl,
  output logic [3:0]  a_txd,

  // PHY B
  input  logic        b_rxc,
  input  logic        b_rx_ctl,
  input  logic [3:0]  b_rxd,
  output logic        b_txc,
  output logic        b_tx_ctl,
  output logic [3:0]  b_txd,

  // PHY management
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_a_reset_n,
  output logic        phy_b_reset_n,

  // Ring SRAMs
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  inout  wire  [71:0] sram_dq,

  // USB FIFO bridge
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu
);

  // Clocks
  logic clk_tx, clk_tx90, clk_sram, clk_core, clk_rx_a, clk_rx_b, clk_host, pll_lock;

  lsws_clocks clocks (
    .osc_25m, .a_rxc, .b_rxc, .usb_clkout,
    .clk_tx, .clk_tx90, .clk_sram, .clk_core, .clk_rx_a, .clk_rx_b, .clk_host, .pll_lock
  );

  // Resets
  logic       por_core, por_host;
  // Receive input delay in taps, from the receive budget
  localparam int RX_INPUT_DELAY = 98;

  logic       rst_core, rst_lane, rst_sram, rst_tx, rst_rx_a, rst_rx_b, rst_host;
  logic [1:0] rx_request;
  logic [5:0] reset_request;
  logic       rx_a_clock_lost, rx_b_clock_lost;

  lsws_resets resets (
    .reset_button_n, .pll_lock,
    .clk_core, .clk_sram, .clk_tx, .clk_rx_a, .clk_rx_b, .clk_host,
    .reset_request,
    .rx_clock_lost ({rx_b_clock_lost, rx_a_clock_lost}),
    .por_core, .por_host, .rst_core, .rst_lane, .rst_sram, .rst_tx, .rst_rx_a, .rst_rx_b, .rst_host,
    .rx_request
  );

  // Configuration from the register file
  logic [1:0]                       force_down;
  logic [15:0]                      feed_udp_port;
  logic [23:0]                      gap_time;
  logic [47:0]                      tx_dst_mac, tx_src_mac;
  logic [31:0]                      tx_src_ip, tx_dst_ip;
  logic [15:0]                      tx_src_port, tx_dst_port;
  logic [HORIZONS-1:0][HORIZON_W-1:0] horizons;
  logic                             sweep, steer_hold, steer_drained;

  // Receive side, port A
  logic        a_rec_valid, a_frame_end, a_frame_good, a_fcs_error, a_malformed, a_rx_link_up;
  record_t     a_rec;
  logic        rx_a_flush;

  rgmii_rx #(.INPUT_DELAY(RX_INPUT_DELAY)) receive_a (
    .clk (clk_rx_a), .rst (rst_rx_a), .flush (rx_a_flush),
    .rgmii_rxd (a_rxd), .rgmii_rx_ctl (a_rx_ctl),
    .feed_udp_port,
    .rec_valid (a_rec_valid), .rec (a_rec),
    .frame_end (a_frame_end), .frame_good (a_frame_good),
    .frame_fcs_error (a_fcs_error), .frame_malformed (a_malformed),
    .link_up (a_rx_link_up)
  );

  logic        a_head_valid, a_next_valid, a_pop, a_clock_active, a_link_up, a_in_reset;
  record_t     a_head;
  logic [63:0] a_next_seq;
  logic [1:0]  a_count_accepted, a_count_fcs, a_count_malformed, a_count_full;
  logic [2:0]  a_count_records;

  // A port forced down keeps its record buffer flushed until it is
  // released, so records held there never come back below the expected
  // sequence and get delivered twice
  record_buffer buffer_a (
    .rx_clk (clk_rx_a), .rx_rst (rst_rx_a), .rx_flush (rx_a_flush),
    .rec_valid (a_rec_valid), .rec (a_rec),
    .frame_end (a_frame_end), .frame_good (a_frame_good),
    .frame_fcs_error (a_fcs_error), .frame_malformed (a_malformed),
    .rx_link_up (a_rx_link_up),
    .clk (clk_core), .por (por_core), .rst (rst_core), .force_down (force_down[0]),
    .rx_request (rx_request[0]),
    .head_valid (a_head_valid), .head (a_head),
    .next_valid (a_next_valid), .next_seq (a_next_seq), .pop (a_pop),
    .clock_active (a_clock_active), .rx_clock_lost (rx_a_clock_lost),
    .link_up (a_link_up), .in_reset (a_in_reset),
    .count_accepted (a_count_accepted), .count_fcs_error (a_count_fcs),
    .count_malformed (a_count_malformed), .count_dropped_full (a_count_full),
    .count_records (a_count_records)
  );

  // Receive side, port B
  logic        b_rec_valid, b_frame_end, b_frame_good, b_fcs_error, b_malformed, b_rx_link_up;
  record_t     b_rec;
  logic        rx_b_flush;

  rgmii_rx #(.INPUT_DELAY(RX_INPUT_DELAY)) receive_b (
    .clk (clk_rx_b), .rst (rst_rx_b), .flush (rx_b_flush),
    .rgmii_rxd (b_rxd), .rgmii_rx_ctl (b_rx_ctl),
    .feed_udp_port,
    .rec_valid (b_rec_valid), .rec (b_rec),
    .frame_end (b_frame_end), .frame_good (b_frame_good),
    .frame_fcs_error (b_fcs_error), .frame_malformed (b_malformed),
    .link_up (b_rx_link_up)
  );

  logic        b_head_valid, b_next_valid, b_pop, b_clock_active, b_link_up, b_in_reset;
  record_t     b_head;
  logic [63:0] b_next_seq;
  logic [1:0]  b_count_accepted, b_count_fcs, b_count_malformed, b_count_full;
  logic [2:0]  b_count_records;

  record_buffer buffer_b (
    .rx_clk (clk_rx_b), .rx_rst (rst_rx_b), .rx_flush (rx_b_flush),
    .rec_valid (b_rec_valid), .rec (b_rec),
    .frame_end (b_frame_end), .frame_good (b_frame_good),
    .frame_fcs_error (b_fcs_error), .frame_malformed (b_malformed),
    .rx_link_up (b_rx_link_up),
    .clk (clk_core), .por (por_core), .rst (rst_core), .force_down (force_down[1]),
    .rx_request (rx_request[1]),
    .head_valid (b_head_valid), .head (b_head),
    .next_valid (b_next_valid), .next_seq (b_next_seq), .pop (b_pop),
    .clock_active (b_clock_active), .rx_clock_lost (rx_b_clock_lost),
    .link_up (b_link_up), .in_reset (b_in_reset),
    .count_accepted (b_count_accepted), .count_fcs_error (b_count_fcs),
    .count_malformed (b_count_malformed), .count_dropped_full (b_count_full),
    .count_records (b_count_records)
  );

  // A/B arbiter
  logic        merged_valid, merged_ready, merged_gap;
  record_t     merged_record;
  logic [1:0]  port_live;
  logic        count_delivered, count_duplicate, count_gap, count_stray, count_resync;
  logic        count_port;
  logic [31:0] skipped;

  ab_arbiter arbiter (
    .clk (clk_core), .rst (rst_core),
    .a_head_valid, .a_head, .a_next_valid, .a_next_seq, .a_pop,
    .a_clock_active, .a_link_up, .a_in_reset,
    .b_head_valid, .b_head, .b_next_valid, .b_next_seq, .b_pop,
    .b_clock_active, .b_link_up, .b_in_reset,
    .force_down, .gap_time,
    .out_valid (merged_valid), .out_record (merged_record), .out_gap (merged_gap),
    .out_ready (merged_ready),
    .live (port_live),
    .count_delivered, .count_duplicate, .count_gap, .skipped, .count_stray, .count_resync,
    .count_port
  );

  // Instrument map
  logic        mapped_valid, mapped_ready, mapped_gap, mapped_found;
  record_t     mapped_record;
  index_t      mapped_index;
  horizon_t    mapped_horizon;
  logic        map_cmd_valid, map_cmd_hash, map_cmd_done;
  logic [1:0]  map_cmd_op, map_cmd_way;
  logic [31:0] map_cmd_id, map_cmd_value, map_result_id, map_result_value;

  instrument_map map (
    .clk (clk_core), .rst (rst_core),
    .in_valid (merged_valid), .in_record (merged_record), .in_gap (merged_gap),
    .in_ready (merged_ready),
    .out_valid (mapped_valid), .out_record (mapped_record), .out_gap (mapped_gap),
    .out_found (mapped_found), .out_index (mapped_index), .out_horizon (mapped_horizon),
    .out_ready (mapped_ready),
    .cmd_valid (map_cmd_valid), .cmd_op (map_cmd_op), .cmd_hash (map_cmd_hash),
    .cmd_way (map_cmd_way), .cmd_id (map_cmd_id), .cmd_value (map_cmd_value),
    .cmd_done (map_cmd_done), .result_id (map_result_id), .result_value (map_result_value)
  );

  // Lane steering
  logic       lane_valid, lane_ready, lane_issued;
  logic [8:0] slot_release;
  event_t     lane_event;
  logic       close_valid, count_unmapped;
  slot_t      close_last;
  logic [5:0] close_count;

  lane_steer steer (
    .clk (clk_core), .rst (rst_core),
    .in_valid (mapped_valid), .in_record (mapped_record), .in_gap (mapped_gap),
    .in_found (mapped_found), .in_index (mapped_index), .in_horizon (mapped_horizon),
    .in_ready (mapped_ready),
    .lane_valid, .lane_event, .lane_ready, .lane_issued, .slot_release,
    .close_valid, .close_last, .close_count,
    .hold (steer_hold), .drained (steer_drained),
    .count_unmapped
  );

  // Statistics lane and the ring
  logic [1:0]                  sram_req_valid, sram_rsp_valid;
  sram_req_t [1:0]             sram_req;
  logic [1:0][SRAM_DATA_W-1:0] sram_rsp_data;
  logic                        lane_accepted, lane_sweep_busy;
  logic                        upd_valid;
  slot_t                       upd_slot;
  logic [127:0]                upd_data;
  logic                        snap_valid, snap_done;
  index_t                      snap_index;
  logic [5:0]                  snap_word_addr;
  logic [31:0]                 snap_word;

  stats_lane lane (
    .clk (clk_core), .rst (rst_lane),
    .in_valid (lane_valid), .in_event (lane_event), .in_ready (lane_ready),
    .accepted (lane_accepted),
    .sram_req_valid, .sram_req, .sram_rsp_valid, .sram_rsp_data,
    .upd_valid, .upd_slot, .upd_data,
    .horizons, .sweep, .sweep_busy (lane_sweep_busy),
    .snap_valid, .snap_index, .snap_done, .snap_word_addr, .snap_word
  );

  assign lane_issued = upd_valid;

  ring_controller ring (
    .core_clk (clk_core), .core_rst (rst_core), .sram_clk (clk_sram), .sram_rst (rst_sram),
    .req_valid (sram_req_valid), .req (sram_req), .rsp_valid (sram_rsp_valid), .rsp_data (sram_rsp_data),
    .sram_clk_out (sram_clk), .sram_we_n, .sram_ce_n, .sram_addr, .sram_dq
  );

  // Update formatter and transmit MAC of port A
  logic        count_frame_sent;
  logic [7:0]  count_updates_dropped;
  logic        tx_flush, desc_valid, desc_take, desc_done;
  logic [7:0]  desc_first;
  logic [5:0]  desc_count;
  logic [8:0]  payload_address;
  logic [63:0] payload_data;

  update_formatter formatter (
    .clk (clk_core), .rst (rst_core),
    .upd_valid, .upd_slot, .upd_data,
    .close_valid, .close_last, .close_count,
    .count_frame_sent, .count_updates_dropped, .slot_release,
    .tx_clk (clk_tx), .tx_rst (rst_tx), .tx_flush,
    .desc_valid, .desc_first, .desc_count, .desc_take, .desc_done,
    .payload_address, .payload_data
  );

  rgmii_tx transmit_a (
    .clk (clk_tx), .clk90 (clk_tx90), .rst (rst_tx), .flush (tx_flush),
    .desc_valid, .desc_first, .desc_count, .desc_take, .desc_done,
    .payload_address, .payload_data,
    .dst_mac (tx_dst_mac), .src_mac (tx_src_mac), .src_ip (tx_src_ip), .dst_ip (tx_dst_ip),
    .src_port (tx_src_port), .dst_port (tx_dst_port),
    .rgmii_txc (a_txc), .rgmii_tx_ctl (a_tx_ctl), .rgmii_txd (a_txd)
  );

  // Port B sends idle
  rgmii_tx_idle transmit_b (.clk90 (clk_tx90), .rgmii_txc (b_txc), .rgmii_tx_ctl (b_tx_ctl),
                            .rgmii_txd (b_txd));

  // Host bridge and register crossing
  logic [7:0]  fifo_data_in, fifo_data_out, fifo_data_hiz;
  logic        host_req_valid, host_req_write, host_req_ready;
  logic        host_rsp_valid, host_rsp_busy;
  logic [15:0] host_req_addr;
  logic [31:0] host_req_wdata, host_rsp_rdata;

  host_bridge bridge (
    .clk (clk_host), .rst (rst_host),
    .fifo_data_in, .fifo_data_out, .fifo_data_hiz,
    .fifo_rxf_n (usb_rxf_n), .fifo_txe_n (usb_txe_n),
    .fifo_rd_n (usb_rd_n), .fifo_wr_n (usb_wr_n), .fifo_oe_n (usb_oe_n),
    .fifo_siwu_n (usb_siwu),
    .req_valid (host_req_valid), .req_write (host_req_write), .req_addr (host_req_addr),
    .req_wdata (host_req_wdata), .req_ready (host_req_ready),
    .rsp_valid (host_rsp_valid), .rsp_busy (host_rsp_busy), .rsp_rdata (host_rsp_rdata)
  );

  // Each data pad takes its output, enable and input registers from the bridge
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : usb_pad
    BB pad (.I(fifo_data_out[bit_index]), .T(fifo_data_hiz[bit_index]), .O(fifo_data_in[bit_index]),
            .B(usb_d[bit_index]));
  end

  logic        reg_req, reg_write, reg_ack, reg_busy;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  host_crossing crossing (
    .host_clk (clk_host), .host_por (por_host), .host_rst (rst_host),
    .req_valid (host_req_valid), .req_write (host_req_write), .req_addr (host_req_addr),
    .req_wdata (host_req_wdata), .req_ready (host_req_ready),
    .rsp_valid (host_rsp_valid), .rsp_busy (host_rsp_busy), .rsp_rdata (host_rsp_rdata),
    .core_clk (clk_core), .core_por (por_core),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata
  );

  // Counter increments in register map order, each the number of events of
  // its kind in one cycle. Bits 124 and 125 are the clamped and overflow
  // flags of the update header, bit 31 the lag flag of the horizon block.
  logic [COUNTERS-1:0][5:0] count_amount;

  always_comb begin
    count_amount     = '0;
    count_amount[0]  = 6'(a_count_accepted);
    count_amount[1]  = 6'(a_count_fcs);
    count_amount[2]  = 6'(a_count_malformed);
    count_amount[3]  = 6'(a_count_records);
    count_amount[4]  = 6'(a_count_full);
    count_amount[5]  = 6'(b_count_accepted);
    count_amount[6]  = 6'(b_count_fcs);
    count_amount[7]  = 6'(b_count_malformed);
    count_amount[8]  = 6'(b_count_records);
    count_amount[9]  = 6'(b_count_full);
    count_amount[10] = 6'(count_delivered);
    count_amount[11] = 6'(count_duplicate);
    count_amount[12] = 6'(count_gap);
    count_amount[13] = 6'(count_gap);
    count_amount[14] = 6'(count_stray);
    count_amount[15] = 6'(count_resync);
    count_amount[16] = 6'(count_unmapped);
    count_amount[17] = 6'(upd_valid);
    count_amount[18] = 6'(count_frame_sent);
    count_amount[19] = count_updates_dropped > 8'd63 ? 6'd63 : 6'(count_updates_dropped);
    count_amount[20] = 6'(upd_valid && upd_data[123]);
    count_amount[21] = 6'(upd_valid && upd_data[124]);
    count_amount[22] = 6'(upd_valid && upd_data[125]);
    count_amount[24] = 6'(upd_valid && upd_data[31]);
  end

  logic        trace_sel;
  logic [31:0] trace_rdata;
  logic        mdio_out, mdio_oe, mdio_in;

  register_file registers (
    .clk (clk_core), .por (por_core), .core_in_reset (rst_core),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata,
    .reset_request, .force_down, .feed_udp_port, .gap_time,
    .tx_dst_mac, .tx_src_mac, .tx_src_ip, .tx_dst_ip, .tx_src_port, .tx_dst_port,
    .horizons, .sweep, .sweep_busy (lane_sweep_busy), .steer_hold, .steer_drained,
    .map_cmd_valid, .map_cmd_op, .map_cmd_hash, .map_cmd_way, .map_cmd_id, .map_cmd_value,
    .map_cmd_done, .map_result_id, .map_result_value,
    .pll_lock, .port_live,
    .clock_active ({b_clock_active, a_clock_active}),
    .link_up ({b_link_up, a_link_up}),
    .count_amount, .count_skipped (skipped),
    .snap_valid, .snap_index, .snap_word_addr, .snap_done, .snap_word,
    .trace_sel, .trace_rdata,
    .mdc, .mdio_out, .mdio_oe, .mdio_in,
    .phy_reset_n ({phy_b_reset_n, phy_a_reset_n})
  );

  // Trace capture
  trace_capture trace (
    .clk (clk_core), .por (por_core),
    .reg_sel (trace_sel), .reg_write, .reg_addr (reg_addr[9:0]), .reg_wdata,
    .reg_rdata (trace_rdata),
    .trigger_in, .trigger_out,
    .lane_valid, .lane_ready, .lane_event, .lane_accepted, .upd_valid, .upd_data,
    .sram_req_valid, .sram_req,
    .a_head, .b_head,
    .count_duplicate, .count_stray, .count_gap, .count_resync, .count_port, .skipped,
    .port_live, .count_amount,
    .rst_core, .rst_sram, .rst_tx, .rst_rx_a, .rst_rx_b, .rst_host
  );

  // MDIO pad, released to the board pull-up while the master does not drive
  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  // Status lights
  logic [25:0] heartbeat;

  always_ff @(posedge clk_core)
    if (por_core) heartbeat <= '0;
    else          heartbeat <= heartbeat + 1'b1;

  assign led = {heartbeat[25], lane_sweep_busy, b_link_up, a_link_up, port_live, rst_core, pll_lock};

endmodule
