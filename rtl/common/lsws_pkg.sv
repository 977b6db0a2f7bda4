// Shared types and sizes

package lsws_pkg;

  // Sizes
  localparam int INSTRUMENTS      = 2048;
  localparam int HORIZONS         = 4;
  localparam int RING_DEPTH       = 512;
  localparam int MAX_RECORDS      = 44;
  localparam int RECORD_BUFFER    = 512;
  localparam int UPDATE_SLOTS     = 256;

  // Fixed-point widths
  localparam int PRICE_W          = 24;
  localparam int VOLUME_W         = 12;
  localparam int FLOW_W           = 12;
  localparam int COUNT_W          = 10;
  localparam int SUM_VOLUME_W     = 21;
  localparam int SUM_FLOW_W       = 21;
  localparam int MEAN_FRAC        = 10;
  localparam int MEAN_W           = 34;
  localparam int DIFF_W           = 35;
  localparam int M2_FRAC          = 8;
  localparam int M2_W             = 64;
  localparam int RECIP_W          = 17;
  localparam int HORIZON_W        = 22;
  localparam int RING_TS_W        = 24;

  // Ring SRAM
  localparam int SRAM_ADDR_W      = 20;
  localparam int SRAM_DATA_W      = 72;

  // Core cycles from a read request on a wheel slot to its data
  localparam int SRAM_RT          = 6;

  typedef logic [10:0] index_t;
  typedef logic [1:0]  horizon_t;

  // Update slot, its lap in bit 8
  typedef logic [8:0]  slot_t;

  // Saturated record as the unpacker stores it
  typedef struct packed {
    logic [31:0]               id;
    logic [63:0]               seq;
    logic [63:0]               ts;
    logic signed [PRICE_W-1:0] price;
    logic [VOLUME_W-1:0]       volume;
    logic signed [FLOW_W-1:0]  flow;
    logic                      saturated;
    logic                      frame_last;
  } record_t;

  // Event as the steering hands it to a lane
  typedef struct packed {
    index_t                    index;
    horizon_t                  horizon;
    logic [63:0]               seq;
    logic [63:0]               ts;
    logic signed [PRICE_W-1:0] price;
    logic [VOLUME_W-1:0]       volume;
    logic signed [FLOW_W-1:0]  flow;
    logic                      saturated;
    logic                      gap;
    slot_t                     slot;
  } event_t;

  // Ring entry, one SRAM word
  typedef struct packed {
    logic [RING_TS_W-1:0]      ts;
    logic signed [PRICE_W-1:0] price;
    logic [VOLUME_W-1:0]       volume;
    logic signed [FLOW_W-1:0]  flow;
  } entry_t;

  // Lane request on its wheel slot
  typedef struct packed {
    logic                      write;
    logic [SRAM_ADDR_W-1:0]    addr;
    logic [SRAM_DATA_W-1:0]    wdata;
  } sram_req_t;

  // Update header fields
  typedef struct packed {
    logic                      two_horizons;
    logic                      gap;
    logic                      overflow;
    logic                      clamped;
    logic                      saturated;
    index_t                    index;
    horizon_t                  horizon_a;
    logic [COUNT_W-1:0]        count_a;
    horizon_t                  horizon_b;
    logic [COUNT_W-1:0]        count_b;
    logic [23:0]               seq;
  } update_header_t;

  // Register byte addresses
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_VERSION        = 16'h0004;
  localparam logic [15:0] REG_CONTROL        = 16'h0008;
  localparam logic [15:0] REG_STATUS         = 16'h000C;
  localparam logic [15:0] REG_FEED_UDP_PORT  = 16'h0010;
  localparam logic [15:0] REG_GAP_TIME       = 16'h0014;
  localparam logic [15:0] REG_SCRATCH        = 16'h0018;
  localparam logic [15:0] REG_HORIZON0       = 16'h0020;
  localparam logic [15:0] REG_HORIZON1       = 16'h0024;
  localparam logic [15:0] REG_HORIZON2       = 16'h0028;
  localparam logic [15:0] REG_HORIZON3       = 16'h002C;
  localparam logic [15:0] REG_HORIZON_APPLY  = 16'h0030;
  localparam logic [15:0] REG_HORIZON_STATUS = 16'h0034;
  localparam logic [15:0] REG_TX_DST_MAC_HI  = 16'h0040;
  localparam logic [15:0] REG_TX_DST_MAC_LO  = 16'h0044;
  localparam logic [15:0] REG_TX_SRC_MAC_HI  = 16'h0048;
  localparam logic [15:0] REG_TX_SRC_MAC_LO  = 16'h004C;
  localparam logic [15:0] REG_TX_SRC_IP      = 16'h0050;
  localparam logic [15:0] REG_TX_DST_IP      = 16'h0054;
  localparam logic [15:0] REG_TX_PORTS       = 16'h0058;
  localparam logic [15:0] REG_MDIO_COMMAND   = 16'h0060;
  localparam logic [15:0] REG_MDIO_STATUS    = 16'h0064;
  localparam logic [15:0] REG_PHY_CONTROL    = 16'h0068;
  localparam logic [15:0] REG_MAP_ID         = 16'h0080;
  localparam logic [15:0] REG_MAP_VALUE      = 16'h0084;
  localparam logic [15:0] REG_MAP_COMMAND    = 16'h0088;
  localparam logic [15:0] REG_MAP_RESULT     = 16'h008C;
  localparam logic [15:0] REG_COUNTER_BASE   = 16'h0100;
  localparam logic [15:0] REG_SNAPSHOT_BASE   = 16'h0200;
  localparam logic [15:0] REG_SNAPSHOT_STATUS = 16'h0204;
  localparam logic [15:0] REG_TRACE_BASE      = 16'h0400;

  // Counters at REG_COUNTER_BASE + 4 k
  localparam int COUNTERS = 25;

  // Header word of an update
  function automatic logic [63:0] pack_header(update_header_t h);
    return {h.two_horizons, h.gap, h.overflow, h.clamped, h.saturated,
            h.index, h.horizon_a, h.count_a, h.horizon_b, h.count_b, h.seq};
  endfunction

endpackage
