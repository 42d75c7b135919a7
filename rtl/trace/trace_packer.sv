// ============================================================================
// trace_packer.sv : record words from the trace buffer
// ============================================================================

module trace_packer
  import manresa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Window to drain
  input  logic              start,
  input  logic [10:0]       start_address,
  input  logic [11:0]       entries,
  input  logic              raw,
  input  logic [31:0]       header [12],

  // SKP stamp table, lane 0 first, one lane per shift
  input  logic [STAMP_BITS-1:0] stamp_word,
  output logic              stamp_shift,

  // Trace buffer read, data one cycle after the address
  output logic              rd_en,
  output logic [10:0]       rd_addr,
  input  logic [611:0]      rd_data,

  // Record crossing
  output logic              rec_valid,
  output logic [31:0]       rec_data,
  output logic              rec_first,
  output logic              rec_last,
  input  logic              rec_ready,
  input  logic              rec_abort,

  output logic              done,
  output logic [31:0]       records_built
);

  localparam int CYCLE_BASE = NUM_LANES * LANE_WORD_BITS;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_CRC
  } phase_t;

  phase_t      phase;
  logic [4:0]  header_count;
  logic [4:0]  word_count;
  logic [11:0] entries_left;
  logic [11:0] reads_left;
  logic [10:0] next_address;
  logic [31:0] crc;

  // The read port holds the next entry while the entry register is sent, so
  // the RAM output never feeds the word selection directly.
  logic [611:0] entry;
  logic         entry_full;
  logic         read_full;
  logic         take;

  // ==========================================================================
  // Payload words of the entry register
  // ==========================================================================

  logic [15:0] block_start, ordered_set, skp, header_error;
  logic [31:0] cycle_word;
  logic [31:0] payload_word [20];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_tags
    assign block_start[l]  = entry[l*LANE_WORD_BITS + TAG_BLOCK_START];
    assign ordered_set[l]  = entry[l*LANE_WORD_BITS + TAG_OS];
    assign skp[l]          = entry[l*LANE_WORD_BITS + TAG_SKP];
    assign header_error[l] = entry[l*LANE_WORD_BITS + TAG_HDR_ERR];
  end

  assign cycle_word = entry[CYCLE_BASE +: 32];

  for (genvar w = 0; w < NUM_LANES; w++) begin : g_data
    assign payload_word[w] = entry[w*LANE_WORD_BITS +: 32];
  end

  assign payload_word[16] = {ordered_set, block_start};
  assign payload_word[17] = raw ? {header_error, skp} : cycle_word;
  assign payload_word[18] = cycle_word;
  assign payload_word[19] = '0;

  // ==========================================================================
  // Word sequence
  // ==========================================================================

  logic        load;
  logic        advance;
  logic        accepted;
  logic        entry_end;
  logic [31:0] crc_stepped;
  logic [31:0] word;
  logic        table_word;
  logic [15:0] stamp_age;
  logic [31:0] table_entry;

  trace_crc u_crc (
    .crc      (crc),
    .data     (rec_data),
    .crc_next (crc_stepped)
  );

  assign load      = !rec_valid || rec_ready;
  assign advance   = load && !rec_abort &&
                     (phase == PHASE_HEADER || phase == PHASE_CRC ||
                      (phase == PHASE_PAYLOAD && entry_full));
  assign accepted  = rec_valid && rec_ready && !rec_abort;
  assign entry_end = advance && phase == PHASE_PAYLOAD && word_count == (raw ? 5'd19 : 5'd17);

  assign table_word  = header_count >= 5'(RECORD_TABLE_FIRST);

  // A stamp leaves as its age before the last output word of the table, which
  // unlike its index does not depend on the clock phases at RUN.
  assign stamp_age   = header[11][15:0] - 16'd1 - stamp_word[STAMP_INDEX_BITS-1:0];
  assign table_entry = stamp_word[STAMP_VALID] ?
                       {11'd0, stamp_word[STAMP_BITS-1:STAMP_INDEX_BITS], stamp_age} : '0;
  assign stamp_shift = advance && phase == PHASE_HEADER && table_word;

  // The CRC word leaves as the last payload word is taken, so it includes
  // that word straight from the output register.
  always_comb begin
    unique case (phase)
      PHASE_HEADER:  word = table_word ? table_entry : header[header_count[3:0]];
      PHASE_PAYLOAD: word = payload_word[word_count];
      PHASE_CRC:     word = ~(rec_valid ? crc_stepped : crc);
      default:       word = '0;
    endcase
  end

  // Entry register filled from the read port, next read as the port empties.
  // A window closed before its first entry has no payload and reads nothing.
  assign take    = read_full && (!entry_full || entry_end);
  assign rd_en   = !rec_abort && ((start && entries != '0) ||
                                  (reads_left != '0 && (!read_full || take)));
  assign rd_addr = start ? start_address : next_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      header_count  <= '0;
      word_count    <= '0;
      entries_left  <= '0;
      reads_left    <= '0;
      next_address  <= '0;
      entry         <= '0;
      entry_full    <= 1'b0;
      read_full     <= 1'b0;
      crc           <= '1;
      rec_valid     <= 1'b0;
      rec_data      <= '0;
      rec_first     <= 1'b0;
      rec_last      <= 1'b0;
      done          <= 1'b0;
      records_built <= '0;
    end else if (rec_abort) begin
      phase      <= PHASE_IDLE;
      reads_left <= '0;
      entry_full <= 1'b0;
      read_full  <= 1'b0;
      rec_valid <= 1'b0;
      rec_first <= 1'b0;
      rec_last  <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= accepted && rec_last;
      if (accepted && rec_last) records_built <= records_built + 32'd1;

      if (rd_en) next_address <= rd_addr + 11'd1;

      if (take) entry <= rd_data;
      if (take)           entry_full <= 1'b1;
      else if (entry_end) entry_full <= 1'b0;
      if (rd_en)          read_full  <= 1'b1;
      else if (take)      read_full  <= 1'b0;
      if (start)      reads_left <= entries == '0 ? '0 : entries - 12'd1;
      else if (rd_en) reads_left <= reads_left - 12'd1;

      if (accepted && !rec_last) crc <= crc_stepped;

      if (load) begin
        rec_valid <= phase != PHASE_IDLE;
        rec_data  <= word;
        rec_first <= phase == PHASE_HEADER && header_count == '0;
        rec_last  <= phase == PHASE_CRC;
      end

      if (start) begin
        phase        <= PHASE_HEADER;
        header_count <= '0;
        word_count   <= '0;
        entries_left <= entries;
        crc          <= '1;
      end else if (advance) begin
        unique case (phase)
          PHASE_HEADER: begin
            header_count <= header_count + 5'd1;
            if (header_count == 5'(RECORD_HEADER_WORDS - 1))
              phase <= phase_t'(entries_left == '0 ? PHASE_CRC : PHASE_PAYLOAD);
          end
          PHASE_PAYLOAD:
            if (entry_end) begin
              word_count   <= '0;
              entries_left <= entries_left - 12'd1;
              if (entries_left == 12'd1) phase <= PHASE_CRC;
            end else begin
              word_count <= word_count + 5'd1;
            end
          PHASE_CRC:
            phase <= PHASE_IDLE;
          default: ;
        endcase
      end
    end

endmodule
