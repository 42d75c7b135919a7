// ============================================================================
// cell_in_reg.sv : input registers in the ECP5 I/O cells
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

  // One kept flop per pin, fed by the pad alone, so that nextpnr can pack it
  // into the pad's IOLOGIC. RESET_VALUE is also the configuration value.
  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    (* syn_useioff, ioff_dir = "input" *) logic flop = RESET_VALUE[i];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) flop <= RESET_VALUE[i];
      else        flop <= pad[i];

    assign q[i] = flop;
  end

endmodule
