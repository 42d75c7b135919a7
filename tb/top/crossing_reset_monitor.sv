// ============================================================================
// crossing_reset_monitor.sv : testbench check of crossing resets under updates
// ============================================================================

`timescale 1ns/1fs

module crossing_reset_monitor #(
  parameter string NAME    = "crossing",
  parameter int    RESETS  = 2,
  parameter int    STOP_NS = 100
) (
  input  logic              clk,
  input  logic              dependent_rst_n,
  input  logic [RESETS-1:0] crossing_rst_n,
  input  logic              pending
);

  logic    reset_seen = 1'b0;
  logic    crossing_up;
  logic    crossing_up_q;
  logic    pending_held;
  logic    pending_last;
  realtime edge_time = 0.0;
  realtime fall_time = -1.0;
  logic    failed = 1'b0;
  int      resets_judged = 0;

  assign crossing_up = &crossing_rst_n;

  // The pending level is followed only while every half of the crossing is
  // out of reset. It then keeps the level that the cycle began with, which a
  // reset falling just after a clock edge clears at once.
  always_latch
    if (crossing_up)
      pending_held = pending;

  always @(negedge crossing_up)
    fall_time = $realtime;

  // A crossing reset that falls between two edges of the dependent clock
  // must find no update of the dependent logic pending, unless that logic is
  // reset in the same cycle. A reset that falls in the same step as an edge
  // is judged against the cycles on both sides of it, because the device can
  // see it on either side.
  always @(posedge clk) begin
    if (!dependent_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && crossing_up_q && !crossing_up) begin
      resets_judged <= resets_judged + 1;
      if (pending_held || (fall_time == edge_time && pending_last)) begin
        $display("crossing_reset_monitor: FAIL %s reset asserted in a cycle that began or ended with an update pending at %0.1f ns",
                 NAME, $realtime);
        failed <= 1'b1;
      end
    end
    crossing_up_q <= crossing_up;
    pending_last  <= pending;
    edge_time     <= $realtime;
  end

  // The run stops STOP_NS after the first failure, so that the checks of the
  // other crossings judge the same reset first.
  logic stopped = 1'b0;

  initial begin
    wait (failed);
    #(STOP_NS * 1ns);
    stopped = 1'b1;
    $error("crossing_reset_monitor: %s reset under a pending update", NAME);
  end

  // A failure less than STOP_NS before the end of the run still fails it
  final begin
    if (failed && !stopped)
      $error("crossing_reset_monitor: %s reset under a pending update at the end of the run", NAME);
    $display("crossing_reset_monitor: %s resets judged %0d", NAME, resets_judged);
  end

endmodule
