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

  always_ff @(posedge clk) begin
    data   <= {fall[3:0], rise[3:0]};
    dv     <= rise[4];
    error  <= rise[4] ^ fall[4];
    idle   <= !rise[4] && !fall[4];
    status <= rise[3:0];
  end

  // In-band status, taken when two idle cycles agree
  logic [3:0] status_last;
  logic       idle_last;

  always_ff @(posedge clk) begin
    status_last <= status;
    idle_last   <= idle;
    if (rst) begin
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

  logic [10:0] count;
  logic [31:0] crc, crc_next;
  logic        error_seen;
  logic        header_bad;
  logic [7:0]  last_byte;
  logic [15:0] total_length;
  logic        length_ok;
  logic [5:0]  records;
  logic [19:0] checksum;
  logic [16:0] checksum_folded;

  crc32_byte crc_step (.crc(crc), .data(data), .next(crc_next));

  logic [15:0] word;
  assign word = {last_byte, data};

  // Header fields by byte position
  typedef enum logic [3:0] {
    NONE, TYPE_HIGH, TYPE_LOW, VERSION, LENGTH, RECORDS, RECORDS_LEFT, FLAGS, OFFSET,
    PROTOCOL, FOLD, CHECKSUM, PORT, UDP_LENGTH, PAYLOAD
  } field_t;

  function automatic field_t field_at(logic [10:0] position);
    case (position)
      11'd12:  return TYPE_HIGH;
      11'd13:  return TYPE_LOW;
      11'd14:  return VERSION;
      11'd17:  return LENGTH;
      11'd18:  return RECORDS;
      11'd19:  return RECORDS_LEFT;
      11'd20:  return FLAGS;
      11'd21:  return OFFSET;
      11'd23:  return PROTOCOL;
      11'd34:  return FOLD;
      11'd35:  return CHECKSUM;
      11'd37:  return PORT;
      11'd39:  return UDP_LENGTH;
      11'(PAYLOAD_AT - 1): return PAYLOAD;
      default: return NONE;
    endcase
  endfunction

  field_t field;
  logic   sum_word;

  // Payload position, counted apart from the byte count to keep it short
  logic        in_payload;
  logic [4:0]  record_byte;
  logic        record_closing;
  logic [5:0]  records_left;
  logic [10:0] frame_bytes;

  logic [255:0] record_bytes;
  logic         record_full;
  logic         record_last;

  // Frame outcome
  logic length_good;
  assign length_good = count == frame_bytes;

  always_ff @(posedge clk) begin
    frame_end       <= 1'b0;
    frame_good      <= 1'b0;
    frame_fcs_error <= 1'b0;
    frame_malformed <= 1'b0;
    record_full     <= 1'b0;

    if (reset) begin
      state <= WAIT_GAP;
    end else begin
      case (state)
        WAIT_GAP: if (!dv) state <= IDLE;

        IDLE: if (dv) state <= data == 8'h55 ? PREAMBLE : DISCARD;

        PREAMBLE: begin
          if (!dv) begin
            frame_end       <= 1'b1;
            frame_malformed <= 1'b1;
            state           <= IDLE;
          end else if (data == 8'hD5) begin
            state <= BODY;
          end else if (data != 8'h55) begin
            state <= DISCARD;
          end
        end

        BODY: begin
          if (!dv) begin
            frame_end <= 1'b1;
            if (error_seen || crc != CRC_RESIDUE)
              frame_fcs_error <= 1'b1;
            else if (header_bad || !length_ok || !length_good)
              frame_malformed <= 1'b1;
            else
              frame_good <= 1'b1;
            state <= IDLE;
          end
        end

        DISCARD: begin
          if (!dv) begin
            frame_end       <= 1'b1;
            frame_malformed <= 1'b1;
            state           <= IDLE;
          end
        end

        default: state <= WAIT_GAP;
      endcase
    end

    // Start of the body
    if (state != BODY) begin
      count          <= '0;
      crc            <= '1;
      error_seen     <= 1'b0;
      header_bad     <= 1'b0;
      checksum       <= '0;
      length_ok      <= 1'b0;
      in_payload     <= 1'b0;
      field          <= NONE;
      sum_word       <= 1'b0;
      record_byte    <= '0;
      record_closing <= 1'b0;
      records_left   <= '0;
    end

    // Body bytes
    if (state == BODY && dv) begin
      if (count != '1)
        count <= count + 1'b1;
      crc       <= crc_next;
      last_byte <= data;
      if (error)
        error_seen <= 1'b1;

      // Header fields, decoded one byte ahead
      field    <= field_at(count + 1'b1);
      sum_word <= count >= 11'd14 && count <= 11'd32 && !count[0];

      if (sum_word)
        checksum <= checksum + 20'(word);

      case (field)
        TYPE_HIGH:  if (data != 8'h08) header_bad <= 1'b1;
        TYPE_LOW:   if (data != 8'h00) header_bad <= 1'b1;
        VERSION:    if (data != 8'h45) header_bad <= 1'b1;
        LENGTH:     total_length <= word;
        RECORDS: begin
          records     <= 6'((total_length - 16'd28) >> 5);
          frame_bytes <= total_length[10:0] + 11'd18;
          length_ok   <= total_length[4:0] == 5'd28 && total_length >= 16'd60 &&
                         total_length <= 16'(28 + 32 * MAX_RECORDS);
        end
        RECORDS_LEFT: records_left <= length_ok ? records : 6'd0;
        FLAGS:      if (data[5:0] != '0) header_bad <= 1'b1;
        OFFSET:     if (data != 8'h00) header_bad <= 1'b1;
        PROTOCOL:   if (data != 8'd17) header_bad <= 1'b1;
        FOLD:       checksum_folded <= 17'(checksum[15:0]) + 17'(checksum[19:16]);
        CHECKSUM:   if (checksum_folded[15:0] + 16'(checksum_folded[16]) != 16'hFFFF)
                      header_bad <= 1'b1;
        PORT:       if (word != udp_port) header_bad <= 1'b1;
        UDP_LENGTH: if (word != total_length - 16'd20) header_bad <= 1'b1;
        PAYLOAD:    in_payload <= 1'b1;
        default: ;
      endcase

      // Collect records of the payload
      if (in_payload) begin
        record_bytes   <= {record_bytes[247:0], data};
        record_byte    <= record_byte + 1'b1;
        record_closing <= record_byte == 5'd30;
        if (record_closing && records_left != 0) begin
          records_left <= records_left - 1'b1;
          record_full  <= !header_bad;
          record_last  <= records_left == 6'd1;
        end
      end
    end
  end

  // Saturate and hand over a finished record
  logic signed [31:0] raw_price, raw_flow;
  logic        [31:0] raw_volume;
  logic signed [PRICE_W-1:0]  price;
  logic        [VOLUME_W-1:0] volume;
  logic signed [FLOW_W-1:0]   flow;
  logic price_clipped, volume_clipped, flow_clipped;

  assign raw_volume = record_bytes[159:128];
  assign raw_flow   = record_bytes[127:96];
  assign raw_price  = record_bytes[95:64];

  always_comb begin
    price_clipped  = raw_price > 32'sd8388607 || raw_price < -32'sd8388608;
    volume_clipped = raw_volume > 32'd4095;
    flow_clipped   = raw_flow > 32'sd2047 || raw_flow < -32'sd2048;
    price  = !price_clipped ? raw_price[PRICE_W-1:0] :
             raw_price[31] ? {1'b1, {(PRICE_W-1){1'b0}}} : {1'b0, {(PRICE_W-1){1'b1}}};
    volume = volume_clipped ? '1 : raw_volume[VOLUME_W-1:0];
    flow   = !flow_clipped ? raw_flow[FLOW_W-1:0] :
             raw_flow[31] ? {1'b1, {(FLOW_W-1){1'b0}}} : {1'b0, {(FLOW_W-1){1'b1}}};
  end

  always_ff @(posedge clk) begin
    rec_valid <= record_full && !reset;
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
