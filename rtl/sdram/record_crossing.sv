// ============================================================================
// record_crossing.sv : record words and reservations from core to SDRAM
// ============================================================================

module record_crossing (
  // Core half
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        rec_first,
  input  logic        rec_last,
  output logic        rec_ready,
  output logic        rec_abort,
  output logic        core_up,
  input  logic        slot_reserve,
  input  logic [1:0]  slot_reserve_count,

  // SDRAM half
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  output logic        head_valid,
  output logic [35:0] head_word,
  output logic        next_valid,
  input  logic        pop,
  output logic [9:0]  words_available,
  output logic        reserve_event,
  output logic        record_end_event,
  output logic        sdram_up
);

  logic        full;
  logic        push;
  logic [1:0]  record_slots;
  logic [1:0]  end_delay;

  // ==========================================================================
  // Core half
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;

  assign rec_abort = ~core_up;
  assign rec_ready = core_up & ~full;
  assign push      = rec_valid & rec_ready;

  // Slot count of the record, carried in the spare bits of its first word
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      record_slots <= 2'd1;
    else if (slot_reserve)
      record_slots <= slot_reserve_count >= 2'd2 ? 2'd2 : 2'd1;

  // The end of a record is announced two core cycles after its last word is
  // written, so the write pointer always crosses ahead of the announcement.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      end_delay <= '0;
    else
      end_delay <= {end_delay[0], push & rec_last};

  // ==========================================================================
  // SDRAM half
  // ==========================================================================

  always_ff @(posedge sdram_clk or negedge sdram_rst_n)
    if (!sdram_rst_n)
      sdram_up <= 1'b0;
    else
      sdram_up <= 1'b1;

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  /* verilator lint_off PINCONNECTEMPTY */
  crossing_fifo #(.WIDTH(36)) u_fifo (
    .wr_clk       (core_clk),
    .wr_rst_n     (core_rst_n),
    .wr_en        (push),
    .wr_data      ({rec_first ? record_slots : 2'd0, rec_first, rec_last, rec_data}),
    .wr_full      (full),
    .wr_used      (),
    .rd_clk       (sdram_clk),
    .rd_rst_n     (sdram_rst_n),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .next_valid   (next_valid),
    .pop          (pop),
    .rd_available (words_available)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Reservations and record ends
  // ==========================================================================

  event_crossing u_reserve (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_event (slot_reserve & core_up),
    .dst_clk   (sdram_clk),
    .dst_rst_n (sdram_rst_n),
    .dst_event (reserve_event)
  );

  event_crossing u_record_end (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_event (end_delay[1]),
    .dst_clk   (sdram_clk),
    .dst_rst_n (sdram_rst_n),
    .dst_event (record_end_event)
  );

endmodule
