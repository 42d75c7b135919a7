// ============================================================================
// cell_in_reg.sv : input register in the ECP5 I/O cell
// ============================================================================

module cell_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* syn_useioff, ioff_dir = "input" *) logic [WIDTH-1:0] flop;

  always_ff @(posedge clk)
    flop <= d;

  assign q = flop;

endmodule
