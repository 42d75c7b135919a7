// ============================================================================
// lane_receiver.sv : block lock and word assembly for one lane
// ============================================================================

module lane_receiver
  import manresa_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] lane_bits,
  output logic       word_valid,
  output lane_word_t word,
  output logic       locked
);

  // ---------------------------------------------------------------------------
  // Lock parameters
  // ---------------------------------------------------------------------------
  localparam int FRAME_BITS    = 130;
  localparam int CANDIDATES    = 8;
  localparam int HUNT_VALID    = 8;
  localparam int VERIFY_VALID  = 32;
  localparam int LOSS_WINDOW   = 64;
  localparam int LOSS_INVALID  = 8;

  // The hunt samples its group three bytes up the window, so that the parser can
  // still reach the winning header when VERIFY starts three cycles later.
  localparam int HUNT_TAP      = 24;

  // ---------------------------------------------------------------------------
  // Input window
  // ---------------------------------------------------------------------------
  logic [39:0] window;
  logic        window_trail;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window       <= '0;
      window_trail <= 1'b0;
    end else begin
      window       <= {lane_bits, window[39:8]};
      window_trail <= window[7];
    end

  // ---------------------------------------------------------------------------
  // SKP signature scan
  // ---------------------------------------------------------------------------
  // Position k tests a header at window bit k-1 and an exact AAAAAAAA word. The
  // hits and the jump are each registered for 150 MHz, so the jump comes two
  // cycles after the window that holds the signature.
  localparam logic [33:0] SKP_SIGNATURE = {{4{SYM_SKP}}, HDR_OS};

  logic [40:0] scan_bits;
  logic [7:0]  scan_match, scan_hit;
  logic [7:0]  hit_distance;
  logic [4:0]  hit_offset;
  logic        skp_jump;
  logic        hunting, hunting_next;
  logic [7:0]  skp_distance;
  logic [4:0]  skp_offset;

  assign scan_bits = {window, window_trail};

  always_comb
    for (int k = 0; k < 8; k++)
      scan_match[k] = scan_bits[k +: 34] == SKP_SIGNATURE;

  // Jump targets of the hit position
  // The signature cannot overlap itself within 31 bits, so at most one position
  // hits and the targets are a plain OR of constants.
  always_comb begin
    hit_distance = '0;
    hit_offset   = '0;
    for (int k = 0; k < 8; k++)
      if (scan_hit[k]) begin
        hit_distance = hit_distance | 8'(73 + k);
        hit_offset   = hit_offset | 5'(9 + k);
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan_hit     <= '0;
      skp_jump     <= 1'b0;
      skp_distance <= '0;
      skp_offset   <= '0;
    end else begin
      scan_hit     <= scan_match;
      skp_jump     <= |scan_hit && hunting_next;
      skp_distance <= hit_distance;
      skp_offset   <= hit_offset;
    end

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------
  // Distance, modulo 130, from window bit 32 to the next hunt base or chosen
  // offset. Reset value 8 puts the first group at stream bit 0.
  logic       win_pending, move_pending, return_pending;
  logic       win_start;
  logic [2:0] win_index;
  logic [7:0] frame_distance;
  logic [8:0] step, step_next, distance_low;
  logic [7:0] step_wrap, step_wrap_next, distance_wrap, distance_next;
  logic       check;

  // An SKP hit and a candidate win decided in the same cycle go to the SKP hit,
  // whose header is always the earlier one in the stream.
  assign win_start = win_pending && !skp_jump;

  // A win or a move reaches the step one cycle late, to keep the adders fed from
  // flops, and no check falls in that cycle. A return adds one at once through the
  // carry input, because HUNT may check in the next cycle.
  assign step_next = {{6{!move_pending}}, win_start ? win_index : 3'd0};

  // Step plus 130, as a table to keep a carry chain off the step
  always_comb begin
    step_wrap_next = 8'(FRAME_BITS);
    for (int k = 0; k < 8; k++)
      if (step_next[8] && step_next[2:0] == 3'(k)) step_wrap_next = 8'(FRAME_BITS - 8 + k);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step      <= -9'sd8;
      step_wrap <= 8'(FRAME_BITS - 8);
    end else begin
      step      <= step_next;
      step_wrap <= step_wrap_next;
    end

  // The sum and the sum plus 130 come from two carry chains side by side, and a
  // negative sum picks the second, so only a select follows the chains.
  assign distance_low  = 9'(({1'b0, frame_distance, 1'b1} + {step, return_pending}) >> 1);
  assign distance_wrap = 8'(({frame_distance, 1'b1} + {step_wrap, return_pending}) >> 1);
  assign distance_next = distance_low[8] ? distance_wrap : distance_low[7:0];

  // After an SKP jump the next bit at the chosen offset is the SKP header plus 130,
  // which lies 73 + k bits above window bit 32 for a hit at position k.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        frame_distance <= 8'd8;
    else if (skp_jump) frame_distance <= skp_distance;
    else               frame_distance <= distance_next;

  assign check = hunting && (frame_distance < 8'd8);

  // ---------------------------------------------------------------------------
  // Hunt group capture
  // ---------------------------------------------------------------------------
  // The select is held between checks, so the capture after a check holds the
  // group eight bits on, which is the first group of the next window.
  logic [2:0] hunt_select;
  logic       hunt_capture, hunt_check;
  logic [8:0] hunt_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hunt_select  <= '0;
      hunt_capture <= 1'b0;
      hunt_check   <= 1'b0;
      hunt_bits    <= '0;
    end else begin
      if (check) hunt_select <= frame_distance[2:0];
      hunt_capture <= check && !skp_jump;
      hunt_check   <= hunt_capture && !skp_jump;
      hunt_bits    <= window[HUNT_TAP + 32'(hunt_select) +: 9];
    end

  // ---------------------------------------------------------------------------
  // Hunt candidates
  // ---------------------------------------------------------------------------
  logic                       evaluate;
  logic [CANDIDATES-1:0]      header_ok, candidate_win, candidate_out;
  logic [CANDIDATES-1:0]      strike, rejected, ready;
  logic [CANDIDATES-1:0][2:0] valid_count;
  logic                       any_win, all_out;
  logic [2:0]                 win_select;

  assign evaluate = hunt_check || move_pending;

  // Registered from the counts of the cycle before, which never change in the
  // cycle before a check's evaluation.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ready <= '0;
    else
      for (int j = 0; j < CANDIDATES; j++)
        ready[j] <= !rejected[j] && valid_count[j] == 3'(HUNT_VALID - 1);

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      header_ok[j]     = hunt_bits[j] ^ hunt_bits[j+1];
      candidate_win[j] = !move_pending && ready[j] && header_ok[j];
      candidate_out[j] = !move_pending && (rejected[j] || (!header_ok[j] && strike[j]));
    end
    any_win = |candidate_win;
    all_out = &candidate_out;

    win_select = '0;
    for (int j = CANDIDATES - 1; j >= 0; j--)
      if (candidate_win[j]) win_select = 3'(j);
  end

  // A window move clears the counts one cycle late, in the cycle that evaluates the
  // next window's first group, to keep the all-rejected term off the counter path.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      strike      <= '0;
      rejected    <= '0;
      valid_count <= '0;
    end else if (return_pending || skp_jump) begin
      strike      <= '0;
      rejected    <= '0;
      valid_count <= '0;
    end else if (move_pending) begin
      rejected <= '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        strike[j]      <= !header_ok[j];
        valid_count[j] <= {2'd0, header_ok[j]};
      end
    end else if (evaluate) begin
      for (int j = 0; j < CANDIDATES; j++)
        if (!rejected[j]) begin
          if (header_ok[j])   valid_count[j] <= valid_count[j] + 3'd1;
          else if (strike[j]) rejected[j]    <= 1'b1;
          else                strike[j]      <= 1'b1;
        end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      win_pending  <= 1'b0;
      move_pending <= 1'b0;
      win_index    <= '0;
    end else begin
      win_pending  <= evaluate && any_win && !skp_jump;
      move_pending <= evaluate && all_out && !skp_jump;
      win_index    <= win_select;
    end

  always_comb begin
    hunting_next = hunting;
    if (skp_jump || win_start) hunting_next = 1'b0;
    else if (return_pending)   hunting_next = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hunting <= 1'b1;
    else        hunting <= hunting_next;

`ifndef SYNTHESIS
  // Checks of the ready flags and of the late window-move step
  // The enable starts cleared rather than random, so that no check fires on the
  // random start values before the first reset.
  logic [CANDIDATES-1:0] ready_now;
  logic                  checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) checking <= 1'b0;
    else        checking <= 1'b1;

  always_comb
    for (int j = 0; j < CANDIDATES; j++)
      ready_now[j] = !rejected[j] && valid_count[j] == 3'(HUNT_VALID - 1);

  assert property (@(posedge clk) disable iff (!checking)
                   evaluate && !move_pending |-> ready == ready_now)
    else $error("lane_receiver: stale ready flags in an evaluation");

  assert property (@(posedge clk) disable iff (!checking)
                   move_pending |-> frame_distance >= 8'd16)
    else $error("lane_receiver: window move within two cycles of a check");
`endif

  // ---------------------------------------------------------------------------
  // Symbol extraction
  // ---------------------------------------------------------------------------
  // A cycle with the offset at 8 or more is a bubble. An SKP jump resumes at
  // symbol 4, 9 to 16 bits up the window, so it waits out one or two bubbles.
  logic       block_skp, skp_end_seen;
  logic [4:0] parse_offset;
  logic       header_due;
  logic [4:0] symbol_index;
  logic       block_last;
  logic       extract_valid, extract_header;
  logic [9:0] extract_bits;
  logic [4:0] extract_index;

  assign block_last = block_skp ? ((symbol_index[1:0] == 2'd3 && skp_end_seen)
                                   || symbol_index == 5'd23)
                                : symbol_index == 5'd15;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse_offset   <= '0;
      header_due     <= 1'b0;
      symbol_index   <= '0;
      extract_valid  <= 1'b0;
      extract_header <= 1'b0;
      extract_bits   <= '0;
      extract_index  <= '0;
    end else begin
      extract_valid <= 1'b0;
      if (skp_jump) begin
        parse_offset <= skp_offset;
        header_due   <= 1'b0;
        symbol_index <= 5'd4;
      end else if (win_start) begin
        parse_offset <= {2'b00, hunt_select} + {2'b00, win_index};
        header_due   <= 1'b1;
        symbol_index <= '0;
      end else if (!hunting) begin
        if (parse_offset[4:3] != 2'd0) begin
          parse_offset[4:3] <= parse_offset[4:3] - 2'd1;
        end else begin
          extract_valid  <= 1'b1;
          extract_header <= header_due;
          extract_bits   <= window[32'(parse_offset[2:0]) +: 10];
          extract_index  <= symbol_index;
          if (header_due) begin
            parse_offset <= parse_offset + 5'd2;
            header_due   <= 1'b0;
            symbol_index <= 5'd1;
          end else begin
            header_due   <= block_last;
            symbol_index <= block_last ? 5'd0 : symbol_index + 5'd1;
          end
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Symbol classification
  // ---------------------------------------------------------------------------
  logic [7:0] symbol;
  logic       decode_valid, decode_header;
  logic [1:0] decode_sync;
  logic       decode_first, decode_third, decode_word_end, decode_end_slot;
  logic [7:0] decode_symbol;
  logic       decode_exact, decode_one_off;

  assign symbol = extract_header ? extract_bits[9:2] : extract_bits[7:0];

  // Both symbol positions are classified and the header flag picks one last, to
  // keep the select off the start of the compare.
  function automatic logic skp_exact(input logic [7:0] value);
    return value == SYM_SKP;
  endfunction

  function automatic logic skp_one_off(input logic [7:0] value);
    logic [7:0] difference;
    logic       low_zero, high_zero, low_single, high_single;
    difference  = value ^ SYM_SKP;
    low_zero    = difference[3:0] == 4'd0;
    high_zero   = difference[7:4] == 4'd0;
    low_single  = $countones(difference[3:0]) == 1;
    high_single = $countones(difference[7:4]) == 1;
    return (low_single && high_zero) || (low_zero && high_single);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decode_valid    <= 1'b0;
      decode_header   <= 1'b0;
      decode_sync     <= '0;
      decode_first    <= 1'b1;
      decode_third    <= 1'b0;
      decode_word_end <= 1'b0;
      decode_end_slot <= 1'b0;
      decode_symbol   <= '0;
      decode_exact    <= 1'b0;
      decode_one_off  <= 1'b0;
    end else begin
      decode_valid    <= extract_valid && !skp_jump;
      decode_header   <= extract_header;
      decode_sync     <= extract_bits[1:0];
      decode_first    <= extract_index == 5'd0;
      decode_third    <= extract_index == 5'd3;
      decode_word_end <= extract_index[1:0] == 2'd3;
      decode_end_slot <= extract_index[1:0] == 2'd0 && extract_index != 5'd0
                         && extract_index <= 5'd16;
      decode_symbol   <= symbol;
      decode_exact    <= extract_header ? skp_exact(extract_bits[9:2])
                                        : skp_exact(extract_bits[7:0]);
      decode_one_off  <= extract_header ? skp_one_off(extract_bits[9:2])
                                        : skp_one_off(extract_bits[7:0]);
    end

  // ---------------------------------------------------------------------------
  // Block decode
  // ---------------------------------------------------------------------------
  logic       header_valid;
  logic [1:0] block_sync;
  logic       block_header_error, block_os_header;
  logic       word_exact, word_one_off, first_exact, first_one_off;
  logic       skp_decision, word_skp, word_done;

  assign header_valid       = decode_sync[0] ^ decode_sync[1];
  assign block_header_error = block_sync[0] == block_sync[1];
  assign block_os_header    = block_sync == HDR_OS;

  // First word within one bit of AAAAAAAA
  assign first_exact   = decode_first ? decode_exact
                                      : word_exact && decode_exact;
  assign first_one_off = decode_first ? decode_one_off
                                      : (word_one_off && decode_exact)
                                        || (word_exact && decode_one_off);

  // The decision is used only at symbol 3, where the first-word terms above reduce
  // to their running forms, so it is written in those to keep it short.
  assign skp_decision = block_os_header
                        ? (word_exact && decode_exact) || (word_one_off && decode_exact)
                          || (word_exact && decode_one_off)
                        : block_header_error && word_exact && decode_exact;

  assign word_done = decode_valid && decode_word_end;
  assign word_skp  = decode_third ? skp_decision : block_skp;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      block_sync   <= '0;
      block_skp    <= 1'b0;
      skp_end_seen <= 1'b0;
      word_exact   <= 1'b0;
      word_one_off <= 1'b0;
    end else if (skp_jump) begin
      block_sync   <= HDR_OS;
      block_skp    <= 1'b1;
      skp_end_seen <= 1'b0;
    end else if (decode_valid) begin
      word_exact   <= first_exact;
      word_one_off <= first_one_off;
      if (decode_header) begin
        block_sync   <= decode_sync;
        skp_end_seen <= 1'b0;
      end
      if (decode_third)
        block_skp <= skp_decision;
      if (decode_end_slot && !decode_exact && !decode_one_off)
        skp_end_seen <= 1'b1;
    end

  // ---------------------------------------------------------------------------
  // VERIFY and LOCKED header accounting
  // ---------------------------------------------------------------------------
  // VERIFY tolerates one invalid header in all, not one per run of valid headers.
  // The SKP header of a jump is not parsed again, so it is counted at the jump.
  logic [4:0] verify_count;
  logic       verify_strike;
  logic [5:0] loss_count;
  logic [2:0] loss_errors;
  logic       block_emit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      locked         <= 1'b0;
      block_emit     <= 1'b0;
      return_pending <= 1'b0;
      verify_count   <= '0;
      verify_strike  <= 1'b0;
      loss_count     <= '0;
      loss_errors    <= '0;
    end else begin
      return_pending <= 1'b0;
      if (skp_jump) begin
        verify_count  <= 5'd1;
        verify_strike <= 1'b0;
      end else if (win_start) begin
        verify_count  <= '0;
        verify_strike <= 1'b0;
      end else if (decode_valid && decode_header) begin
        if (!locked) begin
          block_emit <= 1'b0;
          if (header_valid) begin
            if (verify_count == 5'(VERIFY_VALID - 1)) begin
              locked      <= 1'b1;
              block_emit  <= 1'b1;
              loss_count  <= '0;
              loss_errors <= '0;
            end else begin
              verify_count <= verify_count + 5'd1;
            end
          end else if (verify_strike) begin
            return_pending <= 1'b1;
          end else begin
            verify_strike <= 1'b1;
          end
        end else if (!header_valid && loss_errors == 3'(LOSS_INVALID - 1)) begin
          locked         <= 1'b0;
          block_emit     <= 1'b0;
          return_pending <= 1'b1;
        end else begin
          block_emit  <= 1'b1;
          loss_count  <= loss_count + 6'd1;
          loss_errors <= (loss_count == 6'(LOSS_WINDOW - 1)) ? 3'd0
                                                              : loss_errors + 3'(!header_valid);
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------
  logic [23:0] word_buffer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_buffer <= '0;
      word_valid  <= 1'b0;
      word        <= '0;
    end else begin
      word_valid <= word_done && block_emit;
      if (decode_valid)
        word_buffer <= {decode_symbol, word_buffer[23:8]};
      if (word_done && block_emit) begin
        word[31:0]            <= {decode_symbol, word_buffer};
        word[TAG_BLOCK_START] <= decode_third;
        word[TAG_OS]          <= word_skp || block_os_header;
        word[TAG_SKP]         <= word_skp;
        word[TAG_HDR_ERR]     <= block_header_error;
      end
    end

endmodule
