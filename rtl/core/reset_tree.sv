// ============================================================================
// reset_tree.sv : registered reset leaves, one per unit
// ============================================================================

module reset_tree #(
  parameter int LEAVES = 2
) (
  input  logic              clk,
  input  logic              root_rst_n,
  output logic [LEAVES-1:0] rst_n
);

  // Each leaf asserts with the root and releases one clock later, so every
  // unit fed from one tree leaves reset in the same cycle. The leaves have the
  // same inputs and synthesis would merge them back into one high-fanout net,
  // so each is kept.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk or negedge root_rst_n)
      if (!root_rst_n) rst_n[leaf] <= 1'b0;
      else             rst_n[leaf] <= 1'b1;
  end

endmodule
