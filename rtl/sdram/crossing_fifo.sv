// ============================================================================
// crossing_fifo.sv : 512-word record FIFO with registered output queue
// ============================================================================

module crossing_fifo #(
  parameter int WIDTH = 36
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [9:0]       wr_used,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             next_valid,
  input  logic             pop,
  output logic [9:0]       rd_available
);

  localparam int AW        = 9;
  localparam int PW        = AW + 1;
  localparam int OUT_DEPTH = 3;

  logic             head_valid_ram;
  logic [WIDTH-1:0] head_word_ram;
  logic [PW-1:0]    wr_ptr_at_rd;
  logic [PW-1:0]    taken_count;
  logic [PW-1:0]    ram_words;

  logic             take;
  logic             arrive;
  logic             leave;
  logic [1:0]       out_count;
  logic [1:0]       out_count_next;
  logic [WIDTH-1:0] out_word [OUT_DEPTH];
  logic [WIDTH-1:0] out_word_next [OUT_DEPTH];

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  /* verilator lint_off PINCONNECTEMPTY */
  gray_fifo #(.WIDTH(WIDTH), .AW(AW), .COUNT_FULL(1'b1), .PTR_REGISTER(1'b1)) u_fifo (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .wr_used       (wr_used),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .head_valid    (head_valid_ram),
    .head_word     (head_word_ram),
    .next_valid    (),
    .pop           (take),
    .wr_gray_at_rd (),
    .wr_ptr_at_rd  (wr_ptr_at_rd)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The take from the FIFO is registered and decided without the reader's pop,
  // so no combinational path runs from the reader back to the RAM. The queue
  // still moves one word per cycle once it holds one word and one arrives.
  assign arrive = take & head_valid_ram;
  assign leave  = pop & head_valid;

  always_comb begin
    out_count_next = out_count + 2'(arrive) - 2'(leave);
    for (int i = 0; i < OUT_DEPTH; i++)
      out_word_next[i] = 2'(i) < out_count ? out_word[i] : head_word_ram;
    if (leave)
      for (int i = 0; i < OUT_DEPTH - 1; i++)
        out_word_next[i] = 2'(i + 1) < out_count ? out_word[i+1] : head_word_ram;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      take      <= 1'b0;
      out_count <= '0;
      for (int i = 0; i < OUT_DEPTH; i++) out_word[i] <= '0;
    end else begin
      take      <= 3'(out_count) + 3'(arrive) < 3'(OUT_DEPTH);
      out_count <= out_count_next;
      for (int i = 0; i < OUT_DEPTH; i++) out_word[i] <= out_word_next[i];
    end

  assign head_valid = out_count != 0;
  assign head_word  = out_word[0];
  assign next_valid = out_count >= 2'd2;

  // ==========================================================================
  // Words available
  // ==========================================================================

  // The FIFO-side count is registered against this cycle's take, so the
  // reader's pop stays out of it. It lags the write pointer by one cycle and
  // can only understate.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      taken_count <= '0;
      ram_words   <= '0;
    end else begin
      taken_count <= taken_count + PW'(arrive);
      ram_words   <= wr_ptr_at_rd - taken_count - PW'(arrive);
    end

  assign rd_available = 10'(ram_words + PW'(out_count));

endmodule
