// ============================================================================
// cell_reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module cell_reset_sync (
  input  logic clk,
  input  logic rst_req,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk or posedge rst_req)
    if (rst_req) begin
      meta  <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta  <= 1'b1;
      rst_n <= meta;
    end

endmodule
