// Core register file

module register_file
  import lsws_pkg::*;
(
  input  logic                        clk,
  input  logic                        por,
  input  logic                        core_in_reset,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic                        reg_busy,
  output logic [31:0]                 reg_rdata,

  output logic [5:0]                  reset_request,
  output logic [1:0]                  force_down,
  output logic [15:0]                 feed_udp_port,
  output logic [23:0]                 gap_time,
  output logic [47:0]                 tx_dst_mac,
  output logic [47:0]                 tx_src_mac,
  output logic [31:0]                 tx_src_ip,
  output logic [31:0]                 tx_dst_ip,
  output logic [15:0]                 tx_src_port,
  output logic [15:0]                 tx_dst_port,

  output logic [HORIZONS-1:0][HORIZON_W-1:0] horizons,
  output logic                        sweep,
  input  logic                        sweep_busy,
  output logic                        steer_hold,
  input  logic                        steer_drained,

  output logic                        map_cmd_valid,
  output logic [1:0]                  map_cmd_op,
  output logic                        map_cmd_hash,
  output logic [1:0]                  map_cmd_way,
  output logic [31:0]                 map_cmd_id,
  output logic [31:0]                 map_cmd_value,
  input  logic                        map_cmd_done,
  input  logic [31:0]                 map_result_id,
  input  logic [31:0]                 map_result_value,

  input  logic                        pll_lock,
  input  logic [1:0]                  port_live,
  input  logic [1:0]                  clock_active,
  input  logic [1:0]                  link_up,

  input  logic [COUNTERS-1:0][5:0]    count_amount,
  input  logic [31:0]                 count_skipped,

  output logic                        trace_sel,
  input  logic [31:0]                 trace_rdata,

  output logic                        snap_valid,
  output index_t                      snap_index,
  output logic [5:0]                  snap_word_addr,
  input  logic                        snap_done,
  input  logic [31:0]                 snap_word,

  output logic                        mdc,
  output logic                        mdio_out,
  output logic                        mdio_oe,
  input  logic                        mdio_in,
  output logic [1:0]                  phy_reset_n
);

  localparam logic [15:0] REG_MAP_RESULT_VALUE = 16'h0090;
  localparam int          SKIPPED              = 13;
  localparam int          REFUSED              = 23;

  localparam logic [31:0] ID_VALUE      = 32'h4C535753;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;

  // Apply sequencer
  typedef enum logic [1:0] {APPLY_IDLE, APPLY_DRAIN, APPLY_START, APPLY_SWEEP} apply_t;

  apply_t apply_state;
  logic   busy;

  assign busy = core_in_reset || sweep_busy || apply_state != APPLY_IDLE;

  // Serve the identity, control and status registers even while busy, so a
  // core held in reset can still be watched and reset again from the host
  logic always_served;

  assign always_served = reg_addr == REG_ID || reg_addr == REG_VERSION ||
                         reg_addr == REG_CONTROL || reg_addr == REG_STATUS;

  // Forward the trace range, whose read data comes a cycle later. The
  // capture runs on the power-on reset only, so it is served while busy.
  logic trace_range, trace_waiting;

  assign trace_range = reg_addr[15:10] == REG_TRACE_BASE[15:10];
  assign trace_sel   = reg_req && trace_range;

  // Refuse a snapshot read only while the core is in reset, when the lane
  // clears its holding registers. A snapshot command waits for an idle core.
  logic snap_range, refuse;

  assign snap_range = reg_addr[15:8] == REG_SNAPSHOT_BASE[15:8];
  assign refuse     = snap_range && !reg_write ? core_in_reset
                                               : busy && !always_served && !trace_range;

  // Check a shadow set
  logic [HORIZONS-1:0][31:0] shadow;
  logic                      shadow_valid;

  always_comb begin
    shadow_valid = shadow[0] >= 32'd1 && shadow[HORIZONS-1] <= 32'((1 << HORIZON_W) - 1);
    for (int h = 0; h < HORIZONS - 1; h++)
      if ({1'b0, shadow[h], 1'b0} > {2'b0, shadow[h+1]})
        shadow_valid = 1'b0;
  end

  // Bus access
  logic                      map_waiting;
  logic                      apply_request;
  logic                      refused;
  logic [1:0]                control_force;
  logic [31:0]               scratch;
  logic [1:0]                snap_wait;
  logic                      mdio_command_valid;
  logic [31:0]               mdio_command_word;
  logic [1:0]                phy_hold;
  logic                      snap_refused;

  // Snapshot words come three cycles after the address: register file,
  // lane address register, lane word
  logic snap_read;

  assign snap_read = reg_addr[15:8] == REG_SNAPSHOT_BASE[15:8] && reg_addr[7:5] != 3'd0;

  assign force_down = control_force;

  always_ff @(posedge clk) begin
    if (por) begin
      reg_ack        <= 1'b0;
      reg_busy       <= 1'b0;
      reg_rdata      <= '0;
      reset_request  <= '0;
      control_force  <= '0;
      feed_udp_port  <= 16'd30001;
      gap_time       <= 24'd1000;
      tx_dst_mac     <= '0;
      tx_src_mac     <= '0;
      tx_src_ip      <= '0;
      tx_dst_ip      <= '0;
      tx_src_port    <= '0;
      tx_dst_port    <= '0;
      scratch        <= '0;
      shadow[0]      <= 32'd1000;
      shadow[1]      <= 32'd10000;
      shadow[2]      <= 32'd100000;
      shadow[3]      <= 32'd1000000;
      map_cmd_valid  <= 1'b0;
      map_cmd_op     <= '0;
      map_cmd_hash   <= 1'b0;
      map_cmd_way    <= '0;
      map_cmd_id     <= '0;
      map_cmd_value  <= '0;
      map_waiting    <= 1'b0;
      apply_request  <= 1'b0;
      refused        <= 1'b0;
      snap_valid     <= 1'b0;
      snap_word_addr <= '0;
      snap_index     <= '0;
      snap_wait      <= '0;
      snap_refused   <= 1'b0;
      trace_waiting  <= 1'b0;
      mdio_command_valid <= 1'b0;
      mdio_command_word  <= '0;
      phy_hold           <= 2'b11;
    end else begin
      reg_ack       <= 1'b0;
      reg_busy      <= 1'b0;
      reset_request <= '0;
      map_cmd_valid <= 1'b0;
      apply_request <= 1'b0;
      snap_valid    <= 1'b0;
      trace_waiting <= 1'b0;
      mdio_command_valid <= 1'b0;

      if (trace_waiting) begin
        reg_ack   <= 1'b1;
        reg_rdata <= trace_rdata;
      end

      // Refuse a word whose wait meets a core reset, which may have cleared it
      if (snap_wait != 2'd0) begin
        snap_wait <= snap_wait - 1'b1;
        if (core_in_reset)
          snap_refused <= 1'b1;
        if (snap_wait == 2'd1) begin
          reg_ack   <= 1'b1;
          reg_busy  <= snap_refused || core_in_reset;
          reg_rdata <= snap_refused || core_in_reset ? '0 : snap_word;
        end
      end

      if (map_waiting && map_cmd_done) begin
        map_waiting <= 1'b0;
        reg_ack     <= 1'b1;
      end

      if (reg_req && refuse) begin
        reg_ack   <= 1'b1;
        reg_busy  <= 1'b1;
        reg_rdata <= '0;
      end else if (reg_req && reg_write) begin
        reg_rdata <= '0;
        reg_ack   <= 1'b1;
        case (reg_addr)
          REG_CONTROL: begin
            reset_request <= reg_wdata[5:0];
            control_force <= reg_wdata[9:8];
          end
          REG_FEED_UDP_PORT: feed_udp_port <= reg_wdata[15:0];
          REG_GAP_TIME:      gap_time      <= reg_wdata[23:0];
          REG_SCRATCH:       scratch       <= reg_wdata;
          REG_HORIZON0:      shadow[0]     <= reg_wdata;
          REG_HORIZON1:      shadow[1]     <= reg_wdata;
          REG_HORIZON2:      shadow[2]     <= reg_wdata;
          REG_HORIZON3:      shadow[3]     <= reg_wdata;
          REG_HORIZON_APPLY: begin
            refused       <= !shadow_valid;
            apply_request <= shadow_valid;
          end
          REG_TX_DST_MAC_HI: tx_dst_mac[47:32] <= reg_wdata[15:0];
          REG_TX_DST_MAC_LO: tx_dst_mac[31:0]  <= reg_wdata;
          REG_TX_SRC_MAC_HI: tx_src_mac[47:32] <= reg_wdata[15:0];
          REG_TX_SRC_MAC_LO: tx_src_mac[31:0]  <= reg_wdata;
          REG_TX_SRC_IP:     tx_src_ip         <= reg_wdata;
          REG_TX_DST_IP:     tx_dst_ip         <= reg_wdata;
          REG_TX_PORTS:      {tx_src_port, tx_dst_port} <= reg_wdata;
          REG_MAP_ID:        map_cmd_id        <= reg_wdata;
          REG_MAP_VALUE:     map_cmd_value     <= reg_wdata;
          REG_MDIO_COMMAND: begin
            mdio_command_valid <= 1'b1;
            mdio_command_word  <= reg_wdata;
          end
          REG_PHY_CONTROL:   phy_hold          <= reg_wdata[1:0];
          REG_SNAPSHOT_BASE: begin
            snap_index <= reg_wdata[10:0];
            snap_valid <= 1'b1;
          end
          REG_MAP_COMMAND: begin
            map_cmd_op   <= reg_wdata[1:0];
            map_cmd_hash <= reg_wdata[4];
            map_cmd_way  <= reg_wdata[9:8];
            if (reg_wdata[1:0] != 2'd0) begin
              map_cmd_valid <= 1'b1;
              map_waiting   <= 1'b1;
              reg_ack       <= 1'b0;
            end
          end
          default: ;
        endcase
      end else if (reg_req && trace_range) begin
        trace_waiting <= 1'b1;
      end else if (reg_req && snap_read) begin
        snap_word_addr <= reg_addr[7:2];
        snap_wait      <= 2'd3;
        snap_refused   <= 1'b0;
      end else if (reg_req) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_value(reg_addr);
      end
    end
  end

  // Count events in a RAM bank. Each counter gathers its events in a small
  // pending count, and one counter per cycle in turn adds its pending count
  // to its RAM word, so a pending count covers at most COUNTERS cycles. A
  // read adds the pending count to the RAM word, which gives every event
  // before the read. A counter stays dirty after a core reset until its turn
  // rewrites its word, and a dirty word reads as zero.
  localparam int PENDING_W = $clog2(63 * COUNTERS + 1);
  localparam int INDEX_W   = $clog2(COUNTERS);

  logic [COUNTERS-1:0][5:0]           increment;
  logic [COUNTERS-1:0][PENDING_W-1:0] pending;
  logic [31:0]                        pending_skipped;
  logic [COUNTERS-1:0]                dirty;
  logic [INDEX_W-1:0]                 turn;
  logic [31:0]                        flush_amount, flush_base;
  logic [31:0]                        bank_flush [COUNTERS];
  logic [31:0]                        bank_read  [COUNTERS];

  always_comb begin
    increment          = count_amount;
    increment[REFUSED] = count_amount[REFUSED] +
                         6'(reg_req && reg_write && !busy && reg_addr == REG_HORIZON_APPLY && !shadow_valid);
    flush_amount = 32'(turn) == SKIPPED ? pending_skipped : 32'(pending[turn]);
    flush_base   = dirty[turn] ? 32'd0 : bank_flush[turn];
  end

  always_ff @(posedge clk) begin
    if (por || core_in_reset) begin
      pending         <= '0;
      pending_skipped <= '0;
      dirty           <= '1;
      turn            <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++)
        if (32'(turn) == k)
          pending[k] <= PENDING_W'(increment[k]);
        else
          pending[k] <= pending[k] + PENDING_W'(increment[k]);
      if (32'(turn) == SKIPPED)
        pending_skipped <= count_amount[SKIPPED] != 0 ? count_skipped : 32'd0;
      else
        pending_skipped <= pending_skipped + (count_amount[SKIPPED] != 0 ? count_skipped : 32'd0);
      dirty[turn] <= 1'b0;
      turn        <= 32'(turn) == COUNTERS - 1 ? '0 : turn + 1'b1;
    end
  end

  // Keep two copies of the bank, one read by the flush and one by the bus
  always_ff @(posedge clk) begin
    if (!por && !core_in_reset) begin
      bank_flush[turn] <= flush_base + flush_amount;
      bank_read[turn]  <= flush_base + flush_amount;
    end
  end

  function automatic logic [31:0] counter_value(logic [INDEX_W-1:0] index);
    logic [31:0] base = dirty[index] ? 32'd0 : bank_read[index];
    return base + (32'(index) == SKIPPED ? pending_skipped : 32'(pending[index]));
  endfunction

  // PHY management
  logic [1:0]  mdio_op, phy_in_reset;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_data, mdio_read_data;
  logic        mdio_busy, mdio_done, mdio_refused, mdio_no_answer;

  mdio_master mdio (
    .clk, .por,
    .command_valid (mdio_command_valid), .command_word (mdio_command_word),
    .command_op (mdio_op), .command_phy (mdio_phy), .command_register (mdio_register),
    .command_data (mdio_data),
    .busy (mdio_busy), .done (mdio_done), .refused (mdio_refused), .no_answer (mdio_no_answer),
    .read_data (mdio_read_data),
    .phy_hold, .phy_in_reset,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n
  );

  // Read a register
  function automatic logic [31:0] read_value(logic [15:0] address);
    logic [31:0] value = '0;
    case (address)
      REG_ID:               value = ID_VALUE;
      REG_VERSION:          value = VERSION_VALUE;
      REG_CONTROL:          value = {22'd0, control_force, 8'd0};
      REG_STATUS:           value = {24'd0, link_up, clock_active, port_live, pll_lock,
                                     sweep_busy || core_in_reset};
      REG_FEED_UDP_PORT:    value = {16'd0, feed_udp_port};
      REG_GAP_TIME:         value = {8'd0, gap_time};
      REG_SCRATCH:          value = scratch;
      REG_HORIZON0:         value = shadow[0];
      REG_HORIZON1:         value = shadow[1];
      REG_HORIZON2:         value = shadow[2];
      REG_HORIZON3:         value = shadow[3];
      REG_HORIZON_STATUS:   value = {31'd0, refused};
      REG_TX_DST_MAC_HI:    value = {16'd0, tx_dst_mac[47:32]};
      REG_TX_DST_MAC_LO:    value = tx_dst_mac[31:0];
      REG_TX_SRC_MAC_HI:    value = {16'd0, tx_src_mac[47:32]};
      REG_TX_SRC_MAC_LO:    value = tx_src_mac[31:0];
      REG_TX_SRC_IP:        value = tx_src_ip;
      REG_TX_DST_IP:        value = tx_dst_ip;
      REG_TX_PORTS:         value = {tx_src_port, tx_dst_port};
      REG_MAP_ID:           value = map_cmd_id;
      REG_MAP_VALUE:        value = map_cmd_value;
      REG_MAP_RESULT:       value = map_result_id;
      REG_MAP_RESULT_VALUE: value = map_result_value;
      REG_SNAPSHOT_STATUS:  value = {5'd0, snap_index, 15'd0, snap_done};
      REG_MDIO_COMMAND:     value = {mdio_op, 1'b0, mdio_phy, 3'd0, mdio_register, mdio_data};
      REG_MDIO_STATUS:      value = {12'd0, mdio_no_answer, mdio_refused, mdio_done, mdio_busy,
                                     mdio_read_data};
      REG_PHY_CONTROL:      value = {22'd0, phy_in_reset, 6'd0, phy_hold};
      default:
        if (address[15:8] == REG_COUNTER_BASE[15:8] && 32'(address[7:2]) < COUNTERS && address[1:0] == 2'd0)
          value = counter_value(INDEX_W'(address[7:2]));
    endcase
    return value;
  endfunction

  // Apply a valid shadow set at one event boundary
  logic [HORIZONS-1:0][HORIZON_W-1:0] applied;

  always_ff @(posedge clk) begin
    if (por) begin
      apply_state <= APPLY_IDLE;
      applied     <= '0;
      horizons[0] <= HORIZON_W'(1000);
      horizons[1] <= HORIZON_W'(10000);
      horizons[2] <= HORIZON_W'(100000);
      horizons[3] <= HORIZON_W'(1000000);
      sweep       <= 1'b0;
      steer_hold  <= 1'b0;
    end else begin
      sweep <= 1'b0;
      case (apply_state)
        APPLY_IDLE:
          if (apply_request) begin
            applied[0]  <= shadow[0][HORIZON_W-1:0];
            applied[1]  <= shadow[1][HORIZON_W-1:0];
            applied[2]  <= shadow[2][HORIZON_W-1:0];
            applied[3]  <= shadow[3][HORIZON_W-1:0];
            steer_hold  <= 1'b1;
            apply_state <= APPLY_DRAIN;
          end
        APPLY_DRAIN:
          if (core_in_reset) begin
            horizons    <= applied;
            steer_hold  <= 1'b0;
            apply_state <= APPLY_IDLE;
          end else if (steer_drained) begin
            horizons    <= applied;
            sweep       <= 1'b1;
            apply_state <= APPLY_START;
          end
        APPLY_START:
          apply_state <= APPLY_SWEEP;
        APPLY_SWEEP:
          if (!sweep_busy) begin
            steer_hold  <= 1'b0;
            apply_state <= APPLY_IDLE;
          end
        default:
          apply_state <= APPLY_IDLE;
      endcase
    end
  end

endmodule
