// ============================================================================
// lint_bad.sv : lint input that must fail (width mismatch, unused signal)
// ============================================================================

module lint_bad (
  input  logic       clk,
  input  logic [3:0] narrow,
  output logic [1:0] result
);

  logic unused_flag;

  always_ff @(posedge clk)
    result <= narrow;

endmodule
