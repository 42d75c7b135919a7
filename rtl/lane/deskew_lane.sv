// ============================================================================
// deskew_lane.sv : delay line, expected stream, compare and counters
// ============================================================================

module deskew_lane
  import manresa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Forward stage
  input  logic                  fwd_valid,
  input  logic                  fwd_active,
  input  lane_word_t            fwd_word,
  input  logic                  lane_active,
  input  logic [FIFO_AW-1:0]    write_addr,
  input  logic [FIFO_AW-1:0]    read_base,
  input  logic [FIFO_AW-1:0]    gen_addr,
  input  logic                  sync_armed,

  // Alignment state from the controller
  input  logic                  aligned,
  input  logic                  level_checked,
  input  logic                  initial_member,
  input  logic [DELAY_BITS-1:0] delay,
  output logic                  match,
  output logic                  check_fail,
  output logic                  in_sync,
  output logic                  sync_failed,

  // Expected-stream load
  input  logic                  pattern_we,
  input  logic [FIFO_AW-1:0]    pattern_addr,
  input  lane_word_t            pattern_word,

  // Elastic-buffer events, registered
  input  logic                  header_error,
  input  logic                  skp_deleted,
  input  logic [FILL_BITS-1:0]  fill,

  // Counter control
  input  logic                  counter_clear,
  input  logic                  snapshot,

  // Aligned output
  output lane_word_t            out_word,
  output logic                  out_in_sync,
  output logic                  out_mismatch,
  output logic                  out_skp,

  // Register read
  input  logic [3:0]            reg_index,
  output logic [31:0]           reg_rdata
);

  localparam int MATCH_IDLE = 4;

  // The compare and the aligned output leave out the SKP flag, which only
  // marks the first word after a deleted set
  localparam lane_word_t CONTENT_MASK = ~(lane_word_t'(1) << TAG_SKP);

  function automatic logic [2:0] count_nibble(input logic [3:0] bits);
    case (bits)
      4'h0:                      return 3'd0;
      4'h1, 4'h2, 4'h4, 4'h8:    return 3'd1;
      4'h7, 4'hB, 4'hD, 4'hE:    return 3'd3;
      4'hF:                      return 3'd4;
      default:                   return 3'd2;
    endcase
  endfunction

  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [2:0] nibble [8];
    logic [3:0] pair   [4];
    logic [4:0] quad   [2];
    for (int i = 0; i < 8; i++) nibble[i] = count_nibble(bits[4*i +: 4]);
    for (int i = 0; i < 4; i++) pair[i]   = 4'(nibble[2*i]) + 4'(nibble[2*i+1]);
    for (int i = 0; i < 2; i++) quad[i]   = 5'(pair[2*i]) + 5'(pair[2*i+1]);
    return 6'(quad[0]) + 6'(quad[1]);
  endfunction

  // ==========================================================================
  // Alignment block copy and match
  // ==========================================================================

  logic [WORD_BITS-1:0] align_block [4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) align_block[k] <= '0;
    end else if (pattern_we && pattern_addr < FIFO_AW'(4)) begin
      align_block[pattern_addr[1:0]] <= pattern_word[WORD_BITS-1:0];
    end

  // A candidate starts at every BLOCK_START word and takes the next three
  // words of the lane. Block starts are four words apart in forwarded data,
  // so one running candidate covers every start.
  logic [2:0]           match_index;
  logic [1:0]           match_select;
  logic                 match_take;
  logic [WORD_BITS-1:0] match_diff;
  logic                 match_diff_valid;
  logic                 match_diff_first;
  logic                 match_diff_last;
  logic [7:0]           match_sum;
  logic [7:0]           match_total;

  logic fwd_start;

  assign fwd_start    = fwd_word[TAG_BLOCK_START];
  assign match_take   = fwd_valid && fwd_active && (fwd_start || match_index != 3'(MATCH_IDLE));
  assign match_select = fwd_start ? 2'd0 : match_index[1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      match_index      <= 3'(MATCH_IDLE);
      match_diff       <= '0;
      match_diff_valid <= 1'b0;
      match_diff_first <= 1'b0;
      match_diff_last  <= 1'b0;
    end else begin
      match_diff_valid <= match_take && lane_active;
      if (!lane_active)
        match_index <= 3'(MATCH_IDLE);
      else if (match_take)
        match_index <= (match_select == 2'd3) ? 3'(MATCH_IDLE) : {1'b0, match_select + 2'd1};
      else if (fwd_valid)
        match_index <= 3'(MATCH_IDLE);

      if (match_take) begin
        match_diff       <= fwd_word[WORD_BITS-1:0] ^ align_block[match_select];
        match_diff_first <= match_select == 2'd0;
        match_diff_last  <= match_select == 2'd3;
      end
    end

  assign match_total = (match_diff_first ? 8'd0 : match_sum) + 8'(popcount32(match_diff));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      match_sum <= '0;
      match     <= 1'b0;
    end else begin
      match <= match_diff_valid && match_diff_last && match_total <= 8'(ALIGN_THRESHOLD);
      if (match_diff_valid)
        match_sum <= match_total;
    end

  // ==========================================================================
  // Delay line and expected stream
  // ==========================================================================

  lane_word_t           delayed_word;
  lane_word_t           expected_word;
  logic [FIFO_AW-1:0]   read_addr;

  assign read_addr = read_base - FIFO_AW'(delay);

  cell_ram_sdp #(.WIDTH(LANE_WORD_BITS), .DEPTH(FIFO_DEPTH), .AW(FIFO_AW)) u_delay_ram (
    .wr_clk  (clk),
    .wr_en   (fwd_valid & fwd_active),
    .wr_addr (write_addr),
    .wr_data (fwd_word),
    .rd_clk  (clk),
    .rd_en   (fwd_valid),
    .rd_addr (read_addr),
    .rd_data (delayed_word)
  );

  cell_ram_sdp #(.WIDTH(LANE_WORD_BITS), .DEPTH(FIFO_DEPTH), .AW(FIFO_AW)) u_expected_ram (
    .wr_clk  (clk),
    .wr_en   (pattern_we),
    .wr_addr (pattern_addr),
    .wr_data (pattern_word),
    .rd_clk  (clk),
    .rd_en   (fwd_valid),
    .rd_addr (gen_addr),
    .rd_data (expected_word)
  );

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================

  // Stage 1, RAM read in flight
  logic               read_valid;
  logic [FIFO_AW-1:0] read_gen;
  logic               read_armed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_gen   <= '0;
      read_armed <= 1'b0;
    end else begin
      read_valid <= fwd_valid;
      if (fwd_valid) begin
        read_gen   <= gen_addr;
        read_armed <= sync_armed;
      end
    end

  // Stage 2, difference
  logic                      diff_valid;
  logic [FIFO_AW-1:0]        diff_gen;
  logic                      diff_armed;
  lane_word_t                diff_word;
  logic [LANE_WORD_BITS-1:0] diff_bits;
  logic                      diff_skp;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_gen   <= '0;
      diff_armed <= 1'b0;
      diff_word  <= '0;
      diff_bits  <= '0;
      diff_skp   <= 1'b0;
    end else begin
      diff_valid <= read_valid;
      if (read_valid) begin
        diff_gen   <= read_gen;
        diff_armed <= read_armed;
        diff_word  <= delayed_word & CONTENT_MASK;
        diff_bits  <= (delayed_word ^ expected_word) & CONTENT_MASK;
        diff_skp   <= delayed_word[TAG_SKP];
      end
    end

  // Stage 3, sync state, periodic check and counter increments
  // The check and the sync entry are decided in the stage that qualifies the
  // word, so the word after a failing window is already out of sync however
  // the forwards are spaced.
  logic [5:0] bit_count;
  logic       word_differs;
  logic       check_window;
  logic       check_last;
  logic [7:0] check_total;
  logic       check_miss;
  logic       enter_sync;
  logic       word_in_sync;
  logic       fail_now;

  logic [7:0] check_sum;
  logic       check_start_ok;
  logic       miss_before;
  logic       block_any;
  logic       block_all_sync;

  logic       inc_word;
  logic [5:0] inc_bits;
  logic       inc_word_error;
  logic       inc_block_error;
  logic       inc_align_miss;
  logic       inc_sync_loss;

  assign bit_count    = popcount32(diff_bits[WORD_BITS-1:0]);
  assign word_differs = |diff_bits;
  assign check_window = diff_gen < FIFO_AW'(4);
  assign check_last   = diff_gen == FIFO_AW'(3);
  assign check_total  = (diff_gen == '0 ? 8'd0 : check_sum) + 8'(bit_count);

  // A rejoining lane's compare waits until the deletion controller has
  // checked its level, so a lane taken out as early never shows IN_SYNC.
  // Lanes of an initial alignment start at the first block boundary after
  // the arming, not at address 0, which saves up to a pattern period of the
  // relock. From the arming every lane reads words after its own match.
  assign enter_sync   = diff_valid && aligned && !in_sync && !sync_failed &&
                        (initial_member ? diff_armed && diff_gen[1:0] == 2'd0
                                        : diff_gen == '0 && level_checked);
  assign word_in_sync = diff_valid && aligned && (in_sync || enter_sync);

  assign check_miss   = check_total > 8'(ALIGN_THRESHOLD) ||
                        !(diff_gen == '0 ? diff_word[TAG_BLOCK_START] : check_start_ok);
  assign fail_now     = word_in_sync && check_last && check_miss && miss_before;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_sync         <= 1'b0;
      sync_failed     <= 1'b0;
      check_fail      <= 1'b0;
      check_sum       <= '0;
      check_start_ok  <= 1'b0;
      miss_before     <= 1'b0;
      block_any       <= 1'b0;
      block_all_sync  <= 1'b0;
      inc_word        <= 1'b0;
      inc_bits        <= '0;
      inc_word_error  <= 1'b0;
      inc_block_error <= 1'b0;
      inc_align_miss  <= 1'b0;
      inc_sync_loss   <= 1'b0;
    end else begin
      check_fail      <= fail_now;
      inc_word        <= word_in_sync;
      inc_bits        <= word_in_sync ? bit_count : 6'd0;
      inc_word_error  <= word_in_sync && word_differs;
      inc_block_error <= 1'b0;
      inc_align_miss  <= word_in_sync && check_last && check_miss;
      inc_sync_loss   <= in_sync && (!aligned || fail_now);

      // Sync state
      if (!aligned) begin
        in_sync     <= 1'b0;
        sync_failed <= 1'b0;
      end else if (fail_now) begin
        in_sync     <= 1'b0;
        sync_failed <= 1'b1;
      end else if (enter_sync) begin
        in_sync     <= 1'b1;
        miss_before <= 1'b0;
      end

      // Periodic alignment check
      if (word_in_sync && check_window) begin
        check_sum <= check_total;
        if (diff_gen == '0)
          check_start_ok <= diff_word[TAG_BLOCK_START];
        if (check_last)
          miss_before <= check_miss;
      end

      // Block errors
      if (diff_valid) begin
        if (diff_gen[1:0] == 2'd0) begin
          block_any      <= word_in_sync && word_differs;
          block_all_sync <= word_in_sync;
        end else begin
          block_any      <= block_any | (word_in_sync && word_differs);
          block_all_sync <= block_all_sync & word_in_sync;
        end
        if (diff_gen[1:0] == 2'd3)
          inc_block_error <= block_all_sync && word_in_sync &&
                             (block_any || word_differs);
      end
    end

  // Aligned output
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_in_sync  <= 1'b0;
      out_mismatch <= 1'b0;
      out_skp      <= 1'b0;
    end else if (diff_valid) begin
      out_in_sync  <= word_in_sync;
      out_mismatch <= word_in_sync && word_differs;
      out_skp      <= word_in_sync && diff_skp;
    end

  // Wide registers are cleared through the flip-flops' synchronous reset
  // input, which an asynchronous reset would occupy. reset_pending holds
  // that clear from the core reset to the first clock edge after it.
  logic reset_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_pending <= 1'b1;
    else        reset_pending <= 1'b0;

  always_ff @(posedge clk)
    if (reset_pending || (diff_valid && !word_in_sync)) out_word <= '0;
    else if (diff_valid)                                out_word <= diff_word;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A clear keeps the same cycle's increment, so a snapshot and a clear in
  // one cycle split the events without a gap.
  localparam int EVENTS       = 6;
  localparam int EVENT_WORD   = 0;
  localparam int EVENT_BLOCK  = 1;
  localparam int EVENT_HEADER = 2;
  localparam int EVENT_SKP    = 3;
  localparam int EVENT_MISS   = 4;
  localparam int EVENT_LOSS   = 5;

  logic [EVENTS-1:0]    event_step;
  logic [31:0]          event_count [EVENTS];
  logic [31:0]          event_snap  [EVENTS];
  logic [31:0]          bit_errors,     bit_errors_snap;
  logic [47:0]          words_compared, words_compared_snap;
  logic [FILL_BITS-1:0] max_fill,       max_fill_snap;
  logic [32:0]          bit_sum;
  logic [48:0]          compared_sum;

  always_comb begin
    event_step               = '0;
    event_step[EVENT_WORD]   = inc_word_error;
    event_step[EVENT_BLOCK]  = inc_block_error;
    event_step[EVENT_HEADER] = header_error;
    event_step[EVENT_SKP]    = skp_deleted;
    event_step[EVENT_MISS]   = inc_align_miss;
    event_step[EVENT_LOSS]   = inc_sync_loss;
  end

  assign bit_sum      = {1'b0, bit_errors} + 33'(inc_bits);
  assign compared_sum = {1'b0, words_compared} + 49'd1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      logic [32:0] stepped;
      stepped = {1'b0, event_count[e]} + 33'd1;
      if (reset_pending)
        event_count[e] <= '0;
      else if (counter_clear)
        event_count[e] <= 32'(event_step[e]);
      else if (event_step[e] && !stepped[32])
        event_count[e] <= stepped[31:0];
    end

    if (reset_pending)                       bit_errors <= '0;
    else if (counter_clear)                  bit_errors <= 32'(inc_bits);
    else if (bit_sum[32])                    bit_errors <= '1;
    else                                     bit_errors <= bit_sum[31:0];

    if (reset_pending)                       words_compared <= '0;
    else if (counter_clear)                  words_compared <= 48'(inc_word);
    else if (inc_word && !compared_sum[48])  words_compared <= compared_sum[47:0];

    if (reset_pending)                       max_fill <= '0;
    else if (counter_clear || fill > max_fill) max_fill <= fill;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int e = 0; e < EVENTS; e++) event_snap[e] <= '0;
      bit_errors_snap     <= '0;
      words_compared_snap <= '0;
      max_fill_snap       <= '0;
    end else if (snapshot) begin
      for (int e = 0; e < EVENTS; e++) event_snap[e] <= event_count[e];
      bit_errors_snap     <= bit_errors;
      words_compared_snap <= words_compared;
      max_fill_snap       <= max_fill;
    end

  // Register read
  logic [31:0] compared_low;
  logic [15:0] compared_high;

  assign compared_low  = words_compared_snap[31:0];
  assign compared_high = words_compared_snap[47:32];

  always_comb
    case (reg_index)
      4'(LREG_BIT_ERRORS):    reg_rdata = bit_errors_snap;
      4'(LREG_WORD_ERRORS):   reg_rdata = event_snap[EVENT_WORD];
      4'(LREG_BLOCK_ERRORS):  reg_rdata = event_snap[EVENT_BLOCK];
      4'(LREG_COMPARED_LO):   reg_rdata = compared_low;
      4'(LREG_COMPARED_HI):   reg_rdata = {16'd0, compared_high};
      4'(LREG_HEADER_ERRORS): reg_rdata = event_snap[EVENT_HEADER];
      4'(LREG_SKP_DELETED):   reg_rdata = event_snap[EVENT_SKP];
      4'(LREG_ALIGN_MISSES):  reg_rdata = event_snap[EVENT_MISS];
      4'(LREG_SYNC_LOSSES):   reg_rdata = event_snap[EVENT_LOSS];
      4'(LREG_EB_MAX_FILL):   reg_rdata = {22'd0, max_fill_snap};
      default:                reg_rdata = '0;
    endcase

endmodule
