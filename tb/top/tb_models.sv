// Board model self-test

module tb_models;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  string stimulus_dir;
  string fault = "none";

  // Oscillator and PLL with the dividers of the design
  logic osc = 1'b0;
  always #20.0 osc = ~osc;

  logic clk_tx, clk_tx90, clk_sram, clk_core, pll_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(2), .CLKOS3_FPHASE(0)
  ) pll (
    .CLKI(osc), .CLKFB(clk_tx), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx), .CLKOS(clk_tx90), .CLKOS2(clk_sram), .CLKOS3(clk_core), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Measure each PLL output
  task automatic measure(ref logic clk, input string name, input realtime period, input realtime phase);
    realtime first, last, osc_edge;
    @(posedge osc);
    osc_edge = $realtime;
    @(posedge clk);
    first = $realtime;
    repeat (100) @(posedge clk);
    last = $realtime;
    check((last - first) / 100.0 > period - 0.001 && (last - first) / 100.0 < period + 0.001,
          $sformatf("pll: %s period %.4f ns, expected %.4f", name, (last - first) / 100.0, period));
    while (first - osc_edge >= period) first -= period;
    check(first - osc_edge > phase - 0.001 && first - osc_edge < phase + 0.001,
          $sformatf("pll: %s phase %.3f ns after the reference, expected %.3f", name, first - osc_edge, phase));
  endtask

  // RGMII: one source straight into a sink, one through IDDRX1F capture
  logic       a_rxc, a_ctl, b_rxc, b_ctl;
  logic [3:0] a_rxd, b_rxd;
  rgmii_source #(.NAME("A")) source_a (.rxc(a_rxc), .rx_ctl(a_ctl), .rxd(a_rxd));
  rgmii_sink   #(.NAME("A")) sink_a   (.txc(a_rxc), .tx_ctl(a_ctl), .txd(a_rxd));
  rgmii_source #(.NAME("B")) source_b (.rxc(b_rxc), .rx_ctl(b_ctl), .rxd(b_rxd));

  logic [3:0] rise_nibble, fall_nibble;
  logic       rise_ctl, fall_ctl;
  for (genvar k = 0; k < 4; k++) begin : capture
    IDDRX1F iddr (.D(b_rxd[k]), .SCLK(b_rxc), .RST(1'b0), .Q0(rise_nibble[k]), .Q1(fall_nibble[k]));
  end
  IDDRX1F iddr_ctl (.D(b_ctl), .SCLK(b_rxc), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  // Reassemble frames in the receive clock domain, then resend on the PLL clocks
  logic [7:0] rx_frame [$];
  logic [7:0] tx_frames [$][$];
  bit         in_frame = 1'b0;
  int         status_seen = 0;
  always @(posedge b_rxc) begin
    if (rise_ctl) begin
      rx_frame.push_back({fall_nibble, rise_nibble});
      in_frame <= 1'b1;
    end else begin
      if (in_frame) begin
        tx_frames.push_back(rx_frame);
        rx_frame.delete();
      end
      in_frame <= 1'b0;
      if (!fall_ctl && rise_nibble == 4'hD && fall_nibble == 4'hD) status_seen++;
    end
  end

  logic       t_ctl, t_txc;
  logic [3:0] t_txd;
  logic [7:0] t_byte = 8'h00;
  logic       t_en = 1'b0;
  for (genvar k = 0; k < 4; k++) begin : send
    ODDRX1F oddr (.SCLK(clk_tx), .RST(1'b0), .D0(t_byte[k]), .D1(t_byte[k + 4]), .Q(t_txd[k]));
  end
  ODDRX1F oddr_ctl (.SCLK(clk_tx), .RST(1'b0), .D0(t_en), .D1(t_en), .Q(t_ctl));
  ODDRX1F oddr_clk (.SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(t_txc));
  rgmii_sink #(.NAME("B")) sink_b (.txc(t_txc), .tx_ctl(t_ctl), .txd(t_txd));

  initial begin : resend
    logic [7:0] frame [$];
    forever begin
      @(posedge clk_tx);
      if (tx_frames.size() != 0) begin
        frame = tx_frames.pop_front();
        foreach (frame[k]) begin
          t_byte <= frame[k];
          t_en   <= 1'b1;
          @(posedge clk_tx);
        end
        t_en <= 1'b0;
        repeat (12) @(posedge clk_tx);
      end
    end
  end

  // SRAM pair behind a small controller on the sram clock. The clock is
  // forwarded in phase, 0.5 ns ahead of address and data for hold.
  localparam realtime CLOCK_PIN_DELAY = 2.0;
  localparam realtime DATA_PIN_DELAY  = 2.5;
  logic [19:0] sram_addr_q;
  logic        sram_we_q = 1'b0;
  logic [19:0] sram_addr;
  logic        sram_we_n, sram_clk_pin;
  wire  [71:0] sram_dq;
  logic        write_drive = 1'b0;
  logic [71:0] write_word;
  assign #(DATA_PIN_DELAY)  sram_addr    = sram_addr_q;
  assign #(DATA_PIN_DELAY)  sram_we_n    = !sram_we_q;
  assign #(CLOCK_PIN_DELAY) sram_clk_pin = clk_sram;
  assign sram_dq = write_drive ? write_word : 'z;
  ring_sram ring (.clk(sram_clk_pin), .addr(sram_addr), .we_n(sram_we_n), .dq(sram_dq));

  // Shadow of the written words and the pipeline of expected read data
  logic [71:0] shadow [logic [19:0]];
  logic        expect_valid [3] = '{1'b0, 1'b0, 1'b0};
  logic [71:0] expect_data [3];
  logic        pending_write [2] = '{1'b0, 1'b0};
  logic [71:0] pending_data [2];
  logic [71:0] read_bus;
  int          sram_checks = 0;
  bit          sram_run = 1'b0;
  logic [31:0] lfsr = 32'hACE1_2468;

  always @(posedge clk_sram) begin
    logic [19:0] address;
    logic        write;
    logic [71:0] word;
    read_bus = sram_dq;

    // Check the read launched three cycles ago
    if (expect_valid[2]) begin
      sram_checks++;
      if (read_bus !== expect_data[2]) fail($sformatf("sram: read %h expected %h", read_bus, expect_data[2]));
    end
    expect_valid[2] = expect_valid[1];
    expect_data[2]  = expect_data[1];
    expect_valid[1] = expect_valid[0];
    expect_data[1]  = expect_data[0];

    // Drive the data of the write launched two cycles ago around its sampling edge
    if (pending_write[1] || (fault == "contention" && sram_checks == 50)) begin
      word = pending_data[1];
      fork
        begin
          #(CLOCK_PIN_DELAY + 10.0 - 4.0);
          write_word  = word;
          write_drive = 1'b1;
          #(4.8);
          write_drive = 1'b0;
        end
      join_none
    end
    pending_write[1] = pending_write[0];
    pending_data[1]  = pending_data[0];

    // Launch the next access
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    address = {16'h0, lfsr[3:0]};
    write = sram_run && (lfsr[7:5] < 3 || !shadow.exists(address));
    pending_write[0] = write;
    pending_data[0]  = {lfsr, lfsr, lfsr[7:0]} ^ {72{lfsr[9]}};
    expect_valid[0]  = sram_run && !write;
    expect_data[0]   = 72'h0;
    if (!write && shadow.exists(address)) expect_data[0] = shadow[address];
    if (write) shadow[address] = pending_data[0];
    sram_addr_q <= address;
    sram_we_q   <= write;
  end

  // USB FIFO with a small register responder standing in for the bridge
  logic       usb_clk, rxf_n, txe_n, rd_n = 1'b1, wr_n = 1'b1, oe_n = 1'b1;
  wire  [7:0] usb_d;
  logic [7:0] usb_out = 8'h00;
  logic       usb_drive = 1'b0;
  assign usb_d = usb_drive ? usb_out : 'z;
  usb_fifo usb (.clkout(usb_clk), .d(usb_d), .rxf_n, .txe_n, .rd_n, .wr_n, .oe_n, .siwu(1'b1));

  logic [31:0] registers [logic [15:0]];
  logic [7:0]  command [$];
  logic [7:0]  reply [$];
  typedef enum {IDLE, READING, TURN, WRITING} usb_state_t;
  usb_state_t  usb_state = IDLE;

  function automatic bit command_complete();
    if (command.size() == 0) return 1'b0;
    if (command[0] == 8'h57) return command.size() == 7;
    if (command[0] == 8'h52) return command.size() == 3;
    return 1'b1;
  endfunction

  function automatic void respond();
    logic [15:0] address;
    logic [31:0] value;
    address = command.size() >= 3 ? {command[1], command[2]} : 16'h0;
    if (command[0] == 8'h57) begin
      registers[address] = {command[3], command[4], command[5], command[6]};
      reply = '{8'h77, 8'h00};
    end else if (command[0] == 8'h52) begin
      value = registers.exists(address) ? registers[address] : 32'h0;
      if (fault == "usb") value ^= 32'h1;
      reply = '{8'h72, 8'h00, value[31:24], value[23:16], value[15:8], value[7:0]};
    end else begin
      reply = '{8'hEE};
    end
    command.delete();
  endfunction

  always @(posedge usb_clk) begin
    case (usb_state)
      IDLE:
        if (!rxf_n) begin
          oe_n <= 1'b0;
          usb_state <= READING;
        end
      READING: begin
        rd_n <= 1'b0;
        if (!rd_n && !rxf_n) begin
          command.push_back(usb_d);
          if (command_complete()) begin
            respond();
            rd_n <= 1'b1;
            oe_n <= 1'b1;
            usb_state <= TURN;
          end
        end
      end
      TURN: begin
        usb_out   <= reply[0];
        usb_drive <= 1'b1;
        wr_n      <= 1'b0;
        usb_state <= WRITING;
      end
      WRITING:
        if (!txe_n) begin
          void'(reply.pop_front());
          if (reply.size() == 0) begin
            usb_drive <= 1'b0;
            wr_n      <= 1'b1;
            usb_state <= IDLE;
          end else begin
            usb_out <= reply[0];
          end
        end
    endcase
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) stimulus_dir = "build/sim/models";
    void'($value$plusargs("fault=%s", fault));
    note($sformatf("model self-test, fault %s", fault));

    fork
      measure(clk_tx,   "tx",   8.0,  0.0);
      measure(clk_tx90, "tx90", 8.0,  2.0);
      measure(clk_sram, "sram", 10.0, 0.0);
      measure(clk_core, "core", 20.0, 0.0);
    join
    check(pll_lock, "pll: locked");

    sink_a.load({stimulus_dir, "/frames.exp"});
    sink_b.load({stimulus_dir, "/frames.exp"});
    if (fault == "frame") void'(sink_b.expected.pop_front());
    sram_run = 1'b1;
    if (fault == "timing") fork
      begin
        repeat (100) @(posedge sram_clk_pin);
        #0.2 force sram_we_n = !sram_we_n;
        #0.1 release sram_we_n;
      end
    join_none
    fork
      source_a.play({stimulus_dir, "/port_a.stim"});
      source_b.play({stimulus_dir, "/port_b.stim"});
      usb.play({stimulus_dir, "/host.cmd"});
    join
    wait ((sink_a.expected.size() == 0 && sink_b.expected.size() == 0) || $realtime > 2ms);
    #2000.0;
    sram_run = 1'b0;
    #100.0;

    check(sink_a.expected.size() == 0, $sformatf("rgmii A: %0d frames missing", sink_a.expected.size()));
    check(sink_b.expected.size() == 0, $sformatf("rgmii B: %0d frames missing", sink_b.expected.size()));
    check(status_seen > 100, $sformatf("rgmii B: in-band status seen %0d times", status_seen));
    check(source_a.ppm_high - source_a.ppm_low > 50.0,
          $sformatf("rgmii A: clock drifted from %.1f to %.1f ppm", source_a.ppm_low, source_a.ppm_high));
    check(sram_checks > 1000 && ring.low.timing_errors == 0 && ring.high.timing_errors == 0,
          $sformatf("sram: %0d reads checked, %0d timing errors", sram_checks,
                    ring.low.timing_errors + ring.high.timing_errors));
    check(usb.commands > 0 && usb.protocol_errors == 0,
          $sformatf("usb: %0d commands, %0d protocol errors", usb.commands, usb.protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

  initial begin
    #5ms;
    fail("timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "model self-test timed out");
  end

endmodule
