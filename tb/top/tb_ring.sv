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

  logic [1:0]                  req_valid;
  sram_req_t [1:0]             req;
  logic [1:0]                  rsp_valid;
  logic [1:0][SRAM_DATA_W-1:0] rsp_data;

  logic        sram_clk_out, sram_we_n, sram_ce_n;
  logic [19:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_clk_board, sram_we_n_board, sram_ce_n_board;
  logic [19:0] sram_addr_board;
  assign #(SRAM_CLOCK_DELAY) sram_clk_board  = sram_clk_out;
  assign #(SRAM_LINE_DELAY)  sram_addr_board = sram_addr;
  assign #(SRAM_LINE_DELAY)  sram_we_n_board = sram_we_n;
  assign #(SRAM_LINE_DELAY)  sram_ce_n_board = sram_ce_n;

  ring_controller controller (
    .core_clk(clk_core), .core_rst, .sram_clk(clk_sram), .sram_rst,
    .req_valid, .req, .rsp_valid, .rsp_data,
    .sram_clk_out, .sram_we_n, .sram_ce_n, .sram_addr, .sram_dq);

  // The FPGA's data drive reaches the SRAM balls after the line delay, as
  // its other outputs do, so that a turnaround compares the two drivers as
  // the interface budget does
  for (genvar b = 0; b < 72; b++) begin : data_lines
    initial controller.data_pins[b].pad.delay = SRAM_LINE_DELAY;
  end

  ring_sram ring (
    .clk(sram_clk_board), .addr(sram_addr_board), .we_n(sram_we_n_board),
    .ce_n(sram_ce_n_board), .dq(sram_dq));

  // Random wheels of four core cycles, back to back or with idle cycles
  // between them: two read slots in cycles 0, 2 and 3, a write or nothing in
  // slot 0 of cycle 1
  logic [71:0] shadow [logic [19:0]];
  logic [71:0] pending_data [2][$];
  longint      pending_cycle [2][$];
  longint      cycle = 0;
  bit          run = 1'b0;
  int          reads_checked = 0, writes_done = 0, wheels = 0;
  int          position = -1;
  logic [31:0] lfsr = 32'h1357_9BDF;

  always @(posedge clk_core) begin
    logic [19:0] address;
    cycle++;

    // Check each response against the shadow at the request
    for (int slot = 0; slot < 2; slot++) begin
      if (rsp_valid[slot]) begin
        if (pending_cycle[slot].size() == 0) begin
          fail($sformatf("slot %0d: response without a read", slot));
        end else begin
          reads_checked++;
          if (cycle - pending_cycle[slot][0] != SRAM_RT)
            fail($sformatf("slot %0d: response after %0d cycles", slot, cycle - pending_cycle[slot][0]));
          if (rsp_data[slot] !== pending_data[slot][0])
            fail($sformatf("slot %0d: read %h expected %h", slot, rsp_data[slot], pending_data[slot][0]));
          void'(pending_cycle[slot].pop_front());
          void'(pending_data[slot].pop_front());
        end
      end
    end

    // Start a wheel, or stay idle for a cycle
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (position < 0 && run && !core_rst && lfsr[3:2] != 2'b00) begin
      position = 0;
      wheels++;
    end

    req_valid <= '0;
    req       <= '0;
    if (position >= 0) begin
      for (int slot = 0; slot < 2; slot++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        address = {11'h0, 6'h0, lfsr[2:0]};
        if (position == 1) begin
          if (slot == 0 && lfsr[9:8] != 2'b00) begin
            req_valid[0]  <= 1'b1;
            req[0].write  <= 1'b1;
            req[0].addr   <= address;
            req[0].wdata  <= {lfsr, 8'(cycle), lfsr};
            shadow[address] = {lfsr, 8'(cycle), lfsr};
            writes_done++;
          end
        end else if (lfsr[9:8] != 2'b00 && shadow.exists(address)) begin
          req_valid[slot] <= 1'b1;
          req[slot].write <= 1'b0;
          req[slot].addr  <= address;
          pending_cycle[slot].push_back(cycle + 1);
          pending_data[slot].push_back(shadow[address]);
        end
      end
      position = position == 3 ? -1 : position + 1;
      if (position < 0 && run && lfsr[5:4] != 2'b00) begin
        position = 0;
        wheels++;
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
    check(reads_checked > 1000, $sformatf("%0d reads checked, %0d writes in %0d wheels",
                                          reads_checked, writes_done, wheels));
    check(ring.low.timing_errors + ring.high.timing_errors == 0, "sram setup and hold");
    check(ring.low.contention_errors + ring.high.contention_errors == 0, "no bus contention");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ring controller test failed");
    $finish;
  end

endmodule
