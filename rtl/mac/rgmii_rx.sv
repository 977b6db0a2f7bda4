// RGMII receive MAC and record unpacker

module rgmii_rx
  import lsws_pkg::*;
#(
  parameter int INPUT_DELAY    = 0,
  parameter bit OUT_OF_CONTEXT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic [15:0] feed_udp_port,

  output logic        rec_valid,
  output record_t     rec,
  output logic        frame_end,
  output logic        frame_good,
  output logic        frame_fcs_error,
  output logic        frame_malformed,

  output logic        link_up
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          PAYLOAD_AT  = 42;

  logic reset;
  assign reset = rst || flush;

  // Hold the frame state one cycle and the link status three cycles past
  // a release, because the capture stages still hold bytes sampled before
  // the releasing edge
  logic       reset_tail;
  logic [2:0] rst_tail;

  always_ff @(posedge clk) begin
    reset_tail <= reset;
    rst_tail   <= {rst_tail[1:0], rst};
  end

  // Input delay, placed only when the board needs it and the pins have I/O cells
  logic [4:0] pins, delayed;
  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : input_delay
    if (INPUT_DELAY != 0 && !OUT_OF_CONTEXT) begin : delay
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY))
        input_cell (.A(pins[i]), .Z(delayed[i]));
    end else begin : direct
      assign delayed[i] = pins[i];
    end
  end

  // Capture both edges. Out of context the pins have no I/O cells, so
  // fabric flops stand in for the IDDRX1F to time the logic behind them.
  logic [4:0] rise, fall;

  if (OUT_OF_CONTEXT) begin : fabric_capture
    always_ff @(posedge clk) begin
      rise <= delayed;
      fall <= delayed;
    end
  end else begin : capture
    for (genvar i = 0; i < 5; i++) begin : bit_cell
      IDDRX1F ddr (.D(delayed[i]), .SCLK(clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end
  end

  // Rebuild the byte and the control bits
  logic [7:0] data;
  logic       dv, error, idle;
  logic [3:0] status;
  logic       data_preamble, data_sfd;

  always_ff @(posedge clk) begin
    data          <= {fall[3:0], rise[3:0]};
    dv            <= rise[4];
    error         <= rise[4] ^ fall[4];
    idle          <= !rise[4] && !fall[4];
    status        <= rise[3:0];
    data_preamble <= {fall[3:0], rise[3:0]} == 8'h55;
    data_sfd      <= {fall[3:0], rise[3:0]} == 8'hD5;
  end

  // In-band status, taken when two idle cycles agree
  logic [3:0] status_last;
  logic       idle_last;

  always_ff @(posedge clk) begin
    status_last <= status;
    idle_last   <= idle;
    if (rst || rst_tail != '0) begin
      link_up <= 1'b0;
    end else if (idle && idle_last && status == status_last) begin
      link_up <= status[0] && status[2:1] == 2'b10;
    end
  end

  // Feed port from the core domain
  logic [15:0] udp_port;

  mac_config_sync #(.WIDTH(16)) port_sync (.clk(clk), .in(feed_udp_port), .out(udp_port));

  // Frame state
  typedef enum logic [2:0] {WAIT_GAP, IDLE, PREAMBLE, BODY, DISCARD} state_t;
  state_t state;

  logic body_byte;
  assign body_byte = state == BODY && dv;

  logic [10:0] count;
  logic [31:0] crc, crc_next;
  logic        error_seen;
  logic        header_bad;
  logic [7:0]  last_byte;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic        length_aligned, length_inside, length_ok;
  logic [5:0]  records;
  logic [10:0] frame_bytes;
  logic [19:0] checksum;
  logic [16:0] checksum_folded;
  logic        sum_word;

  crc32_byte crc_step (.crc(crc), .data(data), .next(crc_next));

  logic [15:0] word;
  assign word = {last_byte, data};

  // Compare the port's high byte in the cycle it arrives, so that the
  // check of the port takes one byte compare. The low byte is checked
  // against the value held beside it, because a register write can reach
  // the receive domain between the two port bytes.
  logic       port_high_equal;
  logic [7:0] port_low;

  always_ff @(posedge clk) begin
    port_high_equal <= data == udp_port[15:8];
    port_low        <= udp_port[7:0];
  end

  // Header fields by byte position, one flag each
  typedef enum int {
    TYPE_HIGH, TYPE_LOW, VERSION, LENGTH, RECORDS, RECORDS_LEFT, FLAGS, OFFSET,
    PROTOCOL, FOLD, CHECKSUM, PORT, UDP_LENGTH, PAYLOAD, FIELDS
  } field_t;

  localparam logic [10:0] FIELD_AT [FIELDS] = '{
    11'd12, 11'd13, 11'd14, 11'd17, 11'd18, 11'd19, 11'd20, 11'd21,
    11'd23, 11'd34, 11'd35, 11'd37, 11'd39, 11'(PAYLOAD_AT - 1)
  };

  logic [FIELDS-1:0] at;

  // Header checks, one flag each
  typedef enum int {
    BAD_TYPE_HIGH, BAD_TYPE_LOW, BAD_VERSION, BAD_FLAGS, BAD_OFFSET, BAD_PROTOCOL,
    BAD_CHECKSUM, BAD_PORT, BAD_UDP_LENGTH, CHECKS
  } check_t;

  logic [CHECKS-1:0] mismatch;

  // Payload position, counted apart from the byte count to keep it short
  logic        in_payload;
  logic [4:0]  record_byte;
  logic        record_closing;
  logic [5:0]  records_left;

  logic [255:0] record_bytes;
  logic         record_full;
  logic         record_last;

  // Frame outcome, decided one cycle after RX_DV falls so that the CRC and
  // length compares come straight from registers
  logic closing_body, closing_malformed;
  logic crc_match, length_match;

  always_ff @(posedge clk) begin
    crc_match    <= crc == CRC_RESIDUE;
    length_match <= count == frame_bytes;
  end

  always_ff @(posedge clk) begin
    frame_end         <= 1'b0;
    frame_good        <= 1'b0;
    frame_fcs_error   <= 1'b0;
    frame_malformed   <= 1'b0;
    closing_body      <= 1'b0;
    closing_malformed <= 1'b0;

    if (reset || reset_tail) begin
      state <= WAIT_GAP;
    end else begin
      case (state)
        WAIT_GAP: if (!dv) state <= IDLE;

        IDLE: if (dv) state <= data_preamble ? PREAMBLE : DISCARD;

        PREAMBLE: begin
          if (!dv) begin
            closing_malformed <= 1'b1;
            state             <= IDLE;
          end else if (data_sfd) begin
            state <= BODY;
          end else if (!data_preamble) begin
            state <= DISCARD;
          end
        end

        BODY: begin
          if (!dv) begin
            closing_body <= 1'b1;
            state        <= IDLE;
          end
        end

        DISCARD: begin
          if (!dv) begin
            closing_malformed <= 1'b1;
            state             <= IDLE;
          end
        end

        default: state <= WAIT_GAP;
      endcase

      // Body registers hold until the cycle after closing, so they are
      // still those of the frame here
      frame_end <= closing_body || closing_malformed;
      if (closing_malformed)
        frame_malformed <= 1'b1;
      if (closing_body) begin
        if (error_seen || !crc_match)
          frame_fcs_error <= 1'b1;
        else if (header_bad || !length_ok || !length_match)
          frame_malformed <= 1'b1;
        else
          frame_good <= 1'b1;
      end
    end
  end

  // Register each header check, then collect it. A good frame has at least
  // 78 bytes, so every check has settled long before its end or its first
  // record. The checks are not gated by RX_DV: after the last byte only a
  // frame that ends inside its header can see a field flag, and that frame
  // is malformed by its length anyway.
  always_ff @(posedge clk) begin
    mismatch[BAD_TYPE_HIGH]  <= at[TYPE_HIGH]  && data != 8'h08;
    mismatch[BAD_TYPE_LOW]   <= at[TYPE_LOW]   && data != 8'h00;
    mismatch[BAD_VERSION]    <= at[VERSION]    && data != 8'h45;
    mismatch[BAD_FLAGS]      <= at[FLAGS]      && data[5:0] != '0;
    mismatch[BAD_OFFSET]     <= at[OFFSET]     && data != 8'h00;
    mismatch[BAD_PROTOCOL]   <= at[PROTOCOL]   && data != 8'd17;
    mismatch[BAD_PORT]       <= at[PORT]       && !(port_high_equal && data == port_low);
    mismatch[BAD_UDP_LENGTH] <= at[UDP_LENGTH] && word != udp_length;

    // A carry out of the fold leaves at most 0x000E below it, so the
    // end-around add gives 0xFFFF only from 0x0FFFF
    mismatch[BAD_CHECKSUM]   <= at[CHECKSUM]   && checksum_folded != 17'h0_FFFF;

    if (state != BODY)
      header_bad <= 1'b0;
    else if (mismatch != '0)
      header_bad <= 1'b1;
  end

  always_ff @(posedge clk) begin
    record_full <= 1'b0;

    // Start of the body
    if (state != BODY) begin
      count          <= '0;
      crc            <= '1;
      error_seen     <= 1'b0;
      checksum       <= '0;
      length_ok      <= 1'b0;
      in_payload     <= 1'b0;
      at             <= '0;
      sum_word       <= 1'b0;
      record_byte    <= '0;
      record_closing <= 1'b0;
    end

    // Body bytes
    if (body_byte) begin
      if (count != '1)
        count <= count + 1'b1;
      crc       <= crc_next;
      last_byte <= data;
      if (error)
        error_seen <= 1'b1;

      // Flag the header field of the next byte
      for (int f = 0; f < FIELDS; f++)
        at[f] <= count == FIELD_AT[f] - 11'd1;
      sum_word <= count[10:6] == '0 && count[5:0] >= 6'd14 && count[5:0] <= 6'd32 && !count[0];

      if (sum_word)
        checksum <= checksum + 20'(word);

      // Derive the lengths from the total length, a byte after it is taken
      if (at[LENGTH])
        total_length <= word;
      if (at[RECORDS]) begin
        records        <= 6'((total_length - 16'd28) >> 5);
        frame_bytes    <= total_length[10:0] + 11'd18;
        udp_length     <= total_length - 16'd20;
        length_aligned <= total_length[4:0] == 5'd28;
        length_inside  <= total_length >= 16'd60 && total_length <= 16'(28 + 32 * MAX_RECORDS);
      end
      if (at[RECORDS_LEFT]) begin
        length_ok    <= length_aligned && length_inside;
        records_left <= length_aligned && length_inside ? records : 6'd0;
      end
      if (at[FOLD])
        checksum_folded <= 17'(checksum[15:0]) + 17'(checksum[19:16]);
      if (at[PAYLOAD])
        in_payload <= 1'b1;

      // Collect records of the payload
      if (in_payload) begin
        record_bytes   <= {record_bytes[247:0], data};
        record_byte    <= record_byte + 1'b1;
        record_closing <= record_byte == 5'd30 && records_left != 0;
        if (record_closing) begin
          records_left <= records_left - 1'b1;
          record_full  <= !header_bad;
          record_last  <= records_left == 6'd1;
        end
      end
    end
  end

  // Find the clipped fields a cycle ahead, from the record as it stands
  // once the byte in flight is shifted in
  logic [255:0] record_ahead;
  logic signed [31:0] ahead_price, ahead_flow;
  logic        [31:0] ahead_volume;
  logic price_clipped, volume_clipped, flow_clipped;

  assign record_ahead = {record_bytes[247:0], data};
  assign ahead_volume = record_ahead[159:128];
  assign ahead_flow   = record_ahead[127:96];
  assign ahead_price  = record_ahead[95:64];

  // Test the bits above each field for a sign extension
  always_ff @(posedge clk) begin
    price_clipped  <= ahead_price[31:PRICE_W-1] != '0 && ahead_price[31:PRICE_W-1] != '1;
    volume_clipped <= ahead_volume[31:VOLUME_W] != '0;
    flow_clipped   <= ahead_flow[31:FLOW_W-1] != '0 && ahead_flow[31:FLOW_W-1] != '1;
  end

  // Saturate and hand over a finished record
  logic signed [31:0] raw_price, raw_flow;
  logic        [31:0] raw_volume;
  logic signed [PRICE_W-1:0]  price;
  logic        [VOLUME_W-1:0] volume;
  logic signed [FLOW_W-1:0]   flow;

  assign raw_volume = record_bytes[159:128];
  assign raw_flow   = record_bytes[127:96];
  assign raw_price  = record_bytes[95:64];

  always_comb begin
    price  = !price_clipped ? raw_price[PRICE_W-1:0] :
             raw_price[31] ? {1'b1, {(PRICE_W-1){1'b0}}} : {1'b0, {(PRICE_W-1){1'b1}}};
    volume = volume_clipped ? '1 : raw_volume[VOLUME_W-1:0];
    flow   = !flow_clipped ? raw_flow[FLOW_W-1:0] :
             raw_flow[31] ? {1'b1, {(FLOW_W-1){1'b0}}} : {1'b0, {(FLOW_W-1){1'b1}}};
  end

  // Hold the record and raise its valid a cycle later, in step with the
  // frame outcome. The record stays put for at least 32 cycles.
  logic record_ready;

  always_ff @(posedge clk) begin
    record_ready <= record_full && !reset;
    rec_valid    <= record_ready && !reset;
    if (record_full) begin
      rec.id         <= record_bytes[255:224];
      rec.seq        <= record_bytes[223:160];
      rec.ts         <= record_bytes[63:0];
      rec.price      <= price;
      rec.volume     <= volume;
      rec.flow       <= flow;
      rec.saturated  <= price_clipped || volume_clipped || flow_clipped;
      rec.frame_last <= record_last;
    end
  end

endmodule
