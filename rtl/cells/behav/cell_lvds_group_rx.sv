// ============================================================================
// cell_lvds_group_rx.sv : one LVDS group front end, behavioral model
// ============================================================================

`timescale 1ns / 1fs

module cell_lvds_group_rx (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            ref_clk,
  input  logic            ref_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            pad_clk,
  input  logic [7:0]      pad_data,

  input  logic            frontend_stop,
  input  logic            frontend_reset,
  input  logic [7:0][6:0] pair_delay,

  output logic            group_clk,
  output logic [3:0][7:0] lane_bits
);

  // Input delay per tap, an assumed figure for the ECP5 DELAYF
  localparam realtime TAP_DELAY = 0.025;

  // ==========================================================================
  // Edge clock and divider
  // ==========================================================================

  // The stop request is taken while the pad clock is low, so the edge
  // clock never carries a short pulse. The clock starts again only after
  // the divider has left reset.
  logic stopped;
  logic eclk;

  always_ff @(negedge pad_clk or posedge frontend_reset)
    if (frontend_reset) stopped <= 1'b1;
    else                stopped <= frontend_stop;

  assign eclk = pad_clk && !stopped;

  always_ff @(posedge eclk or posedge frontend_reset)
    if (frontend_reset) group_clk <= 1'b0;
    else                group_clk <= !group_clk;

  // ==========================================================================
  // Input delay
  // ==========================================================================

  logic [7:0] delayed;

  /* verilator lint_off ZERODLY */
  for (genvar p = 0; p < 8; p++) begin : g_delay
    always @(pad_data[p])
      delayed[p] <= #(TAP_DELAY * pair_delay[p]) pad_data[p];
  end
  /* verilator lint_on ZERODLY */

  // ==========================================================================
  // 1:4 gearing
  // ==========================================================================

  // Each pair is sampled on both edge-clock edges. Four samples, earliest in
  // bit 0, are handed over at the edge where group_clk falls, half a group
  // cycle before the group_clk edge that registers them.
  logic [7:0]      rise_sample;
  logic [7:0]      fall_sample;
  logic [7:0][1:0] previous;
  logic [7:0][3:0] gear_q;

  always @(negedge eclk) fall_sample <= delayed;

  always @(posedge eclk) begin
    rise_sample <= delayed;
    for (int p = 0; p < 8; p++) begin
      previous[p] <= {fall_sample[p], rise_sample[p]};
      if (group_clk) gear_q[p] <= {fall_sample[p], rise_sample[p], previous[p]};
    end
  end

  // ==========================================================================
  // Lane bits
  // ==========================================================================

  // Pair 0 of a lane carries its even bits and pair 1 its odd bits
  for (genvar l = 0; l < 4; l++) begin : g_lane
    always_ff @(posedge group_clk)
      for (int k = 0; k < 4; k++) begin
        lane_bits[l][2*k]     <= gear_q[2*l][k];
        lane_bits[l][2*k + 1] <= gear_q[2*l + 1][k];
      end
  end

endmodule
