// Ring SRAM controller

module ring_controller
  import lsws_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  logic                               sram_clk,
  input  logic                               sram_rst,

  output logic                               wheel_slot,
  input  logic [LANES-1:0]                   sram_req_valid,
  input  sram_req_t [LANES-1:0]              sram_req,
  output logic [LANES-1:0]                   sram_rsp_valid,
  output logic [LANES-1:0][SRAM_DATA_W-1:0]  sram_rsp_data,

  output logic                               sram_clk_out,
  output logic                               sram_we_n,
  output logic [SRAM_ADDR_W-1:0]             sram_addr,
  inout  wire  [SRAM_DATA_W-1:0]             sram_dq
);

  // The slot pipeline below is laid out for exactly this round trip
  if (SRAM_RT != 6 || LANES != 4) begin : check_size
    $error("ring_controller is built for SRAM_RT = 6 and four lanes");
  end

  // Wheel phase. The toggle runs free from configuration on and ignores
  // the core reset, so the wheel keeps its phase through every reset.
  logic wheel_toggle = 1'b0;

  always_ff @(posedge core_clk)
    wheel_toggle <= ~wheel_toggle;

  assign wheel_slot = wheel_toggle;

  // Hold the requests of a wheel slot for two core cycles
  sram_req_t [LANES-1:0] held_req;
  logic [LANES-1:0]      held_write;

  always_ff @(posedge core_clk) begin
    if (wheel_slot) held_req <= sram_req;
    if (core_rst)        held_write <= '0;
    else if (wheel_slot) held_write <= sram_req_valid & {sram_req[3].write, sram_req[2].write,
                                                         sram_req[1].write, sram_req[0].write};
  end

  // Track reads to their response cycle
  logic [SRAM_RT-1:0][LANES-1:0] read_track;

  always_ff @(posedge core_clk)
    if (core_rst) read_track <= '0;
    else begin
      read_track[0] <= wheel_slot ? sram_req_valid & ~{sram_req[3].write, sram_req[2].write,
                                                       sram_req[1].write, sram_req[0].write}
                                  : '0;
      for (int stage = 1; stage < SRAM_RT; stage++)
        read_track[stage] <= read_track[stage-1];
    end

  // Take the read data from the sram side on every core edge
  logic [LANES-1:0][SRAM_DATA_W-1:0] response;

  always_ff @(posedge core_clk)
    sram_rsp_data <= response;

  assign sram_rsp_valid = read_track[SRAM_RT-1];

  // Sample the wheel on the falling edge, half a cycle clear of the core
  // edges, and count the four slots of the wheel from it. Every register
  // that crosses from or to the core domain is loaded only at phase 0,
  // the sram edge between two core edges, so each crossing has 10 ns.
  // Nothing crosses before the first wheel start is seen, and writes wait
  // until a wheel start falls where the count expects it. The marker resets
  // high, so a wheel_slot that is already high is not taken for a start.
  logic       marker_fall, marker, marker_last;
  logic [1:0] phase;
  logic       found, aligned, load;

  always_ff @(negedge sram_clk)
    marker_fall <= wheel_slot;

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      marker      <= 1'b1;
      marker_last <= 1'b1;
      phase       <= '0;
      found       <= 1'b0;
      aligned     <= 1'b0;
    end else begin
      marker      <= marker_fall;
      marker_last <= marker;
      if (marker && !marker_last) begin
        phase   <= 2'd3;
        found   <= 1'b1;
        aligned <= phase == 2'd2;
      end else begin
        phase <= phase + 2'd1;
      end
    end

  assign load = phase == 2'd3 && found;

  // Capture lanes 1 to 3 at phase 0
  sram_req_t [LANES-1:1] batch;
  logic [LANES-1:1]      batch_write;

  always_ff @(posedge sram_clk)
    if (load) batch <= held_req[LANES-1:1];

  always_ff @(posedge sram_clk)
    if (sram_rst)  batch_write <= '0;
    else if (load) batch_write <= held_write[LANES-1:1];

  // Issue one lane per sram cycle, lane 0 straight from the core register
  sram_req_t                slot_req;
  logic                     slot_write;
  logic                     write_a = 1'b0, write_b = 1'b0, write_c = 1'b0;
  logic [SRAM_ADDR_W-1:0]   addr_a;
  logic [SRAM_DATA_W-1:0]   wdata_a, wdata_b, wdata_c;

  always_comb begin
    unique case (phase)
      2'd3: begin slot_req = held_req[0]; slot_write = held_write[0]; end
      2'd0: begin slot_req = batch[1];    slot_write = batch_write[1]; end
      2'd1: begin slot_req = batch[2];    slot_write = batch_write[2]; end
      default: begin slot_req = batch[3]; slot_write = batch_write[3]; end
    endcase
  end

  always_ff @(posedge sram_clk) begin
    if (load || phase != 2'd3) begin
      addr_a  <= slot_req.addr;
      wdata_a <= slot_req.wdata;
    end
    wdata_b <= wdata_a;
    wdata_c <= wdata_b;
    // Let a write already given to the SRAMs finish its data phase
    write_a <= slot_write && aligned && !sram_rst;
    write_b <= write_a;
    write_c <= write_b;
  end

`ifndef SYNTHESIS
  // Flag a write offered before the wheel is counted, which would be lost
  always_ff @(posedge sram_clk)
    if (!sram_rst && slot_write && !aligned && (load || phase != 2'd3))
      $error("ring_controller: write offered before the wheel is aligned");
`endif

  // Collect the four read words and hand them over at phase 0
  logic [SRAM_DATA_W-1:0]            read_word;
  logic [LANES-2:0][SRAM_DATA_W-1:0] read_hold;

  always_ff @(posedge sram_clk) begin
    for (int lane = 0; lane < LANES - 1; lane++)
      if (phase == 2'(lane)) read_hold[lane] <= read_word;
    if (load) response <= {read_word, read_hold[2], read_hold[1], read_hold[0]};
  end

  // Forward the clock inverted, so the SRAMs sample in the middle of every
  // address and data window that the I/O registers launch on the rising edge
  ODDRX1F clock_pin (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_out));

  ODDRX1F we_pin (.SCLK(sram_clk), .RST(1'b0), .D0(~write_a), .D1(~write_a), .Q(sram_we_n));

  for (genvar bit_index = 0; bit_index < SRAM_ADDR_W; bit_index++) begin : address_pins
    ODDRX1F pin (.SCLK(sram_clk), .RST(1'b0), .D0(addr_a[bit_index]), .D1(addr_a[bit_index]),
                 .Q(sram_addr[bit_index]));
  end

  // Data pins: output, high-impedance and input registers all in the pin.
  // Each pin keeps its own enable flip-flop because an I/O register can
  // serve one pin only. The three registers of a pin share one reset, so
  // none is reset: the enable starts high-impedance from configuration and
  // a reset lets a write already in the SRAMs finish. The read word is the
  // falling-edge sample.
  logic [SRAM_DATA_W-1:0] dq_out, dq_in, dq_hiz, dq_rise;

  for (genvar bit_index = 0; bit_index < SRAM_DATA_W; bit_index++) begin : data_pins
    ODDRX1F out_reg (.SCLK(sram_clk), .RST(1'b0), .D0(wdata_c[bit_index]), .D1(wdata_c[bit_index]),
                     .Q(dq_out[bit_index]));
    (* syn_useioff *)
    FD1S3BX hiz_reg (.CK(sram_clk), .PD(1'b0), .D(~write_c), .Q(dq_hiz[bit_index]));
    IDDRX1F in_reg (.SCLK(sram_clk), .RST(1'b0), .D(dq_in[bit_index]), .Q0(dq_rise[bit_index]),
                    .Q1(read_word[bit_index]));
    BB pad (.I(dq_out[bit_index]), .T(dq_hiz[bit_index]), .O(dq_in[bit_index]), .B(sram_dq[bit_index]));
  end

endmodule
