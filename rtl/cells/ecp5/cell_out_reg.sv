// ============================================================================
// cell_out_reg.sv : output register in the ECP5 I/O cell
// ============================================================================

module cell_out_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit must drive its pad directly so that nextpnr packs the flop into
  // the pad's IOLOGIC. RESET_VALUE is the value set by GSR at configuration.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_set
      OFS1P3BX #(.GSR("ENABLED")) u_flop (
        .D(d[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(q[i])
      );
    end else begin : g_clear
      OFS1P3DX #(.GSR("ENABLED")) u_flop (
        .D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i])
      );
    end
  end

endmodule
