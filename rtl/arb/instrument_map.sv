// Two-choice instrument map

module instrument_map
  import lsws_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  record_t     in_record,
  input  logic        in_gap,
  output logic        in_ready,

  output logic        out_valid,
  output record_t     out_record,
  output logic        out_gap,
  output logic        out_found,
  output index_t      out_index,
  output horizon_t    out_horizon,
  input  logic        out_ready,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic        cmd_hash,
  input  logic [1:0]  cmd_way,
  input  logic [31:0] cmd_id,
  input  logic [31:0] cmd_value,
  output logic        cmd_done,
  output logic [31:0] result_id,
  output logic [31:0] result_value
);

  localparam int SETS        = 1024;
  localparam int WAYS        = 4;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [31:0] HASH0 = 32'h9E3779B1;
  localparam logic [31:0] HASH1 = 32'h85EBCA6B;

  // Multiply by the hash constants in signed digits (11 and 12 terms instead
  // of 19 and 18 set bits), each constant being its PLUS less its MINUS mask
  localparam logic [31:0] HASH0_PLUS  = 32'hA0400201;
  localparam logic [31:0] HASH0_MINUS = 32'h02088850;
  localparam logic [31:0] HASH1_PLUS  = 32'h88000A80;
  localparam logic [31:0] HASH1_MINUS = 32'h02144015;

  if (HASH0_PLUS - HASH0_MINUS != HASH0 || HASH1_PLUS - HASH1_MINUS != HASH1) begin : digit_check
    $error("hash digit masks do not match the hash constants");
  end

  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_LOOKUP = 2'd3;

  typedef struct packed {
    logic                      valid;
    horizon_t                  horizon;
    index_t                    index;
    logic [31:0]               id;
  } entry_t;

  typedef struct packed {
    logic        valid;
    logic        command;
    logic [1:0]  op;
    logic        hash;
    logic [1:0]  way;
    entry_t      entry;
    record_t     record;
    logic        gap;
  } token_t;

  // Add and subtract the shifted id for the digits from low to high
  function automatic logic [31:0] partial(logic [31:0] id, logic [31:0] plus, logic [31:0] minus,
                                          int low, int high);
    logic [31:0] sum = '0;
    for (int k = low; k <= high; k++) begin
      if (plus[k])
        sum = sum + (id << k);
      if (minus[k])
        sum = sum - (id << k);
    end
    return sum;
  endfunction

  // Admit a host command ahead of a record
  token_t stage0;
  logic [2:0] reserved;
  logic record_taken, record_leaving;

  // Let a host command already admitted run through a core reset, because
  // the register file waits for its completion and the RAM keeps its write.
  assign in_ready     = !rst && !cmd_valid && reserved < 3'(QUEUE_DEPTH);
  assign record_taken = in_valid && in_ready;

  always_ff @(posedge clk) begin
      stage0.valid         <= cmd_valid || record_taken;
      stage0.command       <= cmd_valid;
      stage0.op            <= cmd_op;
      stage0.hash          <= cmd_hash;
      stage0.way           <= cmd_way;
      stage0.entry.valid   <= cmd_value[16];
      stage0.entry.horizon <= cmd_value[13:12];
      stage0.entry.index   <= cmd_value[10:0];
      stage0.entry.id      <= cmd_valid ? cmd_id : in_record.id;
      stage0.record        <= in_record;
      stage0.gap           <= in_gap;
  end

  // Form the hash products in two steps
  token_t           stage1, stage2;
  logic [2:0][31:0] group0, group1;
  logic [9:0]       set0, set1;

  always_ff @(posedge clk) begin
    stage1       <= stage0;
    stage1.valid <= stage0.valid && (stage0.command || !rst);
    stage2       <= stage1;
    stage2.valid <= stage1.valid && (stage1.command || !rst);
    group0[0] <= partial(stage0.entry.id, HASH0_PLUS, HASH0_MINUS, 0, 10);
    group0[1] <= partial(stage0.entry.id, HASH0_PLUS, HASH0_MINUS, 11, 22);
    group0[2] <= partial(stage0.entry.id, HASH0_PLUS, HASH0_MINUS, 23, 31);
    group1[0] <= partial(stage0.entry.id, HASH1_PLUS, HASH1_MINUS, 0, 10);
    group1[1] <= partial(stage0.entry.id, HASH1_PLUS, HASH1_MINUS, 11, 22);
    group1[2] <= partial(stage0.entry.id, HASH1_PLUS, HASH1_MINUS, 23, 31);
    set0 <= 10'((group0[0] + group0[1] + group0[2]) >> 22);
    set1 <= 10'((group1[0] + group1[1] + group1[2]) >> 22);
  end

  // Read both candidate sets, one per RAM port
  logic       write_way [WAYS];
  logic [9:0] address_a;
  entry_t [WAYS-1:0] read_a, read_b;
  token_t     stage3;

  assign address_a = (stage2.command && stage2.hash) ? set1 : set0;

  for (genvar w = 0; w < WAYS; w++) begin : way
    // Mark the port collision as free because a write never shares a cycle
    // with a look-up, so no transparency logic is built around the EBRs.
    (* no_rw_check *)
    entry_t ram [SETS];

    initial
      for (int s = 0; s < SETS; s++)
        ram[s] = '0;

    assign write_way[w] = stage2.valid && stage2.command && stage2.op == OP_WRITE &&
                          stage2.way == w;

    always_ff @(posedge clk) begin
      if (write_way[w])
        ram[address_a] <= stage2.entry;
      read_a[w] <= ram[address_a];
    end

    always_ff @(posedge clk)
      read_b[w] <= ram[set1];
  end

  always_ff @(posedge clk) begin
    stage3       <= stage2;
    stage3.valid <= stage2.valid && (stage2.command || !rst);
  end

  // Compare the eight candidates
  token_t             stage4;
  logic [WAYS-1:0]    hit_a, hit_b;
  entry_t [WAYS-1:0]  held_a, held_b;

  always_ff @(posedge clk) begin
    stage4       <= stage3;
    stage4.valid <= stage3.valid && (stage3.command || !rst);
    held_a       <= read_a;
    held_b       <= read_b;
    for (int w = 0; w < WAYS; w++) begin
      hit_a[w] <= read_a[w].valid && read_a[w].id == stage3.entry.id;
      hit_b[w] <= read_b[w].valid && read_b[w].id == stage3.entry.id;
    end
  end

  // Select the first match, h0 ways first
  logic     hit;
  entry_t   match;
  entry_t   addressed;

  always_comb begin
    hit   = 1'b0;
    match = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (hit_b[w]) begin
        hit   = 1'b1;
        match = held_b[w];
      end
    for (int w = WAYS - 1; w >= 0; w--)
      if (hit_a[w]) begin
        hit   = 1'b1;
        match = held_a[w];
      end
    addressed = held_a[stage4.way];
  end

  // Return command results
  always_ff @(posedge clk) begin
    cmd_done <= stage4.valid && stage4.command;
    if (stage4.valid && stage4.command && stage4.op == OP_READ) begin
      result_id    <= addressed.id;
      result_value <= {14'd0, 1'b0, addressed.valid, 2'd0, addressed.horizon, 1'b0, addressed.index};
    end
    if (stage4.valid && stage4.command && stage4.op == OP_LOOKUP) begin
      result_id    <= stage4.entry.id;
      result_value <= {14'd0, hit, match.valid, 2'd0, match.horizon, 1'b0, match.index};
    end
    if (rst && !(stage4.valid && stage4.command)) begin
      result_id    <= '0;
      result_value <= '0;
    end
  end

  // Queue the looked-up records
  typedef struct packed {
    record_t  record;
    logic     gap;
    logic     found;
    index_t   index;
    horizon_t horizon;
  } result_t;

  result_t    queue [QUEUE_DEPTH];
  logic [1:0] write_pointer, read_pointer;
  logic [2:0] queued;
  logic       record_arriving;

  assign record_arriving = stage4.valid && !stage4.command;
  assign record_leaving  = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      reserved      <= '0;
    end else begin
      if (record_arriving) begin
        queue[write_pointer] <= {stage4.record, stage4.gap, hit, match.index, match.horizon};
        write_pointer <= write_pointer + 1'b1;
      end
      if (record_leaving)
        read_pointer <= read_pointer + 1'b1;
      queued   <= queued + record_arriving - record_leaving;
      reserved <= reserved + record_taken - record_leaving;
    end
  end

  result_t head;

  assign head        = queue[read_pointer];
  assign out_valid   = queued != '0;
  assign out_record  = head.record;
  assign out_gap     = head.gap;
  assign out_found   = head.found;
  assign out_index   = head.index;
  assign out_horizon = head.horizon;

endmodule
