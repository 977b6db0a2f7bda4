// Out-of-context timing wrapper of the host side

// The FIFO pins and the register bus are registered here. Out of context
// the bridge puts fabric flip-flops where its pins have I/O registers, and
// the extra stage only keeps the timer from treating them as free.

module ooc_host (
  input  logic        host_clk,
  input  logic        host_por_in,
  input  logic        host_rst_in,
  input  logic [7:0]  fifo_data_in_in,
  input  logic        fifo_rxf_n_in,
  input  logic        fifo_txe_n_in,
  output logic [7:0]  fifo_data_out_out,
  output logic [7:0]  fifo_hiz_out,
  output logic [3:0]  fifo_control_out,

  input  logic        core_clk,
  input  logic        core_por_in,
  input  logic        reg_ack_in,
  input  logic        reg_busy_in,
  input  logic [31:0] reg_rdata_in,
  output logic        reg_req_out,
  output logic        reg_write_out,
  output logic [15:0] reg_addr_out,
  output logic [31:0] reg_wdata_out
);

  logic        host_por, host_rst, fifo_rxf_n, fifo_txe_n;
  logic [7:0]  fifo_data_in, fifo_data_out, fifo_data_hiz;
  logic        fifo_rd_n, fifo_wr_n, fifo_oe_n, fifo_siwu_n;
  logic        req_valid, req_write, req_ready, rsp_valid, rsp_busy;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, rsp_rdata;

  logic        core_por, reg_req, reg_write, reg_ack, reg_busy;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  // Register the host inputs and outputs
  always_ff @(posedge host_clk) begin
    host_por          <= host_por_in;
    host_rst          <= host_rst_in;
    fifo_data_in      <= fifo_data_in_in;
    fifo_rxf_n        <= fifo_rxf_n_in;
    fifo_txe_n        <= fifo_txe_n_in;
    fifo_data_out_out <= fifo_data_out;
    fifo_hiz_out      <= fifo_data_hiz;
    fifo_control_out  <= {fifo_rd_n, fifo_wr_n, fifo_oe_n, fifo_siwu_n};
  end

  host_bridge #(.OUT_OF_CONTEXT(1)) bridge (
    .clk(host_clk), .rst(host_rst),
    .fifo_data_in, .fifo_data_out, .fifo_data_hiz, .fifo_rxf_n, .fifo_txe_n,
    .fifo_rd_n, .fifo_wr_n, .fifo_oe_n, .fifo_siwu_n,
    .req_valid, .req_write, .req_addr, .req_wdata, .req_ready,
    .rsp_valid, .rsp_busy, .rsp_rdata
  );

  host_crossing crossing (
    .host_clk, .host_por, .host_rst,
    .req_valid, .req_write, .req_addr, .req_wdata, .req_ready,
    .rsp_valid, .rsp_busy, .rsp_rdata,
    .core_clk, .core_por,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_busy, .reg_rdata
  );

  // Register the core inputs and outputs
  always_ff @(posedge core_clk) begin
    core_por      <= core_por_in;
    reg_ack       <= reg_ack_in;
    reg_busy      <= reg_busy_in;
    reg_rdata     <= reg_rdata_in;
    reg_req_out   <= reg_req;
    reg_write_out <= reg_write;
    reg_addr_out  <= reg_addr;
    reg_wdata_out <= reg_wdata;
  end

endmodule
