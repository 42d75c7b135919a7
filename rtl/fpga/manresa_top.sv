// ============================================================================
// manresa_top.sv : LFE5U-85F device top of the capture prototype
// ============================================================================

module manresa_top
  import manresa_pkg::*;
(
  input  logic        ref_clk_25,

  input  logic [3:0]  grp_clk_p,
  input  logic [31:0] grp_data_p,

  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_wakeup_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [3:0]  sdram_dqm,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,

  output logic [3:0]  tts,
  input  logic        trig_in,
  input  logic        resync_in
);

  // ==========================================================================
  // Power-on reset
  // ==========================================================================

  // The device has no reset pin. The counter starts from its configuration
  // value and holds por_n low for eight reference cycles.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] por_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       por_n;

  always_ff @(posedge ref_clk_25)
    if (!por_count[3]) por_count <= por_count + 4'd1;

  assign por_n = por_count[3];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic sdram_clk_int;
  logic core_pll_locked;
  logic host_clk;
  logic host_pll_locked;

  cell_pll #(
    .IN_MHZ   (25),
    .OUT0_MHZ (50),
    .OUT1_MHZ (100)
  ) u_core_pll (
    .clk_in   (ref_clk_25),
    .clk_out0 (core_clk),
    .clk_out1 (sdram_clk_int),
    .locked   (core_pll_locked)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cell_pll #(
    .IN_MHZ   (100),
    .OUT0_MHZ (100),
    .OUT1_MHZ (0)
  ) u_host_pll (
    .clk_in   (usb_clk),
    .clk_out0 (host_clk),
    .clk_out1 (),
    .locked   (host_pll_locked)
  );
  /* verilator lint_on PINCONNECTEMPTY */


  // ==========================================================================
  // LVDS front ends
  // ==========================================================================

  logic                                  frontend_rst_n;
  logic [NUM_GROUPS-1:0]                 frontend_stop;
  logic [NUM_GROUPS-1:0]                 frontend_reset;
  logic [NUM_PAIRS-1:0][DELAY_BITS-1:0]  pair_delay;
  logic [NUM_GROUPS-1:0]                 group_clk;
  logic [NUM_LANES-1:0][RX_BITS-1:0]     lane_bits;

  cell_reset_sync u_frontend_reset (
    .clk     (ref_clk_25),
    .rst_req (!por_n),
    .rst_n   (frontend_rst_n)
  );

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_frontend
    cell_lvds_group_rx u_rx (
      .ref_clk        (ref_clk_25),
      .ref_rst_n      (frontend_rst_n),
      .pad_clk        (grp_clk_p[g]),
      .pad_data       (grp_data_p[8*g +: 8]),
      .frontend_stop  (frontend_stop[g]),
      .frontend_reset (frontend_reset[g]),
      .pair_delay     (pair_delay[8*g +: 8]),
      .group_clk      (group_clk[g]),
      .lane_bits      (lane_bits[4*g +: 4])
    );
  end

  // ==========================================================================
  // Capture subsystem
  // ==========================================================================

  logic        host_rst_n;
  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_framing_error;
  logic        host_reset_pending;
  logic        host_reset_ready;

  logic        stream_stop;
  logic        stream_enable;
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_first;
  logic        stream_last;
  logic        stream_ready;
  logic        stream_record_done;

  logic        sdram_cke_next;
  logic        sdram_cs_n_next;
  logic        sdram_ras_n_next;
  logic        sdram_cas_n_next;
  logic        sdram_we_n_next;
  logic [3:0]  sdram_dqm_next;
  logic [1:0]  sdram_ba_next;
  logic [12:0] sdram_a_next;
  logic [31:0] sdram_dq_next;
  logic        sdram_dq_oe_next;
  logic [31:0] sdram_dq_in;

  capture_core u_core (
    .ref_clk            (ref_clk_25),
    .por_n              (por_n),
    .core_pll_locked    (core_pll_locked),
    .host_pll_locked    (host_pll_locked),
    .core_clk           (core_clk),
    .sdram_clk          (sdram_clk_int),
    .host_clk           (host_clk),
    .group_clk          (group_clk),
    .lane_bits          (lane_bits),
    .frontend_stop      (frontend_stop),
    .frontend_reset     (frontend_reset),
    .pair_delay         (pair_delay),
    .host_rst_n         (host_rst_n),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata),
    .host_framing_error (host_framing_error),
    .host_reset_pending (host_reset_pending),
    .host_reset_ready   (host_reset_ready),
    .stream_stop        (stream_stop),
    .stream_enable      (stream_enable),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_first       (stream_first),
    .stream_last        (stream_last),
    .stream_ready       (stream_ready),
    .stream_record_done (stream_record_done),
    .tts                (tts),
    .trig_in            (trig_in),
    .resync_in          (resync_in),
    .sdram_cke          (sdram_cke_next),
    .sdram_cs_n         (sdram_cs_n_next),
    .sdram_ras_n        (sdram_ras_n_next),
    .sdram_cas_n        (sdram_cas_n_next),
    .sdram_we_n         (sdram_we_n_next),
    .sdram_dqm          (sdram_dqm_next),
    .sdram_ba           (sdram_ba_next),
    .sdram_a            (sdram_a_next),
    .sdram_dq_out       (sdram_dq_next),
    .sdram_dq_oe        (sdram_dq_oe_next),
    .sdram_dq_in        (sdram_dq_in)
  );

  // ==========================================================================
  // SDRAM pins
  // ==========================================================================

  // The SDRAM clock is inverted at the pin, so commands and write data are
  // centred on its rising edge and read data are captured on sdram_clk_int
  cell_clock_out u_sdram_clock (
    .clk (sdram_clk_int),
    .pad (sdram_clk)
  );

  cell_out_reg #(.WIDTH(24), .RESET_VALUE({1'b0, 4'hF, 4'hF, 2'b00, 13'd0})) u_sdram_control (
    .clk   (sdram_clk_int),
    .rst_n (1'b1),
    .d     ({sdram_cke_next, sdram_cs_n_next, sdram_ras_n_next, sdram_cas_n_next, sdram_we_n_next,
             sdram_dqm_next, sdram_ba_next, sdram_a_next}),
    .q     ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
             sdram_dqm, sdram_ba, sdram_a})
  );

  cell_io_bidir #(.WIDTH(32)) u_sdram_dq (
    .clk     (sdram_clk_int),
    .rst_n   (1'b1),
    .out_d   (sdram_dq_next),
    .drive_d ({32{sdram_dq_oe_next}}),
    .in_q    (sdram_dq_in),
    .pad     (sdram_dq)
  );

  // ==========================================================================
  // Host bridge
  // ==========================================================================

  logic [15:0] usb_data_pin;
  logic [15:0] usb_data_q;
  logic [1:0]  usb_be_out;
  logic [1:0]  usb_be_q;
  logic        usb_data_oe_next;
  logic        usb_rd_n_next;
  logic        usb_wr_n_pin;
  logic        usb_oe_n_next;
  logic        usb_rxf_n_q;
  logic        usb_txe_n_q;

  bridge_adapter u_bridge (
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .usb_data_q       (usb_data_q),
    .usb_data_pin     (usb_data_pin),
    .usb_be_q         (usb_be_q),
    .usb_be_out       (usb_be_out),
    .usb_data_oe_next (usb_data_oe_next),
    .usb_rxf_n_q      (usb_rxf_n_q),
    .usb_txe_n_q      (usb_txe_n_q),
    .usb_rd_n_next    (usb_rd_n_next),
    .usb_wr_n_pin     (usb_wr_n_pin),
    .usb_oe_n_next    (usb_oe_n_next),
    .usb_wakeup_n     (usb_wakeup_n),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .framing_error      (host_framing_error),
    .stream_stop        (stream_stop),
    .stream_enable      (stream_enable),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_first       (stream_first),
    .stream_last        (stream_last),
    .stream_ready       (stream_ready),
    .stream_record_done (stream_record_done),
    .soft_reset_pending (host_reset_pending),
    .soft_reset_ready   (host_reset_ready)
  );

  // The pin registers take the same next values and reset as the adapter's
  // own copies of them, so the pins keep the adapter's cycle timing. The data
  // and usb_wr_n pins are driven directly by the adapter, one LUT behind the
  // usb_txe_n input register, so that the flag of an edge chooses the word of
  // the next edge.
  cell_io_bidir #(.WIDTH(16), .OUT_REG(1'b0)) u_usb_data (
    .clk     (host_clk),
    .rst_n   (host_rst_n),
    .out_d   (usb_data_pin),
    .drive_d ({16{usb_data_oe_next}}),
    .in_q    (usb_data_q),
    .pad     (usb_data)
  );

  cell_io_bidir #(.WIDTH(2)) u_usb_be (
    .clk     (host_clk),
    .rst_n   (host_rst_n),
    .out_d   (usb_be_out),
    .drive_d ({2{usb_data_oe_next}}),
    .in_q    (usb_be_q),
    .pad     (usb_be)
  );

  cell_out_reg #(.WIDTH(2), .RESET_VALUE(2'b11)) u_usb_control (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     ({usb_rd_n_next, usb_oe_n_next}),
    .q     ({usb_rd_n, usb_oe_n})
  );

  assign usb_wr_n = usb_wr_n_pin;

  cell_in_reg #(.WIDTH(2), .RESET_VALUE(2'b11)) u_usb_flags (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .pad   ({usb_rxf_n, usb_txe_n}),
    .q     ({usb_rxf_n_q, usb_txe_n_q})
  );

endmodule
