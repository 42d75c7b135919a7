// ============================================================================
// gray_fifo.sv : dual-clock RAM FIFO with Gray pointers
// ============================================================================

module gray_fifo #(
  parameter int WIDTH        = 36,
  parameter int AW           = 9,
  parameter bit COUNT_FULL   = 1'b0,
  parameter bit PTR_REGISTER = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [AW:0]      wr_used,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             next_valid,
  input  logic             pop,
  output logic [AW:0]      wr_gray_at_rd,
  output logic [AW:0]      wr_ptr_at_rd
);

  localparam int PW    = AW + 1;
  localparam int DEPTH = 1 << AW;

  logic [PW-1:0]    wr_ptr;
  logic [PW-1:0]    wr_gray;
  logic [PW-1:0]    wr_gray_next;
  logic [PW-1:0]    wr_gray_after;
  logic [PW-1:0]    rd_gray_at_wr;
  logic             wr_accept;

  logic [PW-1:0]    rd_ptr;
  logic [PW-1:0]    rd_gray;
  logic             ram_empty;
  logic             issue;
  logic             in_flight;
  logic             pop_head;
  logic             queue_room;
  logic [WIDTH-1:0] next_word;
  logic [WIDTH-1:0] ram_word;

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

  assign wr_accept = wr_en & ~wr_full;

  // The next two Gray pointers are kept ready, so a write only moves registers.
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
  // Either form takes full against the read pointer of two cycles before, so
  // it can stay high two cycles too long but never lets a write through early.
  if (COUNT_FULL) begin : g_count_full
    logic [PW-1:0] wr_ptr_ahead;
    logic [PW-1:0] rd_ptr_at_wr;

    assign wr_ptr_ahead = wr_accept ? wr_ptr + 1'b1 : wr_ptr;

    always_ff @(posedge wr_clk or negedge wr_rst_n)
      if (!wr_rst_n) begin
        rd_ptr_at_wr <= '0;
        wr_used      <= '0;
        wr_full      <= 1'b0;
      end else begin
        rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
        wr_used      <= wr_ptr_ahead - rd_ptr_at_wr;
        wr_full      <= wr_ptr_ahead - rd_ptr_at_wr >= PW'(DEPTH - 1);
      end
  end else begin : g_match_full
    logic [2:0]    full_match;
    logic [PW-1:0] full_mark;
    logic          wr_accepted;

    // The Gray pointers that the next two cycles can reach are compared with
    // the full mark in one cycle and picked in the next, to keep the compare
    // off the write enable.
    assign full_mark = {~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]};
    assign wr_used   = '0;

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
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  cell_ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .AW(AW)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_accept),
    .wr_addr (wr_ptr[AW-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (issue),
    .rd_addr (rd_ptr[AW-1:0]),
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

  if (PTR_REGISTER) begin : g_ptr_register
    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n)
        wr_ptr_at_rd <= '0;
      else
        wr_ptr_at_rd <= from_gray(wr_gray_at_rd);
  end else begin : g_ptr_direct
    assign wr_ptr_at_rd = from_gray(wr_gray_at_rd);
  end

  assign ram_empty = rd_ptr == wr_ptr_at_rd;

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

endmodule
