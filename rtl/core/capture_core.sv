// ============================================================================
// capture_core.sv : capture subsystem top, technology independent
// ============================================================================

module capture_core
  import manresa_pkg::*;
(
  // Clocks and power-on reset
  input  logic                 ref_clk,
  input  logic                 por_n,
  input  logic                 pll_locked,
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

  // Handshake and trigger inputs
  output logic [3:0]           tts,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 trig_in,
  input  logic                 resync_in,
  /* verilator lint_on UNUSEDSIGNAL */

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          sdram_dq_in
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [3:0] rst_group;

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
    .pll_locked     (pll_locked),
    .group_present  (group_present_ref),
    .monitor_hold   (monitor_hold),
    .soft_req       (soft_req),
    .soft_mask      (soft_mask),
    .soft_ack       (soft_ack),
    .rst_core       (rst_core),
    .rst_sdram      (rst_sdram),
    .rst_host       (rst_host),
    .rst_host_bus   (rst_host_bus),
    .rst_group      (rst_group),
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

  // SDRAM domain reset, unused until the controller is in
  /* verilator lint_off UNUSEDSIGNAL */
  logic sdram_rst_n;
  /* verilator lint_on UNUSEDSIGNAL */

  cell_reset_sync u_sdram_reset (
    .clk     (sdram_clk),
    .rst_req (rst_sdram),
    .rst_n   (sdram_rst_n)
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

  cell_sync #(.WIDTH(4)) u_present_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (group_present_ref),
    .q     (group_present)
  );

  cell_sync #(.WIDTH(4), .RESET_VALUE(4'hF)) u_group_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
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
    .core_side_rst_n    (host_bus_core_rst_n),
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
  logic        counter_clear;
  logic        snapshot;
  logic [9:0]  warning_level;
  logic        elastic_error;
  logic [3:0]  handshake_code;
  logic [2:0]  handshake_state;

  logic [15:0] lane_in_sync;
  logic [15:0] lane_locked;
  logic        eb_overflow;
  logic [8:0]  align_reference;
  logic        align_reference_valid;

  register_file u_register_file (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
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
    .soft_req              (soft_req),
    .soft_mask             (soft_mask),
    .soft_ack              (soft_ack)
  );

  // ==========================================================================
  // Lane path
  // ==========================================================================

  // Trace interface, read by the trace unit once it is in
  /* verilator lint_off UNUSEDSIGNAL */
  logic        aligned_valid;
  logic [8:0]  aligned_gen_addr;
  logic [15:0] aligned_in_sync;
  lane_word_t  aligned_word [NUM_LANES];
  logic [15:0] aligned_mismatch;
  logic [15:0] raw_pop;
  lane_state_t lane_state [NUM_LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  lane_path u_lane_path (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .group_clk             (group_clk),
    .group_rst_n           (group_rst_n),
    .eb_rd_rst_n           (eb_rd_rst_n),
    .lane_bits             (lane_bits),
    .group_present         (group_present),
    .run                   (run),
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
    .lane_state            (lane_state)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Trace and record-slot status, driven by the trace unit once it is in
  logic       trace_busy;
  logic       slots_full;
  logic [9:0] slots_in_use;
  logic       records_dropped;

  assign trace_busy      = 1'b0;
  assign slots_full      = 1'b0;
  assign slots_in_use    = '0;
  assign records_dropped = 1'b0;

  handshake u_handshake (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .run             (run),
    .lane_enable     (lane_enable),
    .lane_in_sync    (lane_in_sync),
    .elastic_error   (elastic_error),
    .records_dropped (records_dropped),
    .trace_busy      (trace_busy),
    .slots_full      (slots_full),
    .slots_in_use    (slots_in_use),
    .warning_level   (warning_level),
    .tts             (tts),
    .state           (handshake_state)
  );

  assign handshake_code = tts;

  // ==========================================================================
  // SDRAM pins, idle
  // ==========================================================================

  // Clock enable low, deselected, NOP command, data bus released
  assign sdram_cke    = 1'b0;
  assign sdram_cs_n   = 1'b1;
  assign sdram_ras_n  = 1'b1;
  assign sdram_cas_n  = 1'b1;
  assign sdram_we_n   = 1'b1;
  assign sdram_dqm    = 4'hF;
  assign sdram_ba     = '0;
  assign sdram_a      = '0;
  assign sdram_dq_out = '0;
  assign sdram_dq_oe  = 1'b0;

endmodule
