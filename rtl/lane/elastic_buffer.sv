// ============================================================================
// elastic_buffer.sv : lane word FIFO from group clock to core clock
// ============================================================================

module elastic_buffer
  import manresa_pkg::*;
(
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_valid,
  input  lane_word_t           wr_word,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  output logic                 head_valid,
  output lane_word_t           head_word,
  input  logic                 pop,
  output logic [FILL_BITS-1:0] rd_fill,
  output logic                 rd_arrival,
  output logic                 rd_overflow
);

  localparam int PW = FIFO_AW + 1;

  logic          wr_full;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] wr_gray_seen;
  logic [PW-1:0] wr_ptr_at_rd;
  logic [PW-1:0] rd_count;

  logic          overflow_pending;
  logic          overflow_toggle;
  logic          overflow_ack;
  logic          overflow_sync;
  logic          overflow_seen;

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  /* verilator lint_off PINCONNECTEMPTY */
  gray_fifo #(.WIDTH(LANE_WORD_BITS), .AW(FIFO_AW)) u_fifo (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_en         (wr_valid),
    .wr_data       (wr_word),
    .wr_full       (wr_full),
    .wr_used       (),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .next_valid    (),
    .pop           (pop),
    .wr_gray_at_rd (wr_gray_at_rd),
    .wr_ptr_at_rd  (wr_ptr_at_rd)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Fill and arrival
  // ==========================================================================

  // Fill is taken against the words popped rather than the RAM read pointer,
  // so the look-ahead queue and the read in flight are included.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      rd_count <= '0;
    else if (pop && head_valid)
      rd_count <= rd_count + 1'b1;

  assign rd_fill = FILL_BITS'(wr_ptr_at_rd - rd_count);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      wr_gray_seen <= '0;
    else
      wr_gray_seen <= wr_gray_at_rd;

  assign rd_arrival = wr_gray_at_rd != wr_gray_seen;

  // ==========================================================================
  // Dropped words
  // ==========================================================================

  // Drops are merged into one toggle per handshake round, so a burst of drops
  // while a report is in flight still gives at least one read-side pulse.
  cell_sync #(.WIDTH(1)) u_overflow_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (overflow_seen),
    .q     (overflow_ack)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      overflow_pending <= 1'b0;
      overflow_toggle  <= 1'b0;
    end else begin
      if (overflow_pending && overflow_toggle == overflow_ack) begin
        overflow_toggle  <= ~overflow_toggle;
        overflow_pending <= wr_valid & wr_full;
      end else if (wr_valid && wr_full) begin
        overflow_pending <= 1'b1;
      end
    end

  cell_sync #(.WIDTH(1)) u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      rd_overflow   <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      rd_overflow   <= overflow_sync ^ overflow_seen;
    end

endmodule
