// ============================================================================
// manresa_pkg.sv : shared sizes, lane word format and register map
// ============================================================================

package manresa_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_LANES       = 16;
  localparam int NUM_GROUPS      = 4;
  localparam int LANES_PER_GROUP = 4;
  localparam int NUM_PAIRS       = 32;
  localparam int RX_BITS         = 8;

  localparam int WORD_BITS       = 32;
  localparam int LANE_WORD_BITS  = 36;

  localparam int FIFO_DEPTH      = 512;
  localparam int FIFO_AW         = 9;
  localparam int FILL_BITS       = 10;

  localparam int PATTERN_MIN     = 128;
  localparam int PATTERN_MAX     = 512;
  localparam int ALIGN_WINDOW    = 32;
  localparam int ALIGN_THRESHOLD = 16;
  localparam int STARVE_CYCLES   = 32;
  localparam int JOIN_MAX_FILL   = 4;
  localparam int LATE_LIMIT      = 40;
  localparam int TOP_LIMIT       = 96;
  localparam int AGREE_BAND      = 27;
  localparam int DELAY_BITS      = 7;
  localparam int TRIGGER_SOURCES = 6;

  // ---------------------------------------------------------------------------
  // Sync headers and symbols, header bit 0 first on the wire
  // ---------------------------------------------------------------------------
  localparam logic [1:0] HDR_DATA = 2'b10;
  localparam logic [1:0] HDR_OS   = 2'b01;
  localparam logic [7:0] SYM_SKP     = 8'hAA;
  localparam logic [7:0] SYM_SKP_END = 8'hE1;

  // ---------------------------------------------------------------------------
  // Lane word
  // ---------------------------------------------------------------------------
  localparam int TAG_BLOCK_START = 32;
  localparam int TAG_OS          = 33;
  localparam int TAG_SKP         = 34;
  localparam int TAG_HDR_ERR     = 35;

  typedef logic [LANE_WORD_BITS-1:0] lane_word_t;

  // ---------------------------------------------------------------------------
  // SKP stamp
  // ---------------------------------------------------------------------------
  localparam int SKP_COUNT_BITS   = 3;
  localparam int STAMP_INDEX_BITS = 16;
  localparam int STAMP_LENGTH     = 16;
  localparam int STAMP_CHANGED    = 19;
  localparam int STAMP_VALID      = 20;
  localparam int STAMP_BITS       = 21;

  // ---------------------------------------------------------------------------
  // Lane states
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    LANE_DISABLED  = 3'd0,
    LANE_NO_CLOCK  = 3'd1,
    LANE_HUNT      = 3'd2,
    LANE_WAIT_JOIN = 3'd3,
    LANE_SEARCH    = 3'd4,
    LANE_FILL      = 3'd5,
    LANE_IN_SYNC   = 3'd6
  } lane_state_t;

  // ---------------------------------------------------------------------------
  // Handshake codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] TTS_READY        = 4'b1000;
  localparam logic [3:0] TTS_WARNING      = 4'b0001;
  localparam logic [3:0] TTS_BUSY         = 4'b0100;
  localparam logic [3:0] TTS_OUT_OF_SYNC  = 4'b0010;
  localparam logic [3:0] TTS_ERROR        = 4'b1100;
  localparam logic [3:0] TTS_DISCONNECTED = 4'b0000;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_VERSION        = 16'h0001;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_LANE_ENABLE    = 16'h0003;
  localparam logic [15:0] REG_PATTERN_LENGTH = 16'h0004;
  localparam logic [15:0] REG_SOFT_RESET     = 16'h0005;
  localparam logic [15:0] REG_LANE_IN_SYNC   = 16'h0006;
  localparam logic [15:0] REG_LANE_LOCKED    = 16'h0007;
  localparam logic [15:0] REG_GROUP_STATUS   = 16'h0008;
  localparam logic [15:0] REG_ERROR_FLAGS    = 16'h0009;
  localparam logic [15:0] REG_HANDSHAKE      = 16'h000A;
  localparam logic [15:0] REG_WARNING_LEVEL  = 16'h000B;
  localparam logic [15:0] REG_CYCLES_LO      = 16'h000C;
  localparam logic [15:0] REG_CYCLES_HI      = 16'h000D;
  localparam logic [15:0] REG_ALIGN_STATUS   = 16'h000E;
  localparam logic [15:0] REG_PATTERN_SELECT = 16'h0010;
  localparam logic [15:0] REG_PATTERN_DATA   = 16'h0011;
  localparam logic [15:0] REG_PATTERN_TAGS   = 16'h0012;
  localparam logic [15:0] REG_TRACE_CONTROL  = 16'h0020;
  localparam logic [15:0] REG_TRIGGER_ENABLE = 16'h0021;
  localparam logic [15:0] REG_TRIGGER_LANES  = 16'h0022;
  localparam logic [15:0] REG_PRE_TRIGGER    = 16'h0023;
  localparam logic [15:0] REG_POST_TRIGGER   = 16'h0024;
  localparam logic [15:0] REG_RAW_EVERY      = 16'h0025;
  localparam logic [15:0] REG_OS_MATCH_VALUE = 16'h0026;
  localparam logic [15:0] REG_OS_MATCH_MASK  = 16'h0027;
  localparam logic [15:0] REG_TRIGGER_NUMBER = 16'h0028;
  localparam logic [15:0] REG_TRIGGERS_REJ   = 16'h0029;
  localparam logic [15:0] REG_RECORDS_BUILT  = 16'h002A;
  localparam logic [15:0] REG_RECORDS_READ   = 16'h002B;
  localparam logic [15:0] REG_SLOTS_IN_USE   = 16'h002C;
  localparam logic [15:0] REG_RECORDS_DROP   = 16'h002D;
  localparam logic [15:0] REG_TRACE_STATUS   = 16'h002E;
  localparam logic [15:0] REG_SKP_LANES      = 16'h002F;
  localparam logic [15:0] REG_PAIR_DELAY     = 16'h0040;
  localparam logic [15:0] REG_LANE_BASE      = 16'h0100;

  localparam int LREG_STATE          = 0;
  localparam int LREG_BIT_ERRORS     = 1;
  localparam int LREG_WORD_ERRORS    = 2;
  localparam int LREG_BLOCK_ERRORS   = 3;
  localparam int LREG_COMPARED_LO    = 4;
  localparam int LREG_COMPARED_HI    = 5;
  localparam int LREG_HEADER_ERRORS  = 6;
  localparam int LREG_SKP_DELETED    = 7;
  localparam int LREG_ALIGN_MISSES   = 8;
  localparam int LREG_SYNC_LOSSES    = 9;
  localparam int LREG_EB_MAX_FILL    = 10;

  localparam logic [31:0] ID_VALUE      = 32'h4D41_4E52;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  // ---------------------------------------------------------------------------
  // Register reset values
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  WARNING_LEVEL_RESET = 10'd384;
  localparam logic [15:0] TRIGGER_LANES_RESET = 16'hFFFF;
  localparam logic [15:0] SKP_LANES_RESET     = 16'hFFFF;
  localparam logic [10:0] PRE_TRIGGER_RESET   = 11'd64;
  localparam logic [10:0] POST_TRIGGER_RESET  = 11'd64;

  // ---------------------------------------------------------------------------
  // Host packets
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP       = 4'd0;
  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_WRITE_INC = 4'd2;
  localparam logic [3:0] OP_READ_INC  = 4'd3;
  localparam logic [3:0] OP_READ      = 4'd4;
  localparam logic [3:0] OP_RECORD    = 4'd5;

  localparam int CHUNK_RECORD_WORDS = 128;

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  localparam logic [7:0] RECORD_VERSION      = 8'd2;
  localparam int         RECORD_HEADER_WORDS = 28;
  localparam int         RECORD_TABLE_FIRST  = 12;

endpackage
