// ============================================================================
// capture_core.sv : capture subsystem top, technology independent
// ============================================================================

module capture_core
  import manresa_pkg::*;
(
  // Clocks and power-on reset
  input  logic                 ref_clk,
  input  logic                 por_n,
  input  logic                 core_pll_locked,
  input  logic                 host_pll_locked,
  input  logic                 core_clk,
  input  logic                 sdram_clk,
  input  logic                 host_clk,
  input  logic [3:0]           group_clk,

  // Front end
  input  logic [15:0][7:0]     lane_bits,
  output logic [3:0]           frontend_stop,
  output logic [3:0]           frontend_reset,
  output logic [31:0][6:0]     pair_delay,

  // Host bus
  output logic                 host_rst_n,
  input  logic                 host_req,
  input  logic                 host_we,
  input  logic [15:0]          host_addr,
  input  logic [31:0]          host_wdata,
  output logic                 host_ack,
  output logic [31:0]          host_rdata,
  input  logic                 host_framing_error,
  output logic                 host_reset_pending,
  input  logic                 host_reset_ready,

  // Record stream to the bridge
  output logic                 stream_stop,
  output logic                 stream_enable,
  output logic                 stream_valid,
  output logic [31:0]          stream_data,
  output logic                 stream_first,
  output logic                 stream_last,
  input  logic                 stream_ready,
  input  logic                 stream_record_done,

  // Handshake and trigger inputs
  output logic [3:0]           tts,
  input  logic                 trig_in,
  input  logic                 resync_in,

  // SDRAM
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [3:0]           sdram_dqm,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [31:0]          sdram_dq_out,
  output logic                 sdram_dq_oe,
  input  logic [31:0]          sdram_dq_in
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       ref_rst_n;
  logic       core_rst_n;
  logic       host_bus_host_rst_n;
  logic       host_bus_core_rst_n;
  logic [3:0] group_rst_n;
  logic [3:0] eb_rd_rst_n;

  logic       rst_core;
  logic       rst_sdram;
  logic       rst_host;
  logic       rst_host_bus;
  logic       rst_record;
  logic       rst_stream;
  logic [3:0] rst_group;
  logic       record_stop;
  logic [3:0] group_stop;

  logic [3:0] group_present_ref;
  logic [3:0] monitor_hold;

  logic       soft_req;
  logic [6:0] soft_mask;
  logic       soft_ack;

  cell_reset_sync u_ref_reset (
    .clk     (ref_clk),
    .rst_req (~por_n),
    .rst_n   (ref_rst_n)
  );

  reset_controller u_reset_controller (
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_n),
    .core_pll_locked (core_pll_locked),
    .host_pll_locked (host_pll_locked),
    .group_present  (group_present_ref),
    .monitor_hold   (monitor_hold),
    .soft_req       (soft_req),
    .soft_mask      (soft_mask),
    .soft_ack       (soft_ack),
    .rst_core       (rst_core),
    .rst_sdram      (rst_sdram),
    .rst_host       (rst_host),
    .rst_host_bus   (rst_host_bus),
    .host_reset_pending (host_reset_pending),
    .host_reset_ready   (host_reset_ready),
    .rst_record     (rst_record),
    .rst_stream     (rst_stream),
    .rst_group      (rst_group),
    .record_stop    (record_stop),
    .stream_stop    (stream_stop),
    .group_stop     (group_stop),
    .frontend_stop  (frontend_stop),
    .frontend_reset (frontend_reset)
  );

  // Domain reset synchronizers
  cell_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_req (rst_core),
    .rst_n   (core_rst_n)
  );

  cell_reset_sync u_host_reset (
    .clk     (host_clk),
    .rst_req (rst_host),
    .rst_n   (host_rst_n)
  );

  cell_reset_sync u_host_bus_host_reset (
    .clk     (host_clk),
    .rst_req (rst_host_bus),
    .rst_n   (host_bus_host_rst_n)
  );

  cell_reset_sync u_host_bus_core_reset (
    .clk     (core_clk),
    .rst_req (rst_host_bus),
    .rst_n   (host_bus_core_rst_n)
  );

  logic sdram_rst_n;

  cell_reset_sync u_sdram_reset (
    .clk     (sdram_clk),
    .rst_req (rst_sdram),
    .rst_n   (sdram_rst_n)
  );

  // Record crossing, core to SDRAM, and stream crossing, SDRAM to host
  logic rec_core_rst_n;
  logic rec_sdram_rst_n;
  logic stream_sdram_rst_n;
  logic stream_host_rst_n;

  cell_reset_sync u_record_core_reset (
    .clk     (core_clk),
    .rst_req (rst_record),
    .rst_n   (rec_core_rst_n)
  );

  cell_reset_sync u_record_sdram_reset (
    .clk     (sdram_clk),
    .rst_req (rst_record),
    .rst_n   (rec_sdram_rst_n)
  );

  cell_reset_sync u_stream_sdram_reset (
    .clk     (sdram_clk),
    .rst_req (rst_stream),
    .rst_n   (stream_sdram_rst_n)
  );

  cell_reset_sync u_stream_host_reset (
    .clk     (host_clk),
    .rst_req (rst_stream),
    .rst_n   (stream_host_rst_n)
  );

  // The record-done count crosses to the SDRAM domain through host resets
  logic done_host_rst_n;

  cell_reset_sync u_done_host_reset (
    .clk     (host_clk),
    .rst_req (rst_sdram),
    .rst_n   (done_host_rst_n)
  );

  // ==========================================================================
  // Core reset leaves
  // ==========================================================================

  // The core reset reaches every unit through its own registered leaf instead
  // of one net of some 16,000 loads. The crossings' core-side resets pass one
  // such stage as well, so that every core-domain unit still leaves reset in
  // the same cycle as before relative to the others.
  localparam int LEAF_REGISTERS = 0;
  localparam int LEAF_TRACE     = 1;
  localparam int LEAF_RECORD    = 2;
  localparam int LEAF_HANDSHAKE = 3;
  localparam int LEAF_STATUS    = 4;
  localparam int CORE_LEAVES    = 5;

  logic [CORE_LEAVES-1:0] unit_rst_n;
  logic                   host_bus_core_unit_rst_n;
  logic                   rec_core_unit_rst_n;

  reset_tree #(.LEAVES(CORE_LEAVES)) u_core_reset_tree (
    .clk        (core_clk),
    .root_rst_n (core_rst_n),
    .rst_n      (unit_rst_n)
  );

  reset_tree #(.LEAVES(1)) u_host_bus_core_reset_tree (
    .clk        (core_clk),
    .root_rst_n (host_bus_core_rst_n),
    .rst_n      (host_bus_core_unit_rst_n)
  );

  reset_tree #(.LEAVES(1)) u_record_core_reset_tree (
    .clk        (core_clk),
    .root_rst_n (rec_core_rst_n),
    .rst_n      (rec_core_unit_rst_n)
  );

  // Group domains and the read sides of their elastic buffers
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    cell_reset_sync u_group_reset (
      .clk     (group_clk[g]),
      .rst_req (rst_group[g]),
      .rst_n   (group_rst_n[g])
    );

    cell_reset_sync u_eb_read_reset (
      .clk     (core_clk),
      .rst_req (rst_group[g]),
      .rst_n   (eb_rd_rst_n[g])
    );

    clock_monitor u_clock_monitor (
      .group_clk (group_clk[g]),
      .ref_clk   (ref_clk),
      .ref_rst_n (ref_rst_n),
      .hold      (monitor_hold[g]),
      .present   (group_present_ref[g])
    );
  end

  // ==========================================================================
  // Status into the core domain
  // ==========================================================================

  logic [3:0] group_present;
  logic [3:0] group_in_reset;
  logic [3:0] group_stop_core;

  cell_sync #(.WIDTH(4)) u_present_sync (
    .clk   (core_clk),
    .rst_n (unit_rst_n[LEAF_STATUS]),
    .d     (group_present_ref),
    .q     (group_present)
  );

  cell_sync #(.WIDTH(4), .RESET_VALUE(4'hF)) u_group_stop_sync (
    .clk   (core_clk),
    .rst_n (unit_rst_n[LEAF_STATUS]),
    .d     (group_stop),
    .q     (group_stop_core)
  );

  cell_sync #(.WIDTH(4), .RESET_VALUE(4'hF)) u_group_reset_sync (
    .clk   (core_clk),
    .rst_n (unit_rst_n[LEAF_STATUS]),
    .d     (rst_group),
    .q     (group_in_reset)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================

  logic        access_ready;
  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_complete;
  logic        framing_error;

  logic        lp_wr;
  logic        lp_rd;
  logic [15:0] lp_addr;
  logic [31:0] lp_wdata;
  logic [31:0] lp_rdata;

  host_bus_cdc u_host_bus_cdc (
    .host_clk           (host_clk),
    .host_side_rst_n    (host_bus_host_rst_n),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata),
    .host_framing_error (host_framing_error),
    .core_clk           (core_clk),
    .core_side_rst_n    (host_bus_core_unit_rst_n),
    .access_ready       (access_ready),
    .access_valid       (access_valid),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_complete    (access_complete),
    .framing_error      (framing_error)
  );

  logic        run;
  logic [15:0] lane_enable;
  logic [9:0]  pattern_length;
  logic [15:0] counter_clear;
  logic [15:0] snapshot;
  logic [9:0]  warning_level;
  logic        elastic_error;
  logic        records_error;
  logic [3:0]  handshake_code;
  logic [2:0]  handshake_state;

  logic [63:0] cycles;
  logic        trace_arm;
  logic        soft_trigger;
  logic [TRIGGER_SOURCES-1:0] trigger_enable;
  logic [15:0] trigger_lanes;
  logic [15:0] skp_lanes;
  logic [10:0] pre_trigger;
  logic [10:0] post_trigger;
  logic [7:0]  raw_every;
  logic [31:0] os_match_value;
  logic [31:0] os_match_mask;
  logic        stream_enable_core;

  logic [2:0]  trace_state;
  logic        trace_raw;
  logic        trace_busy;
  logic [31:0] trigger_number;
  logic [31:0] triggers_rejected;
  logic [31:0] records_built;
  logic [31:0] records_read;
  logic [9:0]  slots_in_use;
  logic [9:0]  slots_free;
  logic [31:0] records_dropped;
  logic        records_dropped_event;
  logic        sdram_ready;

  logic [15:0] lane_in_sync;
  logic [15:0] lane_locked;
  logic        eb_overflow;
  logic [8:0]  align_reference;
  logic        align_reference_valid;

  register_file u_register_file (
    .core_clk              (core_clk),
    .core_rst_n            (unit_rst_n[LEAF_REGISTERS]),
    .access_ready          (access_ready),
    .access_valid          (access_valid),
    .access_we             (access_we),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .access_complete       (access_complete),
    .lp_wr                 (lp_wr),
    .lp_rd                 (lp_rd),
    .lp_addr               (lp_addr),
    .lp_wdata              (lp_wdata),
    .lp_rdata              (lp_rdata),
    .run                   (run),
    .lane_enable           (lane_enable),
    .pattern_length        (pattern_length),
    .counter_clear         (counter_clear),
    .snapshot              (snapshot),
    .warning_level         (warning_level),
    .pair_delay            (pair_delay),
    .lane_in_sync          (lane_in_sync),
    .lane_locked           (lane_locked),
    .group_present         (group_present),
    .group_in_reset        (group_in_reset),
    .align_reference       (align_reference),
    .align_reference_valid (align_reference_valid),
    .handshake_code        (handshake_code),
    .handshake_state       (handshake_state),
    .eb_overflow           (eb_overflow),
    .framing_error         (framing_error),
    .elastic_error         (elastic_error),
    .drop_error            (records_error),
    .cycles                (cycles),
    .trace_arm             (trace_arm),
    .stream_enable         (stream_enable_core),
    .soft_trigger          (soft_trigger),
    .trigger_enable        (trigger_enable),
    .trigger_lanes         (trigger_lanes),
    .skp_lanes             (skp_lanes),
    .pre_trigger           (pre_trigger),
    .post_trigger          (post_trigger),
    .raw_every             (raw_every),
    .os_match_value        (os_match_value),
    .os_match_mask         (os_match_mask),
    .trace_state           (trace_state),
    .trace_raw             (trace_raw),
    .trace_busy            (trace_busy),
    .trigger_number        (trigger_number),
    .triggers_rejected     (triggers_rejected),
    .records_built         (records_built),
    .records_read          (records_read),
    .slots_in_use          (slots_in_use),
    .records_dropped       (records_dropped),
    .records_dropped_event (records_dropped_event),
    .sdram_ready           (sdram_ready),
    .soft_req              (soft_req),
    .soft_mask             (soft_mask),
    .soft_ack              (soft_ack)
  );

  // ==========================================================================
  // Trigger and resync inputs
  // ==========================================================================

  logic trig_sync;
  logic resync_sync;

  cell_sync #(.WIDTH(2)) u_trigger_sync (
    .clk   (core_clk),
    .rst_n (unit_rst_n[LEAF_STATUS]),
    .d     ({resync_in, trig_in}),
    .q     ({resync_sync, trig_sync})
  );

  // ==========================================================================
  // Lane path
  // ==========================================================================

  // Generator address and lane states are probed by the testbench only
  logic        aligned_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  aligned_gen_addr;
  lane_state_t lane_state [NUM_LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] aligned_in_sync;
  lane_word_t  aligned_word [NUM_LANES];
  logic [15:0] aligned_mismatch;
  logic [15:0] raw_pop;
  lane_word_t  raw_word [NUM_LANES];
  logic [15:0] aligned_skp_changed;
  logic        stamp_table_hold;
  logic [15:0] stamp_table_in_sync;
  logic        stamp_table_shift;
  logic [STAMP_BITS-1:0] stamp_table_word;

  lane_path u_lane_path (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .group_clk             (group_clk),
    .group_rst_n           (group_rst_n),
    .eb_rd_rst_n           (eb_rd_rst_n),
    .lane_bits             (lane_bits),
    .group_present         (group_present),
    .group_stop            (group_stop_core),
    .run                   (run),
    .resync                (resync_sync),
    .lane_enable           (lane_enable),
    .pattern_length        (pattern_length),
    .counter_clear         (counter_clear),
    .snapshot              (snapshot),
    .lp_wr                 (lp_wr),
    .lp_rd                 (lp_rd),
    .lp_addr               (lp_addr),
    .lp_wdata              (lp_wdata),
    .lp_rdata              (lp_rdata),
    .lane_in_sync          (lane_in_sync),
    .lane_locked           (lane_locked),
    .eb_overflow           (eb_overflow),
    .align_reference       (align_reference),
    .align_reference_valid (align_reference_valid),
    .aligned_valid         (aligned_valid),
    .aligned_gen_addr      (aligned_gen_addr),
    .aligned_in_sync       (aligned_in_sync),
    .aligned_word          (aligned_word),
    .aligned_mismatch      (aligned_mismatch),
    .raw_pop               (raw_pop),
    .raw_word              (raw_word),
    .lane_state            (lane_state),
    .aligned_skp_changed   (aligned_skp_changed),
    .stamp_table_hold      (stamp_table_hold),
    .stamp_table_in_sync   (stamp_table_in_sync),
    .stamp_table_shift     (stamp_table_shift),
    .stamp_table_word      (stamp_table_word)
  );

  // ==========================================================================
  // Trace, triggers and record builder
  // ==========================================================================

  logic        slot_reserve;
  logic [1:0]  slot_reserve_count;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_first;
  logic        rec_last;
  logic        rec_ready;
  logic        rec_abort;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        trigger_event;
  /* verilator lint_on UNUSEDSIGNAL */

  trace_unit u_trace (
    .core_clk           (core_clk),
    .core_rst_n         (unit_rst_n[LEAF_TRACE]),
    .aligned_valid      (aligned_valid),
    .aligned_in_sync    (aligned_in_sync),
    .aligned_word       (aligned_word),
    .aligned_mismatch   (aligned_mismatch),
    .aligned_skp_changed (aligned_skp_changed),
    .raw_pop            (raw_pop),
    .raw_word           (raw_word),
    .lane_in_sync       (lane_in_sync),
    .lane_enable        (lane_enable),
    .run                (run),
    .cycles             (cycles),
    .trig_sync          (trig_sync),
    .resync_sync        (resync_sync),
    .trace_arm          (trace_arm),
    .soft_trigger       (soft_trigger),
    .trigger_enable     (trigger_enable),
    .trigger_lanes      (trigger_lanes),
    .skp_lanes          (skp_lanes),
    .pre_trigger        (pre_trigger),
    .post_trigger       (post_trigger),
    .raw_every          (raw_every),
    .os_match_value     (os_match_value),
    .os_match_mask      (os_match_mask),
    .stamp_table_hold   (stamp_table_hold),
    .stamp_table_in_sync (stamp_table_in_sync),
    .stamp_table_shift  (stamp_table_shift),
    .stamp_table_word   (stamp_table_word),
    .slots_free         (slots_free),
    .slot_reserve       (slot_reserve),
    .slot_reserve_count (slot_reserve_count),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_first          (rec_first),
    .rec_last           (rec_last),
    .rec_ready          (rec_ready),
    .rec_abort          (rec_abort),
    .trace_state        (trace_state),
    .trace_raw          (trace_raw),
    .trace_busy         (trace_busy),
    .trigger_number     (trigger_number),
    .triggers_rejected  (triggers_rejected),
    .records_built      (records_built),
    .trigger_event      (trigger_event)
  );

  // ==========================================================================
  // SDRAM ring and record crossings
  // ==========================================================================

  record_store u_record_store (
    .core_clk              (core_clk),
    .core_rst_n            (unit_rst_n[LEAF_RECORD]),
    .rec_core_rst_n        (rec_core_unit_rst_n),
    .rec_valid             (rec_valid),
    .rec_data              (rec_data),
    .rec_first             (rec_first),
    .rec_last              (rec_last),
    .rec_ready             (rec_ready),
    .rec_abort             (rec_abort),
    .slot_reserve          (slot_reserve),
    .slot_reserve_count    (slot_reserve_count),
    .slots_free            (slots_free),
    .slots_in_use          (slots_in_use),
    .records_read          (records_read),
    .records_dropped       (records_dropped),
    .records_dropped_event (records_dropped_event),
    .sdram_ready           (sdram_ready),
    .record_stop           (record_stop),
    .stream_stop           (stream_stop),
    .sdram_clk             (sdram_clk),
    .sdram_rst_n           (sdram_rst_n),
    .rec_sdram_rst_n       (rec_sdram_rst_n),
    .stream_sdram_rst_n    (stream_sdram_rst_n),
    .sdram_cke             (sdram_cke),
    .sdram_cs_n            (sdram_cs_n),
    .sdram_ras_n           (sdram_ras_n),
    .sdram_cas_n           (sdram_cas_n),
    .sdram_we_n            (sdram_we_n),
    .sdram_dqm             (sdram_dqm),
    .sdram_ba              (sdram_ba),
    .sdram_a               (sdram_a),
    .sdram_dq_out          (sdram_dq_out),
    .sdram_dq_oe           (sdram_dq_oe),
    .sdram_dq_in           (sdram_dq_in),
    .host_clk              (host_clk),
    .stream_host_rst_n     (stream_host_rst_n),
    .done_host_rst_n       (done_host_rst_n),
    .stream_valid          (stream_valid),
    .stream_data           (stream_data),
    .stream_first          (stream_first),
    .stream_last           (stream_last),
    .stream_ready          (stream_ready),
    .stream_record_done    (stream_record_done)
  );

  // STREAM is a level that the bridge adapter samples between chunks
  cell_sync u_stream_enable_sync (
    .clk   (host_clk),
    .rst_n (stream_host_rst_n),
    .d     (stream_enable_core),
    .q     (stream_enable)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  handshake u_handshake (
    .core_clk        (core_clk),
    .core_rst_n      (unit_rst_n[LEAF_HANDSHAKE]),
    .run             (run),
    .lane_enable     (lane_enable),
    .lane_in_sync    (lane_in_sync),
    .elastic_error   (elastic_error),
    .drop_error      (records_error),
    .trace_busy      (trace_busy),
    .slots_in_use    (slots_in_use),
    .warning_level   (warning_level),
    .tts             (tts),
    .state           (handshake_state)
  );

  assign handshake_code = tts;

`ifndef SYNTHESIS
  // ==========================================================================
  // Stamp index check
  // ==========================================================================

  // The lane path numbers the word at its aligned output one cycle before
  // the trace unit numbers the same word at its entry stage.
  logic        index_checking;
  logic        index_due;
  logic [15:0] index_stamped;

  initial index_checking = 1'b0;

  always_ff @(posedge core_clk or negedge unit_rst_n[LEAF_TRACE])
    if (!unit_rst_n[LEAF_TRACE]) begin
      index_checking <= 1'b0;
      index_due      <= 1'b0;
      index_stamped  <= '0;
    end else begin
      index_checking <= 1'b1;
      index_due      <= aligned_valid;
      index_stamped  <= u_lane_path.output_index;
    end

  assert property (@(posedge core_clk) disable iff (!index_checking)
                   index_due |-> index_stamped == u_trace.u_window.word_index[15:0])
    else $error("capture_core: stamp index %0d, trace index %0d", index_stamped,
                u_trace.u_window.word_index[15:0]);
`endif

endmodule
