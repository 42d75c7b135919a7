// ============================================================================
// cell_out_reg.sv : output registers at the pads, behavioral model
// ============================================================================

module cell_out_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= RESET_VALUE;
    else        q <= d;

endmodule
