// Reset block testbench

module tb_lsws_resets;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  // Free-running clocks of every domain, unrelated phases. No core edge
  // falls on an edge of another domain, so a reset asserted from a core
  // register shows off the edges of its own clock.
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
  logic       rst_lane;
  logic [1:0] rx_request;

  lsws_resets dut (.*);

  localparam int CORE = 0, SRAM = 1, TX = 2, RX_A = 3, RX_B = 4, HOST = 5;
  localparam int SAMPLES = 60;

  function automatic logic [5:0] domain_resets();
    return {rst_host, rst_rx_b, rst_rx_a, rst_tx, rst_sram, rst_core};
  endfunction

  function automatic logic domain_reset(int domain);
    return domain_resets()[domain];
  endfunction

  // Wait for a rising edge of a domain's clock
  task automatic domain_edge(int domain);
    case (domain)
      SRAM:    @(posedge clk_sram);
      TX:      @(posedge clk_tx);
      RX_A:    @(posedge clk_rx_a);
      RX_B:    @(posedge clk_rx_b);
      HOST:    @(posedge clk_host);
      default: @(posedge clk_core);
    endcase
  endtask

  // Count the domain's own edges from the end of the hold to the release.
  // The hold falls just after the 18th core edge that follows the request.
  task automatic release_edges(int domain, output int edges);
    repeat (18) @(posedge clk_core);
    #0.5;
    edges = 0;
    while (domain_reset(domain) && edges < 10) begin
      domain_edge(domain);
      #0.01;
      edges++;
    end
  endtask

  // Pulse one request for a single core edge, as the register file does,
  // and sample every reset in the middle of each core cycle after it. Sample
  // j lies between the core edges j and j + 1 counted from the request edge.
  task automatic soft_reset(int domain, string name);
    logic [SAMPLES:1] core_level, own_level;
    logic [5:0]       others;
    int               first_high, high, edges;
    logic             was_high;
    note($sformatf("soft reset of %s", name));
    @(negedge clk_core);
    was_high = domain_reset(domain);
    reset_request[domain] = 1'b1;
    others = '0;
    fork
      begin
        for (int j = 1; j <= SAMPLES; j++) begin
          @(negedge clk_core);
          reset_request = '0;
          core_level[j] = rst_core;
          own_level[j]  = domain_reset(domain);
          others |= domain_resets() & ~(6'b1 << domain) & ~(domain == SRAM ? 6'b1 : 6'b0);
        end
      end
      release_edges(domain, edges);
    join

    check(!was_high && domain_resets() == '0, $sformatf("%s reset low before and after", name));
    check(others == '0, $sformatf("no other domain reset by the %s request", name));
    check(por_core == 1'b0 && por_host == 1'b0,
          $sformatf("power-on resets untouched by the %s request", name));
    if (domain != CORE)
      check(own_level[3], $sformatf("%s reset asserted within three core cycles of the request edge",
                                    name));

    // The core reset rises after the second edge that follows the request
    // edge and is high for 19 core cycles, 16 more after an sram request
    first_high = 0;
    high  = 0;
    for (int j = SAMPLES; j >= 1; j--)
      if (core_level[j]) begin
        first_high = j;
        high++;
      end
    if (domain == CORE || domain == SRAM) begin
      check(first_high == 3 && high == (domain == SRAM ? 35 : 19),
            $sformatf("%s request: core reset from sample %0d for %0d core cycles, expected 3 and %0d",
                      name, first_high, high, domain == SRAM ? 35 : 19));
    end
    if (domain != CORE)
      check(edges == 3, $sformatf("%s reset released by the third %s edge after the hold, took %0d",
                                  name, name, edges));
  endtask

  // A receive domain held by its clock monitor must stay in reset without a
  // gap from power-on until the monitor reports its clock
  int  rx_b_gaps = 0;
  bit  watch_rx_b = 1'b0;

  always @(posedge clk_rx_b)
    if (watch_rx_b && !rst_rx_b) rx_b_gaps++;

  // Count core clock phases where the lane reset differs from rst_core
  int lane_differs = 0;

  always @(clk_core)
    if (rst_lane !== rst_core) lane_differs++;

  // Every reset rises and falls on a rising edge of its own clock, except
  // where power-on or a lost receive clock asserts it
  logic power_on;
  assign power_on = !reset_button_n || !pll_lock;

  reset_edge_monitor #(.NAME("rst_core")) core_edges (
    .clk(clk_core), .rst(rst_core), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_lane")) lane_edges (
    .clk(clk_core), .rst(rst_lane), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_sram")) sram_edges (
    .clk(clk_sram), .rst(rst_sram), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_tx")) tx_edges (
    .clk(clk_tx), .rst(rst_tx), .asynchronous(power_on));
  reset_edge_monitor #(.NAME("rst_rx_a")) rx_a_edges (
    .clk(clk_rx_a), .rst(rst_rx_a), .asynchronous(power_on || rx_clock_lost[0]));
  reset_edge_monitor #(.NAME("rst_rx_b")) rx_b_edges (
    .clk(clk_rx_b), .rst(rst_rx_b), .asynchronous(power_on || rx_clock_lost[1]));
  reset_edge_monitor #(.NAME("rst_host")) host_edges (
    .clk(clk_host), .rst(rst_host), .asynchronous(power_on));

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
    soft_reset(CORE, "core");
    soft_reset(SRAM, "sram");
    soft_reset(TX,   "tx");
    soft_reset(RX_A, "rx_a");
    soft_reset(RX_B, "rx_b");
    soft_reset(HOST, "host");

    // A receive clock that stops and returns
    note("rx_a clock stops and returns");
    rx_a_running = 0;
    #200;
    rx_clock_lost[0] = 1'b1;
    #1;
    check(rst_rx_a === 1'b1, "rx_a reset asserted at once with its clock stopped");
    #49;
    check(rst_rx_b === 1'b0 && rst_core === 1'b0, "other domains run on");
    #500;
    rx_a_running = 1;
    #200;
    rx_clock_lost[0] = 1'b0;
    repeat (10) @(posedge clk_core);
    check(rst_rx_a === 1'b1, "rx_a reset still held 10 core cycles after the clock is back");
    repeat (30) @(posedge clk_core);
    check(rst_rx_a === 1'b0, "rx_a reset released after the hold");

    // PLL loses lock while the rx_b monitor reports its clock lost, as it
    // does after every power-on reset until it has counted the clock again
    note("PLL loses lock, rx_b clock not yet counted");
    pll_lock = 1'b0;
    #1;
    check(domain_resets() == '1 && por_core && por_host, "loss of lock resets everything at once");
    rx_clock_lost[1] = 1'b1;
    watch_rx_b = 1'b1;
    #100;
    pll_lock = 1'b1;
    #1000;
    check(rx_b_gaps == 0, $sformatf("rx_b reset held without a gap after power-on (%0d low samples)",
                                    rx_b_gaps));
    check(domain_resets() == 6'b010000, "every other reset released after lock returns");
    rx_clock_lost[1] = 1'b0;
    watch_rx_b = 1'b0;
    repeat (25) @(posedge clk_core);
    check(domain_resets() == '0, "rx_b released once its clock is reported");
    check(lane_differs == 0, $sformatf("the lane reset equal to rst_core (%0d core phases differ)",
                                       lane_differs));

    // Check the edges of every reset over the whole run
    core_edges.final_check();
    lane_edges.final_check();
    sram_edges.final_check();
    tx_edges.final_check();
    rx_a_edges.final_check();
    rx_b_edges.final_check();
    host_edges.final_check();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset block testbench failed");
    $finish;
  end

endmodule
