// Reset block testbench

module tb_lsws_resets;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  // Free-running clocks of every domain, unrelated phases
  logic clk_core = 0, clk_sram = 0, clk_tx = 0, clk_rx_a = 0, clk_rx_b = 0, clk_host = 0;
  bit   rx_a_running = 1;

  always #10.0  clk_core = ~clk_core;
  always #5.0   clk_sram = ~clk_sram;
  always #4.0   clk_tx   = ~clk_tx;
  always #4.1   if (rx_a_running) clk_rx_a = ~clk_rx_a;
  always #3.9   clk_rx_b = ~clk_rx_b;
  always #8.333 clk_host = ~clk_host;

  logic       reset_button_n = 1'b0, pll_lock = 1'b0;
  logic [5:0] reset_request = '0;
  logic [1:0] rx_clock_lost = '0;
  logic       por_core, por_host, rst_core, rst_sram, rst_tx, rst_rx_a, rst_rx_b, rst_host;

  lsws_resets dut (.*);

  localparam int CORE = 0, SRAM = 1, TX = 2, RX_A = 3, RX_B = 4, HOST = 5;

  function automatic logic [5:0] domain_resets();
    return {rst_host, rst_rx_b, rst_rx_a, rst_tx, rst_sram, rst_core};
  endfunction

  // Count core cycles while a domain's reset is high
  task automatic soft_reset(int domain, string name, int expected_core_cycles);
    int high = 0, core_high = 0;
    logic [5:0] others;
    note($sformatf("soft reset of %s", name));
    @(negedge clk_core);
    reset_request[domain] = 1'b1;
    @(negedge clk_core);
    reset_request = '0;
    others = '0;
    repeat (80) begin
      @(posedge clk_core);
      if (domain_resets()[domain]) high++;
      if (rst_core) core_high++;
      others |= domain_resets() & ~(6'b1 << domain) & ~(domain == SRAM ? 6'b1 : 6'b0);
    end
    check(high >= 16, $sformatf("%s reset held %0d core cycles, at least 16", name, high));
    check(domain_resets() == '0, $sformatf("%s reset released", name));
    check(others == '0, $sformatf("no other domain reset by the %s request", name));
    check(por_core == 1'b0 && por_host == 1'b0,
          $sformatf("power-on resets untouched by the %s request", name));
    if (domain == SRAM)
      check(core_high >= high + 16, $sformatf("core held %0d cycles, sram %0d, core at least 16 longer",
                                              core_high, high));
  endtask

  initial begin
    if ($test$plusargs("verbose")) verbose = 1;
    note("reset block: start");

    // Power-on with the PLL out of lock
    #1;
    check(domain_resets() == '1 && por_core && por_host, "every reset high at power-on");
    #200;
    pll_lock = 1'b1;
    #200;
    check(domain_resets() == '1, "button held: every reset stays high");
    reset_button_n = 1'b1;
    #300;
    check(domain_resets() == '0 && !por_core && !por_host, "every reset released after the button");

    // Each soft reset alone
    soft_reset(CORE, "core", 16);
    soft_reset(SRAM, "sram", 16);
    soft_reset(TX,   "tx",   16);
    soft_reset(RX_A, "rx_a", 16);
    soft_reset(RX_B, "rx_b", 16);
    soft_reset(HOST, "host", 16);

    // A receive clock that stops and returns
    note("rx_a clock stops and returns");
    rx_a_running = 0;
    #200;
    rx_clock_lost[0] = 1'b1;
    #50;
    check(rst_rx_a === 1'b1, "rx_a reset asserted with its clock stopped");
    check(rst_rx_b === 1'b0 && rst_core === 1'b0, "other domains run on");
    #500;
    rx_a_running = 1;
    #200;
    rx_clock_lost[0] = 1'b0;
    repeat (10) @(posedge clk_core);
    check(rst_rx_a === 1'b1, "rx_a reset still held 10 core cycles after the clock is back");
    repeat (30) @(posedge clk_core);
    check(rst_rx_a === 1'b0, "rx_a reset released after the hold");

    // PLL loses lock
    note("PLL loses lock");
    pll_lock = 1'b0;
    #1;
    check(domain_resets() == '1 && por_core && por_host, "loss of lock resets everything at once");
    pll_lock = 1'b1;
    #300;
    check(domain_resets() == '0, "every reset released after lock returns");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset block testbench failed");
    $finish;
  end

endmodule
