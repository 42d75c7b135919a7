// ============================================================================
// crossing_fifo.sv : 512-word clock-crossing FIFO with Gray pointers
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

  localparam int AW = 9;
  localparam int PW = AW + 1;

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

  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic [PW-1:0] rd_ptr_at_wr;
  logic          wr_accept;

  logic [PW-1:0] rd_ptr;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] taken_count;
  logic [PW-1:0] ram_words;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] wr_ptr_at_rd;
  logic          ram_empty;
  logic          issue;
  logic          in_flight;
  logic          pop_head;
  logic          queue_room;
  logic          head_valid_ram;
  logic          next_valid_ram;
  logic [WIDTH-1:0] head_word_ram;
  logic [WIDTH-1:0] next_word;
  logic [WIDTH-1:0] ram_word;

  localparam int OUT_DEPTH = 3;
  logic             take;
  logic             arrive;
  logic             leave;
  logic [1:0]       out_count;
  logic [1:0]       out_count_next;
  logic [WIDTH-1:0] out_word [OUT_DEPTH];
  logic [WIDTH-1:0] out_word_next [OUT_DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  cell_sync #(.WIDTH(PW)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_accept = wr_en & ~wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      if (wr_accept)
        wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_accept ? wr_ptr + 1'b1 : wr_ptr);
    end

  // Used count and full flag
  // Both are registered against the read pointer of the previous cycle, so
  // they can only overstate the fill, never understate it.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      rd_ptr_at_wr <= '0;
      wr_used      <= '0;
      wr_full      <= 1'b0;
    end else begin
      rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
      wr_used      <= 10'((wr_accept ? wr_ptr + 1'b1 : wr_ptr) - rd_ptr_at_wr);
      wr_full      <= (wr_accept ? wr_ptr + 1'b1 : wr_ptr) - rd_ptr_at_wr >= PW'(1 << AW) - PW'(1);
    end

  // ==========================================================================
  // Storage
  // ==========================================================================

  cell_ram_sdp #(.WIDTH(WIDTH), .DEPTH(1 << AW), .AW(AW)) u_ram (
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

  cell_sync #(.WIDTH(PW)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      wr_ptr_at_rd <= '0;
    else
      wr_ptr_at_rd <= from_gray(wr_gray_at_rd);

  assign ram_empty = rd_ptr == wr_ptr_at_rd;

  // Read issue
  // The two queue entries and the read in flight never exceed two, so a read
  // is issued whenever the total drops below two after this cycle's take.
  assign pop_head   = take & head_valid_ram;
  assign queue_room = ~next_valid_ram & ~(head_valid_ram & in_flight);
  assign issue      = ~ram_empty & (queue_room | pop_head);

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

  // Look-ahead queue at the RAM
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      head_valid_ram <= 1'b0;
      next_valid_ram <= 1'b0;
      head_word_ram  <= '0;
      next_word      <= '0;
    end else begin
      head_valid_ram <= next_valid_ram | in_flight | (head_valid_ram & ~pop_head);
      next_valid_ram <= ~pop_head & (next_valid_ram | (head_valid_ram & in_flight));

      if (pop_head && next_valid_ram)
        head_word_ram <= next_word;
      else if (in_flight && (!head_valid_ram || pop_head))
        head_word_ram <= ram_word;

      if (in_flight && head_valid_ram && !pop_head)
        next_word <= ram_word;
    end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The reader pops a queue of registers, and the take from the look-ahead
  // queue is a register too, so no combinational path runs from the reader
  // back to the RAM. The take is decided one cycle ahead without the pop,
  // which keeps the queue from overflowing and still moves one word per
  // cycle once the queue holds one word and one arrives.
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

  // Words available, both queues and the read in flight included
  // The RAM-side count is registered against this cycle's take, so the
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
