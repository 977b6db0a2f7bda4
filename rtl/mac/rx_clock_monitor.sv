// Receive clock activity monitor

module rx_clock_monitor #(
  parameter int TIMEOUT = 16,
  parameter int GOOD    = 64
) (
  input  logic rx_clk,

  input  logic clk,
  input  logic por,
  output logic clock_active,
  output logic clock_lost
);

  // Divide the receive clock by 16 with a free-running counter. It has no
  // reset so that it runs through every reset of either domain.
  logic [3:0] divider = '0;

  always_ff @(posedge rx_clk)
    divider <= divider + 1'b1;

  // Sample the divided clock in the core domain
  logic [2:0] sample;

  always_ff @(posedge clk)
    sample <= {sample[1:0], divider[3]};

  logic edge_seen;
  assign edge_seen = sample[2] ^ sample[1];

  // Time the gap between edges and count edges in a row
  logic [$clog2(TIMEOUT+1)-1:0] idle;
  logic [$clog2(GOOD+1)-1:0]    run;

  always_ff @(posedge clk) begin
    if (por) begin
      idle         <= '0;
      run          <= '0;
      clock_active <= 1'b0;
    end else begin
      if (edge_seen) begin
        idle <= '0;
        if (run != GOOD[$bits(run)-1:0])
          run <= run + 1'b1;
        else
          clock_active <= 1'b1;
      end else if (idle != TIMEOUT[$bits(idle)-1:0]) begin
        idle <= idle + 1'b1;
      end else begin
        run          <= '0;
        clock_active <= 1'b0;
      end
    end
  end

  assign clock_lost = !clock_active;

endmodule
