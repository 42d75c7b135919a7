// ============================================================================
// cell_clock_out.sv : inverted clock to a pad through ODDRX1F
// ============================================================================

module cell_clock_out (
  input  logic clk,
  output logic pad
);

  // Low in the first half of the period and high in the second, so the pad
  // rises at the internal falling edge
  ODDRX1F u_oddr (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk),
    .RST  (1'b0),
    .Q    (pad)
  );

endmodule
