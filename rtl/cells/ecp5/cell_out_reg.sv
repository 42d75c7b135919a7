// ============================================================================
// cell_out_reg.sv : output register in the ECP5 I/O cell
// ============================================================================

module cell_out_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               IO_CELL     = 1'b1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit must drive its pad directly so that nextpnr packs the flop into
  // the pad's IOLOGIC. RESET_VALUE is the value set at configuration.
  if (IO_CELL) begin : g_io_cell
    (* syn_useioff, ioff_dir = "output" *) logic [WIDTH-1:0] flop = RESET_VALUE;

    always_ff @(posedge clk)
      flop <= d;

    assign q = flop;
  end else begin : g_fabric
    logic [WIDTH-1:0] flop = RESET_VALUE;

    always_ff @(posedge clk)
      flop <= d;

    assign q = flop;
  end

endmodule
