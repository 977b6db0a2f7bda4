// Ring controller timing wrapper

module ring_alone
  import lsws_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_sram,
  output logic                   probe,
  output logic                   sram_clk,
  output logic                   sram_we_n,
  output logic                   sram_ce_n,
  output logic [SRAM_ADDR_W-1:0] sram_addr,
  inout  wire  [SRAM_DATA_W-1:0] sram_dq
);

  localparam int STIMULUS_W = 2 * ($bits(sram_req_t) + 1);

  // Hold both sides in reset for the first cycles
  logic [3:0] core_start = '0, sram_start = '0;
  logic       core_rst, sram_rst;

  always_ff @(posedge clk_core) core_start <= {core_start[2:0], 1'b1};
  always_ff @(posedge clk_sram) sram_start <= {sram_start[2:0], 1'b1};
  assign core_rst = !core_start[3];
  assign sram_rst = !sram_start[3];

  // Drive the lane side from a shift chain fed by an LFSR
  logic [31:0]           lfsr = 32'h1;
  logic [STIMULUS_W-1:0] stimulus = '0;

  always_ff @(posedge clk_core) begin
    lfsr     <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    stimulus <= {stimulus[STIMULUS_W-2:0], lfsr[31]};
  end

  logic [1:0]                  req_valid, rsp_valid;
  sram_req_t [1:0]             req;
  logic [1:0][SRAM_DATA_W-1:0] rsp_data;

  assign {req_valid, req} = stimulus;

  ring_controller ring (
    .core_clk (clk_core), .core_rst, .sram_clk (clk_sram), .sram_rst,
    .req_valid, .req, .rsp_valid, .rsp_data,
    .sram_clk_out (sram_clk), .sram_we_n, .sram_ce_n, .sram_addr, .sram_dq
  );

  // Fold the responses into one pin
  always_ff @(posedge clk_core)
    probe <= ^{rsp_valid, rsp_data};

endmodule
