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
  input  logic [7:0]  desc_first,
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

  // Addresses and ports from the core domain, loaded one byte at a time
  localparam int CONFIG_BYTES = 24;

  logic [4:0]              load_index;
  logic [CONFIG_BYTES-1:0] load_select;
  logic [2:0]              load_step;
  logic [7:0]              load_meta, load_sample, load_previous, load_value;
  logic [7:0]              stored_ip, stored_ram, stored_held;
  logic                    load_agree, load_differs, load_write, load_last;
  logic                    sweep_clean, config_ready;

  // The one-hot selector is a tx register, so only the quasi-static bytes
  // arrive asynchronously. A byte is taken when two samples after the
  // selector moved agree, because a sample caught during a write never
  // repeats. An AND-OR selector takes about half the LUTs of a multiplexer.
  always_ff @(posedge clk) begin
    logic [8*CONFIG_BYTES-1:0] bus;
    logic [7:0]                selected;
    bus      = {dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port};
    selected = '0;
    for (int i = 0; i < CONFIG_BYTES; i++)
      selected |= bus[8*(CONFIG_BYTES - 1 - i) +: 8] & {8{load_select[i]}};
    load_meta     <= selected;
    load_sample   <= load_meta;
    load_previous <= load_sample;
    load_agree    <= load_sample == load_previous;
    load_differs  <= load_sample != stored_held;
    load_value    <= load_sample;
  end

  // Write nothing while a header is being built
  logic header_busy;

  assign load_write = load_step == 3'd4 && load_agree && !header_busy;
  assign load_last  = load_index == 5'(CONFIG_BYTES - 1);

  always_ff @(posedge clk) begin
    if (load_write) begin
      load_step   <= '0;
      load_index  <= load_last ? '0 : load_index + 1'b1;
      load_select <= {load_select[CONFIG_BYTES-2:0], load_select[CONFIG_BYTES-1]};
    end else if (load_step != 3'd4) begin
      load_step <= load_step + 1'b1;
    end
    if (reset) begin
      load_step   <= '0;
      load_index  <= '0;
      load_select <= CONFIG_BYTES'(1);
    end
  end

  // Frames start only on a complete set. A changed byte withdraws the set
  // until one whole pass finds every byte unchanged, so a frame never mixes
  // the values before and after a register write.
  always_ff @(posedge clk) begin
    if (load_write && load_differs) begin
      config_ready <= 1'b0;
      sweep_clean  <= 1'b0;
    end
    if (load_write && load_last) begin
      config_ready <= sweep_clean && !load_differs;
      sweep_clean  <= 1'b1;
    end
    if (reset) begin
      config_ready <= 1'b0;
      sweep_clean  <= 1'b0;
    end
  end

  // MAC addresses and ports in a small RAM, IP addresses in registers for
  // the header checksum
  logic [7:0] config_store [16];
  logic [7:0] ip_bytes [8];
  logic       load_ip;
  logic [3:0] load_address;
  logic [2:0] load_ip_index;

  // Register the destination a cycle after the index moves, well before
  // the write at step 4
  always_ff @(posedge clk) begin
    load_ip       <= load_index >= 5'd12 && load_index < 5'd20;
    load_address  <= load_index < 5'd12 ? load_index[3:0] : 4'(load_index - 5'd8);
    load_ip_index <= load_index[2:0] - 3'd4;
  end

  // Read the stored byte in two steps, which still ends before step 4
  always_ff @(posedge clk) begin
    stored_ip   <= ip_bytes[load_ip_index];
    stored_ram  <= config_store[load_address];
    stored_held <= load_ip ? stored_ip : stored_ram;
  end

  always_ff @(posedge clk)
    if (load_write && !load_ip)
      config_store[load_address] <= load_value;

  always_ff @(posedge clk)
    if (load_write && load_ip)
      ip_bytes[load_ip_index] <= load_value;

  // Phase flags, at most one set, and a down-counter for the short phases
  logic       preamble, body, trailer, gap, idle;
  logic [3:0] remaining;
  logic       phase_last;

  logic [10:0]  index;
  logic [10:0]  payload_end, body_end;
  logic [7:0]   first;
  logic [5:0]   count;
  logic [6:0]   row;
  logic [15:0]  ident;
  logic [15:0]  total_length;
  logic [3:0]   calc;
  logic [17:0]  sum_a, sum_b, sum_c;
  logic [19:0]  sum_all;
  logic [16:0]  sum_fold;
  logic [15:0]  checksum;
  logic [15:0]  udp_length;

  // Header bytes come from the configuration, a constant or a frame field
  typedef enum logic [1:0] {FROM_STORE, FROM_IP, FROM_CONSTANT, FROM_FIELD} source_t;

  logic [5:0]   header_position;
  source_t      header_source;
  logic [3:0]   header_address;
  logic [7:0]   header_constant, header_byte;
  logic [15:0]  header_field;
  logic [63:0]  word;
  logic [2:0]   word_byte;
  logic [31:0]  crc, crc_next;
  logic [7:0]   body_byte;
  logic         in_header, in_payload, body_last;
  logic         header_ending, payload_ending;

  assign idle            = !(preamble || body || trailer || gap);
  // Take no frame in the cycle in which the loader changes a byte, because
  // config_ready falls only in the next one. The condition uses loader
  // registers alone, which keeps the take off the loader's write enable.
  logic load_changing;

  assign load_changing   = load_step == 3'd4 && load_agree && load_differs;
  assign desc_take       = idle && desc_valid && !reset && config_ready && !load_changing;
  assign payload_address = {first + 8'(row[6:1]), row[0]};

  // Byte of the frame body, by section flags kept one byte ahead
  always_comb begin
    if (in_header)
      body_byte = header_byte;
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
        first        <= desc_first;
        count        <= desc_count;
        total_length <= 16'd28 + {6'd0, desc_count, 4'd0};
        udp_length   <= 16'd8 + {6'd0, desc_count, 4'd0};
        preamble     <= 1'b1;
        remaining    <= 4'd8;
        phase_last   <= 1'b0;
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
      sum_b       <= 18'h4000 + 18'h4011 + 18'({ip_bytes[0], ip_bytes[1]});
      sum_c       <= 18'({ip_bytes[2], ip_bytes[3]}) + 18'({ip_bytes[4], ip_bytes[5]}) +
                     18'({ip_bytes[6], ip_bytes[7]});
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
      in_header  <= 1'b1;
      in_payload <= 1'b0;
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

  // Build header bytes three stages ahead of the line
  assign header_busy = preamble || in_header;

  // Count header positions from three cycles before the first header byte
  always_ff @(posedge clk)
    if ((preamble && remaining <= 4'd3) || in_header)
      header_position <= header_position + 1'b1;
    else
      header_position <= '0;

  always_ff @(posedge clk) begin
    header_source   <= FROM_CONSTANT;
    header_address  <= '0;
    header_constant <= 8'h00;
    case (header_position)
      6'd0,  6'd1,  6'd2,  6'd3,  6'd4,  6'd5,
      6'd6,  6'd7,  6'd8,  6'd9,  6'd10, 6'd11: begin
        header_source  <= FROM_STORE;
        header_address <= header_position[3:0];
      end
      6'd12: header_constant <= 8'h08;
      6'd14: header_constant <= 8'h45;
      6'd16, 6'd17: begin
        header_source  <= FROM_FIELD;
        header_address <= {3'd0, header_position[0]};
      end
      6'd18, 6'd19: begin
        header_source  <= FROM_FIELD;
        header_address <= {3'd1, header_position[0]};
      end
      6'd20: header_constant <= 8'h40;
      6'd22: header_constant <= 8'd64;
      6'd23: header_constant <= 8'd17;
      6'd24, 6'd25: begin
        header_source  <= FROM_FIELD;
        header_address <= {3'd2, header_position[0]};
      end
      6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32, 6'd33: begin
        header_source  <= FROM_IP;
        header_address <= 4'(header_position - 6'd26);
      end
      6'd34, 6'd35, 6'd36, 6'd37: begin
        header_source  <= FROM_STORE;
        header_address <= 4'(header_position - 6'd22);
      end
      6'd38, 6'd39: begin
        header_source  <= FROM_FIELD;
        header_address <= {3'd3, header_position[0]};
      end
      default: ;
    endcase
  end

  always_comb
    case (header_address[2:1])
      2'd0:    header_field = total_length;
      2'd1:    header_field = ident;
      2'd2:    header_field = checksum;
      default: header_field = udp_length;
    endcase

  // Read every source in one stage, then choose among them
  logic [7:0] ip_value, field_value, constant_value;
  source_t    source_held;
  logic [3:0] store_address;

  always_ff @(posedge clk) begin
    ip_value       <= ip_bytes[header_address[2:0]];
    field_value    <= header_address[0] ? header_field[7:0] : header_field[15:8];
    constant_value <= header_constant;
    source_held    <= header_source;
    store_address  <= header_address;
  end

  always_ff @(posedge clk)
    case (source_held)
      FROM_STORE: header_byte <= config_store[store_address];
      FROM_IP:    header_byte <= ip_value;
      FROM_FIELD: header_byte <= field_value;
      default:    header_byte <= constant_value;
    endcase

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
