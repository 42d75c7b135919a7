// ============================================================================
// cell_lvds_group_rx.sv : one LVDS group front end on ECP5 gearing
// ============================================================================

module cell_lvds_group_rx (
  input  logic            ref_clk,
  input  logic            ref_rst_n,

  input  logic            pad_clk,
  input  logic [7:0]      pad_data,

  input  logic            frontend_stop,
  input  logic            frontend_reset,
  input  logic [7:0][6:0] pair_delay,

  output logic            group_clk,
  output logic [3:0][7:0] lane_bits
);

  // ==========================================================================
  // Edge clock and divider
  // ==========================================================================

  // The divider and every IDDRX2F of the group must leave reset while the
  // edge clock is stopped, so that all of them start on the same edge. STOP
  // is therefore held until four reference cycles after the reset falls,
  // whatever order the two requests arrive in.
  logic [3:0] reset_tail;
  logic       eclk_stop;
  logic       eclk;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) reset_tail <= '1;
    else            reset_tail <= {reset_tail[2:0], frontend_reset};

  assign eclk_stop = frontend_stop || frontend_reset || (|reset_tail);

  ECLKSYNCB u_eclk_sync (
    .ECLKI (pad_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) u_divider (
    .CLKI    (eclk),
    .RST     (frontend_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (group_clk)
  );

  // ==========================================================================
  // Input delay settings
  // ==========================================================================

  // The taps are static settings from the core domain. A new value is taken
  // only after two equal samples, so a word caught mid-change is never used.
  logic [7:0][6:0] delay_sampled;
  logic [7:0][6:0] delay_previous;
  logic [7:0][6:0] delay_target;

  cell_sync #(.WIDTH(56)) u_delay_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (pair_delay),
    .q     (delay_sampled)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      delay_previous <= '0;
      delay_target   <= '0;
    end else begin
      delay_previous <= delay_sampled;
      if (delay_sampled == delay_previous) delay_target <= delay_sampled;
    end

  // ==========================================================================
  // Pairs
  // ==========================================================================

  logic [7:0][3:0] gear_q;

  for (genvar p = 0; p < 8; p++) begin : g_pair

    // Tap stepping
    // DELAYF reports no tap value, so the count is kept here from the load
    // (tap 0 while ref_rst_n is low). DIRECTION is set a cycle before MOVE
    // rises and held until a cycle after MOVE falls.
    logic [6:0] tap;
    logic       lower;
    logic       move;
    logic       direction;
    logic       delayed;

    assign lower = delay_target[p] < tap;

    always_ff @(posedge ref_clk or negedge ref_rst_n)
      if (!ref_rst_n) begin
        tap       <= '0;
        move      <= 1'b0;
        direction <= 1'b0;
      end else if (move) begin
        move <= 1'b0;
      end else if (direction != lower) begin
        direction <= lower;
      end else if (tap != delay_target[p]) begin
        move <= 1'b1;
        tap  <= lower ? tap - 7'd1 : tap + 7'd1;
      end

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (pad_data[p]),
      .LOADN     (ref_rst_n),
      .MOVE      (move),
      .DIRECTION (direction),
      .Z         (delayed),
      .CFLAG     ()
    );

    // 1:4 gearing, Q0 earliest
    IDDRX2F #(
      .GSR ("DISABLED")
    ) u_gearing (
      .D       (delayed),
      .SCLK    (group_clk),
      .ECLK    (eclk),
      .RST     (frontend_reset),
      .ALIGNWD (1'b0),
      .Q0      (gear_q[p][0]),
      .Q1      (gear_q[p][1]),
      .Q2      (gear_q[p][2]),
      .Q3      (gear_q[p][3])
    );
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
