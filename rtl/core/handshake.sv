// ============================================================================
// handshake.sv : buffer-status handshake encoder
// ============================================================================

module handshake
  import manresa_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        run,
  input  logic [15:0] lane_enable,
  input  logic [15:0] lane_in_sync,
  input  logic        elastic_error,
  input  logic        drop_error,
  input  logic        trace_busy,
  input  logic [9:0]  slots_in_use,
  input  logic [9:0]  warning_level,

  output logic [3:0]  tts,
  output logic [2:0]  state
);

  localparam logic [2:0] STATE_READY       = 3'd0;
  localparam logic [2:0] STATE_WARNING     = 3'd1;
  localparam logic [2:0] STATE_BUSY        = 3'd2;
  localparam logic [2:0] STATE_OUT_OF_SYNC = 3'd3;
  localparam logic [2:0] STATE_ERROR       = 3'd4;

  logic [3:0] next_tts;
  logic [2:0] next_state;

  // Priority, highest first
  always_comb
    if (elastic_error || drop_error) begin
      next_tts   = TTS_ERROR;
      next_state = STATE_ERROR;
    end else if (run && (lane_enable & ~lane_in_sync) != '0) begin
      next_tts   = TTS_OUT_OF_SYNC;
      next_state = STATE_OUT_OF_SYNC;
    end else if (trace_busy) begin
      next_tts   = TTS_BUSY;
      next_state = STATE_BUSY;
    end else if (slots_in_use >= warning_level) begin
      next_tts   = TTS_WARNING;
      next_state = STATE_WARNING;
    end else begin
      next_tts   = TTS_READY;
      next_state = STATE_READY;
    end

  // The pins show the disconnected code while the core is in reset.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      tts   <= TTS_DISCONNECTED;
      state <= STATE_READY;
    end else begin
      tts   <= next_tts;
      state <= next_state;
    end

endmodule
