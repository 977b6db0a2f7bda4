// Host to core register crossing

module host_crossing (
  input  logic        host_clk,
  input  logic        host_por,
  input  logic        host_rst,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic        rsp_busy,
  output logic [31:0] rsp_rdata,

  input  logic        core_clk,
  input  logic        core_por,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_busy,
  input  logic [31:0] reg_rdata
);

  // Host side. The toggle and the held request sit outside the host soft
  // reset, so a soft reset can neither replay nor drop a request in flight.
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [1:0]  ack_sync;
  logic        waiting;
  logic        idle;

  logic        acknowledge_toggle;
  logic        core_busy;
  logic [31:0] core_rdata;

  assign idle      = ack_sync[1] == request_toggle;
  assign req_ready = idle && !waiting && !host_rst;

  always_ff @(posedge host_clk) begin
    if (host_por) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_addr      <= '0;
      held_wdata     <= '0;
      ack_sync       <= '0;
    end else begin
      ack_sync <= {ack_sync[0], acknowledge_toggle};
      if (req_valid && req_ready) begin
        request_toggle <= ~request_toggle;
        held_write     <= req_write;
        held_addr      <= req_addr;
        held_wdata     <= req_wdata;
      end
    end
  end

  // Drop the response of a request made before a host reset
  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      waiting   <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_busy  <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (req_valid && req_ready)
        waiting <= 1'b1;
      else if (waiting && idle) begin
        waiting   <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_busy  <= core_busy;
        rsp_rdata <= core_rdata;
      end
    end
  end

  // Core side, outside the core soft reset
  logic [1:0] request_sync;
  logic       pending;

  always_ff @(posedge core_clk) begin
    if (core_por) begin
      request_sync       <= '0;
      acknowledge_toggle <= 1'b0;
      pending            <= 1'b0;
      reg_req            <= 1'b0;
      reg_write          <= 1'b0;
      reg_addr           <= '0;
      reg_wdata          <= '0;
      core_busy          <= 1'b0;
      core_rdata         <= '0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};
      reg_req      <= 1'b0;

      // Capture the held request once per toggle
      if (!pending && request_sync[1] != acknowledge_toggle) begin
        pending   <= 1'b1;
        reg_req   <= 1'b1;
        reg_write <= held_write;
        reg_addr  <= held_addr;
        reg_wdata <= held_wdata;
      end

      // Hold the response stable, then toggle the acknowledge
      if (pending && reg_ack) begin
        pending            <= 1'b0;
        core_busy          <= reg_busy;
        core_rdata         <= reg_rdata;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

endmodule
