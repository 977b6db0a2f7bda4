// USB FIFO bridge and command parser

module host_bridge #(
  parameter bit OUT_OF_CONTEXT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  fifo_data_in,
  output logic [7:0]  fifo_data_out,
  output logic [7:0]  fifo_data_hiz,
  input  logic        fifo_rxf_n,
  input  logic        fifo_txe_n,
  output logic        fifo_rd_n,
  output logic        fifo_wr_n,
  output logic        fifo_oe_n,
  output logic        fifo_siwu_n,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_busy,
  input  logic [31:0] rsp_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h57;
  localparam logic [7:0] CMD_READ  = 8'h52;
  localparam logic [7:0] CMD_BURST = 8'h42;
  localparam logic [7:0] RPL_WRITE = 8'h77;
  localparam logic [7:0] RPL_READ  = 8'h72;
  localparam logic [7:0] RPL_BURST = 8'h62;
  localparam logic [7:0] RPL_ERROR = 8'hEE;

  assign fifo_siwu_n = 1'b1;

  typedef enum logic [2:0] {
    RECEIVE, TURN_TO_SEND, ACCESS, WAIT, SEND, TURN_TO_RECEIVE
  } state_t;

  state_t      state;
  logic [7:0]  command;
  logic [2:0]  remaining;
  logic [55:0] arguments;
  logic [7:0]  words;
  logic [7:0]  issued;
  logic [7:0]  returned;
  logic        any_busy;
  logic [10:0] reply_length;
  logic [10:0] reply_index;

  // Pin registers
  logic       rxf_q, txe_q, rd_n, wr_n, oe_n, rd_was, wr_was;
  logic [7:0] data_q;
  logic       rd_next, wr_next, oe_next, drive_next, drive;
  logic [7:0] data_next, data_held;
  logic       byte_in, byte_out;

  // Keep a fabric copy of every strobe and of the drive state for the
  // sequencer, because an I/O register feeds only its pad
  always_ff @(posedge clk) begin
    rd_n      <= rd_next;
    wr_n      <= wr_next;
    oe_n      <= oe_next;
    drive     <= drive_next;
    data_held <= data_next;
    if (rst) begin
      rd_was <= 1'b1;
      wr_was <= 1'b1;
    end else begin
      rd_was <= rd_n;
      wr_was <= wr_n;
    end
  end

  // Inputs are taken on the falling edge and handed over on the next rising
  // edge. That gives the value the FIFO launched on the edge before, as a
  // rising-edge register would, and meets hold at the pins. They take no
  // reset, because they hold pin samples by the end of any reset.
  if (OUT_OF_CONTEXT) begin : fabric_pins
    logic [9:0] fall;

    always_ff @(negedge clk)
      fall <= {fifo_txe_n, fifo_rxf_n, fifo_data_in};

    always_ff @(posedge clk) begin
      {txe_q, rxf_q, data_q} <= fall;
      fifo_rd_n     <= rd_next;
      fifo_wr_n     <= wr_next;
      fifo_oe_n     <= oe_next;
      fifo_data_out <= data_next;
      fifo_data_hiz <= {8{!drive_next}};
    end
  end else begin : io_cells
    logic [9:0] rise;

    IDDRX1F rxf_pin (.D(fifo_rxf_n), .SCLK(clk), .RST(1'b0), .Q0(rise[8]), .Q1(rxf_q));
    IDDRX1F txe_pin (.D(fifo_txe_n), .SCLK(clk), .RST(1'b0), .Q0(rise[9]), .Q1(txe_q));

    // Strobes start high from configuration, so the FIFO sees no transfer
    // before the first host edge
    (* syn_useioff *)
    FD1S3BX rd_pin (.CK(clk), .PD(1'b0), .D(rd_next), .Q(fifo_rd_n));
    (* syn_useioff *)
    FD1S3BX wr_pin (.CK(clk), .PD(1'b0), .D(wr_next), .Q(fifo_wr_n));
    (* syn_useioff *)
    FD1S3BX oe_pin (.CK(clk), .PD(1'b0), .D(oe_next), .Q(fifo_oe_n));

    // Data pins: output, high-impedance and input registers, one set each
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : data_pin
      ODDRX1F out_reg (.SCLK(clk), .RST(1'b0), .D0(data_next[bit_index]), .D1(data_next[bit_index]),
                       .Q(fifo_data_out[bit_index]));
      (* syn_useioff *)
      FD1S3BX hiz_reg (.CK(clk), .PD(1'b0), .D(!drive_next), .Q(fifo_data_hiz[bit_index]));
      IDDRX1F in_reg (.D(fifo_data_in[bit_index]), .SCLK(clk), .RST(1'b0), .Q0(rise[bit_index]),
                      .Q1(data_q[bit_index]));
    end
  end

  // A byte moved on the edge where the strobe and the flag were both low
  assign byte_in  = !rd_was && !rxf_q;
  assign byte_out = !wr_was && !txe_q;

  // Burst read data
  logic [31:0] word_ram [256];
  logic [31:0] word_read;
  logic [10:0] next_index;
  logic [7:0]  word_address;

  assign next_index   = reply_index + byte_out;
  assign word_address = 8'((next_index - 11'd2) >> 2);

  always_ff @(posedge clk) begin
    if (rsp_valid)
      word_ram[returned] <= rsp_busy ? 32'd0 : rsp_rdata;
    word_read <= word_ram[word_address];
  end

  // Reply byte at an index
  logic [7:0] reply_byte;

  always_comb begin
    case (reply_index)
      11'd0: begin
        case (command)
          CMD_WRITE: reply_byte = RPL_WRITE;
          CMD_READ:  reply_byte = RPL_READ;
          CMD_BURST: reply_byte = RPL_BURST;
          default:   reply_byte = RPL_ERROR;
        endcase
      end
      11'd1:   reply_byte = {7'd0, any_busy};
      default: begin
        case (2'(reply_index - 11'd2))
          2'd0:    reply_byte = word_read[31:24];
          2'd1:    reply_byte = word_read[23:16];
          2'd2:    reply_byte = word_read[15:8];
          default: reply_byte = word_read[7:0];
        endcase
      end
    endcase
  end

  // Strobe and bus decisions of this cycle
  logic strobe_free, command_known, receive_done, start_read, send_done, start_write;

  assign strobe_free   = rd_n && rd_was && wr_n && wr_was;
  assign command_known = data_q == CMD_WRITE || data_q == CMD_READ || data_q == CMD_BURST;
  assign receive_done  = byte_in && (remaining == 0 ? !command_known : remaining == 3'd1);
  assign start_read    = state == RECEIVE && !byte_in && !oe_n && strobe_free && !rxf_q;
  assign send_done     = state == SEND && next_index == reply_length;
  assign start_write   = state == SEND && !send_done && !byte_out && strobe_free && !txe_q;

  // Pin values for the next cycle
  always_comb begin
    rd_next    = rst || !start_read;
    wr_next    = rst || !start_write;
    oe_next    = rst || (state == RECEIVE ? receive_done : oe_n);
    drive_next = !rst && (state == TURN_TO_SEND || (drive && !send_done));
    data_next  = rst ? 8'd0 : start_write ? reply_byte : data_held;
  end

  // Command sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= RECEIVE;
      command      <= '0;
      remaining    <= '0;
      arguments    <= '0;
      words        <= '0;
      issued       <= '0;
      returned     <= '0;
      any_busy     <= 1'b0;
      reply_length <= '0;
      reply_index  <= '0;
      req_valid    <= 1'b0;
      req_write    <= 1'b0;
      req_addr     <= '0;
      req_wdata    <= '0;
    end else begin
      req_valid <= 1'b0;

      case (state)
        // Take command bytes one strobe at a time
        RECEIVE: begin
          if (byte_in) begin
            if (remaining == 0) begin
              command <= data_q;
              case (data_q)
                CMD_WRITE: remaining <= 3'd6;
                CMD_READ:  remaining <= 3'd2;
                CMD_BURST: remaining <= 3'd3;
                default: begin
                  reply_length <= 11'd1;
                  state        <= TURN_TO_SEND;
                end
              endcase
            end else begin
              arguments <= {arguments[47:0], data_q};
              remaining <= remaining - 1'b1;
              if (remaining == 3'd1)
                state <= ACCESS;
            end
          end
        end

        // Issue the accesses of the command one after another
        ACCESS: begin
          issued   <= '0;
          returned <= '0;
          any_busy <= 1'b0;
          case (command)
            CMD_WRITE: begin
              words        <= 8'd1;
              req_write    <= 1'b1;
              req_addr     <= arguments[47:32];
              req_wdata    <= arguments[31:0];
              reply_length <= 11'd2;
            end
            CMD_READ: begin
              words        <= 8'd1;
              req_write    <= 1'b0;
              req_addr     <= arguments[15:0];
              reply_length <= 11'd6;
            end
            default: begin
              words        <= arguments[7:0];
              req_write    <= 1'b0;
              req_addr     <= arguments[23:8];
              reply_length <= 11'd2 + {arguments[7:0], 2'b00};
            end
          endcase
          state <= WAIT;
        end

        WAIT: begin
          if (rsp_valid) begin
            returned <= returned + 1'b1;
            any_busy <= any_busy | rsp_busy;
            req_addr <= req_addr + 16'd4;
          end
          if (returned == words && !req_valid) begin
            state <= TURN_TO_SEND;
          end else if (issued == returned && issued != words && req_ready && !req_valid && !rsp_valid) begin
            req_valid <= 1'b1;
            issued    <= issued + 1'b1;
          end
        end

        // Leave the bus to the FIFO for one cycle before driving it
        TURN_TO_SEND: begin
          reply_index <= '0;
          state       <= SEND;
        end

        SEND: begin
          if (byte_out)
            reply_index <= next_index;
          if (send_done)
            state <= TURN_TO_RECEIVE;
        end

        TURN_TO_RECEIVE: begin
          remaining <= '0;
          state     <= RECEIVE;
        end

        default: state <= RECEIVE;
      endcase
    end
  end

endmodule
