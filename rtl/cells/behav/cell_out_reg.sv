// ============================================================================
// cell_out_reg.sv : output register at the pad, behavioral model
// ============================================================================

// RESET_VALUE is the configuration value of the prototype's I/O flops and
// has no meaning here
/* verilator lint_off UNUSEDPARAM */
module cell_out_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    q <= d;

endmodule
/* verilator lint_on UNUSEDPARAM */
