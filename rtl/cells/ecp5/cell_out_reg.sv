// ============================================================================
// cell_out_reg.sv : output registers in the ECP5 I/O cells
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

  // One kept flop per pin, because nextpnr packs a flop into the pad's
  // IOLOGIC only when its output drives that pad alone. Flops with one
  // input would otherwise be merged. RESET_VALUE is also the configuration
  // value.
  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    (* syn_useioff, ioff_dir = "output" *) logic flop = RESET_VALUE[i];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) flop <= RESET_VALUE[i];
      else        flop <= d[i];

    assign q[i] = flop;
  end

endmodule
