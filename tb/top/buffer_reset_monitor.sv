// ============================================================================
// buffer_reset_monitor.sv : testbench check of buffer resets outside the mask
// ============================================================================

`timescale 1ns/1fs

module buffer_reset_monitor #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] active,
  input  logic [LANES-1:0] read_rst_n
);

  logic             reset_seen = 1'b0;
  logic [LANES-1:0] read_rst_n_q;
  int               read_resets = 0;

  // A lane must leave the mask before its buffer's read side is reset, so
  // no core edge may find a lane of the mask with that reset asserted.
  always @(posedge clk) begin
    int falls;

    if (!rst_n) begin
      reset_seen   <= 1'b1;
      read_rst_n_q <= read_rst_n;
    end else if (reset_seen) begin
      falls = 0;
      for (int l = 0; l < LANES; l++) begin
        if (active[l] && !read_rst_n[l])
          $error("buffer_reset_monitor: FAIL lane %0d is in the mask with its buffer's read side in reset at %0.1f ns",
                 l, $realtime);
        if (read_rst_n_q[l] && !read_rst_n[l])
          falls++;
      end
      read_resets  <= read_resets + falls;
      read_rst_n_q <= read_rst_n;
    end
  end

  final
    $display("buffer_reset_monitor: buffer read-side resets seen outside a core reset %0d", read_resets);

endmodule
