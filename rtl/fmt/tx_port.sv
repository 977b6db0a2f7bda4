// Transmit port: update formatter and MAC

module tx_port
  import lsws_pkg::*;
#(
  parameter bit OUT_OF_CONTEXT = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    upd_valid,
  input  slot_t                   upd_slot,
  input  logic [127:0]            upd_data,

  input  logic                    close_valid,
  input  slot_t                   close_last,
  input  logic [5:0]              close_count,

  input  logic [47:0]             dst_mac,
  input  logic [47:0]             src_mac,
  input  logic [31:0]             src_ip,
  input  logic [31:0]             dst_ip,
  input  logic [15:0]             src_port,
  input  logic [15:0]             dst_port,

  output slot_t                   slot_release,
  output logic                    count_frame_sent,
  output logic [7:0]              count_updates_dropped,

  input  logic                    tx_clk,
  input  logic                    tx_clk90,
  input  logic                    tx_rst,

  output logic                    rgmii_txc,
  output logic                    rgmii_tx_ctl,
  output logic [3:0]              rgmii_txd
);

  logic        tx_flush, desc_valid, desc_take, desc_done;
  logic [7:0]  desc_first;
  logic [5:0]  desc_count;
  logic [8:0]  payload_address;
  logic [63:0] payload_data;

  update_formatter formatter (
    .clk                   (clk),
    .rst                   (rst),
    .upd_valid             (upd_valid),
    .upd_slot              (upd_slot),
    .upd_data              (upd_data),
    .close_valid           (close_valid),
    .close_last            (close_last),
    .close_count           (close_count),
    .slot_release          (slot_release),
    .count_frame_sent      (count_frame_sent),
    .count_updates_dropped (count_updates_dropped),
    .tx_clk                (tx_clk),
    .tx_rst                (tx_rst),
    .tx_flush              (tx_flush),
    .desc_valid            (desc_valid),
    .desc_first            (desc_first),
    .desc_count            (desc_count),
    .desc_take             (desc_take),
    .desc_done             (desc_done),
    .payload_address       (payload_address),
    .payload_data          (payload_data)
  );

  rgmii_tx #(.OUT_OF_CONTEXT(OUT_OF_CONTEXT)) transmitter (
    .clk             (tx_clk),
    .clk90           (tx_clk90),
    .rst             (tx_rst),
    .flush           (tx_flush),
    .dst_mac         (dst_mac),
    .src_mac         (src_mac),
    .src_ip          (src_ip),
    .dst_ip          (dst_ip),
    .src_port        (src_port),
    .dst_port        (dst_port),
    .desc_valid      (desc_valid),
    .desc_first      (desc_first),
    .desc_count      (desc_count),
    .desc_take       (desc_take),
    .desc_done       (desc_done),
    .payload_address (payload_address),
    .payload_data    (payload_data),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd)
  );

endmodule
