// ============================================================================
// trace_trigger.sv : trigger conditions and edge detection
// ============================================================================

module trace_trigger
  import manresa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             aligned_valid,
  input  lane_word_t       aligned_word [NUM_LANES],
  input  logic [15:0]      aligned_in_sync,
  input  logic [15:0]      aligned_mismatch,
  input  logic [15:0]      aligned_skp_changed,
  input  logic [15:0]      lane_in_sync,
  input  logic             trig_sync,
  input  logic             resync_sync,
  input  logic             soft_trigger,
  input  logic             run,

  input  logic [15:0]      trigger_lanes,
  input  logic [31:0]      os_match_value,
  input  logic [31:0]      os_match_mask,
  input  logic [15:0]      skp_lanes,

  // Source n on bit n-1, one cycle after the inputs
  output logic [TRIGGER_SOURCES-1:0] hit,
  output logic             resync_rise,
  output logic             run_rise
);

  logic        trig_last;
  logic        resync_last;
  logic        run_last;
  logic [15:0] in_sync_last;

  // ==========================================================================
  // Ordered-set match
  // ==========================================================================

  logic [15:0] os_hit;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign os_hit[l] = aligned_in_sync[l] &&
                       aligned_word[l][TAG_BLOCK_START] && aligned_word[l][TAG_OS] &&
                       ((aligned_word[l][31:0] ^ os_match_value) & os_match_mask) == '0;
  end

  // ==========================================================================
  // Sources
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trig_last    <= 1'b0;
      resync_last  <= 1'b0;
      run_last     <= 1'b0;
      in_sync_last <= '0;
      hit          <= '0;
      resync_rise  <= 1'b0;
      run_rise     <= 1'b0;
    end else begin
      trig_last    <= trig_sync;
      resync_last  <= resync_sync;
      run_last     <= run;
      in_sync_last <= lane_in_sync;

      hit[0] <= trig_sync && !trig_last;
      hit[1] <= soft_trigger;
      hit[2] <= aligned_valid && |(aligned_mismatch & trigger_lanes);
      hit[3] <= |(in_sync_last & ~lane_in_sync & trigger_lanes);
      hit[4] <= aligned_valid && |(os_hit & trigger_lanes);
      hit[5] <= aligned_valid && |(aligned_skp_changed & skp_lanes);

      resync_rise <= resync_sync && !resync_last;
      run_rise    <= run && !run_last;
    end

endmodule
