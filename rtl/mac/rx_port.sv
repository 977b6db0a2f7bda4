// Receive port: MAC, unpacker and record buffer

module rx_port
  import lsws_pkg::*;
#(
  parameter int INPUT_DELAY    = 0,
  parameter bit OUT_OF_CONTEXT = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        clk,
  input  logic        por,
  input  logic        rst,
  input  logic        force_down,
  input  logic        rx_request,
  input  logic [15:0] feed_udp_port,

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

  logic    rx_flush, rec_valid, frame_end, frame_good, frame_fcs_error, frame_malformed;
  logic    rx_link_up;
  record_t rec;

  rgmii_rx #(.INPUT_DELAY(INPUT_DELAY), .OUT_OF_CONTEXT(OUT_OF_CONTEXT)) receiver (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .flush           (rx_flush),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .feed_udp_port   (feed_udp_port),
    .rec_valid       (rec_valid),
    .rec             (rec),
    .frame_end       (frame_end),
    .frame_good      (frame_good),
    .frame_fcs_error (frame_fcs_error),
    .frame_malformed (frame_malformed),
    .link_up         (rx_link_up)
  );

  record_buffer buffer (
    .rx_clk             (rx_clk),
    .rx_rst             (rx_rst),
    .rx_flush           (rx_flush),
    .rec_valid          (rec_valid),
    .rec                (rec),
    .frame_end          (frame_end),
    .frame_good         (frame_good),
    .frame_fcs_error    (frame_fcs_error),
    .frame_malformed    (frame_malformed),
    .rx_link_up         (rx_link_up),
    .clk                (clk),
    .por                (por),
    .rst                (rst),
    .force_down         (force_down),
    .rx_request         (rx_request),
    .head_valid         (head_valid),
    .head               (head),
    .next_valid         (next_valid),
    .next_seq           (next_seq),
    .pop                (pop),
    .clock_active       (clock_active),
    .rx_clock_lost      (rx_clock_lost),
    .link_up            (link_up),
    .in_reset           (in_reset),
    .count_accepted     (count_accepted),
    .count_fcs_error    (count_fcs_error),
    .count_malformed    (count_malformed),
    .count_dropped_full (count_dropped_full),
    .count_records      (count_records)
  );

endmodule
