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

  input  logic [LANES-1:0]      head_valid,
  input  lane_word_t            head_word [LANES],
  input  logic [FILL_BITS-1:0]  rd_fill [LANES],
  input  logic [DELAY_BITS-1:0] delay [LANES],
  input  logic [LANES-1:0]      aligned,
  input  logic [LANES-1:0]      rd_arrival,
  input  logic [LANES-1:0]      lane_ready,
  input  logic [LANES-1:0]      drop_req,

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
  logic [LEVEL_BITS-1:0] anchor_held;
  logic                  held_valid;
  logic [5:0]            pair_age;
  logic signed [LEVEL_BITS:0] lag     [LANES];
  logic signed [LEVEL_BITS:0] top_lag [LANES];
  logic [LANES-1:0]      late;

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
  // counted, as in the initial window, the lanes without a delay stand in
  // with their common term, so short pauses are bounded there too.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_top[g] = '0;
      for (int i = 0; i < LANES_PER_GROUP; i++)
        if (leaf[LANES_PER_GROUP*g + i] > group_top[g])
          group_top[g] = leaf[LANES_PER_GROUP*g + i];
    end
  end

  // The anchor is the second highest group level, so that no single group,
  // early or late, sets it. When only one group is counted, the anchor that
  // two or more groups set for at least 63 cycles is kept, so a group left
  // alone in the mask cannot become the reference for the groups that return,
  // even when they stop a few cycles apart. Without a kept anchor that one
  // group's level is used. The kept anchor is dropped when no lane in the mask
  // is aligned.
  always_comb begin
    first  = '0;
    second = '0;
    for (int g = 0; g < GROUPS; g++)
      if (group_level[g] > first) begin
        second = first;
        first  = group_level[g];
      end else if (group_level[g] > second) begin
        second = group_level[g];
      end
  end

  // ==========================================================================
  // Lateness
  // ==========================================================================

  // A lane more than LATE_LIMIT below the anchor is late, and so is a lane
  // more than TOP_LIMIT below the highest level, which bounds the fill when
  // three groups fall behind together.
  for (genvar l = 0; l < LANES; l++) begin : g_late
    assign lag[l]     = $signed({1'b0, anchor})    - $signed({1'b0, level_aged[l]});
    assign top_lag[l] = $signed({1'b0, top_level}) - $signed({1'b0, level_aged[l]});
    assign late[l]    = effective[l] & anchor_valid
                      & (lag[l] > $signed((LEVEL_BITS+1)'(LATE_LIMIT))
                       | top_lag[l] > $signed((LEVEL_BITS+1)'(TOP_LIMIT)));
  end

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
      none_counted   <= 1'b1;
      anchor_counted <= 1'b0;
      anchor         <= '0;
      anchor_valid   <= 1'b0;
      anchor_held    <= '0;
      held_valid     <= 1'b0;
      pair_age       <= '0;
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
      none_counted <= ~|counted;
      for (int l = 0; l < LANES; l++) begin
        term[l] <= active[l] && aligned[l] ? delay[l] : DELAY_BITS'(UNALIGNED);
        if (active[l] && aligned[l] && !referred[l])
          age[l] <= '0;
        else if (!settled[l])
          age[l] <= age[l] + 1'b1;
        leaf[l] <= counted[l] || none_counted && effective[l] && !referred[l] && recent[l]
                   ? level_next[l] : '0;
        level_sample[l]  <= level_next[l];
        level_delayed[l] <= level_sample[l];
        level_aged[l]    <= level_delayed[l];
      end
      for (int g = 0; g < GROUPS; g++)
        group_level[g] <= group_top[g];
      anchor_counted <= ~none_counted;

      if (second != '0 && anchor_counted)
        pair_age <= pair_age + {5'd0, pair_age != 6'd63};
      else
        pair_age <= '0;
      if (second != '0) begin
        anchor <= second;
        if (anchor_counted && pair_age == 6'd63) begin
          anchor_held <= second;
          held_valid  <= 1'b1;
        end
      end else begin
        anchor <= held_valid && anchor_counted ? anchor_held : first;
      end
      if (!(|(active & referred)))
        held_valid <= 1'b0;
      anchor_valid <= first != '0;
      top_level    <= first;

      // The target trails the anchor by one cycle and is used only while
      // counted lanes set the anchor.
      target       <= anchor > LEVEL_BITS'(ALIGN_WINDOW) ? anchor - LEVEL_BITS'(ALIGN_WINDOW) : '0;
      target_valid <= anchor_valid && anchor_counted;
      hold         <= lane_ready & recent & short_fill & ~active_next;

      // A lane that left as late stays marked until its group restarts or
      // the reference is dropped.
      if (!(|(active & referred)))
        left_late <= '0;
      else
        left_late <= (left_late | late) & lane_ready;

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
