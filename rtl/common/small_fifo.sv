// ============================================================================
// small_fifo.sv : single-clock register FIFO with count
// ============================================================================

module small_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_word,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_word,
  output logic [$clog2(DEPTH):0]   count,
  output logic                     not_empty,
  output logic                     not_full
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW-1:0]    wr_ptr;
  logic [AW-1:0]    rd_ptr;

  // Push and pop are not checked against the count, so the caller must
  // guard them.
  always_ff @(posedge clk)
    if (push) mem[wr_ptr] <= push_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else if (clear) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end

  assign head_word = mem[rd_ptr];
  assign not_empty = count != '0;
  assign not_full  = count != (AW+1)'(DEPTH);

endmodule
