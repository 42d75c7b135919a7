// ============================================================================
// stream_crossing.sv : record words from SDRAM to host, record-done events
// ============================================================================

module stream_crossing (
  // SDRAM half
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        push,
  input  logic [35:0] push_word,
  output logic [9:0]  used,
  output logic        record_done_event,
  output logic        sdram_up,

  // Record-done count, reset with the SDRAM domain only
  input  logic        done_sdram_rst_n,
  input  logic        done_host_rst_n,

  // Host half
  input  logic        host_clk,
  input  logic        host_rst_n,
  output logic        stream_valid,
  output logic [31:0] stream_data,
  output logic        stream_first,
  output logic        stream_last,
  input  logic        stream_ready,
  input  logic        stream_record_done
);

  logic        head_valid;
  logic [35:0] head_word;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n)
    if (!sdram_rst_n)
      sdram_up <= 1'b0;
    else
      sdram_up <= 1'b1;

  /* verilator lint_off PINCONNECTEMPTY */
  crossing_fifo #(.WIDTH(36)) u_fifo (
    .wr_clk       (sdram_clk),
    .wr_rst_n     (sdram_rst_n),
    .wr_en        (push),
    .wr_data      (push_word),
    .wr_full      (),
    .wr_used      (used),
    .rd_clk       (host_clk),
    .rd_rst_n     (host_rst_n),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .next_valid   (),
    .pop          (stream_ready),
    .rd_available ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign stream_valid = head_valid;
  assign stream_data  = head_word[31:0];
  assign stream_last  = head_word[32];
  assign stream_first = head_word[33];

  // A host reset must not cut a record-done event on its way, or the record
  // it frees would be sent a second time after the reset.
  event_crossing u_record_done (
    .src_clk   (host_clk),
    .src_rst_n (done_host_rst_n),
    .src_event (stream_record_done),
    .dst_clk   (sdram_clk),
    .dst_rst_n (done_sdram_rst_n),
    .dst_event (record_done_event)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_tag;
  assign unused_tag = head_word[35:34];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
