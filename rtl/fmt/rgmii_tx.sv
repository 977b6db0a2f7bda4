// RGMII transmit MAC for update frames

module rgmii_tx
  import lsws_pkg::*;
#(
  parameter bit OUT_OF_CONTEXT = 0
) (
  input  logic        clk,
  input  logic        clk90,
  input  logic        rst,
  input  logic        flush,

  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [31:0] dst_ip,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,

  input  logic        desc_valid,
  input  slot_t       desc_first,
  input  logic [5:0]  desc_count,
  output logic        desc_take,
  output logic        desc_done,

  output logic [8:0]  payload_address,
  input  logic [63:0] payload_data,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  localparam int HEADER_BYTES = 42;
  localparam int MIN_BODY     = 60;
  localparam int GAP_BYTES    = 12;

  logic reset;
  assign reset = rst || flush;

  // Addresses and ports from the core domain
  logic [47:0] cfg_dst_mac, cfg_src_mac;
  logic [31:0] cfg_src_ip, cfg_dst_ip;
  logic [15:0] cfg_src_port, cfg_dst_port;

  mac_config_sync #(.WIDTH(192)) config_sync (
    .clk (clk),
    .in  ({dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port}),
    .out ({cfg_dst_mac, cfg_src_mac, cfg_src_ip, cfg_dst_ip, cfg_src_port, cfg_dst_port})
  );

  // Phase flags, at most one set, and a down-counter for the short phases
  logic       preamble, body, trailer, gap, idle;
  logic [3:0] remaining;
  logic       phase_last;

  logic [10:0]  index;
  logic [10:0]  payload_end, body_end;
  slot_t        first;
  logic [5:0]   count;
  logic [6:0]   row;
  logic [15:0]  ident;
  logic [15:0]  total_length;
  logic [3:0]   calc;
  logic [17:0]  sum_a, sum_b, sum_c;
  logic [19:0]  sum_all;
  logic [16:0]  sum_fold;
  logic [15:0]  checksum;
  logic [HEADER_BYTES*8-1:0] header;
  logic [63:0]  word;
  logic [2:0]   word_byte;
  logic [31:0]  crc, crc_next;
  logic [7:0]   body_byte;
  logic         in_header, in_payload, body_last;
  logic         header_ending, payload_ending;

  assign idle            = !(preamble || body || trailer || gap);
  assign desc_take       = idle && desc_valid && !reset;
  assign payload_address = {first + slot_t'(row[6:1]), row[0]};
  assign total_length    = 16'd28 + {6'd0, count, 4'd0};

  // Byte of the frame body, by section flags kept one byte ahead
  always_comb begin
    if (in_header)
      body_byte = header[HEADER_BYTES*8-1 -: 8];
    else if (in_payload)
      body_byte = word[63:56];
    else
      body_byte = 8'h00;
  end

  // Line byte and control bits, one stage ahead of the CRC
  logic [7:0] line_byte, stage_byte;
  logic       stage_enable, stage_body, stage_fcs;

  always_comb begin
    line_byte = 8'h00;
    if (preamble)
      line_byte = phase_last ? 8'hD5 : 8'h55;
    else if (body)
      line_byte = body_byte;
  end

  crc32_byte crc_step (.crc(crc), .data(stage_byte), .next(crc_next));

  // Phases of a frame
  always_ff @(posedge clk) begin
    desc_done  <= 1'b0;
    remaining  <= remaining - 1'b1;
    phase_last <= remaining == 4'd2;

    if (reset) begin
      preamble <= 1'b0;
      body     <= 1'b0;
      trailer  <= 1'b0;
      gap      <= 1'b0;
      ident    <= '0;
    end else begin
      if (desc_take) begin
        first      <= desc_first;
        count      <= desc_count;
        preamble   <= 1'b1;
        remaining  <= 4'd8;
        phase_last <= 1'b0;
      end

      if (preamble && phase_last) begin
        preamble <= 1'b0;
        body     <= 1'b1;
      end

      if (body && body_last) begin
        body       <= 1'b0;
        trailer    <= 1'b1;
        remaining  <= 4'd4;
        phase_last <= 1'b0;
      end

      if (trailer && phase_last) begin
        trailer    <= 1'b0;
        gap        <= 1'b1;
        remaining  <= 4'(GAP_BYTES);
        phase_last <= 1'b0;
        desc_done  <= 1'b1;
        ident      <= ident + 1'b1;
      end

      if (gap && phase_last)
        gap <= 1'b0;
    end
  end

  // Header checksum during the preamble
  always_ff @(posedge clk) begin
    calc <= {calc[2:0], desc_take};
    if (calc[0]) begin
      payload_end <= 11'(HEADER_BYTES) + {1'b0, count, 4'd0};
      body_end    <= count == 6'd1 ? 11'(MIN_BODY) : 11'(HEADER_BYTES) + {1'b0, count, 4'd0};
      sum_a       <= 18'h4500 + 18'(total_length) + 18'(ident);
      sum_b       <= 18'h4000 + 18'h4011 + 18'(cfg_src_ip[31:16]);
      sum_c       <= 18'(cfg_src_ip[15:0]) + 18'(cfg_dst_ip[31:16]) + 18'(cfg_dst_ip[15:0]);
    end
    if (calc[1]) sum_all  <= 20'(sum_a) + 20'(sum_b) + 20'(sum_c);
    if (calc[2]) sum_fold <= 17'(sum_all[15:0]) + 17'(sum_all[19:16]);
    if (calc[3]) checksum <= ~(sum_fold[15:0] + 16'(sum_fold[16]));
  end

  // Header, payload rows and section flags
  always_ff @(posedge clk) begin
    index          <= body ? index + 1'b1 : '0;
    header_ending  <= body && index == 11'(HEADER_BYTES - 2);
    payload_ending <= body && index == payload_end - 11'd2;
    body_last      <= body && index == body_end - 11'd2;

    if (preamble && phase_last) begin
      header <= {cfg_dst_mac, cfg_src_mac, 16'h0800,
                 8'h45, 8'h00, total_length, ident, 16'h4000, 8'd64, 8'd17, checksum,
                 cfg_src_ip, cfg_dst_ip, cfg_src_port, cfg_dst_port,
                 total_length - 16'd20, 16'h0000};
      in_header  <= 1'b1;
      in_payload <= 1'b0;
    end else begin
      header <= header << 8;
    end

    // Load a payload row every eight bytes, the next one is read meanwhile
    word      <= word << 8;
    word_byte <= word_byte + 1'b1;
    if (header_ending || (in_payload && word_byte == 3'd7)) begin
      word      <= payload_data;
      row       <= row + 1'b1;
      word_byte <= '0;
    end

    if (header_ending) begin
      in_header  <= 1'b0;
      in_payload <= 1'b1;
    end
    if (payload_ending)
      in_payload <= 1'b0;

    if (idle || reset) begin
      row        <= '0;
      in_header  <= 1'b0;
      in_payload <= 1'b0;
    end
  end

  // Output register. A reset in mid-frame sends one error byte so that the
  // receiver discards the frame.
  logic [7:0] out_byte;
  logic       out_enable, out_error;

  always_ff @(posedge clk) begin
    stage_byte   <= line_byte;
    stage_enable <= (preamble || body || trailer) && !reset;
    stage_body   <= body && !reset;
    stage_fcs    <= trailer && !reset;

    // Run the CRC over the body and shift it out as the FCS
    if (stage_body)
      crc <= crc_next;
    else if (stage_fcs)
      crc <= {8'hFF, crc[31:8]};
    else
      crc <= '1;

    if (reset) begin
      out_byte   <= 8'h00;
      out_enable <= out_enable && !out_error;
      out_error  <= out_enable && !out_error;
    end else begin
      out_byte   <= stage_fcs ? ~crc[7:0] : stage_byte;
      out_enable <= stage_enable;
      out_error  <= 1'b0;
    end
  end

  // Double data rate outputs, TXC from the quarter-period clock. Out of
  // context a fabric flop stands in for each ODDRX1F.
  if (OUT_OF_CONTEXT) begin : fabric_output
    always_ff @(posedge clk) begin
      rgmii_txd    <= out_byte[3:0] ^ out_byte[7:4];
      rgmii_tx_ctl <= out_error;
    end
    always_ff @(posedge clk90)
      rgmii_txc <= !rgmii_txc;
  end else begin : output_cells
    for (genvar i = 0; i < 4; i++) begin : data_pin
      ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i+4]),
                   .Q(rgmii_txd[i]));
    end

    ODDRX1F control_ddr (.SCLK(clk), .RST(1'b0), .D0(out_enable), .D1(out_enable ^ out_error),
                         .Q(rgmii_tx_ctl));

    ODDRX1F clock_ddr (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  end

endmodule
