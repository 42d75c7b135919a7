// ============================================================================
// cell_in_reg.sv : input register at the pad, behavioral model
// ============================================================================

module cell_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    q <= d;

endmodule
