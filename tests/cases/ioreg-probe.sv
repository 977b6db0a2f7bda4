// I/O register check probe
//
// Each pin below is built the right way or with one planted fault. The check
// must report every Expect line (code, pin and a phrase of the message) and
// leave every Clean pin alone. The pins this probe lacks are reported as
// missing.
//
// Clean: a_rxd[0] a_txd[0] a_txc sram_dq[0] sram_dq[1] usb_rxf_n usb_rd_n usb_d[0]
// Clean: b_txd[0] b_txd[1] b_txd[2] b_txd[3] usb_siwu mdc
// Expect: E-INPUT a_rxd[1] holds no input register
// Expect: E-INPUT a_rx_ctl in the fabric
// Expect: E-OUTPUT a_txd[1] without a register
// Expect: E-OUTPUT a_tx_ctl in the fabric
// Expect: E-OUTPUT usb_wr_n in the fabric
// Expect: E-ENABLE usb_d[1] in the fabric
// Expect: E-TIED b_tx_ctl driven by TRELLIS_FF
// Expect: E-MISSING sram_addr[0] not in the design
// Expect: E-UNLISTED spare neither checked nor exempt

module ioreg_probe (
  input  logic       usb_clkout,
  input  logic [1:0] a_rxd,
  input  logic       a_rx_ctl,
  output logic [1:0] a_txd,
  output logic       a_tx_ctl,
  output logic       a_txc,
  output logic [3:0] b_txd,
  output logic       b_tx_ctl,
  inout  wire  [1:0] sram_dq,
  input  logic       usb_rxf_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  inout  wire  [1:0] usb_d,
  output logic       usb_siwu,
  output logic       mdc,
  output logic       spare
);

  logic clk;
  assign clk = usb_clkout;

  // Receive data: delay and IDDRX1F, then a delay alone
  logic [1:0] rx_delayed;
  logic       rx_rise, rx_fall, rx_fabric, ctl_fabric;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(98)) rx_delay_0 (.A(a_rxd[0]), .Z(rx_delayed[0]));
  IDDRX1F rx_capture (.D(rx_delayed[0]), .SCLK(clk), .RST(1'b0), .Q0(rx_rise), .Q1(rx_fall));

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(98)) rx_delay_1 (.A(a_rxd[1]), .Z(rx_delayed[1]));

  always_ff @(posedge clk) begin
    rx_fabric  <= rx_delayed[1];
    ctl_fabric <= a_rx_ctl;
  end

  // Transmit data: ODDRX1F, then a fabric flop behind an output delay
  logic tx_fabric, tx_delayed;

  ODDRX1F tx_data_0 (.SCLK(clk), .RST(1'b0), .D0(rx_rise), .D1(rx_fall), .Q(a_txd[0]));
  ODDRX1F tx_clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(a_txc));

  always_ff @(posedge clk) begin
    tx_fabric <= rx_fabric ^ ctl_fabric;
    a_tx_ctl  <= rx_rise & ctl_fabric;
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) tx_delay_1 (.A(tx_fabric), .Z(a_txd[1]));

  // Idle port, one line driven where it should be tied
  assign b_txd = 4'h0;

  always_ff @(posedge clk)
    b_tx_ctl <= rx_fall;

  // SRAM data pins as the ring controller builds them
  logic [1:0] dq_out, dq_in, dq_hiz, dq_rise_pin, dq_fall_pin;
  logic       dq_rise, dq_fall;

  for (genvar i = 0; i < 2; i++) begin : data_pins
    ODDRX1F out_reg (.SCLK(clk), .RST(1'b0), .D0(rx_rise), .D1(rx_rise), .Q(dq_out[i]));
    (* syn_useioff *)
    FD1S3BX hiz_reg (.CK(clk), .PD(1'b0), .D(ctl_fabric), .Q(dq_hiz[i]));
    IDDRX1F in_reg (.SCLK(clk), .RST(1'b0), .D(dq_in[i]), .Q0(dq_rise_pin[i]), .Q1(dq_fall_pin[i]));
    BB pad (.I(dq_out[i]), .T(dq_hiz[i]), .O(dq_in[i]), .B(sram_dq[i]));
  end

  assign dq_rise = ^dq_rise_pin;
  assign dq_fall = ^dq_fall_pin;

  // FIFO flags and strobes: single-rate I/O registers, then a fabric strobe
  logic rxf_q;

  IFS1P3DX rxf_reg (.D(usb_rxf_n), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(rxf_q));

  (* syn_useioff *) logic rd_q;

  always_ff @(posedge clk)
    rd_q <= rxf_q;

  always_ff @(posedge clk)
    usb_wr_n <= !dq_rise;

  assign usb_rd_n = rd_q;

  // FIFO data: every register in the pin, then the enable in the fabric
  (* syn_useioff *) logic [1:0] d_out, d_in;
  (* syn_useioff *) logic       d_hiz;
  logic [1:0] d_pad;
  logic       oe_fabric;

  always_ff @(posedge clk) begin
    d_out <= {dq_fall, dq_rise};
    d_in  <= d_pad;
    d_hiz <= !ctl_fabric;
  end

  always_ff @(posedge clk)
    oe_fabric <= dq_fall ^ dq_rise;

  BB d_pad_0 (.I(d_out[0]), .T(d_hiz), .O(d_pad[0]), .B(usb_d[0]));
  BB d_pad_1 (.I(d_out[1]), .T(!oe_fabric), .O(d_pad[1]), .B(usb_d[1]));

  assign usb_siwu = 1'b1;
  assign mdc      = d_in[0];
  assign spare    = d_in[1];

endmodule
