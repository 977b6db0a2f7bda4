// EHXPLLL simulation model

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter        CLKOP_ENABLE     = "ENABLED",
  parameter        CLKOS_ENABLE     = "DISABLED",
  parameter        CLKOS2_ENABLE    = "DISABLED",
  parameter        CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter        FEEDBK_PATH      = "CLKOP",
  parameter        CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        OUTDIVIDER_MUXA  = "DIVA",
  parameter        OUTDIVIDER_MUXB  = "DIVB",
  parameter        OUTDIVIDER_MUXC  = "DIVC",
  parameter        OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter        STDBY_ENABLE     = "DISABLED",
  parameter        REFIN_RESET      = "DISABLED",
  parameter        SYNC_ENABLE      = "DISABLED",
  parameter        INT_LOCK_STICKY  = "ENABLED",
  parameter        DPHASE_SOURCE    = "DISABLED",
  parameter        PLLRST_ENA       = "DISABLED",
  parameter        INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  timeunit 1ns;
  timeprecision 1ps;

  // Input cycles before the outputs start and before LOCK rises
  localparam int MEASURE_CYCLES = 8;
  localparam int LOCK_CYCLES    = 16;

  localparam logic [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                    CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  function automatic int divider(int k);
    case (k)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Phase in VCO cycles, coarse and eighths
  function automatic real phase(int k);
    case (k)
      0:       return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1:       return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2:       return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  // Feedback output selects the VCO period
  function automatic int feedback_output();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  localparam int FEEDBACK = feedback_output();

  logic [3:0] out_level = '0;
  logic       locked    = 1'b0;
  logic       running   = 1'b0;
  bit         restart   = 1'b0;
  realtime    input_period = 0.0;
  realtime    start_time   = 0.0;

  assign CLKOP    = out_level[0];
  assign CLKOS    = out_level[1];
  assign CLKOS2   = out_level[2];
  assign CLKOS3   = out_level[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out_level[FEEDBACK];

  wire reset_in = (PLLRST_ENA == "ENABLED") && RST;

  // Measure the reference and start the outputs on a reference edge
  initial begin : measure
    realtime last_edge;
    int      stable;
    forever begin
      running = 1'b0;
      locked  = 1'b0;
      stable  = 0;
      @(posedge CLKI);
      while (reset_in) @(posedge CLKI);
      last_edge = $realtime;
      while (stable < MEASURE_CYCLES) begin
        @(posedge CLKI);
        if (reset_in) break;
        input_period = $realtime - last_edge;
        last_edge = $realtime;
        stable++;
      end
      if (stable < MEASURE_CYCLES) continue;
      start_time = $realtime;
      running = 1'b1;
      repeat (LOCK_CYCLES) @(posedge CLKI or posedge reset_in) if (reset_in) break;
      if (!reset_in) begin
        locked = 1'b1;
        @(posedge reset_in);
      end
      restart = 1'b1;
      running = 1'b0;
      @(negedge reset_in);
      restart = 1'b0;
    end
  end

  // Shift selected outputs in simulation only, to try other clock phases
  int      shift_mask = 0;
  int      shift_ps   = 0;
  initial begin
    void'($value$plusargs("pll_shift_mask=%d", shift_mask));
    void'($value$plusargs("pll_shift_ps=%d", shift_ps));
  end

  // Generate the four outputs by merging their edge times
  initial begin : generate_outputs
    realtime vco_period, half_period [4], next_edge [4], earliest, offset;
    forever begin
      out_level = '0;
      wait (running);
      vco_period = input_period * CLKI_DIV / CLKFB_DIV / divider(FEEDBACK);
      for (int k = 0; k < 4; k++) begin
        half_period[k] = vco_period * divider(k) / 2.0;
        offset = (phase(k) - phase(FEEDBACK)) * vco_period;
        if (shift_mask[k]) offset += shift_ps / 1000.0;
        while (offset < 0.0) offset += 2.0 * half_period[k];
        while (offset >= 2.0 * half_period[k]) offset -= 2.0 * half_period[k];
        next_edge[k] = start_time + offset;
      end
      while (running && !restart) begin
        earliest = next_edge[0];
        for (int k = 1; k < 4; k++) if (next_edge[k] < earliest) earliest = next_edge[k];
        if (earliest > $realtime) #(earliest - $realtime);
        for (int k = 0; k < 4; k++) begin
          if (next_edge[k] <= earliest + 0.0001) begin
            if (ENABLED[k]) out_level[k] = ~out_level[k];
            next_edge[k] += half_period[k];
          end
        end
      end
    end
  end

endmodule
