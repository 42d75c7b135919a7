// ============================================================================
// align_controller.sv : lane alignment reference, delays and drop requests
// ============================================================================

module align_controller
  import manresa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic [9:0]            pattern_length,

  // Forward stage and active mask
  input  logic                  fwd_valid,
  input  logic [NUM_LANES-1:0]  fwd_active,
  input  logic [NUM_LANES-1:0]  active,

  // Lane events
  input  logic [NUM_LANES-1:0]  match,
  input  logic [NUM_LANES-1:0]  check_fail,
  input  logic [NUM_LANES-1:0]  overflow,

  // Addresses for the word in the forward stage
  output logic [FIFO_AW-1:0]    write_addr,
  output logic [FIFO_AW-1:0]    read_base,
  output logic [FIFO_AW-1:0]    gen_addr,
  output logic                  sync_armed,

  // Lane alignment state
  output logic [NUM_LANES-1:0]  searching,
  output logic [NUM_LANES-1:0]  aligned,
  output logic [NUM_LANES-1:0]  initial_member,
  output logic [DELAY_BITS-1:0] delay [NUM_LANES],
  output logic [NUM_LANES-1:0]  drop_req,

  // Refused rejoin and its signed match offset
  output logic [NUM_LANES-1:0]  refused,
  output logic signed [FIFO_AW:0] refused_offset,

  output logic [FIFO_AW-1:0]    reference_position,
  output logic                  reference_valid
);

  localparam int W           = ALIGN_WINDOW;
  localparam int OUTPUT_LAG  = 8;     // every lane reads d + 8 words back
  localparam int MATCH_SPAN  = 3;     // words after the first word of a match
  localparam int ARM_WORDS   = 2 * W;
  localparam int STEPS       = NUM_LANES * NUM_LANES / 4;
  localparam int ARC_LATENCY = 4;

  typedef enum logic [1:0] {
    LANE_IDLE    = 2'd0,
    LANE_LOOKING = 2'd1,
    LANE_ALIGNED = 2'd2,
    LANE_DROP    = 2'd3
  } align_state_t;

  typedef enum logic [2:0] {
    PHASE_WAIT    = 3'd0,
    PHASE_COLLECT = 3'd1,
    PHASE_COMPUTE = 3'd2,
    PHASE_SETTLE  = 3'd3,
    PHASE_APPLY   = 3'd4,
    PHASE_HOLD    = 3'd5
  } phase_t;

  align_state_t state [NUM_LANES];
  phase_t       phase;

  // ==========================================================================
  // Pattern-length constants, static while RUN is set
  // ==========================================================================

  logic [9:0] length_q;
  logic [9:0] last_position;
  logic [9:0] arm_distance;
  logic [9:0] rejoin_high;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      length_q      <= 10'(PATTERN_MIN);
      last_position <= 10'(PATTERN_MIN - 1);
      arm_distance  <= 10'(PATTERN_MIN + ARM_WORDS + OUTPUT_LAG);
      rejoin_high   <= 10'(PATTERN_MIN - W);
    end else begin
      length_q      <= pattern_length;
      last_position <= pattern_length - 10'd1;
      arm_distance  <= pattern_length + 10'(ARM_WORDS + OUTPUT_LAG);
      rejoin_high   <= pattern_length - 10'(W);
    end

  function automatic logic [FIFO_AW-1:0] wrap_add(input logic [FIFO_AW-1:0] value,
                                                  input logic [9:0] step,
                                                  input logic [9:0] length);
    logic [10:0] sum;
    sum = 11'(value) + 11'(step);
    return FIFO_AW'((sum >= 11'(length)) ? sum - 11'(length) : sum);
  endfunction

  // ==========================================================================
  // Forward counters
  // ==========================================================================

  // The position counts forwards modulo L from the first forward after RUN
  // is set. The forward count is free running and addresses the delay lines.
  logic [9:0]         forward_count;
  logic [FIFO_AW-1:0] position;
  logic [FIFO_AW-1:0] position_next;

  assign position_next = !run ? '0 :
                         !fwd_valid ? position :
                         (10'(position) == last_position) ? '0 : position + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forward_count <= '0;
      read_base     <= FIFO_AW'(-OUTPUT_LAG);
      position      <= '0;
    end else begin
      forward_count <= forward_count + 10'(fwd_valid);
      read_base     <= read_base + FIFO_AW'(fwd_valid);
      position      <= position_next;
    end

  assign write_addr = forward_count[FIFO_AW-1:0];

  // Match stage, two cycles after the forward stage
  logic [1:0]           stage_pipe;
  logic [FIFO_AW-1:0]   position_pipe [2];
  logic [9:0]           count_pipe    [2];
  logic [NUM_LANES-1:0] active_pipe   [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_pipe <= '0;
      for (int i = 0; i < 2; i++) begin
        position_pipe[i] <= '0;
        count_pipe[i]    <= '0;
        active_pipe[i]   <= '0;
      end
    end else begin
      stage_pipe       <= {stage_pipe[0], fwd_valid};
      position_pipe[0] <= position;
      count_pipe[0]    <= forward_count;
      active_pipe[0]   <= fwd_valid ? fwd_active : '0;
      position_pipe[1] <= position_pipe[0];
      count_pipe[1]    <= count_pipe[0];
      active_pipe[1]   <= active_pipe[0];
    end

  logic                 stage_valid;
  logic [NUM_LANES-1:0] stage_active;
  logic [FIFO_AW-1:0]   stage_position;
  logic [FIFO_AW-1:0]   match_position;
  logic [NUM_LANES-1:0] lane_match;

  assign stage_valid    = stage_pipe[1];
  assign stage_active   = active_pipe[1];
  assign stage_position = position_pipe[1];

  // Position of the first word of a match, modulo L
  assign match_position = wrap_add(stage_position, length_q - 10'(MATCH_SPAN), length_q);

  always_comb
    for (int l = 0; l < NUM_LANES; l++)
      lane_match[l] = stage_valid && match[l] && stage_active[l] && state[l] == LANE_LOOKING;

  // ==========================================================================
  // Initial alignment window
  // ==========================================================================

  logic [9:0]           window_count;
  logic                 window_close;
  logic [9:0]           first_count;
  logic [NUM_LANES-1:0] recorded;
  logic [FIFO_AW-1:0]   recorded_position [NUM_LANES];
  logic [NUM_LANES-1:0] eligible;

  assign window_close = phase == PHASE_COLLECT && stage_valid && window_count == last_position;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_count <= '0;
      first_count  <= '0;
      recorded     <= '0;
      eligible     <= '0;
      for (int l = 0; l < NUM_LANES; l++) recorded_position[l] <= '0;
    end else begin
      if (phase == PHASE_WAIT) begin
        window_count <= 10'd1;
        first_count  <= count_pipe[1] - 10'(MATCH_SPAN);
      end else if (phase == PHASE_COLLECT && stage_valid) begin
        window_count <= window_count + 10'd1;
      end

      if (window_close)
        eligible <= searching;

      // Records stay fixed from the window close to the apply step.
      for (int l = 0; l < NUM_LANES; l++) begin
        if (phase == PHASE_WAIT) begin
          recorded[l] <= lane_match[l];
          if (lane_match[l]) recorded_position[l] <= match_position;
        end else if (phase == PHASE_COLLECT) begin
          if (state[l] != LANE_LOOKING) begin
            recorded[l] <= 1'b0;
          end else if (lane_match[l] && !recorded[l]) begin
            recorded[l]          <= 1'b1;
            recorded_position[l] <= match_position;
          end
        end
      end
    end

  // ==========================================================================
  // Best arc, four lanes per cycle for each candidate start
  // ==========================================================================

  // Candidate s is the arc [p_s, p_s + W] modulo L. The best arc holds the
  // most recorded lanes, then has the smallest span, then the lowest start
  // lane, since a later candidate must be strictly better to replace it.
  logic [6:0]           step;
  logic [3:0]           step_start;
  logic                 step_first;
  logic [1:0]           step_quarter;
  logic [3:0]           quarter_ok;
  logic [FIFO_AW-1:0]   quarter_position [4];

  // Each candidate visits its own quarter first, so that the start position
  // comes out of the same four-way selection as the lanes.
  assign step_start   = step[5:2];
  assign step_first   = step[1:0] == 2'd0;
  assign step_quarter = step_start[3:2] + step[1:0];

  always_comb
    for (int j = 0; j < 4; j++) begin
      quarter_ok[j]       = recorded[{step_quarter, 2'(j)}] && eligible[{step_quarter, 2'(j)}];
      quarter_position[j] = recorded_position[{step_quarter, 2'(j)}];
    end

  // Stage A, positions
  logic                 a_valid;
  logic                 a_first;
  logic                 a_last;
  logic [1:0]           a_quarter;
  logic                 a_start_ok;
  logic [FIFO_AW-1:0]   a_start_position;
  logic [3:0]           a_ok;
  logic [FIFO_AW-1:0]   a_position [4];

  // Stage B, distances
  logic                 b_valid;
  logic                 b_first;
  logic                 b_last;
  logic [1:0]           b_quarter;
  logic                 b_start_ok;
  logic [FIFO_AW-1:0]   b_start_position;
  logic [3:0]           b_in;
  logic [5:0]           b_distance [4];

  // Stage C, count and span of four lanes
  logic                 c_valid;
  logic                 c_first;
  logic                 c_last;
  logic [1:0]           c_quarter;
  logic                 c_start_ok;
  logic [FIFO_AW-1:0]   c_start_position;
  logic [3:0]           c_in;
  logic [2:0]           c_count;
  logic [5:0]           c_span;
  logic [DELAY_BITS-1:0] c_delay [4];

  // Stage D, whole candidate
  logic                  d_done;
  logic                  d_start_ok;
  logic [FIFO_AW-1:0]    d_start_position;
  logic [NUM_LANES-1:0]  d_in;
  logic [4:0]            d_count;
  logic [5:0]            d_span;
  logic [DELAY_BITS-1:0] d_delay [NUM_LANES];

  // Best so far
  logic                  best_valid;
  logic [4:0]            best_count;
  logic [5:0]            best_span;
  logic [FIFO_AW-1:0]    best_position;
  logic [NUM_LANES-1:0]  best_in;
  logic [DELAY_BITS-1:0] best_delay [NUM_LANES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) step <= '0;
    else        step <= (phase == PHASE_COMPUTE) ? step + 7'd1 : 7'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid          <= 1'b0;
      a_first          <= 1'b0;
      a_last           <= 1'b0;
      a_quarter        <= '0;
      a_start_ok       <= 1'b0;
      a_start_position <= '0;
      a_ok             <= '0;
      for (int j = 0; j < 4; j++) a_position[j] <= '0;
    end else begin
      a_valid    <= phase == PHASE_COMPUTE && step < 7'(STEPS);
      a_first    <= step_first;
      a_last     <= step[1:0] == 2'd3;
      a_quarter  <= step_quarter;
      a_ok       <= quarter_ok;
      for (int j = 0; j < 4; j++) a_position[j] <= quarter_position[j];
      if (step_first) begin
        a_start_ok       <= quarter_ok[step_start[1:0]];
        a_start_position <= quarter_position[step_start[1:0]];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_valid          <= 1'b0;
      b_first          <= 1'b0;
      b_last           <= 1'b0;
      b_quarter        <= '0;
      b_start_ok       <= 1'b0;
      b_start_position <= '0;
      b_in             <= '0;
      for (int j = 0; j < 4; j++) b_distance[j] <= '0;
    end else begin
      b_valid          <= a_valid;
      b_first          <= a_first;
      b_last           <= a_last;
      b_quarter        <= a_quarter;
      b_start_ok       <= a_start_ok;
      b_start_position <= a_start_position;
      for (int j = 0; j < 4; j++) begin
        logic [FIFO_AW-1:0] distance;
        distance      = wrap_add(a_position[j], length_q - 10'(a_start_position), length_q);
        b_in[j]       <= a_ok[j] && distance <= FIFO_AW'(W);
        b_distance[j] <= distance[5:0];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c_valid          <= 1'b0;
      c_first          <= 1'b0;
      c_last           <= 1'b0;
      c_quarter        <= '0;
      c_start_ok       <= 1'b0;
      c_start_position <= '0;
      c_in             <= '0;
      c_count          <= '0;
      c_span           <= '0;
      for (int j = 0; j < 4; j++) c_delay[j] <= '0;
    end else begin
      logic [2:0] count;
      logic [5:0] span;
      count = '0;
      span  = '0;
      for (int j = 0; j < 4; j++)
        if (b_in[j]) begin
          count = count + 3'd1;
          if (b_distance[j] > span) span = b_distance[j];
        end
      c_valid          <= b_valid;
      c_first          <= b_first;
      c_last           <= b_last;
      c_quarter        <= b_quarter;
      c_start_ok       <= b_start_ok;
      c_start_position <= b_start_position;
      c_in             <= b_in;
      c_count          <= count;
      c_span           <= span;
      for (int j = 0; j < 4; j++)
        c_delay[j] <= DELAY_BITS'(W) - DELAY_BITS'(b_distance[j]);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d_done           <= 1'b0;
      d_start_ok       <= 1'b0;
      d_start_position <= '0;
      d_in             <= '0;
      d_count          <= '0;
      d_span           <= '0;
      for (int l = 0; l < NUM_LANES; l++) d_delay[l] <= '0;
    end else begin
      d_done <= c_valid && c_last;
      if (c_valid) begin
        d_start_ok       <= c_start_ok;
        d_start_position <= c_start_position;
        for (int j = 0; j < 4; j++) begin
          d_in[{c_quarter, 2'(j)}]    <= c_in[j];
          d_delay[{c_quarter, 2'(j)}] <= c_delay[j];
        end
        if (c_first) begin
          d_count <= 5'(c_count);
          d_span  <= c_span;
        end else begin
          d_count <= d_count + 5'(c_count);
          if (c_span > d_span) d_span <= c_span;
        end
      end
    end

  logic arc_better;

  assign arc_better = d_done && d_start_ok &&
                      (!best_valid || d_count > best_count ||
                       (d_count == best_count && d_span < best_span));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      best_valid    <= 1'b0;
      best_count    <= '0;
      best_span     <= '0;
      best_position <= '0;
      best_in       <= '0;
      for (int l = 0; l < NUM_LANES; l++) best_delay[l] <= '0;
    end else if (phase == PHASE_COLLECT) begin
      best_valid <= 1'b0;
    end else if (phase == PHASE_COMPUTE && arc_better) begin
      best_valid    <= 1'b1;
      best_count    <= d_count;
      best_span     <= d_span;
      best_position <= d_start_position;
      best_in       <= d_in;
      for (int l = 0; l < NUM_LANES; l++) best_delay[l] <= d_delay[l];
    end

  // ==========================================================================
  // Rejoin offset
  // ==========================================================================

  // (p - r) mod L from the match stage position, which is three words past p,
  // against r + 3.
  logic [FIFO_AW-1:0]    reference_plus;
  logic [FIFO_AW-1:0]    rejoin_offset;
  logic                  rejoin_near;
  logic                  rejoin_accept;
  logic [DELAY_BITS-1:0] rejoin_delay;
  logic [NUM_LANES-1:0]  rejoin_take;

  assign rejoin_offset = wrap_add(stage_position, length_q - 10'(reference_plus), length_q);
  assign rejoin_near   = rejoin_offset <= FIFO_AW'(W);
  assign rejoin_accept = rejoin_near || 10'(rejoin_offset) >= rejoin_high;
  assign rejoin_delay  = rejoin_near ? DELAY_BITS'(10'(W) - 10'(rejoin_offset))
                                     : DELAY_BITS'(length_q + 10'(W) - 10'(rejoin_offset));
  assign rejoin_take   = (reference_valid && rejoin_accept) ? lane_match & ~overflow : '0;

  // A refused match votes in the deletion controller, with its offset taken in
  // the range -L/2 to L/2 - 1.
  logic [FIFO_AW:0] offset_wide;

  assign offset_wide = (10'(rejoin_offset) < {1'b0, length_q[9:1]})
                     ? 10'(rejoin_offset) : 10'(rejoin_offset) - length_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refused        <= '0;
      refused_offset <= '0;
    end else begin
      refused        <= (reference_valid && !rejoin_accept) ? lane_match & ~overflow : '0;
      refused_offset <= $signed(offset_wide);
    end

  // ==========================================================================
  // Phase
  // ==========================================================================

  logic [NUM_LANES-1:0] apply_align;
  logic [NUM_LANES-1:0] apply_drop;

  always_comb
    for (int l = 0; l < NUM_LANES; l++) begin
      apply_align[l] = phase == PHASE_APPLY && state[l] == LANE_LOOKING && eligible[l] &&
                       best_valid && best_in[l];
      apply_drop[l]  = phase == PHASE_APPLY && state[l] == LANE_LOOKING && eligible[l] &&
                       !(best_valid && best_in[l]);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= PHASE_WAIT;
    end else if (!run) begin
      phase <= PHASE_WAIT;
    end else begin
      case (phase)
        PHASE_WAIT:    if (lane_match != '0)                   phase <= PHASE_COLLECT;
        PHASE_COLLECT: if (searching == '0)                    phase <= PHASE_WAIT;
                       else if (window_close)                  phase <= PHASE_COMPUTE;
        PHASE_COMPUTE: if (step == 7'(STEPS + ARC_LATENCY))    phase <= PHASE_SETTLE;
        PHASE_SETTLE:                                          phase <= PHASE_APPLY;
        PHASE_APPLY:   if (apply_align != '0)                  phase <= PHASE_HOLD;
                       else                                    phase <= PHASE_WAIT;
        PHASE_HOLD:    if (aligned == '0 && rejoin_take == '0) phase <= PHASE_WAIT;
        default:                                               phase <= PHASE_WAIT;
      endcase
    end

  assign reference_valid = phase == PHASE_HOLD;

  // ==========================================================================
  // Reference and generator address
  // ==========================================================================

  // gen_addr follows (position - OUTPUT_LAG - W - r) mod L, the generator
  // address of the output word that the forward stage reads.
  logic [FIFO_AW-1:0] gen_base;
  logic [FIFO_AW-1:0] gen_base_step;
  logic [FIFO_AW-1:0] reference_shift;
  logic [FIFO_AW-1:0] gen_base_next;
  logic [FIFO_AW-1:0] gen_next;

  assign reference_shift = wrap_add(best_position, 10'(OUTPUT_LAG + W), length_q);
  assign gen_base_next   = (reference_shift == '0) ? '0 : FIFO_AW'(length_q - 10'(reference_shift));
  assign gen_next        = wrap_add(position, 10'(fwd_valid ? gen_base_step : gen_base), length_q);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reference_position <= '0;
      reference_plus     <= '0;
      gen_base           <= '0;
      gen_base_step      <= '0;
    end else if (phase == PHASE_SETTLE) begin
      reference_position <= best_position;
      reference_plus     <= wrap_add(best_position, 10'(MATCH_SPAN), length_q);
      gen_base           <= gen_base_next;
      gen_base_step      <= wrap_add(gen_base_next, 10'd1, length_q);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                       gen_addr <= '0;
    else if (phase == PHASE_APPLY || reference_valid) gen_addr <= gen_next;
    else                                              gen_addr <= '0;

  // Lanes of an initial alignment start comparing at the first generator
  // address zero once the reference is applied and the output has reached
  // word p_first + L + 2W + 8. From there every lane reads, at address zero,
  // the block of its recorded match or a later one, never words written
  // before it joined.
  logic       armed;
  logic       arm_due;
  logic       arm_reached;
  logic       arm_now;
  logic [9:0] forward_distance;

  assign forward_distance = forward_count - first_count;
  assign arm_due          = fwd_valid && phase != PHASE_WAIT && forward_distance == arm_distance;
  assign arm_now          = fwd_valid && phase == PHASE_HOLD && (arm_reached || arm_due);
  assign sync_armed       = armed || arm_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed       <= 1'b0;
      arm_reached <= 1'b0;
    end else if (phase == PHASE_WAIT) begin
      armed       <= 1'b0;
      arm_reached <= 1'b0;
    end else begin
      if (arm_due) arm_reached <= 1'b1;
      if (arm_now) armed       <= 1'b1;
    end

  // ==========================================================================
  // Rejoin search length
  // ==========================================================================

  // A search gives up at the lane's word L + W. That word is the second one
  // at position x + W - 1, where x is the position of its first word.
  logic [FIFO_AW-1:0]   search_mark;
  logic [FIFO_AW-1:0]   search_target [NUM_LANES];
  logic [NUM_LANES-1:0] search_started;
  logic [NUM_LANES-1:0] search_passed;
  logic [NUM_LANES-1:0] search_word;
  logic [NUM_LANES-1:0] search_expired;

  assign search_mark = wrap_add(stage_position, 10'(W - 1), length_q);

  always_comb
    for (int l = 0; l < NUM_LANES; l++) begin
      search_word[l]    = reference_valid && state[l] == LANE_LOOKING && stage_valid && stage_active[l];
      search_expired[l] = search_word[l] && search_started[l] && search_passed[l] &&
                          stage_position == search_target[l];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      search_started <= '0;
      search_passed  <= '0;
      for (int l = 0; l < NUM_LANES; l++) search_target[l] <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++)
        if (!reference_valid || state[l] != LANE_LOOKING) begin
          search_started[l] <= 1'b0;
          search_passed[l]  <= 1'b0;
        end else if (search_word[l]) begin
          if (!search_started[l]) begin
            search_started[l] <= 1'b1;
            search_target[l]  <= search_mark;
          end else if (stage_position == search_target[l]) begin
            search_passed[l] <= 1'b1;
          end
        end
    end

  // ==========================================================================
  // Lane states
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        state[l]          <= LANE_IDLE;
        delay[l]          <= '0;
        initial_member[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (!active[l]) begin
          state[l] <= LANE_IDLE;
        end else begin
          case (state[l])
            LANE_IDLE:
              state[l] <= LANE_LOOKING;

            LANE_LOOKING:
              if (overflow[l]) begin
                state[l] <= LANE_DROP;
              end else if (apply_align[l]) begin
                state[l]          <= LANE_ALIGNED;
                delay[l]          <= best_delay[l];
                initial_member[l] <= 1'b1;
              end else if (apply_drop[l]) begin
                state[l] <= LANE_DROP;
              end else if (rejoin_take[l]) begin
                state[l]          <= LANE_ALIGNED;
                delay[l]          <= rejoin_delay;
                initial_member[l] <= 1'b0;
              end else if ((reference_valid && lane_match[l]) || search_expired[l]) begin
                state[l] <= LANE_DROP;
              end

            LANE_ALIGNED:
              if (check_fail[l] || overflow[l]) state[l] <= LANE_DROP;

            default: ;
          endcase
        end
      end
    end

  always_comb
    for (int l = 0; l < NUM_LANES; l++) begin
      searching[l] = state[l] == LANE_LOOKING;
      aligned[l]   = state[l] == LANE_ALIGNED;
      drop_req[l]  = state[l] == LANE_DROP;
    end

endmodule
