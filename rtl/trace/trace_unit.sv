// ============================================================================
// trace_unit.sv : trace buffer, triggers and record builder
// ============================================================================

module trace_unit import manresa_pkg::*; (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              aligned_valid,
  input  logic [15:0]       aligned_in_sync,
  input  lane_word_t        aligned_word [16],
  input  logic [15:0]       aligned_mismatch,
  input  logic [15:0]       aligned_skp_changed,

  input  logic [15:0]       raw_pop,
  input  lane_word_t        raw_word [16],

  input  logic [15:0]       lane_in_sync,
  input  logic [15:0]       lane_enable,
  input  logic              run,
  input  logic [63:0]       cycles,

  input  logic              trig_sync,
  input  logic              resync_sync,

  input  logic              trace_arm,
  input  logic              soft_trigger,
  input  logic [TRIGGER_SOURCES-1:0] trigger_enable,
  input  logic [15:0]       trigger_lanes,
  input  logic [15:0]       skp_lanes,
  input  logic [10:0]       pre_trigger,
  input  logic [10:0]       post_trigger,
  input  logic [7:0]        raw_every,
  input  logic [31:0]       os_match_value,
  input  logic [31:0]       os_match_mask,

  output logic              stamp_table_hold,
  output logic [15:0]       stamp_table_in_sync,
  output logic              stamp_table_shift,
  input  logic [STAMP_BITS-1:0] stamp_table_word,

  input  logic [9:0]        slots_free,
  output logic              slot_reserve,
  output logic [1:0]        slot_reserve_count,

  output logic              rec_valid,
  output logic [31:0]       rec_data,
  output logic              rec_first,
  output logic              rec_last,
  input  logic              rec_ready,
  input  logic              rec_abort,

  output logic [2:0]        trace_state,
  output logic              trace_raw,
  output logic              trace_busy,
  output logic [31:0]       trigger_number,
  output logic [31:0]       triggers_rejected,
  output logic [31:0]       records_built,
  output logic              trigger_event
);

  localparam int ENTRY_BITS = 612;
  localparam int CYCLE_BASE = NUM_LANES * LANE_WORD_BITS;
  localparam int MARK_BIT   = CYCLE_BASE + 16;
  localparam int VALID_BIT  = CYCLE_BASE + 17;

  logic raw_mode;

  // ==========================================================================
  // Entry stage
  // ==========================================================================

  // Raw slices keep only the words popped in the cycle, and aligned slices
  // of lanes out of sync are zero.
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] entry_next;
  logic                  entry_present;
  logic                  entry_raw;
  logic                  entry_output_valid;
  logic [63:0]           entry_cycles;
  logic [15:0]           entry_in_sync;
  logic [15:0]           entry_enabled;

  logic [15:0] take_raw;
  logic [15:0] take_aligned;

  assign take_raw     = raw_mode ? raw_pop : '0;
  assign take_aligned = raw_mode ? '0 : aligned_in_sync;

  always_comb begin
    entry_next = '0;
    for (int l = 0; l < NUM_LANES; l++)
      entry_next[l*LANE_WORD_BITS +: LANE_WORD_BITS] =
        (raw_word[l] & {LANE_WORD_BITS{take_raw[l]}}) |
        (aligned_word[l] & {LANE_WORD_BITS{take_aligned[l]}});
    entry_next[CYCLE_BASE +: 16] = raw_mode ? raw_pop : aligned_mismatch;
    entry_next[VALID_BIT]        = aligned_valid;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      entry_present      <= 1'b0;
      entry_raw          <= 1'b0;
      entry_output_valid <= 1'b0;
      entry_cycles       <= '0;
      entry_in_sync      <= '0;
      entry_enabled      <= '0;
    end else begin
      entry_present      <= raw_mode || aligned_valid;
      entry_raw          <= raw_mode;
      entry_output_valid <= aligned_valid;
      entry_cycles       <= cycles;
      entry_in_sync      <= raw_mode ? lane_in_sync : aligned_in_sync;
      entry_enabled      <= lane_enable;
    end

  // The buffer writes an entry only under entry_present, so it needs no reset
  always_ff @(posedge core_clk)
    entry <= entry_next;

  // ==========================================================================
  // Triggers
  // ==========================================================================

  logic [TRIGGER_SOURCES-1:0] hit;
  logic        resync_rise;
  logic        run_rise;
  logic [15:0] window_lanes;
  logic [31:0] window_match_value;
  logic [31:0] window_match_mask;
  logic [15:0] window_skp_lanes;

  trace_trigger u_trigger (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .aligned_valid    (aligned_valid),
    .aligned_word     (aligned_word),
    .aligned_in_sync  (aligned_in_sync),
    .aligned_mismatch (aligned_mismatch),
    .aligned_skp_changed (aligned_skp_changed),
    .lane_in_sync     (lane_in_sync),
    .trig_sync        (trig_sync),
    .resync_sync      (resync_sync),
    .soft_trigger     (soft_trigger),
    .run              (run),
    .trigger_lanes    (window_lanes),
    .os_match_value   (window_match_value),
    .os_match_mask    (window_match_mask),
    .skp_lanes        (window_skp_lanes),
    .hit              (hit),
    .resync_rise      (resync_rise),
    .run_rise         (run_rise)
  );

  // ==========================================================================
  // Window control
  // ==========================================================================

  logic        write_enable;
  logic [10:0] write_address;
  logic        write_mark;
  logic        drain_start;
  logic [10:0] drain_address;
  logic [11:0] drain_entries;
  logic        drain_done;

  logic [31:0] header_number;
  logic [2:0]  header_source;
  logic        header_truncated;
  logic        header_closed;
  logic [31:0] header_index;
  logic [63:0] header_timestamp;
  logic [15:0] header_in_sync;
  logic [15:0] header_enabled;
  logic [15:0] header_payload;
  logic [10:0] header_pre;
  logic [10:0] header_post;
  logic [31:0] header_table_count;

  trace_window u_window (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .entry_present      (entry_present),
    .entry_raw          (entry_raw),
    .entry_output_valid (entry_output_valid),
    .entry_cycles       (entry_cycles),
    .entry_in_sync      (entry_in_sync),
    .entry_enabled      (entry_enabled),
    .hit                (hit),
    .resync_rise        (resync_rise),
    .run_rise           (run_rise),
    .arm                (trace_arm),
    .trigger_enable     (trigger_enable),
    .trigger_lanes      (trigger_lanes),
    .skp_lanes          (skp_lanes),
    .pre_trigger        (pre_trigger),
    .post_trigger       (post_trigger),
    .raw_every          (raw_every),
    .os_match_value     (os_match_value),
    .os_match_mask      (os_match_mask),
    .raw_mode           (raw_mode),
    .window_lanes       (window_lanes),
    .window_match_value (window_match_value),
    .window_match_mask  (window_match_mask),
    .window_skp_lanes   (window_skp_lanes),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_mark         (write_mark),
    .slots_free         (slots_free),
    .rec_abort          (rec_abort),
    .slot_reserve       (slot_reserve),
    .slot_reserve_count (slot_reserve_count),
    .drain_start        (drain_start),
    .drain_address      (drain_address),
    .drain_entries      (drain_entries),
    .drain_done         (drain_done),
    .header_number      (header_number),
    .header_source      (header_source),
    .header_truncated   (header_truncated),
    .header_closed      (header_closed),
    .header_index       (header_index),
    .header_timestamp   (header_timestamp),
    .header_in_sync     (header_in_sync),
    .header_enabled     (header_enabled),
    .header_payload     (header_payload),
    .header_pre         (header_pre),
    .header_post        (header_post),
    .header_table_count (header_table_count),
    .table_hold         (stamp_table_hold),
    .state              (trace_state),
    .busy               (trace_busy),
    .trigger_number     (trigger_number),
    .triggers_rejected  (triggers_rejected),
    .trigger_event      (trigger_event)
  );

  assign trace_raw = raw_mode;

  // ==========================================================================
  // Trace buffer
  // ==========================================================================

  logic [ENTRY_BITS-1:0] write_data;
  logic                  read_enable;
  logic [10:0]           read_address;
  logic [ENTRY_BITS-1:0] read_data;

  always_comb begin
    write_data           = entry;
    write_data[MARK_BIT] = write_mark;
  end

  cell_ram_sdp #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (2048)
  ) u_buffer (
    .wr_clk  (core_clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_clk  (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  // ==========================================================================
  // Record
  // ==========================================================================

  localparam logic [15:0] MAGIC = 16'h4D52;

  logic [31:0] header [12];

  assign header[0]  = {raw_mode ? 8'd2 : 8'd1, RECORD_VERSION, MAGIC};
  assign header[1]  = header_number;
  assign header[2]  = {22'd0, header_closed, header_truncated, 5'd0, header_source};
  assign header[3]  = header_index;
  assign header[4]  = header_timestamp[31:0];
  assign header[5]  = header_timestamp[63:32];
  assign header[6]  = {header_enabled, header_in_sync};
  assign header[7]  = {16'd0, header_payload};
  assign header[8]  = {21'd0, header_pre};
  assign header[9]  = {21'd0, header_post};
  assign header[10] = 32'(RECORD_HEADER_WORDS);
  assign header[11] = header_table_count;

  // SKP stamp table
  // The lane path keeps a stamp in the table only for a lane in sync at the
  // trigger entry. A window that closed before its trigger entry never held
  // a table, and its stamps are zero as its lanes in sync are.
  logic [STAMP_BITS-1:0] table_word;

  assign stamp_table_in_sync = entry_in_sync;
  assign table_word          = stamp_table_hold ? stamp_table_word : '0;

  trace_packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (drain_start),
    .start_address (drain_address),
    .entries       (drain_entries),
    .raw           (raw_mode),
    .header        (header),
    .stamp_word    (table_word),
    .stamp_shift   (stamp_table_shift),
    .rd_en         (read_enable),
    .rd_addr       (read_address),
    .rd_data       (read_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_ready     (rec_ready),
    .rec_abort     (rec_abort),
    .done          (drain_done),
    .records_built (records_built)
  );

endmodule
