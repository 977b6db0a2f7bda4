// USB FIFO bridge and command parser

module host_bridge (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  fifo_data_in,
  output logic [7:0]  fifo_data_out,
  output logic        fifo_data_oe,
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

  // Sample the FIFO pins
  logic       rxf_q, txe_q, rd_was, wr_was;
  logic [7:0] data_q;
  logic       byte_in, byte_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      rxf_q  <= 1'b1;
      txe_q  <= 1'b1;
      rd_was <= 1'b1;
      wr_was <= 1'b1;
      data_q <= '0;
    end else begin
      rxf_q  <= fifo_rxf_n;
      txe_q  <= fifo_txe_n;
      rd_was <= fifo_rd_n;
      wr_was <= fifo_wr_n;
      data_q <= fifo_data_in;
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

  // Command sequencing
  logic strobe_free;

  assign strobe_free = fifo_rd_n && rd_was && fifo_wr_n && wr_was;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= RECEIVE;
      command       <= '0;
      remaining     <= '0;
      arguments     <= '0;
      words         <= '0;
      issued        <= '0;
      returned      <= '0;
      any_busy      <= 1'b0;
      reply_length  <= '0;
      reply_index   <= '0;
      req_valid     <= 1'b0;
      req_write     <= 1'b0;
      req_addr      <= '0;
      req_wdata     <= '0;
      fifo_rd_n     <= 1'b1;
      fifo_wr_n     <= 1'b1;
      fifo_oe_n     <= 1'b1;
      fifo_data_oe  <= 1'b0;
      fifo_data_out <= '0;
    end else begin
      fifo_rd_n <= 1'b1;
      fifo_wr_n <= 1'b1;
      req_valid <= 1'b0;

      case (state)
        // Take command bytes one strobe at a time
        RECEIVE: begin
          fifo_oe_n <= 1'b0;
          if (byte_in) begin
            if (remaining == 0) begin
              command <= data_q;
              case (data_q)
                CMD_WRITE: remaining <= 3'd6;
                CMD_READ:  remaining <= 3'd2;
                CMD_BURST: remaining <= 3'd3;
                default: begin
                  reply_length <= 11'd1;
                  fifo_oe_n    <= 1'b1;
                  state        <= TURN_TO_SEND;
                end
              endcase
            end else begin
              arguments <= {arguments[47:0], data_q};
              remaining <= remaining - 1'b1;
              if (remaining == 3'd1) begin
                fifo_oe_n <= 1'b1;
                state     <= ACCESS;
              end
            end
          end else if (!fifo_oe_n && strobe_free && !rxf_q) begin
            fifo_rd_n <= 1'b0;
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
          reply_index  <= '0;
          fifo_data_oe <= 1'b1;
          state        <= SEND;
        end

        SEND: begin
          if (byte_out)
            reply_index <= next_index;
          if (next_index == reply_length) begin
            fifo_data_oe <= 1'b0;
            state        <= TURN_TO_RECEIVE;
          end else if (!byte_out && strobe_free && !txe_q) begin
            fifo_data_out <= reply_byte;
            fifo_wr_n     <= 1'b0;
          end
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
