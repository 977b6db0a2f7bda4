// Lane latency and update monitor

module lane_monitor #(
  parameter int LANE       = 0,
  parameter bit ALL_EVENTS = 1'b0
) (
  input logic         clk,
  input logic         reset,
  input logic         sweep_busy,
  input logic         counting,
  input logic         in_valid,
  input logic         in_ready,
  input logic         accepted,
  input logic         upd_valid,
  input logic [8:0]   upd_slot,
  input logic [127:0] upd_data,
  input logic         injected
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  typedef struct {
    int           slot;
    int           latency;
    logic [23:0]  seq;
    logic [127:0] update;
  } expected_t;

  expected_t expected [$];
  longint    accept_cycles [$];
  int        accept_epochs [$];
  int        epoch = 0;
  bit        sweep_last = 1'b0;
  bit        offline = 1'b0;
  int        dump = 0;
  longint    cycle = 0;
  int        issued = 0, accepted_count = 0, latency_misses = 0, update_misses = 0;
  longint    busy_cycles = 0, stall_cycles = 0, first_accept = -1, last_issue = 0;
  int        latency_min = 1 << 30, latency_max = 0;
  bit        loaded = 1'b0;

  // Updates with the lag flag (bit 31 of the horizon block), as issued and
  // as the model gives them
  int        lagging = 0, lagging_expected = -1;

  // A "cut" line of lanes.exp marks a core reset in mid-traffic: the events
  // expected before it that the lane has not issued when the reset comes
  // are lost with the reset
  int        cuts [$];
  int        taken = 0;
  int        lost = 0;
  bit        reset_last = 1'b0;

  // Read this lane's events, in acceptance order
  task automatic load(input string path);
    int fd, code, lane, slot, latency;
    string word;
    logic [23:0]  seq;
    logic [127:0] update;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("lane %0d: cannot open %s", LANE, path));
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "cut") begin
        cuts.push_back(taken + expected.size());
        continue;
      end
      if (word == "lagging") begin
        code = $fscanf(fd, "%d", lagging_expected);
        continue;
      end
      if (word != "event") break;
      code = $fscanf(fd, "%d %d %d %h %h", lane, slot, latency, seq, update);
      if (lane == LANE || ALL_EVENTS) expected.push_back('{slot, latency, seq, update});
    end
    $fclose(fd);
    loaded = 1'b1;
  endtask

  always @(posedge clk) begin
    longint accepted_at;
    expected_t want;
    cycle++;
    if (counting && sweep_last && !sweep_busy) epoch++;
    sweep_last = sweep_busy;
    if (accept_cycles.size() != 0) busy_cycles++;
    if (in_valid && !in_ready) stall_cycles++;

    if (reset && !reset_last && counting && cuts.size() != 0) begin
      accept_cycles.delete();
      accept_epochs.delete();
      while (taken < cuts[0] && expected.size() != 0) begin
        void'(expected.pop_front());
        taken++;
        lost++;
      end
      void'(cuts.pop_front());
      note($sformatf("lane %0d: %0d expected events lost with the core reset", LANE, lost));
    end
    reset_last = reset;

    if (reset && accept_cycles.size() != 0) begin
      fail($sformatf("lane %0d: reset with %0d accepted events not issued", LANE, accept_cycles.size()));
      accept_cycles.delete();
      accept_epochs.delete();
    end

    if (accepted && !reset) begin
      accept_cycles.push_back(cycle);
      accept_epochs.push_back(epoch);
      accepted_count++;
      if (first_accept < 0) first_accept = cycle;
    end

    // A duplicate that the testbench forces on the lane output is not an event
    if (upd_valid && !reset && injected) begin
      note($sformatf("lane %0d: duplicate of slot %0d forced on the lane output", LANE, upd_slot));
    end else if (upd_valid && !reset) begin
      issued++;
      if (upd_data[31]) lagging++;
      last_issue = cycle;
      if (accept_cycles.size() == 0) begin
        fail($sformatf("lane %0d: update of slot %0d without an accepted event", LANE, upd_slot));
      end else if (offline) begin
        accepted_at = accept_cycles.pop_front();
        if (int'(cycle - accepted_at) < latency_min) latency_min = int'(cycle - accepted_at);
        if (int'(cycle - accepted_at) > latency_max) latency_max = int'(cycle - accepted_at);
        if (dump != 0)
          $fdisplay(dump, "update %0d %0d %0d %0d %032x %0d", LANE, upd_slot, cycle - accepted_at,
                    accept_epochs[0], upd_data, accepted_at);
        void'(accept_epochs.pop_front());
      end else if (expected.size() == 0) begin
        fail($sformatf("lane %0d: update of slot %0d beyond the expected events", LANE, upd_slot));
        void'(accept_cycles.pop_front());
        void'(accept_epochs.pop_front());
      end else begin
        accepted_at = accept_cycles.pop_front();
        if (dump != 0)
          $fdisplay(dump, "update %0d %0d %0d %0d %032x %0d", LANE, upd_slot, cycle - accepted_at,
                    accept_epochs[0], upd_data, accepted_at);
        void'(accept_epochs.pop_front());
        want = expected.pop_front();
        taken++;
        if (int'(cycle - accepted_at) < latency_min) latency_min = int'(cycle - accepted_at);
        if (int'(cycle - accepted_at) > latency_max) latency_max = int'(cycle - accepted_at);
        if (want.slot != int'(upd_slot) || want.update !== upd_data) begin
          update_misses++;
          fail($sformatf("lane %0d: slot %0d update %032x, expected slot %0d update %032x (seq %06x)",
                         LANE, upd_slot, upd_data, want.slot, want.update, want.seq));
        end else begin
          pass($sformatf("lane %0d: update of seq %06x", LANE, want.seq));
        end
        if (want.latency < 0) begin
          latency_misses++;
          fail($sformatf("lane %0d: seq %06x latency %0d cycles, the model gives none",
                         LANE, want.seq, cycle - accepted_at));
        end else if (longint'(want.latency) != cycle - accepted_at) begin
          latency_misses++;
          fail($sformatf("lane %0d: seq %06x latency %0d cycles, expected %0d",
                         LANE, want.seq, cycle - accepted_at, want.latency));
        end else begin
          pass($sformatf("lane %0d: latency of seq %06x", LANE, want.seq));
        end
      end
    end
  end

endmodule
