// MDIO master and PHY resets

module mdio_master #(
  parameter int HALF_PERIOD    = 12,
  parameter int RELEASE_CYCLES = 500_000
) (
  input  logic        clk,
  input  logic        por,

  input  logic        command_valid,
  input  logic [31:0] command_word,

  output logic [1:0]  command_op,
  output logic [4:0]  command_phy,
  output logic [4:0]  command_register,
  output logic [15:0] command_data,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        no_answer,
  output logic [15:0] read_data,

  input  logic [1:0]  phy_hold,
  output logic [1:0]  phy_in_reset,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic [1:0]  phy_reset_n
);

  localparam int PERIOD     = 2 * HALF_PERIOD;
  localparam int PHASE_W    = $clog2(PERIOD);
  localparam int IDLE_BIT   = 64;
  localparam int TURNAROUND = 46;
  localparam int FIRST_DATA = 48;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  // Synchronize the line
  logic [1:0] mdio_sync;

  always_ff @(posedge clk)
    mdio_sync <= {mdio_sync[0], mdio_in};

  // Frame sequencer
  logic               running, reading, mdc_level, drive, level, ta_sample;
  logic [PHASE_W-1:0] phase;
  logic [6:0]         bit_index;
  logic [31:0]        frame;
  logic [15:0]        read_shift;
  logic               command_known;

  assign command_known = command_word[31:30] == OP_WRITE || command_word[31:30] == OP_READ;

  always_ff @(posedge clk) begin
    if (por) begin
      running          <= 1'b0;
      reading          <= 1'b0;
      phase            <= '0;
      bit_index        <= '0;
      frame            <= '0;
      read_shift       <= '0;
      ta_sample        <= 1'b0;
      mdc_level        <= 1'b0;
      drive            <= 1'b0;
      level            <= 1'b1;
      command_op       <= '0;
      command_phy      <= '0;
      command_register <= '0;
      command_data     <= '0;
      done             <= 1'b0;
      refused          <= 1'b0;
      no_answer        <= 1'b0;
      read_data        <= '0;
    end else if (command_valid && command_known && !running) begin
      // Take the command and start the preamble
      running          <= 1'b1;
      reading          <= command_word[31:30] == OP_READ;
      phase            <= '0;
      bit_index        <= '0;
      frame            <= {2'b01, command_word[31:30], command_word[28:24], command_word[20:16],
                           2'b10, command_word[15:0]};
      drive            <= 1'b1;
      level            <= 1'b1;
      command_op       <= command_word[31:30];
      command_phy      <= command_word[28:24];
      command_register <= command_word[20:16];
      command_data     <= command_word[15:0];
      done             <= 1'b0;
      refused          <= 1'b0;
      no_answer        <= 1'b0;
    end else if (running) begin
      phase <= phase == PHASE_W'(PERIOD - 1) ? '0 : phase + 1'b1;

      // Refuse a command while a frame runs, without holding the frame up
      if (command_valid && command_known)
        refused <= 1'b1;

      // Raise MDC and take the bit that the synchronizer saw two cycles ago
      if (phase == PHASE_W'(HALF_PERIOD - 1) && bit_index != 7'(IDLE_BIT)) begin
        mdc_level <= 1'b1;
        if (reading && bit_index == 7'(FIRST_DATA - 1))
          ta_sample <= mdio_sync[1];
        if (reading && bit_index >= 7'(FIRST_DATA))
          read_shift <= {read_shift[14:0], mdio_sync[1]};
      end

      // Lower MDC and put out the next bit
      if (phase == PHASE_W'(PERIOD - 1)) begin
        mdc_level <= 1'b0;
        bit_index <= bit_index + 1'b1;
        if (bit_index >= 7'd32)
          frame <= {frame[30:0], 1'b0};
        level <= bit_index + 1'b1 < 7'd32 ? 1'b1 : bit_index == 7'd31 ? frame[31] : frame[30];
        drive <= bit_index + 1'b1 < 7'(TURNAROUND) ||
                 (!reading && bit_index + 1'b1 < 7'(IDLE_BIT));

        if (bit_index == 7'(IDLE_BIT)) begin
          running <= 1'b0;
          done    <= 1'b1;
          if (reading) begin
            read_data <= read_shift;
            no_answer <= ta_sample;
          end
        end
      end
    end
  end

  assign busy = running;

  // Hold each PHY in reset while its bit is set and for RELEASE_CYCLES after
  localparam int RELEASE_W = $clog2(RELEASE_CYCLES + 1);

  logic [1:0][RELEASE_W-1:0] release_count;

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      if (por || phy_hold[k]) begin
        release_count[k] <= RELEASE_W'(RELEASE_CYCLES);
        phy_in_reset[k]  <= 1'b1;
      end else begin
        if (release_count[k] != '0)
          release_count[k] <= release_count[k] - 1'b1;
        phy_in_reset[k] <= release_count[k] != '0;
      end

  // Gate the pins with the power-on reset itself, so they take their reset
  // state at once even while the core clock is stopped
  assign mdc         = mdc_level && !por;
  assign mdio_oe     = drive && !por;
  assign mdio_out    = level;
  assign phy_reset_n = por ? 2'b00 : ~phy_in_reset;

endmodule
