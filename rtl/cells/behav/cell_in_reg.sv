// ============================================================================
// cell_in_reg.sv : input registers at the pads, behavioral model
// ============================================================================

module cell_in_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= RESET_VALUE;
    else        q <= pad;

endmodule
