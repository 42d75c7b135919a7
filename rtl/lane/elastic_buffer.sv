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

  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_gray_next;
  logic [PW-1:0] wr_gray_after;
  logic          wr_accepted;
  logic [2:0]    full_match;
  logic [PW-1:0] full_mark;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] wr_gray_seen;
  logic [PW-1:0] wr_ptr_at_rd;
  logic          wr_full;
  logic          wr_accept;

  logic [PW-1:0] rd_ptr;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic [PW-1:0] rd_count;
  logic          ram_empty;
  logic          issue;
  logic          in_flight;
  logic          pop_head;
  logic          queue_room;
  logic          next_valid;
  lane_word_t    next_word;
  lane_word_t    ram_word;

  logic          overflow_pending;
  logic          overflow_toggle;
  logic          overflow_ack;
  logic          overflow_sync;
  logic          overflow_seen;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  cell_sync #(.WIDTH(PW)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_accept = wr_valid & ~wr_full;
  assign full_mark = {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_ptr        <= '0;
      wr_gray       <= '0;
      wr_gray_next  <= to_gray(PW'(1));
      wr_gray_after <= to_gray(PW'(2));
    end else if (wr_accept) begin
      wr_ptr        <= wr_ptr + 1'b1;
      wr_gray       <= wr_gray_next;
      wr_gray_next  <= wr_gray_after;
      wr_gray_after <= to_gray(wr_ptr + PW'(3));
    end

  // Full flag
  // The three write pointers that the next two cycles can reach are compared
  // with the read pointer in one cycle, and the full flag picks its result in
  // the next, to keep the compare off the write enable. Full is therefore taken
  // against the read pointer of two cycles before, which can only hold it high
  // two cycles too long and never lets a write through early.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      full_match  <= '0;
      wr_accepted <= 1'b0;
    end else begin
      full_match  <= {wr_gray_after == full_mark, wr_gray_next == full_mark,
                      wr_gray == full_mark};
      wr_accepted <= wr_accept;
    end

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      wr_full <= 1'b0;
    else if (wr_accept)
      wr_full <= wr_accepted ? full_match[2] : full_match[1];
    else
      wr_full <= wr_accepted ? full_match[1] : full_match[0];

  // Dropped word report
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

  // ==========================================================================
  // Storage
  // ==========================================================================

  cell_ram_sdp #(.WIDTH(LANE_WORD_BITS), .DEPTH(FIFO_DEPTH), .AW(FIFO_AW)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_accept),
    .wr_addr (wr_ptr[FIFO_AW-1:0]),
    .wr_data (wr_word),
    .rd_clk  (rd_clk),
    .rd_en   (issue),
    .rd_addr (rd_ptr[FIFO_AW-1:0]),
    .rd_data (ram_word)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  cell_sync #(.WIDTH(PW)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign wr_ptr_at_rd = from_gray(wr_gray_at_rd);
  assign ram_empty    = rd_ptr == wr_ptr_at_rd;

  // Read issue
  // Queue entries plus the read in flight never exceed two, so a read is
  // issued whenever the total drops below two after this cycle's pop.
  assign pop_head   = pop & head_valid;
  assign queue_room = ~next_valid & ~(head_valid & in_flight);
  assign issue      = ~ram_empty & (queue_room | pop_head);

  // The read pointer crosses one cycle after it advances, which only delays
  // the release of a free slot to the write side.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
      rd_gray   <= to_gray(rd_ptr);
      if (issue)
        rd_ptr <= rd_ptr + 1'b1;
    end

  // Look-ahead queue
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_word  <= '0;
      next_word  <= '0;
    end else begin
      head_valid <= next_valid | in_flight | (head_valid & ~pop_head);
      next_valid <= ~pop_head & (next_valid | (head_valid & in_flight));

      if (pop_head && next_valid)
        head_word <= next_word;
      else if (in_flight && (!head_valid || pop_head))
        head_word <= ram_word;

      if (in_flight && head_valid && !pop_head)
        next_word <= ram_word;
    end

  // Fill
  // Fill is taken against the words popped rather than the RAM read pointer,
  // so the look-ahead queue and the read in flight are included.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      rd_count <= '0;
    else if (pop_head)
      rd_count <= rd_count + 1'b1;

  assign rd_fill = FILL_BITS'(wr_ptr_at_rd - rd_count);

  // Arrival
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      wr_gray_seen <= '0;
    else
      wr_gray_seen <= wr_gray_at_rd;

  assign rd_arrival = wr_gray_at_rd != wr_gray_seen;

  // Dropped word pulse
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
