// Reset generation and synchronizers

module lsws_resets #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic       reset_button_n,
  input  logic       pll_lock,

  input  logic       clk_core,
  input  logic       clk_sram,
  input  logic       clk_tx,
  input  logic       clk_rx_a,
  input  logic       clk_rx_b,
  input  logic       clk_host,

  // Core domain: soft reset requests and lost receive clocks
  input  logic [5:0] reset_request,
  input  logic [1:0] rx_clock_lost,

  output logic       por_core,
  output logic       por_host,
  output logic       rst_core,
  output logic       rst_lane,
  output logic       rst_sram,
  output logic       rst_tx,
  output logic       rst_rx_a,
  output logic       rst_rx_b,
  output logic       rst_host,

  // Core domain: rx reset requests for the read sides of the record buffers
  output logic [1:0] rx_request
);

  localparam int CORE = 0, SRAM = 1, TX = 2, RX_A = 3, RX_B = 4, HOST = 5;

  // Power-on source: the button or a PLL out of lock
  logic power_on;
  assign power_on = !reset_button_n || !pll_lock;

  // Release the power-on reset of the core domain
  reset_synchronizer #(.STAGES(4)) core_power_on (
    .clk (clk_core), .arst (power_on), .request (1'b0), .rst (por_core));

  // Stretch each request in the core domain. The counters sit outside every
  // soft reset, so a core reset cannot cut its own request short.
  localparam int COUNT_W = $clog2(2 * HOLD_CYCLES + 1);

  logic [5:0][COUNT_W-1:0] remaining;
  logic [5:0]              hold;
  logic [5:0]              trigger;

  assign trigger = reset_request | {1'b0, rx_clock_lost, 3'b000};

  // Hold each rx domain straight from the power-on reset into the clock
  // monitor's report, because the monitor's report only starts one core
  // cycle after por_core
  always_ff @(posedge clk_core)
    if (por_core) begin
      remaining <= '0;
      hold      <= (6'b1 << RX_A) | (6'b1 << RX_B);
    end else begin
      for (int domain = 0; domain < 6; domain++) begin
        if (trigger[domain])
          remaining[domain] <= COUNT_W'(HOLD_CYCLES);
        else if (remaining[domain] != '0)
          remaining[domain] <= remaining[domain] - 1'b1;
        hold[domain] <= trigger[domain] || remaining[domain] != '0;
      end
    end

  // Keep the core in reset a little longer than the sram side, so the wheel
  // is counted again before any lane can use it
  logic [COUNT_W-1:0] sram_tail;
  logic               core_hold;

  always_ff @(posedge clk_core)
    if (por_core) begin
      sram_tail <= '0;
      core_hold <= 1'b0;
    end else begin
      if (hold[SRAM])            sram_tail <= COUNT_W'(HOLD_CYCLES);
      else if (sram_tail != '0)  sram_tail <= sram_tail - 1'b1;
      core_hold <= hold[CORE] || hold[SRAM] || sram_tail != '0;
    end

  // The read sides of the record buffers take the rx requests in the core
  // domain without delay. A lost receive clock presets the rx synchronizer
  // directly, since the domain then has no edge to assert it on.
  assign rx_request = {por_core || rx_clock_lost[1] || hold[RX_B],
                       por_core || rx_clock_lost[0] || hold[RX_A]};

  // Assert on power-on at once and on a request at an edge of the domain's
  // own clock, so that no reset changes inside a capture window of the
  // logic that takes it as data. Release on the domain's own clock.
  reset_synchronizer #(.SAME_CLOCK(1)) core_release (
    .clk (clk_core), .arst (power_on), .request (core_hold), .rst (rst_core));

  // Give the lane a synchronizer of its own, with the timing of rst_core,
  // so that its wide reset tree shares no gate with the rest of the core
  reset_synchronizer #(.SAME_CLOCK(1)) lane_release (
    .clk (clk_core), .arst (power_on), .request (core_hold), .rst (rst_lane));

  reset_synchronizer sram_release (
    .clk (clk_sram), .arst (power_on), .request (hold[SRAM]), .rst (rst_sram));
  reset_synchronizer tx_release (
    .clk (clk_tx), .arst (power_on), .request (hold[TX]), .rst (rst_tx));
  reset_synchronizer rx_a_release (
    .clk (clk_rx_a), .arst (power_on || rx_clock_lost[0]), .request (hold[RX_A]), .rst (rst_rx_a));
  reset_synchronizer rx_b_release (
    .clk (clk_rx_b), .arst (power_on || rx_clock_lost[1]), .request (hold[RX_B]), .rst (rst_rx_b));
  reset_synchronizer host_release (
    .clk (clk_host), .arst (power_on), .request (hold[HOST]), .rst (rst_host));
  reset_synchronizer host_power_on (
    .clk (clk_host), .arst (power_on), .request (1'b0), .rst (por_host));

endmodule

// Reset synchronizer with a power-on and a request input

module reset_synchronizer #(
  parameter int STAGES     = 3,
  parameter bit SAME_CLOCK = 0
) (
  input  logic clk,
  input  logic arst,
  input  logic request,
  output logic rst
);

  logic [STAGES-1:0] stage = '1;

  // Shift a request from another clock through the stages, which then
  // act as its synchronizer. Keep the copies apart: synthesis would merge
  // equal synchronizers.
  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst)
      stage <= '1;
    else if (SAME_CLOCK && request)
      stage <= '1;
    else
      stage <= {stage[STAGES-2:0], !SAME_CLOCK && request};

  assign rst = stage[STAGES-1];

endmodule
