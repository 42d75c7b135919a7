// ============================================================================
// cell_sync.sv : two-flop synchronizer, ECP5 fabric flops
// ============================================================================

module cell_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Kept apart so that synthesis neither merges nor retimes the two stages
  (* keep *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end

endmodule
