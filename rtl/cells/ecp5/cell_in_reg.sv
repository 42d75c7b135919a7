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

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    IFS1P3DX #(.GSR("ENABLED")) u_flop (
      .D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i])
    );
  end

endmodule
