// ============================================================================
// vote_probe.sv : log of pending votes against unsettled group places
// ============================================================================

`timescale 1ns/1fs

module vote_probe #(
  parameter int GROUPS     = 4,
  parameter int PLACE_BITS = 13,
  parameter int AGREE_BAND = 27,
  parameter int LINE_LIMIT = 200
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [9:0]                   pattern_length,
  input  logic [GROUPS-1:0]            vote_valid,
  input  logic signed [PLACE_BITS-1:0] vote [GROUPS],
  input  logic [GROUPS-1:0]            place_valid,
  input  logic [GROUPS-1:0]            wrapped_valid,
  input  logic signed [PLACE_BITS-1:0] place_wrapped [GROUPS],
  input  logic [GROUPS-1:0]            group_counted,
  input  logic [GROUPS-1:0]            refusal,
  input  logic [GROUPS-1:0]            agree_count [GROUPS],
  input  logic                         vote_won,
  input  logic [15:0]                  late,
  input  logic [15:0]                  starved,
  input  logic [2:0]                   phase,
  input  logic                         anchor_counted,
  input  logic [5:0]                   pair_age,
  input  logic                         pair_only,
  input  logic [2:0]                   groups_counted,
  input  logic [GROUPS-1:0]            group_eligible,
  input  logic [GROUPS-1:0]            group_aligned,
  input  logic [10:0]                  group_level [GROUPS],
  input  logic [GROUPS-1:0]            kept_valid,
  input  logic signed [PLACE_BITS-1:0] kept_diff [GROUPS],
  input  logic [GROUPS-1:0]            vote_wrapped
);

  // Lines are written for a pending vote in every cycle in which a group's
  // reduced place and its place disagree on being valid, which is the state of
  // protocol model case DP9. +vote_trace adds the refusals, counts, votes,
  // lanes taken out and window steps for tuning a scenario.
  logic trace_all = 1'b0;
  int   lines     = 0;
  int   stale     = 0;
  int   stale_agreeing = 0;
  int   pending   = 0;

  initial
    trace_all = $test$plusargs("vote_trace");

  logic [GROUPS-1:0] vote_valid_q;
  logic [GROUPS-1:0] counted_q;
  logic [GROUPS-1:0] refusal_q;
  logic [2:0]        phase_q;
  logic              reset_seen = 1'b0;

  // Pair anchor and vote reduction, for +vote_trace
  logic              lower_pair_q;
  logic              marked_pair_q;
  logic [2:0]        groups_counted_q;
  int                reduce_cycles [GROUPS];
  int                raw_vote      [GROUPS];
  logic              lower_pair;
  logic              marked_pair;

  assign lower_pair  = anchor_counted && pair_age == 6'd63 && groups_counted == 3'd2 && !pair_only;
  assign marked_pair = anchor_counted && groups_counted == 3'd2 && pair_only
                     && (group_aligned & ~group_eligible) != '0;

  function automatic string levels_text();
    string text;
    text = "";
    for (int g = 0; g < GROUPS; g++)
      text = {text, $sformatf(" %0d", group_level[g])};
    return text;
  endfunction

  function automatic logic agree_modulo(input int a, input int b, input int length);
    int difference;
    difference = a - b;
    return (difference <= AGREE_BAND && difference >= -AGREE_BAND) ||
           difference >= length - AGREE_BAND || difference <= -(length - AGREE_BAND);
  endfunction

  function automatic logic in_range(input int value, input int length);
    return value < length / 2 && value >= -(length / 2);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen   <= 1'b1;
      vote_valid_q <= '0;
      counted_q    <= '0;
      refusal_q    <= '0;
      phase_q      <= '0;
      lower_pair_q     <= 1'b0;
      marked_pair_q    <= 1'b0;
      groups_counted_q <= '0;
    end else if (reset_seen) begin
      for (int c = 0; c < GROUPS; c++) begin
        if (!vote_valid[c] || !in_range(int'(vote[c]), int'(pattern_length)))
          continue;
        for (int g = 0; g < GROUPS; g++) begin
          logic agrees;
          agrees = agree_modulo(int'(vote[c]), int'(place_wrapped[g]), int'(pattern_length));
          if (wrapped_valid[g] && !place_valid[g]) begin
            stale++;
            if (agrees) stale_agreeing++;
            if (lines < LINE_LIMIT)
              $display("vote_probe: %0t vote of group %0d (%0d) pending, reduced place of group %0d (%0d) left from its last count, %s, agree_count %0d",
                       $realtime, c, vote[c], g, place_wrapped[g], agrees ? "agrees" : "differs",
                       agree_count[c][g]);
            lines++;
          end else if (place_valid[g] && !wrapped_valid[g]) begin
            pending++;
            if (lines < LINE_LIMIT)
              $display("vote_probe: %0t vote of group %0d (%0d) pending, group %0d counted again with its reduced place not yet valid",
                       $realtime, c, vote[c], g);
            lines++;
          end
        end
      end

      if (trace_all) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (refusal[g] && !refusal_q[g])
            $display("vote_probe: %0t refusal of group %0d", $realtime, g);
          if (group_counted[g] != counted_q[g])
            $display("vote_probe: %0t group %0d counted %0d", $realtime, g, group_counted[g]);
          if (vote_valid[g] != vote_valid_q[g])
            $display("vote_probe: %0t vote of group %0d valid %0d (%0d)", $realtime, g, vote_valid[g], vote[g]);
        end
        if (vote_won)
          $display("vote_probe: %0t vote won", $realtime);
        if (late != '0)
          $display("vote_probe: %0t lanes late %04h", $realtime, late);
        if (starved != '0)
          $display("vote_probe: %0t lanes starved %04h", $realtime, starved);
        if (phase != phase_q)
          $display("vote_probe: %0t window phase %0d", $realtime, phase);

        // Kept differences taken while a third group is aligned but not counted
        if (lower_pair && !lower_pair_q)
          $display("vote_probe: %0t kept differences from the lower pair level, eligible %04b, counted levels%s",
                   $realtime, group_eligible, levels_text());
        if (groups_counted == 3'd1 && groups_counted_q > 3'd1)
          for (int g = 0; g < GROUPS; g++)
            if (group_level[g] != '0)
              $display("vote_probe: %0t group %0d counted alone at level %0d, kept difference %0d (valid %0d)",
                       $realtime, g, group_level[g], kept_diff[g], kept_valid[g]);

        // Pair rule while an aligned group is marked late
        if (marked_pair && !marked_pair_q)
          $display("vote_probe: %0t pair rule with aligned groups marked late, aligned %04b, eligible %04b, counted levels%s",
                   $realtime, group_aligned, group_eligible, levels_text());

        // Reduction of a vote into -L/2 .. L/2 - 1
        for (int g = 0; g < GROUPS; g++) begin
          if (!vote_valid[g])
            reduce_cycles[g] = 0;
          if (vote_valid[g] && !vote_wrapped[g]) begin
            if (reduce_cycles[g] == 0)
              raw_vote[g] = int'(vote[g]);
            reduce_cycles[g]++;
          end
          if (vote_valid[g] && vote_wrapped[g] && reduce_cycles[g] > 0) begin
            $display("vote_probe: %0t vote of group %0d counts after %0d reduction cycles (raw %0d, reduced %0d)",
                     $realtime, g, reduce_cycles[g], raw_vote[g], vote[g]);
            reduce_cycles[g] = 0;
          end
        end
      end

      lower_pair_q     <= lower_pair;
      marked_pair_q    <= marked_pair;
      groups_counted_q <= groups_counted;

      vote_valid_q <= vote_valid;
      counted_q    <= group_counted;
      refusal_q    <= refusal;
      phase_q      <= phase;
    end
  end

  final
    $display("vote_probe: cycles of a pending vote with a stale reduced place %0d (agreeing %0d), with a place not yet reduced %0d",
             stale, stale_agreeing, pending);

endmodule
