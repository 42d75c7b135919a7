// ============================================================================
// record_store.sv : record crossing, SDRAM ring and stream crossing
// ============================================================================

module record_store
  import manresa_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 20000
) (
  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rec_core_rst_n,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        rec_first,
  input  logic        rec_last,
  output logic        rec_ready,
  output logic        rec_abort,
  input  logic        slot_reserve,
  input  logic [1:0]  slot_reserve_count,
  output logic [9:0]  slots_free,
  output logic [9:0]  slots_in_use,
  output logic [31:0] records_read,
  output logic [31:0] records_dropped,
  output logic        records_dropped_event,
  output logic        sdram_ready,

  // Stop flags on the reference clock, ahead of the crossing resets
  input  logic        record_stop,
  input  logic        stream_stop,

  // SDRAM side
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        rec_sdram_rst_n,
  input  logic        stream_sdram_rst_n,

  // SDRAM pins, values for the I/O registers
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [3:0]  sdram_dqm,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,

  // Host side
  input  logic        host_clk,
  input  logic        stream_host_rst_n,
  input  logic        done_host_rst_n,
  output logic        stream_valid,
  output logic [31:0] stream_data,
  output logic        stream_first,
  output logic        stream_last,
  input  logic        stream_ready,
  input  logic        stream_record_done
);

  logic        record_valid;
  logic [35:0] record_word;
  logic        record_next_valid;
  logic        record_pop;
  logic [9:0]  record_words_available;
  logic        reserve_event;
  logic        record_end_event;
  logic        record_core_up;
  logic        record_sdram_up;
  logic        stream_sdram_up;
  logic        crossing_ready;
  logic        crossing_abort;

  logic        stream_push;
  logic [35:0] stream_word;
  logic [9:0]  stream_used;
  logic        record_done_event;

  logic [9:0]  stored_slots;
  logic [9:0]  stored_records;
  logic [10:0] committed_slots;
  logic [9:0]  committed_records;
  logic [7:0]  freed_records;
  logic [10:0] dropped_records;
  logic        ring_ready;
  logic        snapshot_take;

  // ==========================================================================
  // Stop flags
  // ==========================================================================

  // A crossing reset clears its halves between the clock edges of the logic
  // that reads them. Each reader therefore stops on its own synchronized copy
  // of the stop flag, which leads the reset by more than a synchronizer and a
  // cycle, and sees the crossing as down from then on. The copies live on the
  // readers' own resets, not the crossings'.
  logic record_stop_core;
  logic record_stop_sdram;
  logic stream_stop_sdram;

  cell_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_record_stop_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (record_stop),
    .q     (record_stop_core)
  );

  cell_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_stop_sdram_sync (
    .clk   (sdram_clk),
    .rst_n (sdram_rst_n),
    .d     ({record_stop, stream_stop}),
    .q     ({record_stop_sdram, stream_stop_sdram})
  );

  assign rec_ready = crossing_ready & ~record_stop_core;
  assign rec_abort = crossing_abort | record_stop_core;

  // ==========================================================================
  // Record crossing
  // ==========================================================================

  record_crossing u_record_crossing (
    .core_clk           (core_clk),
    .core_rst_n         (rec_core_rst_n),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_first          (rec_first),
    .rec_last           (rec_last),
    .rec_ready          (crossing_ready),
    .rec_abort          (crossing_abort),
    .core_up            (record_core_up),
    .slot_reserve       (slot_reserve),
    .slot_reserve_count (slot_reserve_count),
    .sdram_clk          (sdram_clk),
    .sdram_rst_n        (rec_sdram_rst_n),
    .head_valid         (record_valid),
    .head_word          (record_word),
    .next_valid         (record_next_valid),
    .pop                (record_pop),
    .words_available    (record_words_available),
    .reserve_event      (reserve_event),
    .record_end_event   (record_end_event),
    .sdram_up           (record_sdram_up)
  );

  ring_status u_ring_status (
    .sdram_clk             (sdram_clk),
    .rec_sdram_rst_n       (rec_sdram_rst_n),
    .stored_slots          (stored_slots),
    .stored_records        (stored_records),
    .committed_slots       (committed_slots),
    .committed_records     (committed_records),
    .freed_records         (freed_records),
    .dropped_records       (dropped_records),
    .ready                 (ring_ready),
    .snapshot_take         (snapshot_take),
    .sdram_stop            (record_stop_sdram),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .rec_core_rst_n        (rec_core_rst_n),
    .crossing_core_up      (record_core_up),
    .core_stop             (record_stop_core),
    .slot_reserve          (slot_reserve),
    .slot_reserve_count    (slot_reserve_count),
    .slots_free            (slots_free),
    .slots_in_use          (slots_in_use),
    .records_read          (records_read),
    .records_dropped       (records_dropped),
    .records_dropped_event (records_dropped_event),
    .sdram_ready           (sdram_ready)
  );

  // ==========================================================================
  // SDRAM controller
  // ==========================================================================

  sdram_controller #(
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) u_controller (
    .clk                    (sdram_clk),
    .rst_n                  (sdram_rst_n),
    .rec_half_up            (record_sdram_up & ~record_stop_sdram),
    .stream_half_up         (stream_sdram_up & ~stream_stop_sdram),
    .record_valid           (record_valid & ~record_stop_sdram),
    .record_word            (record_word & {36{~record_stop_sdram}}),
    .record_next_valid      (record_next_valid & ~record_stop_sdram),
    .record_pop             (record_pop),
    .record_words_available (record_words_available & {10{~record_stop_sdram}}),
    .reserve_event          (reserve_event),
    .record_end_event       (record_end_event & ~record_stop_sdram),
    .stream_push            (stream_push),
    .stream_word            (stream_word),
    .stream_used            (stream_used),
    .record_done_event      (record_done_event),
    .stored_slots           (stored_slots),
    .stored_records         (stored_records),
    .committed_slots        (committed_slots),
    .committed_records      (committed_records),
    .freed_records          (freed_records),
    .dropped_records        (dropped_records),
    .ready                  (ring_ready),
    .snapshot_take          (snapshot_take),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_dqm              (sdram_dqm),
    .sdram_ba               (sdram_ba),
    .sdram_a                (sdram_a),
    .sdram_dq_out           (sdram_dq_out),
    .sdram_dq_oe            (sdram_dq_oe),
    .sdram_dq_in            (sdram_dq_in)
  );

  // ==========================================================================
  // Stream crossing
  // ==========================================================================

  stream_crossing u_stream_crossing (
    .sdram_clk          (sdram_clk),
    .sdram_rst_n        (stream_sdram_rst_n),
    .push               (stream_push),
    .push_word          (stream_word),
    .used               (stream_used),
    .record_done_event  (record_done_event),
    .sdram_up           (stream_sdram_up),
    .done_sdram_rst_n   (sdram_rst_n),
    .done_host_rst_n    (done_host_rst_n),
    .host_clk           (host_clk),
    .host_rst_n         (stream_host_rst_n),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_first       (stream_first),
    .stream_last        (stream_last),
    .stream_ready       (stream_ready),
    .stream_record_done (stream_record_done)
  );

endmodule
