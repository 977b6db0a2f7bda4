// Instrument snapshot checker

module snapshot_monitor
  import lsws_pkg::*;
#(
  parameter int LANES = 1
) (
  input logic             clk,
  input logic             rst_core,
  input logic             wheel_slot,
  input logic [LANES-1:0] sweep_busy,
  input logic [LANES-1:0] in_valid,
  input logic [LANES-1:0] in_ready,
  input event_t           in_event,
  input logic [LANES-1:0] accepted,
  input logic [LANES-1:0] upd_valid,
  input logic [LANES-1:0] snap_done,

  // Register bus of the core
  input logic             reg_req,
  input logic             reg_write,
  input logic [15:0]      reg_addr,
  input logic [31:0]      reg_wdata,
  input logic             reg_ack,
  input logic             reg_busy
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  localparam int WORDS = 40;

  typedef logic [31:0] words_t [WORDS];

  typedef struct {
    logic [10:0] index;
    logic [63:0] seq;
    longint      accept;
    longint      issue;
  } event_record_t;

  typedef enum {IDLE, ACKNOWLEDGE, START, TRACK, FINISH} state_t;

  words_t        table_words [string];
  // One spare element: Verilator 5.046 loses pushes and pops on an
  // unpacked array of one queue
  event_record_t queued [LANES + 1][$];
  event_record_t history [LANES + 1][$];
  longint        cycle = 0;
  logic [LANES-1:0] sweep_last = '0, done_last = '0;

  // The request in progress
  state_t      state = IDLE;
  logic [10:0] index;
  int          lane;
  longint      request, start, done_at;
  bit          included;
  logic [63:0] boundary_seq;
  int          tracked_event;

  // Results of the last completed request
  bit          result_valid = 1'b0, result_included;
  logic [10:0] result_index;
  logic [63:0] result_seq;
  int          snapshots = 0, tracked = 0, longest_wait = 0;

  // Model state after every event of the watched instruments
  task automatic load(input string path);
    int fd, code, index_value;
    string word;
    logic [63:0] seq;
    words_t words;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word != "snap") break;
      code = $fscanf(fd, "%d %h", index_value, seq);
      for (int k = 0; k < WORDS; k++) code = $fscanf(fd, "%h", words[k]);
      table_words[$sformatf("%0d %0h", index_value, seq)] = words;
    end
    $fclose(fd);
    note($sformatf("snapshot monitor: %0d model states from %s", table_words.size(), path));
  endtask

  function automatic int last_before(int k, logic [10:0] wanted, longint limit);
    for (int n = history[k].size() - 1; n >= 0; n--)
      if (history[k][n].index == wanted && history[k][n].accept < limit) return n;
    return -1;
  endfunction

  always @(posedge clk) begin
    int            n;
    event_record_t item;
    cycle++;

    // A new command replaces the one in progress, which is then abandoned
    if (reg_req && reg_write && reg_addr == REG_SNAPSHOT_BASE) begin
      state    = ACKNOWLEDGE;
      index    = reg_wdata[10:0];
      lane     = LANES == 1 ? 0 : int'(reg_wdata[1:0]);
      request  = cycle;
      result_valid = 1'b0;
    end else if (state == ACKNOWLEDGE && reg_ack) begin
      state = reg_busy ? IDLE : START;
    end

    // Start on the first wheel slot two or more cycles after the request
    // with no sweep pending or running
    if (state == START && cycle >= request + 2 && wheel_slot && !sweep_busy[lane] && !rst_core) begin
      start = cycle;
      n = last_before(lane, index, cycle);
      included = n >= 0;
      tracked_event = -1;
      if (n >= 0) begin
        boundary_seq = history[lane][n].seq;
        if (history[lane][n].issue < 0 || history[lane][n].issue >= cycle) begin
          state = TRACK;
          tracked_event = n;
          tracked++;
        end else begin
          state = FINISH;
          done_at = cycle + 2;
        end
      end else begin
        state = FINISH;
        done_at = cycle + 2;
      end
    end

    // Lane input queues, acceptances and issues
    for (int k = 0; k < LANES; k++) begin
      if (rst_core) begin
        queued[k].delete();
        history[k].delete();
        continue;
      end
      if (accepted[k]) begin
        if (queued[k].size() == 0) fail($sformatf("snapshot monitor: lane %0d accepts from an empty queue", k));
        else begin
          item = queued[k].pop_front();
          item.accept = cycle;
          item.issue  = -1;
          history[k].push_back(item);
        end
      end
      if (in_valid[k] && in_ready[k]) queued[k].push_back('{in_event.index, in_event.seq, -1, -1});
      if (upd_valid[k])
        foreach (history[k][m])
          if (history[k][m].issue < 0) begin
            history[k][m].issue = cycle;
            if (state == TRACK && k == lane && m == tracked_event && LANES > 1) begin
              state   = FINISH;
              done_at = cycle + 1 > start + 2 ? cycle + 1 : start + 2;
            end
            break;
          end
      // A finished sweep leaves every window empty
      if (sweep_last[k] && !sweep_busy[k]) history[k].delete();
      if (history[k].size() > 8192 && (state != TRACK || k != lane)) void'(history[k].pop_front());
    end
    if (rst_core && state != IDLE) state = IDLE;

    // The done flag rises exactly when the document says
    for (int k = 0; k < LANES; k++)
      if (snap_done[k] && !done_last[k]) begin
        // One lane: a snapshot that waits for an event's macro writes is
        // done after its pointer write, which comes before its issue
        if (LANES == 1 && k == lane && state == TRACK) begin
          check(cycle >= start + 2 && (history[lane][tracked_event].issue < 0 ||
                                       history[lane][tracked_event].issue >= cycle),
                $sformatf("snapshot of %03x: done %0d cycles after the request, between %0d and the issue",
                          index, cycle - request, start + 2 - request));
          state = FINISH;
          done_at = cycle;
        end
        if (k != lane || state != FINISH)
          fail($sformatf("snapshot monitor: lane %0d raises done unexpectedly", k));
        else begin
          check(cycle == done_at, $sformatf("snapshot of %03x: done %0d cycles after the request, expected %0d",
                                            index, cycle - request, done_at - request));
          if (int'(cycle - request) > longest_wait) longest_wait = int'(cycle - request);
          state           = IDLE;
          result_valid    = 1'b1;
          result_included = included;
          result_index    = index;
          result_seq      = boundary_seq;
          snapshots++;
        end
      end
    sweep_last = sweep_busy;
    done_last  = snap_done;
  end

  // Compare the words read by the host with the model state at the boundary
  function automatic void check_words(logic [10:0] wanted, logic [31:0] status, logic [31:0] words [$]);
    string  name;
    int     differ = 0;
    words_t want;
    check(status[0] && status[26:16] == wanted,
          $sformatf("snapshot of %03x: SNAPSHOT_STATUS %08x", wanted, status));
    if (!result_valid || result_index != wanted) begin
      fail($sformatf("snapshot of %03x: the testbench saw no completed snapshot", wanted));
      return;
    end
    if (words.size() != WORDS) begin
      fail($sformatf("snapshot of %03x: %0d words read", wanted, words.size()));
      return;
    end
    if (!result_included) begin
      foreach (want[k]) want[k] = '0;
    end else begin
      name = $sformatf("%0d %0h", wanted, result_seq);
      if (!table_words.exists(name)) begin
        fail($sformatf("snapshot of %03x: no model state after seq %0h", wanted, result_seq));
        return;
      end
      want = table_words[name];
    end
    foreach (want[k])
      if (words[k] !== want[k]) begin
        differ++;
        if (differ <= 6)
          fail($sformatf("snapshot of %03x at seq %0h: word %03x = %08x, expected %08x", wanted,
                         result_seq, 16'h0220 + 4 * k, words[k], want[k]));
      end
    check(differ == 0, $sformatf("snapshot of %03x: 40 words after seq %0h%s", wanted, result_seq,
                                 result_included ? "" : " (no event, all zero)"));
  endfunction

endmodule
