// ============================================================================
// event_crossing.sv : event count across clocks as a Gray counter
// ============================================================================

module event_crossing (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  // Events must be at least one destination cycle apart, so that every
  // synchronized sample moves at most one Gray step.
  logic [3:0] src_count;
  logic [3:0] src_gray;
  logic [3:0] dst_gray;
  logic [3:0] dst_gray_seen;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      src_count <= '0;
      src_gray  <= '0;
    end else if (src_event) begin
      src_count <= src_count + 1'b1;
      src_gray  <= (src_count + 1'b1) ^ ((src_count + 1'b1) >> 1);
    end

  cell_sync #(.WIDTH(4)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_gray),
    .q     (dst_gray)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      dst_gray_seen <= '0;
      dst_event     <= 1'b0;
    end else begin
      dst_gray_seen <= dst_gray;
      dst_event     <= dst_gray != dst_gray_seen;
    end

endmodule
