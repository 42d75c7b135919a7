// ============================================================================
// clock_monitor.sv : presence detector for one forwarded group clock
// ============================================================================

module clock_monitor #(
  parameter int LOST_CYCLES   = 64,
  parameter int PRESENT_EDGES = 32
) (
  input  logic group_clk,

  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic hold,
  output logic present
);

  localparam int SILENCE_BITS = $clog2(LOST_CYCLES);
  localparam int EDGE_BITS    = $clog2(PRESENT_EDGES + 1);

  // ==========================================================================
  // Group clock divider
  // ==========================================================================

  // The divider is cleared at power-on only. A group reset must leave it
  // running, because its toggling is what shows that the clock is back.
  logic       divider_rst_n;
  logic [3:0] divider;

  cell_reset_sync u_divider_reset (
    .clk     (group_clk),
    .rst_req (~ref_rst_n),
    .rst_n   (divider_rst_n)
  );

  always_ff @(posedge group_clk or negedge divider_rst_n)
    if (!divider_rst_n) divider <= '0;
    else                divider <= divider + 4'd1;

  // ==========================================================================
  // Verdict on the reference clock
  // ==========================================================================

  logic                    toggle_sync;
  logic                    toggle_last;
  logic                    toggle_edge;
  logic [SILENCE_BITS-1:0] silence;
  logic [EDGE_BITS-1:0]    edges;

  cell_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (divider[3]),
    .q     (toggle_sync)
  );

  assign toggle_edge = toggle_sync ^ toggle_last;

  // Hold freezes the verdict and restarts both counts, so that a front end
  // stopped on purpose is neither declared lost nor counted as present.
  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      toggle_last <= 1'b0;
      silence     <= '0;
      edges       <= '0;
      present     <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;

      if (hold) begin
        silence <= '0;
        edges   <= '0;
      end else if (toggle_edge) begin
        silence <= '0;
        if (edges != EDGE_BITS'(PRESENT_EDGES)) edges <= edges + 1'b1;
        if (edges == EDGE_BITS'(PRESENT_EDGES - 1)) present <= 1'b1;
      end else if (silence == SILENCE_BITS'(LOST_CYCLES - 1)) begin
        edges   <= '0;
        present <= 1'b0;
      end else begin
        silence <= silence + 1'b1;
      end
    end

endmodule
