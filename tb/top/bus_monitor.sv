// Register bus, map command and horizon apply checker

module bus_monitor
  import lsws_pkg::*;
#(
  parameter int LANES = 1
) (
  input logic                    clk,
  input logic                    por,
  input logic                    rst_core,
  input logic                    rst_sram,
  input logic                    rst_tx,
  input logic                    rst_rx_a,
  input logic                    rst_rx_b,
  input logic [LANES-1:0]        sweep_busy,

  // Register bus of the core
  input logic                    reg_req,
  input logic                    reg_write,
  input logic [15:0]             reg_addr,
  input logic [31:0]             reg_wdata,
  input logic                    reg_ack,
  input logic                    reg_busy,
  input logic [31:0]             reg_rdata,

  // Updates as issued
  input logic [LANES-1:0]        upd_valid,
  input logic [LANES-1:0][127:0] upd_data,

  // Instrument map: records in and out, host commands
  input logic                    map_in_valid,
  input logic                    map_in_ready,
  input record_t                 map_in_record,
  input logic                    map_out_valid,
  input logic                    map_out_ready,
  input logic                    map_out_found,
  input index_t                  map_out_index,
  input horizon_t                map_out_horizon,
  input logic                    map_cmd_valid,
  input logic [1:0]              map_cmd_op,
  input logic [31:0]             map_cmd_id,
  input logic [31:0]             map_cmd_value
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  // Reset state seen by a request: core, sram, tx, rx_a, rx_b, sweep
  localparam int CORE = 0, SRAM = 1, TX = 2, RX_A = 3, RX_B = 4, SWEEP = 5;

  typedef struct {
    longint      cycle;
    realtime     time_ns;
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [5:0]  resets;
    longint      issued_before;
    longint      since_issue;
    bit          busy;
    logic [31:0] rdata;
  } request_t;

  typedef struct {
    longint      cycle;
    logic [31:0] id;
    logic [31:0] value;
    bit          old_known;
    logic [13:0] old_result;
    longint      nearest;
  } map_write_t;

  typedef struct {
    longint      request;
    longint      acknowledge;
    bit          swept;
    bit          sweep_ended;
    longint      issued_before_max;
    longint      first_after;
    longint      delivered_after_min;
  } apply_t;

  request_t   requests [$];
  map_write_t map_writes [$];
  apply_t     applies [$];
  longint     map_entered [$];
  logic [31:0] map_ids [$];
  longint     cycle = 0;
  longint     issued = 0;
  realtime    reset_end [6];
  logic [5:0] resets_last = '0;
  longint     issued_max = -1;
  longint     core_reset_cycle = -1;
  longint     last_issue = -1;

  function automatic logic [13:0] map_result(logic found, index_t index, horizon_t horizon);
    return found ? {1'b1, horizon, index} : '0;
  endfunction

  always @(posedge clk) begin
    logic [5:0]  resets_now;
    longint      seq, distance, entered;
    logic [31:0] id;
    logic [13:0] result;
    request_t    item;
    cycle++;
    resets_now = {|sweep_busy, rst_rx_b, rst_rx_a, rst_tx, rst_sram, rst_core};
    for (int d = 0; d < 6; d++)
      if (resets_last[d] && !resets_now[d]) reset_end[d] = $realtime;
    resets_last = resets_now;

    // Requests with the reset state and the count of issued updates before them
    if (reg_req) begin
      item.cycle         = cycle;
      item.time_ns       = $realtime;
      item.write         = reg_write;
      item.address       = reg_addr;
      item.wdata         = reg_wdata;
      item.resets        = resets_now;
      item.issued_before = issued;
      item.since_issue   = last_issue < 0 ? -1 : cycle - last_issue;
      item.busy          = 1'b0;
      item.rdata         = '0;
      requests.push_back(item);
    end
    if (reg_ack && requests.size() != 0) begin
      requests[$].busy  = reg_busy;
      requests[$].rdata = reg_rdata;
    end

    // Updates issued, cleared with the counters by a core reset
    if (rst_core) core_reset_cycle = cycle;
    if (rst_core) issued = 0;
    else issued += $countones(upd_valid);
    if (|upd_valid) last_issue = cycle;
    for (int k = 0; k < LANES; k++)
      if (upd_valid[k] && longint'(upd_data[k][87:64]) > issued_max) issued_max = longint'(upd_data[k][87:64]);

    // Horizon apply: the switch must lie between the events issued before the
    // write reached the core and the records delivered after its reply
    if (reg_req && reg_write && reg_addr == REG_HORIZON_APPLY)
      applies.push_back('{cycle, -1, 1'b0, 1'b0, -1, -1, -1});
    if (applies.size() != 0) begin
      if (applies[$].acknowledge == -1 && reg_ack) applies[$].acknowledge = reg_busy ? -2 : cycle;
      if (|sweep_busy && !rst_core && applies[$].acknowledge >= 0) applies[$].swept = 1'b1;
      if (applies[$].swept && !applies[$].sweep_ended && !(|sweep_busy)) begin
        applies[$].sweep_ended = 1'b1;
        applies[$].issued_before_max = issued_max;
      end
      for (int k = 0; k < LANES; k++)
        if (upd_valid[k] && applies[$].sweep_ended) begin
          seq = longint'(upd_data[k][87:64]);
          if (applies[$].first_after < 0 || seq < applies[$].first_after) applies[$].first_after = seq;
        end
      if (map_in_valid && map_in_ready && applies[$].acknowledge >= 0) begin
        seq = longint'(map_in_record.seq[23:0]);
        if (applies[$].delivered_after_min < 0 || seq < applies[$].delivered_after_min)
          applies[$].delivered_after_min = seq;
      end
    end

    // Map commands and the records around them
    if (rst_core) begin
      map_entered.delete();
      map_ids.delete();
    end else begin
      if (map_out_valid && map_out_ready && map_entered.size() != 0) begin
        entered = map_entered.pop_front();
        id      = map_ids.pop_front();
        result  = map_result(map_out_found, map_out_index, map_out_horizon);
        for (int w = map_writes.size() - 1; w >= 0; w--)
          if (map_writes[w].id == id) begin
            distance = entered >= map_writes[w].cycle ? entered - map_writes[w].cycle
                                                      : map_writes[w].cycle - entered;
            if (distance < map_writes[w].nearest) map_writes[w].nearest = distance;
            if (entered >= map_writes[w].cycle)
              check(result == (map_writes[w].value[16] ? {1'b1, map_writes[w].value[13:12],
                                                           map_writes[w].value[10:0]} : 14'd0),
                    $sformatf("map: ID %08x entered %0d cycles after its write and sees %04x, expected %05x",
                              id, entered - map_writes[w].cycle, result, map_writes[w].value));
            else if (map_writes[w].old_known)
              check(result == map_writes[w].old_result,
                    $sformatf("map: ID %08x entered %0d cycles before its write and sees %04x, expected the old %04x",
                              id, map_writes[w].cycle - entered, result, map_writes[w].old_result));
            else begin
              map_writes[w].old_known  = 1'b1;
              map_writes[w].old_result = result;
            end
            break;
          end
      end
      if (map_in_valid && map_in_ready) begin
        map_entered.push_back(cycle);
        map_ids.push_back(map_in_record.id);
      end
    end
    if (map_cmd_valid && map_cmd_op == 2'd1)
      map_writes.push_back('{cycle, map_cmd_id, map_cmd_value, 1'b0, '0, 1 << 30});
  end

  // Counter 17 as the register file must return it for a request
  function automatic longint issued_before(int request);
    return requests[request].issued_before;
  endfunction

  // Whether any request from `first` on met the reset of `domain`
  function automatic int met(int first, int domain);
    int count = 0;
    for (int k = first; k < requests.size(); k++)
      if (requests[k].resets[domain]) count++;
    return count;
  endfunction

  function automatic void final_check();
    foreach (applies[k]) begin
      if (applies[k].acknowledge < 0 || !applies[k].swept) continue;
      check(applies[k].first_after < 0 || applies[k].issued_before_max < applies[k].first_after,
            $sformatf("horizon apply %0d: last event issued before the sweep ended %06x, first under the new set %06x",
                      k, applies[k].issued_before_max, applies[k].first_after));
      check(applies[k].first_after < 0 || applies[k].delivered_after_min < 0 ||
            applies[k].delivered_after_min >= applies[k].first_after,
            $sformatf("horizon apply %0d: first record delivered after the reply %06x, first under the new set %06x",
                      k, applies[k].delivered_after_min, applies[k].first_after));
    end
    foreach (map_writes[k])
      if (map_writes[k].nearest < 64)
        note($sformatf("map: a record of ID %08x entered %0d cycles from its write", map_writes[k].id,
                       map_writes[k].nearest));
  endfunction

endmodule
