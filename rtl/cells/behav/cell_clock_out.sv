// ============================================================================
// cell_clock_out.sv : inverted clock to a pad, behavioral model
// ============================================================================

module cell_clock_out (
  input  logic clk,
  output logic pad
);

  assign pad = ~clk;

endmodule
