// Instrument map testbench

`timescale 1ns/1ps

module tb_instrument_map;
  import lsws_pkg::*;

  localparam int SETS = 1024;
  localparam int WAYS = 4;
  localparam logic [31:0] HASH0 = 32'h9E3779B1;
  localparam logic [31:0] HASH1 = 32'h85EBCA6B;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10 clk = ~clk;

  logic        in_valid = 1'b0;
  record_t     in_record = '0;
  logic        in_gap = 1'b0;
  logic        in_ready;
  logic        out_valid, out_gap, out_found;
  record_t     out_record;
  index_t      out_index;
  horizon_t    out_horizon;
  logic        out_ready = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_op = '0;
  logic        cmd_hash = 1'b0;
  logic [1:0]  cmd_way = '0;
  logic [31:0] cmd_id = '0;
  logic [31:0] cmd_value = '0;
  logic        cmd_done;
  logic [31:0] result_id, result_value;

  instrument_map dut (.*);

  int passed = 0, failed = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(bit condition, string name);
    if (condition) begin
      $display("PASS: %s", name);
      passed++;
    end else begin
      $display("FAIL: %s", name);
      failed++;
    end
  endtask

  // Hashes and their inverse
  function automatic int set_of(bit hash, logic [31:0] id);
    logic [31:0] product = id * (hash ? HASH1 : HASH0);
    return int'(product >> 22);
  endfunction

  function automatic logic [31:0] inverse(logic [31:0] c);
    logic [31:0] x = c;
    for (int i = 0; i < 6; i++) x = x * (32'd2 - c * x);
    return x;
  endfunction

  function automatic bit touches_full(logic [31:0] id);
    return set_of(0, id) inside {901, 333} || set_of(1, id) inside {901, 333};
  endfunction

  // Host copy of the table
  logic [31:0] table_id    [SETS][WAYS];
  bit          table_valid [SETS][WAYS];
  int          index_of    [logic [31:0]];

  function automatic logic [31:0] value_of(logic [31:0] id);
    int index = index_of[id];
    return {15'd0, 1'b1, 2'd0, 2'(index >> 2), 1'b0, 11'(index)};
  endfunction

  // Host commands
  task automatic command(logic [1:0] op, bit hash, int way, logic [31:0] id, logic [31:0] value);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_hash  = hash;
    cmd_way   = 2'(way);
    cmd_id    = id;
    cmd_value = value;
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!cmd_done) @(negedge clk);
  endtask

  task automatic write_way(int set, int way, logic [31:0] id, bit valid);
    bit hash = set_of(0, id) == set ? 1'b0 : 1'b1;
    command(2'd1, hash, way, id, valid ? value_of(id) : 32'd0);
    table_id[set][way]    = id;
    table_valid[set][way] = valid;
  endtask

  // Place an ID, relocating along a breadth-first chain
  function automatic int free_way(int set);
    for (int w = 0; w < WAYS; w++) if (!table_valid[set][w]) return w;
    return -1;
  endfunction

  // A dry run only tells whether a chain exists
  task automatic place(logic [31:0] id, output bit ok, input bit dry = 0);
    int parent_set [int];
    int parent_way [int];
    int frontier[$];
    int found_set = -1;
    int s0 = set_of(0, id), s1 = set_of(1, id);
    ok = 0;
    if (free_way(s0) >= 0) begin if (!dry) write_way(s0, free_way(s0), id, 1); ok = 1; return; end
    if (free_way(s1) >= 0) begin if (!dry) write_way(s1, free_way(s1), id, 1); ok = 1; return; end
    frontier.push_back(s0);
    parent_set[s0] = -1;
    if (!parent_set.exists(s1)) begin frontier.push_back(s1); parent_set[s1] = -1; end
    while (frontier.size() > 0 && found_set < 0 && parent_set.num() < 4000) begin
      int set = frontier.pop_front();
      for (int w = 0; w < WAYS && found_set < 0; w++) begin
        logic [31:0] moving = table_id[set][w];
        int other = set_of(0, moving) == set ? set_of(1, moving) : set_of(0, moving);
        if (other == set || parent_set.exists(other)) continue;
        parent_set[other] = set;
        parent_way[other] = w;
        if (free_way(other) >= 0) found_set = other;
        else frontier.push_back(other);
      end
    end
    if (found_set < 0) begin
      if (!dry) $display("  no chain for %08x among %0d sets", id, parent_set.num());
      return;
    end
    if (dry) begin
      ok = 1;
      return;
    end
    // Move entries from the far end, each written before its old way is reused
    begin
      int to_set = found_set;
      int to_way = free_way(found_set);
      while (parent_set[to_set] >= 0) begin
        int from_set = parent_set[to_set];
        int from_way = parent_way[to_set];
        write_way(to_set, to_way, table_id[from_set][from_way], 1);
        moves++;
        to_set = from_set;
        to_way = from_way;
      end
      write_way(to_set, to_way, id, 1);
    end
    ok = 1;
  endtask

  // Records through the event path
  typedef struct {
    logic [31:0] id;
    int          taken;
  } sent_t;

  sent_t sent[$];
  int    moves = 0;
  int    wrong = 0, missing = 0, latency_max = 0, latency_min = 1 << 30, received = 0;
  bit    expect_found [logic [31:0]];

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      sent_t item;
      item.id    = in_record.id;
      item.taken = cycle;
      sent.push_back(item);
    end
    if (out_valid && out_ready) begin
      sent_t item;
      item = sent.pop_front();
      received++;
      if (out_record.id != item.id) wrong++;
      else if (expect_found.exists(item.id)) begin
        if (!out_found) missing++;
        else if ({20'd0, out_index} != (index_of[item.id] & 32'h7FF) ||
                 out_horizon != value_of(item.id)[13:12]) wrong++;
      end else if (out_found) wrong++;
      if (cycle - item.taken > latency_max) latency_max = cycle - item.taken;
      if (cycle - item.taken < latency_min) latency_min = cycle - item.taken;
    end
  end

  task automatic send_record(logic [31:0] id);
    @(negedge clk);
    in_valid       = 1'b1;
    in_record      = '0;
    in_record.id   = id;
    in_record.seq  = 64'(id);
    @(posedge clk);
    while (!in_ready) @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic drain();
    repeat (20) @(posedge clk);
    while (sent.size() > 0) @(posedge clk);
  endtask

  // Cases
  initial begin
    logic [31:0] ids[$];
    logic [31:0] unmapped[$];
    logic [31:0] inv0, inv1, id;
    int          placed, shared;
    bit          ok;

    $display("tb_instrument_map: start");
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++) begin
        table_id[s][w] = 0;
        table_valid[s][w] = 0;
      end
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    inv0 = inverse(HASH0);
    inv1 = inverse(HASH1);
    check(HASH0 * inv0 == 1 && HASH1 * inv1 == 1, "hash inverses");

    // Build 2,048 IDs, many of them in one h0 set or one h1 set
    // Keep the other IDs out of sets 901 and 333, which the eight IDs below fill
    for (int i = 0; i < 600; i++) begin
      id = ((32'd77 << 22) | 32'($urandom_range(32'h3FFFFF))) * inv0;
      if (!index_of.exists(id) && !touches_full(id)) begin index_of[id] = 0; ids.push_back(id); end
    end
    for (int i = 0; i < 300; i++) begin
      id = ((32'd500 << 22) | 32'($urandom_range(32'h3FFFFF))) * inv1;
      if (!index_of.exists(id) && !touches_full(id)) begin index_of[id] = 0; ids.push_back(id); end
    end
    // Eight IDs sharing both sets fill them exactly
    shared = 0;
    for (int tries = 0; tries < 400000 && shared < 8; tries++) begin
      id = ((32'd901 << 22) | 32'($urandom_range(32'h3FFFFF))) * inv0;
      if (set_of(1, id) == 333 && !index_of.exists(id)) begin
        index_of[id] = 0;
        ids.push_back(id);
        shared++;
      end
    end
    $display("  %0d colliding IDs built, %0d of them share both sets", ids.size(), shared);
    while (ids.size() < 2048) begin
      id = $urandom();
      if (!index_of.exists(id) && id != 0 && !touches_full(id)) begin index_of[id] = 0; ids.push_back(id); end
    end
    foreach (ids[i]) index_of[ids[i]] = i;
    for (int i = 0; i < 2000; i++) begin
      id = $urandom();
      if (!index_of.exists(id)) unmapped.push_back(id);
    end

    // Place every ID through the host port
    placed = 0;
    foreach (ids[i]) begin
      place(ids[i], ok);
      if (ok) begin
        placed++;
        expect_found[ids[i]] = 1;
      end else begin
        $display("  ID %08x not placed, sets %0d and %0d hold:", ids[i], set_of(0, ids[i]), set_of(1, ids[i]));
        for (int w = 0; w < WAYS; w++)
          $display("    %08x (%0d %0d)  %08x (%0d %0d)",
                   table_id[set_of(0, ids[i])][w], set_of(0, table_id[set_of(0, ids[i])][w]), set_of(1, table_id[set_of(0, ids[i])][w]),
                   table_id[set_of(1, ids[i])][w], set_of(0, table_id[set_of(1, ids[i])][w]), set_of(1, table_id[set_of(1, ids[i])][w]));
      end
      if (i % 512 == 511) $display("  %0d IDs placed", placed);
    end
    check(placed == 2048, $sformatf("2,048 IDs placed (%0d), %0d entries moved on the way", placed, moves));

    // Look every ID up from the host
    begin
      int found = 0;
      foreach (ids[i]) begin
        command(2'd3, 0, 0, ids[i], 0);
        if (result_value[17] && result_value[10:0] == 11'(i) && result_id == ids[i]) found++;
      end
      check(found == 2048, $sformatf("host look-up finds all placed IDs (%0d)", found));
    end

    // Read back some ways
    begin
      int good = 0;
      int tried = 0;
      for (int s = 0; s < SETS; s += 13)
        for (int w = 0; w < WAYS; w++)
          if (table_valid[s][w]) begin
            tried++;
            command(2'd2, set_of(0, table_id[s][w]) == s ? 1'b0 : 1'b1, w, table_id[s][w], 0);
            if (result_id == table_id[s][w] && result_value[16] &&
                result_value[10:0] == 11'(index_of[table_id[s][w]])) good++;
          end
      check(good == tried && tried > 100, $sformatf("host read returns the written ways (%0d of %0d)", good, tried));
    end

    // Every ID through the event path, mapped and unmapped, with stalls
    fork
      begin
        foreach (ids[i]) send_record(ids[i]);
        foreach (unmapped[i]) send_record(unmapped[i]);
      end
      begin
        for (int i = 0; i < 40000; i++) begin
          @(negedge clk);
          out_ready = $urandom_range(9) < 7;
        end
      end
    join_any
    disable fork;
    out_ready = 1'b1;
    drain();
    check(received == 4048 && wrong == 0 && missing == 0,
          $sformatf("event path finds every mapped ID and no unmapped one (%0d, %0d wrong, %0d missing)",
                    received, wrong, missing));

    // Fixed latency with a free queue
    latency_max = 0;
    latency_min = 1 << 30;
    for (int i = 0; i < 50; i++) begin
      send_record(ids[i * 13]);
      repeat (8) @(posedge clk);
    end
    drain();
    // A record taken at edge e is offered from edge e + 5 and taken at e + 6
    check(latency_min == 6 && latency_max == 6,
          $sformatf("look-up latency is 5 cycles (%0d to %0d edges transfer to transfer)", latency_min, latency_max));

    // A map write and a record in the same cycle: the record sees the write
    begin
      logic [31:0] fresh;
      int s, w;
      fresh = 32'h1234_5677;
      while (index_of.exists(fresh) || free_way(set_of(0, fresh)) < 0) fresh++;
      index_of[fresh] = 2047;
      s = set_of(0, fresh);
      w = free_way(s);
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_op    = 2'd1;
      cmd_hash  = 1'b0;
      cmd_way   = 2'(w);
      cmd_id    = fresh;
      cmd_value = value_of(fresh);
      in_valid  = 1'b1;
      in_record = '0;
      in_record.id = fresh;
      expect_found[fresh] = 1;
      @(negedge clk);
      cmd_valid = 1'b0;
      while (!in_ready) @(negedge clk);
      @(negedge clk);
      in_valid = 1'b0;
      drain();
      check(wrong == 0 && missing == 0, "record in the cycle of a map write sees the new entry");
      write_way(s, w, fresh, 0);
      expect_found.delete(fresh);
    end

    // Relocation chains while records flow: no mapped ID is ever missed
    begin
      int before_missing;
      logic [31:0] extra[$];
      int extra_placed;
      before_missing = missing;
      extra_placed   = 0;
      // Six IDs whose both sets are full, so every one needs a chain
      for (int tries = 0; tries < 400000 && extra.size() < 6; tries++) begin
        id = ((32'd77 << 22) | 32'($urandom_range(32'h3FFFFF))) * inv0;
        if (free_way(set_of(1, id)) < 0 && !touches_full(id) && !index_of.exists(id))
          place(id, ok, 1);
        else
          ok = 0;
        if (ok) begin
          index_of[id] = 2048 + extra.size();
          extra.push_back(id);
        end
      end
      moves = 0;
      fork
        begin
          foreach (extra[i]) begin
            place(extra[i], ok);
            if (ok) begin extra_placed++; expect_found[extra[i]] = 1; end
            else begin
              $display("  extra %08x not placed, sets %0d and %0d hold:", extra[i], set_of(0, extra[i]), set_of(1, extra[i]));
              for (int w = 0; w < WAYS; w++)
                $display("    %08x (%0d %0d)  %08x (%0d %0d)",
                   table_id[set_of(0, extra[i])][w], set_of(0, table_id[set_of(0, extra[i])][w]), set_of(1, table_id[set_of(0, extra[i])][w]),
                   table_id[set_of(1, extra[i])][w], set_of(0, table_id[set_of(1, extra[i])][w]), set_of(1, table_id[set_of(1, extra[i])][w]));
            end
          end
        end
        begin
          for (int i = 0; i < 3000; i++) send_record(ids[i % 2 ? $urandom_range(2047) : $urandom_range(899)]);
        end
      join
      drain();
      check(missing == before_missing && wrong == 0 && extra_placed == 6 && moves > 0,
            $sformatf("no miss during %0d placements that moved %0d entries", extra_placed, moves));
    end

    // A core reset with a command in flight: the command completes
    begin
      logic [31:0] fresh;
      int s, w;
      bit done_seen, first_taken;
      int count_before;
      done_seen = 0;
      fresh = 32'h0BAD_F00D;
      while (index_of.exists(fresh) || free_way(set_of(1, fresh)) < 0) fresh++;
      index_of[fresh] = 5;
      s = set_of(1, fresh);
      w = free_way(s);
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_op    = 2'd1;
      cmd_hash  = 1'b1;
      cmd_way   = 2'(w);
      cmd_id    = fresh;
      cmd_value = value_of(fresh);
      @(negedge clk);
      cmd_valid = 1'b0;
      rst = 1'b1;
      for (int i = 0; i < 10; i++) begin
        @(negedge clk);
        if (cmd_done) done_seen = 1;
      end
      sent.delete();
      count_before = received;
      wrong = 0;
      in_record    = '0;
      in_record.id = ids[100];
      in_valid     = 1'b1;
      rst          = 1'b0;
      @(posedge clk);
      first_taken = in_ready;
      @(negedge clk);
      in_valid = 1'b0;
      drain();
      check(first_taken && received == count_before + 1 && wrong == 0,
            "record in the first cycle after a core reset");
      table_id[s][w] = fresh;
      table_valid[s][w] = 1;
      command(2'd3, 0, 0, fresh, 0);
      check(done_seen && result_value[17] && result_value[10:0] == 11'd5,
            "map write in flight completes through a core reset");
    end

    $display("tb_instrument_map: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_instrument_map failed");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_instrument_map: timeout");
  end

endmodule
