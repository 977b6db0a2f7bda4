// Ring controller against the SRAM pair

module tb_ring;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;
  import lsws_pkg::*;

  localparam realtime SRAM_CLOCK_DELAY = 3.0;
  localparam realtime SRAM_LINE_DELAY  = 3.3;

  logic osc = 1'b0;
  always #20.0 osc = ~osc;

  logic clk_tx, clk_tx90, clk_sram, clk_core, clk_rx_a, clk_rx_b, clk_host, pll_lock;
  lsws_clocks clocks (
    .osc_25m(osc), .a_rxc(1'b0), .b_rxc(1'b0), .usb_clkout(1'b0),
    .clk_tx, .clk_tx90, .clk_sram, .clk_core, .clk_rx_a, .clk_rx_b, .clk_host, .pll_lock);

  // Release both resets on a core edge, the sram reset first
  logic core_rst = 1'b1, sram_rst = 1'b1;
  initial begin
    wait (pll_lock);
    repeat (4) @(posedge clk_core);
    sram_rst <= 1'b0;
    repeat (4) @(posedge clk_core);
    core_rst <= 1'b0;
  end

  logic                              wheel_slot;
  logic [LANES-1:0]                  req_valid;
  sram_req_t [LANES-1:0]             req;
  logic [LANES-1:0]                  rsp_valid;
  logic [LANES-1:0][SRAM_DATA_W-1:0] rsp_data;

  logic        sram_clk_out, sram_we_n;
  logic [19:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_clk_board, sram_we_n_board;
  logic [19:0] sram_addr_board;
  assign #(SRAM_CLOCK_DELAY) sram_clk_board  = sram_clk_out;
  assign #(SRAM_LINE_DELAY)  sram_addr_board = sram_addr;
  assign #(SRAM_LINE_DELAY)  sram_we_n_board = sram_we_n;

  ring_controller controller (
    .core_clk(clk_core), .core_rst, .sram_clk(clk_sram), .sram_rst,
    .wheel_slot, .sram_req_valid(req_valid), .sram_req(req),
    .sram_rsp_valid(rsp_valid), .sram_rsp_data(rsp_data),
    .sram_clk_out, .sram_we_n, .sram_addr, .sram_dq);

  ring_sram #(.T_DQ_IN(SRAM_LINE_DELAY)) ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board), .dq(sram_dq));

  // Random requests on every wheel slot, each lane in its own address range
  logic [71:0] shadow [logic [19:0]];
  logic [71:0] pending_data [LANES][$];
  longint      pending_cycle [LANES][$];
  longint      cycle = 0;
  bit          run = 1'b0;
  int          reads_checked = 0, writes_done = 0;
  logic [31:0] lfsr = 32'h1357_9BDF;

  always @(posedge clk_core) begin
    logic [19:0] address;
    logic [71:0] data;
    cycle++;

    // Check each response against the shadow at the request
    for (int lane = 0; lane < LANES; lane++) begin
      if (rsp_valid[lane]) begin
        if (pending_cycle[lane].size() == 0) begin
          fail($sformatf("lane %0d: response without a read", lane));
        end else begin
          reads_checked++;
          if (cycle - pending_cycle[lane][0] != SRAM_RT)
            fail($sformatf("lane %0d: response after %0d cycles", lane, cycle - pending_cycle[lane][0]));
          if (rsp_data[lane] !== pending_data[lane][0])
            fail($sformatf("lane %0d: read %h expected %h", lane, rsp_data[lane], pending_data[lane][0]));
          void'(pending_cycle[lane].pop_front());
          void'(pending_data[lane].pop_front());
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      address = {9'h0, 2'(lane), 6'h0, lfsr[2:0]};
      data = {lfsr, 8'(lane), lfsr};
      req_valid[lane] <= 1'b0;
      if (run && !wheel_slot && !core_rst && lfsr[9:8] != 2'b00) begin
        req_valid[lane] <= 1'b1;
        req[lane].addr  <= address;
        req[lane].wdata <= data;
        if (lfsr[12] || !shadow.exists(address)) begin
          req[lane].write <= 1'b1;
          shadow[address] = data;
          writes_done++;
        end else begin
          req[lane].write <= 1'b0;
          pending_cycle[lane].push_back(cycle + 1);
          pending_data[lane].push_back(shadow[address]);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    wait (!core_rst);
    repeat (10) @(posedge clk_core);
    run = 1'b1;
    repeat (4000) @(posedge clk_core);
    run = 1'b0;
    repeat (20) @(posedge clk_core);
    check(reads_checked > 1000, $sformatf("%0d reads checked, %0d writes", reads_checked, writes_done));
    check(ring.low.timing_errors + ring.high.timing_errors == 0, "sram setup and hold");
    check(ring.low.contention_errors + ring.high.contention_errors == 0, "no bus contention");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ring controller test failed");
    $finish;
  end

endmodule
