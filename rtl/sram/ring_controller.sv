// Ring SRAM controller

module ring_controller
  import lsws_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  logic                               sram_clk,
  input  logic                               sram_rst,

  input  logic [1:0]                         req_valid,
  input  sram_req_t [1:0]                    req,
  output logic [1:0]                         rsp_valid,
  output logic [1:0][SRAM_DATA_W-1:0]        rsp_data,

  output logic                               sram_clk_out,
  output logic                               sram_we_n,
  output logic                               sram_ce_n,
  output logic [SRAM_ADDR_W-1:0]             sram_addr,
  inout  wire  [SRAM_DATA_W-1:0]             sram_dq
);

  // The slot pipeline below is laid out for exactly this round trip
  if (SRAM_RT != 6) begin : check_round_trip
    $error("ring_controller is built for SRAM_RT = 6");
  end

  // Phase toggle. It runs free from configuration on and ignores every
  // reset, so the sram side can find its phase again after its own reset.
  logic phase_toggle = 1'b0;

  always_ff @(posedge core_clk)
    phase_toggle <= ~phase_toggle;

  // Qualify the two slots. Slot 1 carries reads only and never follows a
  // write, so the SRAM cycle after a write is always a deselect. A request
  // that breaks this is dropped rather than risk two drivers on the bus.
  logic slot0_write, slot0_read, slot1_read;

  assign slot0_write = req_valid[0] && req[0].write;
  assign slot0_read  = req_valid[0] && !req[0].write;
  assign slot1_read  = req_valid[1] && !req[1].write && !slot0_write;

  // Register both slots for the crossing
  sram_req_t [1:0] held_req;
  logic [1:0]      held_select;
  logic            held_write;

  always_ff @(posedge core_clk) begin
    held_req <= req;
    if (core_rst) begin
      held_select <= '0;
      held_write  <= 1'b0;
    end else begin
      held_select <= {slot1_read, req_valid[0]};
      held_write  <= slot0_write;
    end
  end

  // Track reads to their response cycle
  logic [SRAM_RT-1:0][1:0] read_track;

  always_ff @(posedge core_clk)
    if (core_rst) read_track <= '0;
    else          read_track <= {read_track[SRAM_RT-2:0], slot1_read, slot0_read};

  assign rsp_valid = read_track[SRAM_RT-1];

  // Find the phase. The toggle is sampled on the falling edge, half a
  // cycle clear of the core edges, and each step that reaches the marker
  // makes the sram edge after next phase 0, the edge midway between two
  // core edges. Every register that crosses loads only there, so each
  // crossing has 10 ns. After an sram reset nothing crosses until a second
  // step falls where the first one predicts.
  logic marker_fall = 1'b0, marker = 1'b0, marker_last = 1'b0;
  logic phase, found, aligned, load;

  always_ff @(negedge sram_clk)
    marker_fall <= phase_toggle;

  always_ff @(posedge sram_clk) begin
    marker      <= marker_fall;
    marker_last <= marker;
  end

  always_ff @(posedge sram_clk)
    if (sram_rst) begin
      phase   <= 1'b0;
      found   <= 1'b0;
      aligned <= 1'b0;
    end else if (marker != marker_last) begin
      phase   <= 1'b1;
      found   <= 1'b1;
      aligned <= found && !phase;
    end else begin
      phase   <= !phase;
    end

  assign load = phase && aligned;

  // Issue slot 0 at phase 0 and slot 1 one sram cycle later. A cycle
  // without a request deselects. The reset stops new accesses but lets a
  // write already given to the SRAMs finish its data phase.
  logic [SRAM_ADDR_W-1:0] address = '0, slot1_address = '0;
  logic                   select = 1'b0, slot1_select = 1'b0;
  logic                   write_a = 1'b0, write_b = 1'b0, write_c = 1'b0;
  logic [SRAM_DATA_W-1:0] wdata_a, wdata_b;

  always_ff @(posedge sram_clk) begin
    if (load) begin
      address       <= held_req[0].addr;
      slot1_address <= held_req[1].addr;
      wdata_a       <= held_req[0].wdata;
      select        <= held_select[0] && !sram_rst;
      slot1_select  <= held_select[1];
    end else begin
      address       <= slot1_address;
      select        <= slot1_select && !sram_rst;
      slot1_select  <= 1'b0;
    end
    write_a <= load && held_write && !sram_rst;
    write_b <= write_a;
    write_c <= write_b;
    wdata_b <= wdata_a;
  end

`ifndef SYNTHESIS
  // Flag requests that break the slot rules and are dropped
  always_ff @(posedge core_clk)
    if (!core_rst) begin
      if (slot0_write && req_valid[1])
        $error("ring_controller: a slot-1 request shares its core cycle with a write");
      if (req_valid[1] && req[1].write)
        $error("ring_controller: a write in slot 1");
    end

  // Flag a request offered before the sram side has its phase, which would be lost
  always_ff @(posedge sram_clk)
    if (!sram_rst && !aligned && held_select != '0)
      $error("ring_controller: request offered before the sram side has its phase");
`endif

  // Collect the two read words and hand them over at phase 0
  logic [SRAM_DATA_W-1:0]      read_word, read_first;
  logic [1:0][SRAM_DATA_W-1:0] response, response_taken;

  always_ff @(posedge sram_clk) begin
    read_first <= read_word;
    if (load) response <= {read_word, read_first};
  end

  always_ff @(posedge core_clk) begin
    response_taken <= response;
    rsp_data       <= response_taken;
  end

  // Forward the clock inverted, so the SRAMs sample in the middle of every
  // address and data window that the I/O registers launch on the rising edge
  ODDRX1F clock_pin (.SCLK(sram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_out));

  ODDRX1F we_pin (.SCLK(sram_clk), .RST(1'b0), .D0(~write_a), .D1(~write_a), .Q(sram_we_n));

  ODDRX1F ce_pin (.SCLK(sram_clk), .RST(1'b0), .D0(~select), .D1(~select), .Q(sram_ce_n));

  for (genvar bit_index = 0; bit_index < SRAM_ADDR_W; bit_index++) begin : address_pins
    ODDRX1F pin (.SCLK(sram_clk), .RST(1'b0), .D0(address[bit_index]), .D1(address[bit_index]),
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
    ODDRX1F out_reg (.SCLK(sram_clk), .RST(1'b0), .D0(wdata_b[bit_index]), .D1(wdata_b[bit_index]),
                     .Q(dq_out[bit_index]));
    (* syn_useioff *)
    FD1S3BX hiz_reg (.CK(sram_clk), .PD(1'b0), .D(~write_c), .Q(dq_hiz[bit_index]));
    IDDRX1F in_reg (.SCLK(sram_clk), .RST(1'b0), .D(dq_in[bit_index]), .Q0(dq_rise[bit_index]),
                    .Q1(read_word[bit_index]));
    BB pad (.I(dq_out[bit_index]), .T(dq_hiz[bit_index]), .O(dq_in[bit_index]), .B(sram_dq[bit_index]));
  end

endmodule
