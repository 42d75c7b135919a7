// ============================================================================
// deletion_controller.sv : SKP deletion and lockstep forwarding decision
// ============================================================================

module deletion_controller
  import manresa_pkg::*;
#(
  parameter int LANES = NUM_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [LANES-1:0]     head_valid,
  input  lane_word_t           head_word [LANES],
  input  logic [FILL_BITS-1:0] rd_fill [LANES],
  input  logic [DELAY_BITS-1:0] delay [LANES],
  input  logic [LANES-1:0]     aligned,
  input  logic [LANES-1:0]     rd_arrival,
  input  logic [LANES-1:0]     lane_ready,
  input  logic [LANES-1:0]     drop_req,

  output logic [LANES-1:0]     pop,
  output logic                 fwd_valid,
  output lane_word_t           fwd_word [LANES],
  output logic [LANES-1:0]     fwd_active,
  output logic [LANES-1:0]     active,
  output logic [LANES-1:0]     lane_joined,
  output logic [LANES-1:0]     lane_left,
  output logic [LANES-1:0]     level_checked
);

  localparam int IDLE_BITS     = $clog2(STARVE_CYCLES + 1);
  localparam int RECENT_CYCLES = 8;
  localparam int TREE_LEVELS   = $clog2(LANES);
  localparam int TREE_LEAVES   = 1 << TREE_LEVELS;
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
  logic [LEVEL_BITS-1:0] level_next    [LANES];
  logic [LEVEL_BITS-1:0] level_sample  [LANES];
  logic [LEVEL_BITS-1:0] level_delayed [LANES];
  logic [LEVEL_BITS-1:0] high_sample   [LANES];
  logic [LEVEL_BITS-1:0] low_sample    [LANES];
  logic [LEVEL_BITS-1:0] fullest_node  [2*TREE_LEAVES-1];
  logic [LEVEL_BITS-1:0] lowest_node   [2*TREE_LEAVES-1];
  logic [LEVEL_BITS-1:0] fullest;
  logic [LEVEL_BITS-1:0] lowest;
  logic signed [LEVEL_BITS:0] lag  [LANES];
  logic signed [LEVEL_BITS:0] lead [LANES];
  logic [LANES-1:0]      outlier;
  logic [LANES-1:0]      counted;
  logic [LANES-1:0]      in_band;
  logic [FILL_BITS-1:0]  band_node [2*TREE_LEAVES-1];
  logic [FILL_BITS-1:0]  band_fill;
  logic                  band_valid;
  logic [LANES-1:0]      short_fill;
  logic [LANES-1:0]      long_fill;
  logic [LANES-1:0]      hold;
  logic                  none_settled;
  logic [LANES-1:0]      late;
  logic                 join_open;
  logic [LANES-1:0]     joining;
  logic [LANES-1:0]     active_next;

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
  // the band fill (see Join).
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
  // Lateness
  // ==========================================================================

  // A lane's level is its fill plus its delay, which takes out the word
  // offset it joined with and leaves its own time skew. A lane in the mask
  // without a delay yet counts with the largest delay, so it is taken out
  // only when it is late whatever delay it gets.
  for (genvar l = 0; l < LANES; l++) begin : g_level
    assign level_next[l] = LEVEL_BITS'(rd_fill[l]) + LEVEL_BITS'(term[l]);
    assign settled[l]    = age[l] == 2'd3;
  end

  // Largest and smallest level of the settled receiving lanes, from
  // registered leaves through a comparator tree into a register. While no
  // lane is settled, as in the initial window, lanes without a delay count in
  // the largest with their common term, so short pauses are bounded there too.
  for (genvar i = 0; i < TREE_LEAVES; i++) begin : g_leaf
    if (i < LANES) begin : g_lane
      assign fullest_node[TREE_LEAVES-1+i] = high_sample[i];
      assign lowest_node[TREE_LEAVES-1+i]  = low_sample[i];
    end else begin : g_pad
      assign fullest_node[TREE_LEAVES-1+i] = '0;
      assign lowest_node[TREE_LEAVES-1+i]  = '1;
    end
  end

  for (genvar i = 0; i < TREE_LEAVES - 1; i++) begin : g_node
    assign fullest_node[i] = fullest_node[2*i+1] > fullest_node[2*i+2] ? fullest_node[2*i+1]
                                                                       : fullest_node[2*i+2];
    assign lowest_node[i]  = lowest_node[2*i+1] < lowest_node[2*i+2] ? lowest_node[2*i+1]
                                                                     : lowest_node[2*i+2];
  end

  // A lane more than LATE_LIMIT below the fullest lane is late. A lane whose
  // delay has just been set is compared with the lowest lane before it counts
  // in either level. More than LEVEL_SPREAD above it, the lane stays in the
  // mask as an outlier and never counts, because the alignment knows offsets
  // only modulo L and a lane late by about L words is aligned as an early one,
  // which would otherwise take the others out.
  for (genvar l = 0; l < LANES; l++) begin : g_late
    assign lag[l]     = $signed({1'b0, fullest}) - $signed({1'b0, level_delayed[l]});
    assign lead[l]    = $signed({1'b0, level_delayed[l]}) - $signed({1'b0, lowest});
    assign late[l]    = effective[l] & (lag[l] > $signed((LEVEL_BITS+1)'(LATE_LIMIT)));
    assign counted[l] = effective[l] & referred[l] & settled[l] & ~outlier[l];
  end

  // ==========================================================================
  // Band fill
  // ==========================================================================

  // The band holds the counted receiving lanes within LEVEL_SPREAD of the
  // fullest level, and the band fill is the smallest fill among them. A group
  // that is late but not yet out stays below the band, so a returning lane
  // is never paired with it.
  for (genvar i = 0; i < TREE_LEAVES; i++) begin : g_band_leaf
    if (i < LANES) begin : g_lane
      assign band_node[TREE_LEAVES-1+i] = in_band[i] ? rd_fill[i] : '1;
    end else begin : g_pad
      assign band_node[TREE_LEAVES-1+i] = '1;
    end
  end

  for (genvar i = 0; i < TREE_LEAVES - 1; i++) begin : g_band_node
    assign band_node[i] = band_node[2*i+1] < band_node[2*i+2] ? band_node[2*i+1]
                                                               : band_node[2*i+2];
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
  assign join_open   = ~|(effective & recent) | |low_fill;

  // While the band exists, a returning lane instead holds its words until
  // its fill is within JOIN_MAX_FILL of the band fill and joins there, so it
  // is paired with the band and not with a late lane that paces the mask.
  for (genvar l = 0; l < LANES; l++) begin : g_hold
    assign short_fill[l] = band_valid & (11'(rd_fill[l]) + 11'(JOIN_MAX_FILL) < 11'(band_fill));
    assign long_fill[l]  = band_valid & (11'(rd_fill[l]) > 11'(band_fill) + 11'(JOIN_MAX_FILL));
    assign hold[l]       = lane_ready[l] & recent[l] & short_fill[l];
  end

  assign joining = ~active & lane_ready & head_valid & recent & ~short_fill & ~long_fill
                 & ({LANES{band_valid}} | {LANES{join_open}});
  assign active_next = (effective & ~starved & ~late) | joining;

  // ==========================================================================
  // State and outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active      <= '0;
      lane_joined <= '0;
      lane_left   <= '0;
      fwd_valid   <= 1'b0;
      fwd_active  <= '0;
      referred    <= '0;
      outlier     <= '0;
      in_band     <= '0;
      band_fill   <= '0;
      band_valid  <= 1'b0;
      none_settled <= 1'b1;
      fullest     <= '0;
      lowest      <= '1;
      for (int l = 0; l < LANES; l++) begin
        idle[l]          <= IDLE_BITS'(STARVE_CYCLES);
        dry[l]           <= '0;
        term[l]          <= DELAY_BITS'(UNALIGNED);
        age[l]           <= 2'd3;
        level_sample[l]  <= '0;
        level_delayed[l] <= '0;
        high_sample[l]   <= '0;
        low_sample[l]    <= '1;
      end
    end else begin
      active      <= active_next;
      lane_joined <= joining;
      lane_left   <= active & ~active_next;
      fwd_valid   <= forward;
      fwd_active  <= forward ? effective : '0;

      // Level pipeline
      referred     <= active & aligned;
      none_settled <= ~|counted;
      fullest    <= fullest_node[0];
      lowest     <= lowest_node[0];
      band_fill  <= band_node[0];
      band_valid <= |in_band;
      for (int l = 0; l < LANES; l++) begin
        term[l] <= active[l] && aligned[l] ? delay[l] : DELAY_BITS'(UNALIGNED);
        if (active[l] && aligned[l] && !referred[l])
          age[l] <= '0;
        else if (!settled[l])
          age[l] <= age[l] + 1'b1;
        in_band[l] <= counted[l] && recent[l] &&
                      lag[l] <= $signed((LEVEL_BITS+1)'(LEVEL_SPREAD));
        if (!referred[l])
          outlier[l] <= 1'b0;
        else if (age[l] == 2'd2)
          outlier[l] <= lead[l] > $signed((LEVEL_BITS+1)'(LEVEL_SPREAD));
        level_sample[l]  <= level_next[l];
        level_delayed[l] <= level_sample[l];
        high_sample[l]   <= recent[l] && (counted[l] || effective[l] && !referred[l] && none_settled)
                            ? level_next[l] : '0;
        low_sample[l]    <= recent[l] && counted[l] ? level_next[l] : '1;
      end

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
