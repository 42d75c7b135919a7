// ============================================================================
// deletion_controller.sv : SKP deletion and lockstep forwarding decision
// ============================================================================

module deletion_controller
  import manresa_pkg::*;
#(
  parameter int LANES = NUM_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            pattern_length,

  input  logic [LANES-1:0]      head_valid,
  input  lane_word_t            head_word [LANES],
  input  logic [FILL_BITS-1:0]  rd_fill [LANES],
  input  logic [DELAY_BITS-1:0] delay [LANES],
  input  logic [LANES-1:0]      aligned,
  input  logic [LANES-1:0]      rd_arrival,
  input  logic [LANES-1:0]      lane_ready,
  input  logic [LANES-1:0]      drop_req,
  input  logic [LANES-1:0]      refused,
  input  logic signed [FIFO_AW:0] refused_offset,

  output logic [LANES-1:0]      pop,
  output logic                  fwd_valid,
  output lane_word_t            fwd_word [LANES],
  output logic [LANES-1:0]      fwd_active,
  output logic [LANES-1:0]      active,
  output logic [LANES-1:0]      lane_joined,
  output logic [LANES-1:0]      lane_left,
  output logic [LANES-1:0]      level_checked
);

  localparam int IDLE_BITS     = $clog2(STARVE_CYCLES + 1);
  localparam int RECENT_CYCLES = 8;
  localparam int GROUPS        = LANES / LANES_PER_GROUP;
  localparam int LEVEL_BITS    = FILL_BITS + 1;
  localparam int UNALIGNED     = 2 * ALIGN_WINDOW;
  localparam int PLACE_BITS    = LEVEL_BITS + 2;
  localparam int GROUP_BITS    = $clog2(GROUPS);
  localparam int WRAP_BITS     = PLACE_BITS + 2;

  logic [LANES-1:0] effective;
  logic [LANES-1:0] head_data;
  logic [LANES-1:0] head_skp;
  logic             any_effective;
  logic             forward;

  logic [IDLE_BITS-1:0] dry       [LANES];
  logic                 holding;
  logic [LANES-1:0]     dry_full;
  logic [IDLE_BITS-1:0] idle      [LANES];
  logic [IDLE_BITS-1:0] idle_next [LANES];
  logic [LANES-1:0]     idle_full;
  logic [LANES-1:0]     arriving;
  logic [LANES-1:0]     recent;
  logic [LANES-1:0]     starved;
  logic [LANES-1:0]     low_fill;

  logic [DELAY_BITS-1:0] term          [LANES];
  logic [LANES-1:0]      referred;
  logic [1:0]            age           [LANES];
  logic [LANES-1:0]      settled;
  logic [LANES-1:0]      counted;
  logic [LANES-1:0]      counted_q;
  logic [LANES-1:0]      left_late;
  logic                  none_counted;
  logic                  anchor_counted;
  logic [LEVEL_BITS-1:0] level_next    [LANES];
  logic [LEVEL_BITS-1:0] level_sample  [LANES];
  logic [LEVEL_BITS-1:0] level_delayed [LANES];
  logic [LEVEL_BITS-1:0] level_aged    [LANES];
  logic [LEVEL_BITS-1:0] leaf          [LANES];
  logic [LEVEL_BITS-1:0] group_top     [GROUPS];
  logic [LEVEL_BITS-1:0] group_level   [GROUPS];
  logic [LEVEL_BITS-1:0] first;
  logic [LEVEL_BITS-1:0] second;
  logic [LEVEL_BITS-1:0] top_level;
  logic [LEVEL_BITS-1:0] anchor;
  logic                  anchor_valid;
  logic [5:0]            pair_age;
  logic                  none_aligned;
  logic                  several;
  logic [GROUPS-1:0]     group_counted;
  logic [GROUPS-1:0]     group_aligned;
  logic [GROUPS-1:0]     aligned_before;
  logic [GROUPS-1:0]     older [GROUPS];
  logic [GROUPS-1:0]     place_agree [GROUPS];
  logic                  senior_low_next;
  logic [GROUP_BITS-1:0] senior_group_next;
  logic                  senior_low;
  logic [GROUP_BITS-1:0] senior_group;
  logic [GROUP_BITS:0]   groups_counted;
  logic [GROUP_BITS-1:0] first_group;
  logic [GROUP_BITS-1:0] top_group;
  logic [LEVEL_BITS-1:0] pair_anchor;
  logic                  pair_only;
  logic [GROUPS-1:0]     group_eligible;
  logic signed [PLACE_BITS-1:0] lone_anchor;
  logic signed [PLACE_BITS-1:0] kept_diff [GROUPS];
  logic [GROUPS-1:0]     kept_valid;
  logic signed [LEVEL_BITS:0] lag     [LANES];
  logic signed [LEVEL_BITS:0] top_lag [LANES];
  logic [LANES-1:0]      late;

  logic signed [PLACE_BITS-1:0] refusal_lane  [LANES];
  logic [GROUPS-1:0]            refusal;
  logic signed [PLACE_BITS-1:0] refusal_next  [GROUPS];
  logic [GROUPS-1:0]            refusal_q;
  logic signed [PLACE_BITS-1:0] refusal_level [GROUPS];
  logic [GROUPS-1:0]            vote_clear;
  logic [GROUPS-1:0]            vote_valid;
  logic signed [PLACE_BITS-1:0] vote          [GROUPS];
  logic [GROUPS-1:0]            place_valid;
  logic signed [PLACE_BITS-1:0] place         [GROUPS];
  logic [GROUPS-1:0]            anchor_member;
  logic [GROUPS-1:0]            voter;
  logic [GROUPS-1:0]            above;
  logic [GROUPS-1:0]            member_counted;
  logic [GROUPS-1:0]            agree_vote    [GROUPS];
  logic [GROUPS-1:0]            agree_count   [GROUPS];
  logic [GROUP_BITS+1:0]        cluster_size  [GROUPS];
  logic [GROUP_BITS:0]          anchor_size;
  logic [GROUPS-1:0]            wins;
  logic [GROUPS-1:0]            evict_next;
  logic                         win_next;
  logic [GROUPS-1:0]            evict;
  logic                         vote_won;
  logic [1:0]                   vote_quiet;
  logic signed [WRAP_BITS-1:0]  period;
  logic signed [PLACE_BITS:0]   far_band;
  logic [GROUPS-1:0]            vote_wrapped;
  logic signed [PLACE_BITS-1:0] place_coarse  [GROUPS];
  logic [GROUPS-1:0]            coarse_valid;
  logic signed [PLACE_BITS-1:0] place_wrapped [GROUPS];
  logic [GROUPS-1:0]            wrapped_valid;

  logic [LEVEL_BITS-1:0] target;
  logic                  target_valid;
  logic [LANES-1:0]      short_fill;
  logic [LANES-1:0]      long_fill;
  logic [LANES-1:0]      hold;
  logic                  join_open;
  logic [LANES-1:0]      joining;
  logic [LANES-1:0]      active_next;

  // ==========================================================================
  // Decision
  // ==========================================================================

  // A lane that is leaving this cycle no longer holds the others back.
  assign effective     = active & lane_ready & ~drop_req;
  assign any_effective = |effective;

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head_skp[l]  = head_valid[l] &  head_word[l][TAG_SKP];
    assign head_data[l] = head_valid[l] & ~head_word[l][TAG_SKP];
  end

  assign forward = any_effective & &(~effective | head_data);

  // SKP heads are deleted in and out of the mask. Lanes outside the mask
  // drain, except that a returning lane holds its words while it is short of
  // the join target (see Join). The hold is registered, so the fill compare
  // stays off the buffer's read-issue path, and a lane holds or drains one
  // word more than the target, which the join window of JOIN_MAX_FILL takes.
  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign pop[l] = effective[l] ? (head_skp[l] | forward) : head_valid[l] & ~hold[l];
  end

  // ==========================================================================
  // Starvation
  // ==========================================================================

  // A lane starves when no word has reached its buffer's read side for
  // STARVE_CYCLES cycles while another lane in the mask still receives words.
  // Idle time is kept outside the mask too, because a lane may only join, and
  // only open the join for others, while its words are arriving.
  for (genvar l = 0; l < LANES; l++) begin : g_idle
    always_comb begin
      if (rd_arrival[l])
        idle_next[l] = '0;
      else if (idle[l] < IDLE_BITS'(STARVE_CYCLES))
        idle_next[l] = idle[l] + 1'b1;
      else
        idle_next[l] = idle[l];
    end

    assign idle_full[l] = idle_next[l] == IDLE_BITS'(STARVE_CYCLES);
    assign arriving[l]  = effective[l] & ~idle_full[l];
    assign recent[l]    = idle[l] < IDLE_BITS'(RECENT_CYCLES);
  end

  // Backstop for a lane that receives only SKP words: no data at its head for
  // STARVE_CYCLES cycles while another lane in the mask holds data.
  assign holding = |(effective & head_data);

  for (genvar l = 0; l < LANES; l++) begin : g_dry
    assign dry_full[l] = dry[l] == IDLE_BITS'(STARVE_CYCLES - 1);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_starve
    logic [LANES-1:0] others;
    always_comb begin
      others    = arriving;
      others[l] = 1'b0;
    end
    assign starved[l] = effective[l] & idle_full[l] & |others
                      | effective[l] & ~head_data[l] & holding & dry_full[l];
  end

  // ==========================================================================
  // Levels
  // ==========================================================================

  // A lane's level is its fill plus its delay, which takes out the word
  // offset it joined with and leaves its own time place. A lane in the mask
  // without a delay yet counts with the largest delay, so it is taken out
  // only when it is late whatever delay it gets. A lane is counted from the
  // fourth cycle after its delay is set, unless it has left the mask as late:
  // its words then arrive more than LATE_LIMIT behind, so a delay inside the
  // window means it was aligned one pattern period over, and counted it would
  // pull the anchor early.
  for (genvar l = 0; l < LANES; l++) begin : g_level
    assign level_next[l] = LEVEL_BITS'(rd_fill[l]) + LEVEL_BITS'(term[l]);
    assign settled[l]    = age[l] == 2'd3;
    assign counted[l]    = effective[l] & referred[l] & settled[l] & recent[l] & ~left_late[l];
  end

  // Highest level of each group, from registered leaves. While no lane is
  // counted, the lanes without a delay stand in, so short pauses are bounded
  // there too. With no lane of the mask aligned, as in the initial window,
  // they take their common term. Once a lane is aligned they take their fill
  // alone, the smallest level they can get, because with the term of 2W a
  // searching group took an aligned group out while it paused uncounted.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_top[g] = '0;
      for (int i = 0; i < LANES_PER_GROUP; i++)
        if (leaf[LANES_PER_GROUP*g + i] > group_top[g])
          group_top[g] = leaf[LANES_PER_GROUP*g + i];
    end
  end

  // Anchor: the second highest group level, the higher one of a pair, or a
  // lone group's level plus the difference kept for it while two or more
  // groups were counted. A pause only makes a group later, so the higher group
  // of a pair is taken, and a kept difference follows the lone group's drain.
  always_comb begin
    first          = '0;
    second         = '0;
    first_group    = '0;
    groups_counted = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_level[g] > first) begin
        second      = first;
        first       = group_level[g];
        first_group = GROUP_BITS'(g);
      end else if (group_level[g] > second) begin
        second = group_level[g];
      end
      groups_counted = groups_counted + (GROUP_BITS+1)'(group_level[g] != '0);
    end
  end

  assign none_counted = ~|counted_q;
  // The higher group of a pair is taken only while no third group that
  // may be counted is aligned in the mask. Groups that pause together resume
  // a few cycles apart, and the first to be counted again must not be
  // measured against the group that ran on.
  assign pair_only    = $countones(group_eligible) <= 2;
  assign pair_anchor  = groups_counted == (GROUP_BITS+1)'(2) && pair_only ? first : second;
  // The lone anchor is summed from the registered highest level, which keeps
  // the adder off the sort path, so it trails the group level by one cycle.
  assign lone_anchor  = $signed(PLACE_BITS'(top_level)) + kept_diff[top_group];
  assign none_aligned = ~|(active & referred);

  for (genvar g = 0; g < GROUPS; g++) begin : g_counted
    assign group_counted[g] = anchor_counted & (group_level[g] != '0);
    assign group_aligned[g] = |(active[LANES_PER_GROUP*g +: LANES_PER_GROUP]
                                & referred[LANES_PER_GROUP*g +: LANES_PER_GROUP]);
  end

  // ==========================================================================
  // Lateness
  // ==========================================================================

  // A lane more than LATE_LIMIT below the anchor is late, and so is a lane
  // more than TOP_LIMIT below the highest level, which bounds the fill when
  // three groups fall behind together. The counted lanes of a lone group are
  // never late, because its own pauses stall every forward, and only a vote
  // takes it out. Aligned lanes that are not counted are still tested.
  for (genvar l = 0; l < LANES; l++) begin : g_late
    assign lag[l]     = $signed({1'b0, anchor})    - $signed({1'b0, level_aged[l]});
    assign top_lag[l] = $signed({1'b0, top_level}) - $signed({1'b0, level_aged[l]});
    assign late[l]    = effective[l] & anchor_valid & (several | ~counted_q[l])
                      & (lag[l] > $signed((LEVEL_BITS+1)'(LATE_LIMIT))
                       | top_lag[l] > $signed((LEVEL_BITS+1)'(TOP_LIMIT)))
                      | effective[l] & evict[l / LANES_PER_GROUP];
  end

  // ==========================================================================
  // Vote of refused lanes
  // ==========================================================================

  function automatic logic agree(input logic signed [PLACE_BITS-1:0] a,
                                 input logic signed [PLACE_BITS-1:0] b);
    logic signed [PLACE_BITS:0] difference;
    difference = $signed({a[PLACE_BITS-1], a}) - $signed({b[PLACE_BITS-1], b});
    return difference <= $signed((PLACE_BITS+1)'(AGREE_BAND)) &&
           difference >= -$signed((PLACE_BITS+1)'(AGREE_BAND));
  endfunction

  // Votes come from match offsets, which are known only modulo L, so a vote
  // is compared modulo L. Both sides lie in -L/2 .. L/2 - 1 here, so one
  // period either way is enough.
  function automatic logic agree_wrapped(input logic signed [PLACE_BITS-1:0] a,
                                         input logic signed [PLACE_BITS-1:0] b);
    logic signed [PLACE_BITS:0] difference;
    difference = $signed({a[PLACE_BITS-1], a}) - $signed({b[PLACE_BITS-1], b});
    return agree(a, b) || difference >= far_band || difference <= -far_band;
  endfunction

  // One step of the reduction into -L/2 .. L/2 - 1, by a multiple of L
  function automatic logic signed [WRAP_BITS-1:0] wrap_step(input logic signed [WRAP_BITS-1:0] value,
                                                            input logic signed [WRAP_BITS-1:0] step);
    if (value >= (step >>> 1))
      return value - step;
    else if (value < -(step >>> 1))
      return value + step;
    else
      return value;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_wrapped
    assign vote_wrapped[g] = vote[g] < PLACE_BITS'(period >>> 1) && vote[g] >= -PLACE_BITS'(period >>> 1);
  end

  // A refused lane would have the level fill + W - o. Lanes that left as late
  // and groups with a counted lane do not vote, and no vote is taken while no
  // lane is counted.
  for (genvar l = 0; l < LANES; l++) begin : g_refusal
    assign refusal_lane[l] = $signed(PLACE_BITS'(rd_fill[l])) + PLACE_BITS'(ALIGN_WINDOW)
                           - PLACE_BITS'(refused_offset);
  end

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      refusal[g]      = 1'b0;
      refusal_next[g] = '0;
      for (int i = LANES_PER_GROUP - 1; i >= 0; i--)
        if (refused[LANES_PER_GROUP*g + i] && !left_late[LANES_PER_GROUP*g + i]) begin
          refusal[g]      = 1'b1;
          refusal_next[g] = refusal_lane[LANES_PER_GROUP*g + i];
        end
    end

  // A vote lasts until a lane of its group is aligned in the mask, its group
  // restarts, the reference is dropped or a vote wins.
  for (genvar g = 0; g < GROUPS; g++) begin : g_vote
    assign vote_clear[g] = vote_won | none_aligned | group_counted[g]
                         | ~|lane_ready[LANES_PER_GROUP*g +: LANES_PER_GROUP]
                         | |(active[LANES_PER_GROUP*g +: LANES_PER_GROUP]
                             & aligned[LANES_PER_GROUP*g +: LANES_PER_GROUP]);
  end

  // Clusters, from registered agreement: the anchor's counted groups, and for
  // each vote the votes and the other counted groups within AGREE_BAND of it.
  // A counted group that agrees with both counts for the anchor only.
  // A tie from above is refused while an anchor group has been aligned longer
  // than every counted group of the vote's cluster, because such a group got
  // above the anchor at its own join, as a pair aligned one period over does.
  always_comb begin
    logic [GROUPS-1:0] helpers;
    logic              incumbent;
    anchor_size = '0;
    for (int g = 0; g < GROUPS; g++)
      anchor_size = anchor_size + (GROUP_BITS+1)'(anchor_member[g]);
    for (int c = 0; c < GROUPS; c++) begin
      cluster_size[c] = '0;
      for (int g = 0; g < GROUPS; g++)
        cluster_size[c] = cluster_size[c] + (GROUP_BITS+2)'(agree_vote[c][g])
                        + (GROUP_BITS+2)'(agree_count[c][g] && !anchor_member[g]);
      helpers   = agree_count[c] & ~anchor_member;
      incumbent = 1'b0;
      for (int a = 0; a < GROUPS; a++)
        if (anchor_member[a] && (helpers & ~older[a]) == '0)
          incumbent = 1'b1;
      wins[c] = voter[c] && (cluster_size[c] > (GROUP_BITS+2)'(anchor_size)
                || cluster_size[c] == (GROUP_BITS+2)'(anchor_size) && above[c]
                   && |helpers && !incumbent);
    end
  end

  // Senior pair: when four counted groups split into two pairs that do not
  // agree, a lower pair holding a group aligned in the mask longer than both
  // of the upper pair keeps the anchor, because a pair that joined later above
  // the others got there at its join.
  always_comb begin
    logic [GROUP_BITS-1:0] pair [2][2];
    logic                  split;
    logic                  first_senior;
    logic                  second_senior;
    logic                  first_upper;
    senior_low_next   = 1'b0;
    senior_group_next = '0;
    for (int k = 0; k < 3; k++) begin
      pair[0][0] = 2'd0;
      pair[0][1] = 2'(k + 1);
      pair[1][0] = k == 0 ? 2'd2 : 2'd1;
      pair[1][1] = k == 2 ? 2'd2 : 2'd3;
      split = &place_valid
            && place_agree[pair[0][0]][pair[0][1]] && place_agree[pair[1][0]][pair[1][1]]
            && !place_agree[pair[0][0]][pair[1][0]] && !place_agree[pair[0][0]][pair[1][1]]
            && !place_agree[pair[0][1]][pair[1][0]] && !place_agree[pair[0][1]][pair[1][1]];
      first_senior  = older[pair[0][0]][pair[1][0]] && older[pair[0][0]][pair[1][1]]
                   || older[pair[0][1]][pair[1][0]] && older[pair[0][1]][pair[1][1]];
      second_senior = older[pair[1][0]][pair[0][0]] && older[pair[1][0]][pair[0][1]]
                   || older[pair[1][1]][pair[0][0]] && older[pair[1][1]][pair[0][1]];
      first_upper   = place[pair[0][0]] > place[pair[1][0]];
      if (split && first_senior && !second_senior && !first_upper) begin
        senior_low_next   = 1'b1;
        senior_group_next = place[pair[0][0]] > place[pair[0][1]] ? pair[0][0] : pair[0][1];
      end
      if (split && second_senior && !first_senior && first_upper) begin
        senior_low_next   = 1'b1;
        senior_group_next = place[pair[1][0]] > place[pair[1][1]] ? pair[1][0] : pair[1][1];
      end
    end
  end

  // The lowest winning vote takes every counted group outside its cluster out.
  always_comb begin
    evict_next = '0;
    for (int c = GROUPS - 1; c >= 0; c--)
      if (wins[c])
        evict_next = member_counted & ~agree_count[c];
  end

  assign win_next = |wins && anchor_counted && vote_quiet == '0;

  // ==========================================================================
  // Join
  // ==========================================================================

  // The join test is on the emptiest receiving lane in the mask, so a backlog
  // that one running lane keeps for good never bars a returning lane, and a
  // stopped lane about to starve never lets one in.
  for (genvar l = 0; l < LANES; l++) begin : g_fill
    assign low_fill[l] = effective[l] & recent[l] & (rd_fill[l] <= FILL_BITS'(JOIN_MAX_FILL));
  end

  // With no receiving lane in the mask the join is open, so a lane that
  // stopped inside the mask cannot bar the others until its loss is seen.
  assign join_open = ~|(effective & recent) | |low_fill;

  // While counted lanes set the anchor, a returning lane instead holds its
  // words until its fill is within JOIN_MAX_FILL of the anchor less W, and
  // joins there. Its delay then comes out near W whatever the lanes that
  // pace the mask hold, so a late group cannot push it out of the window.
  for (genvar l = 0; l < LANES; l++) begin : g_hold
    assign short_fill[l] = target_valid & (LEVEL_BITS'(rd_fill[l]) + LEVEL_BITS'(JOIN_MAX_FILL) < target);
    assign long_fill[l]  = target_valid & (LEVEL_BITS'(rd_fill[l]) > target + LEVEL_BITS'(JOIN_MAX_FILL));
  end

  assign joining     = ~active & lane_ready & head_valid & recent & ~short_fill & ~long_fill
                     & ({LANES{target_valid}} | {LANES{join_open}});
  assign active_next = (effective & ~starved & ~late) | joining;

  // ==========================================================================
  // State and outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active         <= '0;
      lane_joined    <= '0;
      lane_left      <= '0;
      fwd_valid      <= 1'b0;
      fwd_active     <= '0;
      referred       <= '0;
      counted_q      <= '0;
      anchor_counted <= 1'b0;
      anchor         <= '0;
      anchor_valid   <= 1'b0;
      pair_age       <= '0;
      top_group      <= '0;
      several        <= 1'b0;
      aligned_before <= '0;
      group_eligible <= '0;
      senior_low     <= 1'b0;
      senior_group   <= '0;
      kept_valid     <= '0;
      refusal_q      <= '0;
      vote_valid     <= '0;
      place_valid    <= '0;
      anchor_member  <= '0;
      voter          <= '0;
      above          <= '0;
      member_counted <= '0;
      evict          <= '0;
      vote_won       <= 1'b0;
      vote_quiet     <= '0;
      period         <= WRAP_BITS'(PATTERN_MIN);
      far_band       <= (PLACE_BITS+1)'(PATTERN_MIN - AGREE_BAND);
      coarse_valid   <= '0;
      wrapped_valid  <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        kept_diff[g]     <= '0;
        refusal_level[g] <= '0;
        vote[g]          <= '0;
        place[g]         <= '0;
        place_coarse[g]  <= '0;
        place_wrapped[g] <= '0;
        agree_vote[g]    <= '0;
        agree_count[g]   <= '0;
        older[g]         <= '0;
        place_agree[g]   <= '0;
      end
      top_level      <= '0;
      target         <= '0;
      target_valid   <= 1'b0;
      hold           <= '0;
      left_late      <= '0;
      for (int g = 0; g < GROUPS; g++)
        group_level[g] <= '0;
      for (int l = 0; l < LANES; l++) begin
        idle[l]          <= IDLE_BITS'(STARVE_CYCLES);
        dry[l]           <= '0;
        term[l]          <= DELAY_BITS'(UNALIGNED);
        age[l]           <= 2'd3;
        level_sample[l]  <= '0;
        level_delayed[l] <= '0;
        level_aged[l]    <= '0;
        leaf[l]          <= '0;
      end
    end else begin
      active      <= active_next;
      lane_joined <= joining;
      lane_left   <= active & ~active_next;
      fwd_valid   <= forward;
      fwd_active  <= forward ? effective : '0;

      // Level pipeline: leaves, group levels, anchor
      referred     <= active & aligned;
      counted_q    <= counted;
      for (int l = 0; l < LANES; l++) begin
        term[l] <= active[l] && aligned[l] ? delay[l] : DELAY_BITS'(UNALIGNED);
        if (active[l] && aligned[l] && !referred[l])
          age[l] <= '0;
        else if (!settled[l])
          age[l] <= age[l] + 1'b1;
        if (counted[l])
          leaf[l] <= level_next[l];
        else if (none_counted && effective[l] && !referred[l] && recent[l])
          leaf[l] <= none_aligned ? level_next[l] : LEVEL_BITS'(rd_fill[l]);
        else
          leaf[l] <= '0;
        level_sample[l]  <= level_next[l];
        level_delayed[l] <= level_sample[l];
        level_aged[l]    <= level_delayed[l];
      end
      for (int g = 0; g < GROUPS; g++)
        group_level[g] <= group_top[g];
      anchor_counted <= ~none_counted;

      // A win restarts the pair age, so the kept differences are not taken
      // again from the groups that it takes out.
      if (second != '0 && anchor_counted && !vote_won)
        pair_age <= pair_age + {5'd0, pair_age != 6'd63};
      else
        pair_age <= '0;
      if (second != '0) begin
        anchor <= senior_low && group_level[senior_group] != '0 ? group_level[senior_group]
                                                                 : pair_anchor;
        if (anchor_counted && pair_age == 6'd63)
          for (int g = 0; g < GROUPS; g++) begin
            kept_valid[g] <= group_level[g] != '0;
            kept_diff[g]  <= $signed(PLACE_BITS'(pair_anchor)) - $signed(PLACE_BITS'(group_level[g]));
          end
      end else if (anchor_counted && kept_valid[top_group]) begin
        anchor <= lone_anchor < 0 ? '0 : LEVEL_BITS'(lone_anchor);
      end else begin
        anchor <= first;
      end
      if (none_aligned || vote_won)
        kept_valid <= '0;
      several      <= second != '0;
      anchor_valid <= first != '0;
      top_level    <= first;
      top_group    <= first_group;

      // The target trails the anchor by one cycle and is used only while
      // counted lanes set the anchor.
      target       <= anchor > LEVEL_BITS'(ALIGN_WINDOW) ? anchor - LEVEL_BITS'(ALIGN_WINDOW) : '0;
      target_valid <= anchor_valid && anchor_counted;
      hold         <= lane_ready & recent & short_fill & ~active_next;

      // A lane that left as late stays marked until its group restarts or
      // the reference is dropped.
      if (none_aligned)
        left_late <= '0;
      else
        left_late <= (left_late | late) & lane_ready;

      // Vote pipeline: refusal level, vote and places, agreement, win
      for (int g = 0; g < GROUPS; g++) begin
        refusal_q[g] <= refusal[g] & ~group_counted[g] & anchor_counted;
        if (refusal[g])
          refusal_level[g] <= refusal_next[g];
        if (vote_clear[g]) begin
          vote_valid[g] <= 1'b0;
        end else if (refusal_q[g]) begin
          vote_valid[g] <= 1'b1;
          vote[g]       <= refusal_level[g] - $signed(PLACE_BITS'(anchor));
        end else begin
          vote[g]       <= PLACE_BITS'(wrap_step(WRAP_BITS'(vote[g]), period));
        end
        place_valid[g] <= group_counted[g];
        place[g]       <= $signed(PLACE_BITS'(group_level[g])) - $signed(PLACE_BITS'(anchor));
      end

      // A vote is reduced by one period per cycle and counts once it lies in
      // -L/2 .. L/2 - 1. Places are reduced in two stages, for the compare
      // with the votes only, so a helper must also be counted now: its reduced
      // place is two cycles older than anchor_member.
      period   <= WRAP_BITS'(pattern_length);
      far_band <= (PLACE_BITS+1)'(pattern_length) - (PLACE_BITS+1)'(AGREE_BAND);
      for (int g = 0; g < GROUPS; g++) begin
        coarse_valid[g]  <= place_valid[g];
        place_coarse[g]  <= PLACE_BITS'(wrap_step(wrap_step(WRAP_BITS'(place[g]), period <<< 3),
                                                  period <<< 2));
        wrapped_valid[g] <= coarse_valid[g];
        place_wrapped[g] <= PLACE_BITS'(wrap_step(wrap_step(WRAP_BITS'(place_coarse[g]), period <<< 1),
                                                  period));
      end

      // Join order: a is older than b when a was aligned in the mask before b
      // and both still are, so a short pause does not change it.
      aligned_before <= group_aligned;
      for (int g = 0; g < GROUPS; g++)
        group_eligible[g] <= |(active[LANES_PER_GROUP*g +: LANES_PER_GROUP]
                               & referred[LANES_PER_GROUP*g +: LANES_PER_GROUP]
                               & ~left_late[LANES_PER_GROUP*g +: LANES_PER_GROUP]);
      for (int a = 0; a < GROUPS; a++)
        for (int b = 0; b < GROUPS; b++)
          if (a == b || !group_aligned[a] || !group_aligned[b])
            older[a][b] <= 1'b0;
          else if (aligned_before[a] && !aligned_before[b])
            older[a][b] <= 1'b1;
      for (int a = 0; a < GROUPS; a++)
        for (int b = 0; b < GROUPS; b++)
          place_agree[a][b] <= agree(place[a], place[b]);
      senior_low   <= senior_low_next;
      senior_group <= senior_group_next;

      for (int c = 0; c < GROUPS; c++) begin
        anchor_member[c]  <= place_valid[c] && (agree(place[c], '0) || !several);
        member_counted[c] <= place_valid[c];
        voter[c]          <= vote_valid[c] && vote_wrapped[c] && !vote_won;
        above[c]          <= vote[c] > 0;
        for (int g = 0; g < GROUPS; g++) begin
          agree_vote[c][g]  <= vote_valid[c] && vote_wrapped[c] && vote_valid[g] && vote_wrapped[g]
                               && agree_wrapped(vote[c], vote[g]);
          agree_count[c][g] <= vote_valid[c] && vote_wrapped[c] && wrapped_valid[g]
                               && place_valid[g] && agree_wrapped(vote[c], place_wrapped[g]);
        end
      end

      vote_won   <= win_next;
      evict      <= win_next ? evict_next : '0;
      vote_quiet <= win_next ? 2'd3 : vote_quiet - 2'(vote_quiet != '0);

      for (int l = 0; l < LANES; l++) begin
        idle[l] <= idle_next[l];
        if (effective[l] && !starved[l] && !head_data[l] && holding)
          dry[l] <= dry[l] + 1'b1;
        else
          dry[l] <= '0;
      end
    end

  assign level_checked = active & referred & settled;

  always_ff @(posedge clk)
    if (forward)
      for (int l = 0; l < LANES; l++)
        fwd_word[l] <= head_word[l];

endmodule
