// ============================================================================
// cell_out_reg.sv : output register at the pad, behavioral model
// ============================================================================

// RESET_VALUE and IO_CELL select the prototype's flop and have no meaning
// here
/* verilator lint_off UNUSEDPARAM */
module cell_out_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               IO_CELL     = 1'b1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    q <= d;

endmodule
/* verilator lint_on UNUSEDPARAM */
