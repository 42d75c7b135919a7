// ============================================================================
// tb_top.sv : device pins and probes for the harness
// ============================================================================

`timescale 1ns/1fs

module tb_top (
  input  logic              ref_clk_25,
  input  logic [3:0]        grp_clk_p,
  input  logic [31:0]       grp_data_p,

  input  logic              usb_clk,
  inout  wire  [15:0]       usb_data,
  inout  wire  [1:0]        usb_be,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_wakeup_n,

  output logic              sdram_clk,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [3:0]        sdram_dqm,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_a,
  inout  wire  [31:0]       sdram_dq,

  output logic [3:0]        tts,
  input  logic              trig_in,
  input  logic              resync_in,

  input  logic              pll_lock_low,
  input  logic              pll1_lock_low,

  output logic              probe_core_clk,
  output logic              probe_aligned_valid,
  output logic [8:0]        probe_aligned_gen_addr,
  output logic [15:0]       probe_aligned_in_sync,
  output logic [15:0][35:0] probe_aligned_word,
  output logic [15:0][2:0]  probe_lane_state,
  output logic [3:0]        probe_group_rst_n,
  output logic              probe_core_rst_n,
  output logic              probe_host_rst_n,
  output logic              probe_snapshot,
  output logic              probe_counter_clear,

  // Record path probes
  output logic              probe_trace_present,
  output logic              probe_sdram_rst_n,
  output logic              probe_run,
  output logic [2:0]        probe_trace_state,
  output logic              probe_trace_raw,
  output logic              probe_trace_busy,
  output logic              probe_trigger_event,
  output logic [31:0]       probe_trigger_number,
  output logic              probe_slot_reserve,
  output logic [1:0]        probe_slot_reserve_count,
  output logic [9:0]        probe_slots_free,
  output logic [63:0]       probe_cycles,
  output logic              probe_record_built,
  output logic              probe_resync_sync,
  output logic              probe_trace_valid,
  output logic [15:0]       probe_raw_pop,
  output logic [15:0][35:0] probe_raw_word,
  output logic [15:0]       probe_skp_first_pop,
  output logic [15:0]       probe_skp_first_in_mask
);

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  manresa_top dut (
    .ref_clk_25, .grp_clk_p, .grp_data_p,
    .usb_clk, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_wakeup_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_dqm, .sdram_ba, .sdram_a, .sdram_dq,
    .tts, .trig_in, .resync_in
  );

`ifndef TB_NETLIST
  // --------------------------------------------------------------------------
  // PLL lock loss
  // --------------------------------------------------------------------------
  // The lock seen by the core is forced, not the wrapper's own output,
  // because the behavioral PLL gates its clocks with that variable and the
  // clocks must keep running through the loss.
  initial
    forever begin
      @(posedge pll_lock_low) force dut.u_core.core_pll_locked = 1'b0;
      @(negedge pll_lock_low) release dut.u_core.core_pll_locked;
    end

  initial
    forever begin
      @(posedge pll1_lock_low) force dut.u_core.host_pll_locked = 1'b0;
      @(negedge pll1_lock_low) release dut.u_core.host_pll_locked;
    end

  // --------------------------------------------------------------------------
  // Lane path probes
  // --------------------------------------------------------------------------
  assign probe_core_clk         = dut.u_core.u_lane_path.core_clk;
  assign probe_aligned_valid    = dut.u_core.u_lane_path.aligned_valid;
  assign probe_aligned_gen_addr = dut.u_core.u_lane_path.aligned_gen_addr;
  assign probe_aligned_in_sync  = dut.u_core.u_lane_path.aligned_in_sync;
  assign probe_group_rst_n      = dut.u_core.u_lane_path.group_rst_n;
  assign probe_core_rst_n       = dut.u_core.u_lane_path.core_rst_n;
  assign probe_host_rst_n       = dut.u_core.host_rst_n;
  assign probe_snapshot         = dut.u_core.u_lane_path.snapshot[0];
  assign probe_counter_clear    = dut.u_core.u_lane_path.counter_clear[0];
  assign probe_sdram_rst_n      = dut.u_core.sdram_rst_n;
  assign probe_run              = dut.u_core.u_lane_path.run;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign probe_aligned_word[lane] = dut.u_core.u_lane_path.aligned_word[lane];
    assign probe_lane_state[lane]   = dut.u_core.u_lane_path.lane_state[lane];
  end
`else
  // --------------------------------------------------------------------------
  // PLL lock loss, netlist
  // --------------------------------------------------------------------------
  // The netlist has no lock net to force, so a scenario that cuts the lock
  // stops the run instead of passing without the cut.
  // The first evaluation can see an edge on the input's initial value, so only
  // an edge after time zero counts.
  always @(posedge pll_lock_low or posedge pll1_lock_low)
    if ($realtime > 0) $error("tb_top: the netlist run cannot cut the PLL lock");

  // --------------------------------------------------------------------------
  // Lane path probes, netlist
  // --------------------------------------------------------------------------
  // Synthesis keeps these nets by name (SYNTH_KEEP of make netlist-smoke). The
  // unpacked arrays are flattened with element 0 in the top bits.
  assign probe_core_clk         = dut.\u_core.u_lane_path.core_clk ;
  assign probe_aligned_valid    = dut.\u_core.u_lane_path.aligned_valid ;
  assign probe_aligned_gen_addr = dut.\u_core.u_lane_path.aligned_gen_addr ;
  assign probe_aligned_in_sync  = dut.\u_core.u_lane_path.aligned_in_sync ;
  assign probe_group_rst_n      = dut.\u_core.u_lane_path.group_rst_n ;
  assign probe_core_rst_n       = dut.\u_core.u_lane_path.core_rst_n ;
  assign probe_host_rst_n       = dut.\u_core.host_rst_n ;
  assign probe_snapshot         = dut.\u_core.u_lane_path.snapshot ;
  assign probe_counter_clear    = dut.\u_core.u_lane_path.counter_clear ;
  assign probe_sdram_rst_n      = dut.\u_core.sdram_rst_n ;
  assign probe_run              = dut.\u_core.u_lane_path.run ;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign probe_aligned_word[lane] = dut.\u_core.u_lane_path.aligned_word [36*(15-lane) +: 36];
    assign probe_lane_state[lane]   = dut.\u_core.u_lane_path.lane_state [3*(15-lane) +: 3];
  end
`endif

  // --------------------------------------------------------------------------
  // Record path probes
  // --------------------------------------------------------------------------
  // The trace unit's ports are probed only in an RTL build that has it, which
  // build_sim.sh marks with TB_TRACE_UNIT. The netlist does not keep them, so
  // record scenarios cannot run there.
`ifdef TB_TRACE_UNIT
  assign probe_trace_present      = 1'b1;
  assign probe_trace_state        = dut.u_core.u_trace.trace_state;
  assign probe_trace_raw          = dut.u_core.u_trace.trace_raw;
  assign probe_trace_busy         = dut.u_core.u_trace.trace_busy;
  assign probe_trigger_event      = dut.u_core.u_trace.trigger_event;
  assign probe_trigger_number     = dut.u_core.u_trace.trigger_number;
  assign probe_slot_reserve       = dut.u_core.u_trace.slot_reserve;
  assign probe_slot_reserve_count = dut.u_core.u_trace.slot_reserve_count;
  assign probe_slots_free         = dut.u_core.u_trace.slots_free;
  assign probe_cycles             = dut.u_core.u_trace.cycles;
  assign probe_record_built       = dut.u_core.u_trace.rec_valid && dut.u_core.u_trace.rec_ready &&
                                    dut.u_core.u_trace.rec_last;
  assign probe_resync_sync        = dut.u_core.u_trace.resync_sync;
  assign probe_trace_valid        = dut.u_core.u_trace.aligned_valid;
  assign probe_raw_pop            = dut.u_core.u_trace.raw_pop;
  for (genvar lane = 0; lane < 16; lane++) begin : g_raw
    assign probe_raw_word[lane] = dut.u_core.u_trace.raw_word[lane];
  end

  // The pop of each SKP set's first word with the lane's mask membership, from
  // the lane path's generic pop outputs rather than its SKP count
  for (genvar lane = 0; lane < 16; lane++) begin : g_skp_first
    assign probe_skp_first_pop[lane] = dut.u_core.u_lane_path.raw_pop[lane] &&
                                       dut.u_core.u_lane_path.raw_word[lane][32] &&
                                       dut.u_core.u_lane_path.raw_word[lane][34];
  end
  assign probe_skp_first_in_mask  = dut.u_core.u_lane_path.active_q;
`else
  assign probe_trace_present      = 1'b0;
  assign probe_trace_state        = '0;
  assign probe_trace_raw          = 1'b0;
  assign probe_trace_busy         = 1'b0;
  assign probe_trigger_event      = 1'b0;
  assign probe_trigger_number     = '0;
  assign probe_slot_reserve       = 1'b0;
  assign probe_slot_reserve_count = '0;
  assign probe_slots_free         = '0;
  assign probe_cycles             = '0;
  assign probe_record_built       = 1'b0;
  assign probe_resync_sync        = 1'b0;
  assign probe_trace_valid        = 1'b0;
  assign probe_raw_pop            = '0;
  assign probe_raw_word           = '0;
  assign probe_skp_first_pop      = '0;
  assign probe_skp_first_in_mask  = '0;
`endif

`ifndef TB_NETLIST
  // --------------------------------------------------------------------------
  // Join rule check
  // --------------------------------------------------------------------------
  join_monitor u_join_monitor (
    .clk        (dut.u_core.u_lane_path.core_clk),
    .rst_n      (dut.u_core.u_lane_path.core_rst_n),
    .active     (dut.u_core.u_lane_path.u_deletion.active),
    .lane_ready (dut.u_core.u_lane_path.u_deletion.lane_ready),
    .drop_req   (dut.u_core.u_lane_path.u_deletion.drop_req),
    .rd_arrival (dut.u_core.u_lane_path.u_deletion.rd_arrival),
    .rd_fill    (dut.u_core.u_lane_path.u_deletion.rd_fill),
    .aligned    (dut.u_core.u_lane_path.u_deletion.aligned),
    .delay      (dut.u_core.u_lane_path.u_deletion.delay),
    .vote_won     (dut.u_core.u_lane_path.u_deletion.vote_won),
    .senior_low   (dut.u_core.u_lane_path.u_deletion.senior_low),
    .senior_group (dut.u_core.u_lane_path.u_deletion.senior_group)
  );

  // --------------------------------------------------------------------------
  // Initial alignment arming check
  // --------------------------------------------------------------------------
  logic [31:0] align_block [16][4];

  for (genvar lane = 0; lane < 16; lane++) begin : g_align_block
    for (genvar k = 0; k < 4; k++) begin : g_word
      assign align_block[lane][k] = dut.u_core.u_lane_path.g_deskew[lane].u_deskew.align_block[k];
    end
  end

  arming_monitor u_arming_monitor (
    .clk             (dut.u_core.u_lane_path.core_clk),
    .rst_n           (dut.u_core.u_lane_path.u_align.rst_n),
    .run             (dut.u_core.u_lane_path.u_align.run),
    .pattern_length  (dut.u_core.u_lane_path.u_align.pattern_length),
    .fwd_valid       (dut.u_core.u_lane_path.u_align.fwd_valid),
    .fwd_active      (dut.u_core.u_lane_path.u_align.fwd_active),
    .fwd_word        (dut.u_core.u_lane_path.stage_word),
    .align_block     (align_block),
    .match           (dut.u_core.u_lane_path.u_align.match),
    .searching       (dut.u_core.u_lane_path.u_align.searching),
    .waiting         (dut.u_core.u_lane_path.u_align.phase == 3'd0),
    .reference_valid (dut.u_core.u_lane_path.u_align.reference_valid),
    .sync_armed      (dut.u_core.u_lane_path.u_align.sync_armed),
    .initial_member  (dut.u_core.u_lane_path.u_align.initial_member),
    .in_sync         (dut.u_core.u_lane_path.in_sync)
  );

  // --------------------------------------------------------------------------
  // Buffer read-side resets outside the mask
  // --------------------------------------------------------------------------
  buffer_reset_monitor u_buffer_reset_monitor (
    .clk        (dut.u_core.u_lane_path.core_clk),
    .rst_n      (dut.u_core.u_lane_path.u_deletion.rst_n),
    .active     (dut.u_core.u_lane_path.u_deletion.active),
    .read_rst_n (dut.u_core.u_lane_path.lane_read_rst_n)
  );

  // --------------------------------------------------------------------------
  // Crossing resets under pending updates
  // --------------------------------------------------------------------------
  // Each check names the clock and reset of the logic that takes the
  // crossing's outputs, the resets of the crossing's halves, and the update
  // that the next edge of that clock makes from those outputs.

  // Ring status snapshot into the core-domain counts
  crossing_reset_monitor #(.NAME("ring status")) u_ring_status_reset_monitor (
    .clk             (dut.u_core.core_clk),
    .dependent_rst_n (dut.u_core.u_record_store.u_ring_status.core_rst_n),
    .crossing_rst_n  ({dut.u_core.u_record_store.u_ring_status.rec_core_rst_n,
                       dut.u_core.u_record_store.u_ring_status.rec_sdram_rst_n}),
    .pending         (dut.u_core.u_record_store.u_ring_status.capture)
  );

  // STREAM synchronizer into the bridge adapter's chunk start and staged header
  crossing_reset_monitor #(.NAME("STREAM synchronizer"), .RESETS(1)) u_stream_enable_reset_monitor (
    .clk             (dut.u_bridge.host_clk),
    .dependent_rst_n (dut.u_bridge.host_rst_n),
    .crossing_rst_n  (dut.u_core.u_stream_enable_sync.rst_n),
    .pending         (dut.u_bridge.stream_enable && !dut.u_bridge.flush_hold && !dut.u_bridge.hold_off &&
                      ((dut.u_bridge.desc_any && !dut.u_bridge.answer_open) ||
                       (dut.u_bridge.stage_valid && dut.u_bridge.stage_header && !dut.u_bridge.tx_any)))
  );

  // Stream crossing host half into the adapter's record and descriptor queues
  crossing_reset_monitor #(.NAME("stream crossing host half")) u_stream_host_reset_monitor (
    .clk             (dut.u_bridge.host_clk),
    .dependent_rst_n (dut.u_bridge.host_rst_n),
    .crossing_rst_n  ({dut.u_core.u_record_store.u_stream_crossing.sdram_rst_n,
                       dut.u_core.u_record_store.u_stream_crossing.host_rst_n}),
    .pending         (dut.u_bridge.take)
  );

  // Record crossing SDRAM half into the SDRAM controller's writes and ends
  crossing_reset_monitor #(.NAME("record crossing SDRAM half")) u_record_sdram_reset_monitor (
    .clk             (dut.u_core.u_record_store.u_controller.clk),
    .dependent_rst_n (dut.u_core.u_record_store.u_controller.rst_n),
    .crossing_rst_n  ({dut.u_core.u_record_store.u_record_crossing.core_rst_n,
                       dut.u_core.u_record_store.u_record_crossing.sdram_rst_n}),
    .pending         ((dut.u_core.u_record_store.u_controller.record_pop &&
                       dut.u_core.u_record_store.u_controller.record_valid) ||
                      dut.u_core.u_record_store.u_controller.record_end_event)
  );

  // Record crossing core half into the trace packer and window
  crossing_reset_monitor #(.NAME("record crossing core half")) u_record_core_reset_monitor (
    .clk             (dut.u_core.core_clk),
    .dependent_rst_n (dut.u_core.u_trace.core_rst_n),
    .crossing_rst_n  ({dut.u_core.u_record_store.u_record_crossing.core_rst_n,
                       dut.u_core.u_record_store.u_record_crossing.sdram_rst_n}),
    .pending         ((dut.u_core.u_trace.u_packer.rec_valid && dut.u_core.u_trace.u_packer.rec_ready) ||
                      dut.u_core.u_trace.u_window.accept)
  );

  // --------------------------------------------------------------------------
  // Vote log
  // --------------------------------------------------------------------------
  vote_probe u_vote_probe (
    .clk            (dut.u_core.u_lane_path.core_clk),
    .rst_n          (dut.u_core.u_lane_path.u_deletion.rst_n),
    .pattern_length (dut.u_core.u_lane_path.u_deletion.pattern_length),
    .vote_valid     (dut.u_core.u_lane_path.u_deletion.vote_valid),
    .vote           (dut.u_core.u_lane_path.u_deletion.vote),
    .place_valid    (dut.u_core.u_lane_path.u_deletion.place_valid),
    .wrapped_valid  (dut.u_core.u_lane_path.u_deletion.wrapped_valid),
    .place_wrapped  (dut.u_core.u_lane_path.u_deletion.place_wrapped),
    .group_counted  (dut.u_core.u_lane_path.u_deletion.group_counted),
    .refusal        (dut.u_core.u_lane_path.u_deletion.refusal),
    .agree_count    (dut.u_core.u_lane_path.u_deletion.agree_count),
    .vote_won       (dut.u_core.u_lane_path.u_deletion.vote_won),
    .late           (dut.u_core.u_lane_path.u_deletion.late),
    .starved        (dut.u_core.u_lane_path.u_deletion.starved),
    .phase          (dut.u_core.u_lane_path.u_align.phase),
    .anchor_counted (dut.u_core.u_lane_path.u_deletion.anchor_counted),
    .pair_age       (dut.u_core.u_lane_path.u_deletion.pair_age),
    .pair_only      (dut.u_core.u_lane_path.u_deletion.pair_only),
    .groups_counted (dut.u_core.u_lane_path.u_deletion.groups_counted),
    .group_eligible (dut.u_core.u_lane_path.u_deletion.group_eligible),
    .group_aligned  (dut.u_core.u_lane_path.u_deletion.group_aligned),
    .group_level    (dut.u_core.u_lane_path.u_deletion.group_level),
    .kept_valid     (dut.u_core.u_lane_path.u_deletion.kept_valid),
    .kept_diff      (dut.u_core.u_lane_path.u_deletion.kept_diff),
    .vote_wrapped   (dut.u_core.u_lane_path.u_deletion.vote_wrapped)
  );
`endif

endmodule
