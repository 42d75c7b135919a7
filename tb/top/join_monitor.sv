// ============================================================================
// join_monitor.sv : testbench check of the mask join rule
// ============================================================================

`timescale 1ns/1fs

module join_monitor #(
  parameter int LANES           = 16,
  parameter int LANES_PER_GROUP = 4,
  parameter int RECENT_CYCLES   = 8,
  parameter int IDLE_LIMIT      = 32,
  parameter int JOIN_MAX_FILL   = 4,
  parameter int ALIGN_WINDOW    = 32,
  parameter int SLACK           = 4,
  parameter int SETTLE          = 4,
  parameter int HISTORY         = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] active,
  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] drop_req,
  input  logic [LANES-1:0] rd_arrival,
  input  logic [9:0]       rd_fill [LANES],
  input  logic [LANES-1:0] aligned,
  input  logic [6:0]       delay [LANES],
  input  logic             vote_won,
  input  logic             senior_low,
  input  logic [1:0]       senior_group
);

  localparam int GROUPS = LANES / LANES_PER_GROUP;

  int               idle [LANES];
  int               age  [LANES];
  logic [LANES-1:0] allowed;
  logic [LANES-1:0] active_seen;
  logic             armed = 1'b0;
  logic [HISTORY-1:0] open_history;
  logic [HISTORY-1:0] target_history;
  int               target_seen [HISTORY];
  int               kept [GROUPS];
  logic [GROUPS-1:0] kept_valid = '0;
  int               pair_age = 0;
  logic [LANES-1:0] left_late = '0;

  // Rule from the specification, computed from the controller's inputs. The
  // controller decides on levels a few cycles old, so a join is accepted when
  // the rule held in any of the last HISTORY cycles, within SLACK words.
  always @(posedge clk) begin
    logic [LANES-1:0] effective;
    logic [LANES-1:0] receiving;
    logic             open;
    int               group_top [GROUPS];
    int               first;
    int               second;
    int               first_group;
    int               counted_groups;
    int               aligned_groups;
    int               anchor;
    int               target;
    logic             target_valid;

    if (!rst_n) begin
      armed <= 1'b0;
      kept_valid <= '0;
      pair_age <= 0;
      open_history   <= '0;
      target_history <= '0;
      for (int l = 0; l < LANES; l++) begin
        idle[l] <= IDLE_LIMIT;
        age[l]  <= 0;
      end
    end else begin
      // Joins decided in the previous cycle show up now
      if (armed)
        for (int l = 0; l < LANES; l++)
          if (active[l] && !active_seen[l] && !allowed[l])
            $error("join_monitor: lane %0d joined the mask against the join rule at %t", l, $realtime);

      effective = active & lane_ready & ~drop_req;
      for (int l = 0; l < LANES; l++)
        receiving[l] = effective[l] && idle[l] < RECENT_CYCLES;

      // Old rule: the emptiest receiving lane of the mask, or none receiving
      open = receiving == '0;
      for (int l = 0; l < LANES; l++)
        if (receiving[l] && rd_fill[l] <= 10'(JOIN_MAX_FILL))
          open = 1'b1;

      // Anchor: second highest group level of the counted lanes
      for (int g = 0; g < GROUPS; g++) begin
        group_top[g] = 0;
        for (int i = 0; i < LANES_PER_GROUP; i++) begin
          int l;
          l = LANES_PER_GROUP * g + i;
          if (receiving[l] && aligned[l] && age[l] >= SETTLE && !left_late[l] &&
              int'(rd_fill[l]) + int'(delay[l]) > group_top[g])
            group_top[g] = int'(rd_fill[l]) + int'(delay[l]);
        end
      end
      first  = 0;
      second = 0;
      first_group = 0;
      counted_groups = 0;
      aligned_groups = 0;
      for (int g = 0; g < GROUPS; g++)
        if ((active[LANES_PER_GROUP*g +: LANES_PER_GROUP] & aligned[LANES_PER_GROUP*g +: LANES_PER_GROUP]
             & ~left_late[LANES_PER_GROUP*g +: LANES_PER_GROUP]) != '0)
          aligned_groups++;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_top[g] > first) begin
          second = first;
          first  = group_top[g];
          first_group = g;
        end else if (group_top[g] > second) begin
          second = group_top[g];
        end
        if (group_top[g] != 0)
          counted_groups++;
      end
      // Anchor: second highest, the higher of a pair while no third unmarked
      // group is aligned in the mask, the top of a senior lower pair as the
      // controller finds it, or a lone group's level plus the difference kept
      // while two or more groups were counted for 63 cycles, dropped when no
      // lane of the mask is aligned or a vote wins
      pair_age <= second != 0 && !vote_won ? (pair_age < 63 ? pair_age + 1 : 63) : 0;
      if (second != 0) begin
        anchor = counted_groups == 2 && aligned_groups <= 2 ? first : second;
        if (senior_low && group_top[senior_group] != 0)
          anchor = group_top[senior_group];
        if (pair_age == 63)
          for (int g = 0; g < GROUPS; g++) begin
            kept[g]       <= anchor - group_top[g];
            kept_valid[g] <= group_top[g] != 0;
          end
      end else begin
        anchor = kept_valid[first_group] ? first + kept[first_group] : first;
        if (anchor < 0)
          anchor = 0;
      end
      if ((active & aligned) == '0 || vote_won)
        kept_valid <= '0;
      target_valid = first != 0;
      target       = anchor > ALIGN_WINDOW ? anchor - ALIGN_WINDOW : 0;

      for (int l = 0; l < LANES; l++) begin
        logic ok;
        ok = 1'b0;
        for (int h = 0; h < HISTORY; h++) begin
          if (open_history[h] && !(&target_history))
            ok = 1'b1;
          if (target_history[h] &&
              int'(rd_fill[l]) >= target_seen[h] - JOIN_MAX_FILL - SLACK &&
              int'(rd_fill[l]) <= target_seen[h] + JOIN_MAX_FILL + SLACK)
            ok = 1'b1;
        end
        // The controller's target valid trails the counts by up to three
        // cycles, while its open test takes the fills of the join cycle.
        if (open && !(&{target_history, target_valid}))
          ok = 1'b1;
        allowed[l] <= ok && idle[l] < RECENT_CYCLES;
      end

      open_history   <= {open_history[HISTORY-2:0], open};
      target_history <= {target_history[HISTORY-2:0], target_valid};
      for (int h = HISTORY - 1; h > 0; h--)
        target_seen[h] <= target_seen[h-1];
      target_seen[0] <= target;

      // A lane that leaves while ready, receiving and not dropped by the deskew
      // stage left as late, and counts in no group level until its group
      // restarts or no lane of the mask is aligned.
      for (int l = 0; l < LANES; l++)
        if (!lane_ready[l] || (active & aligned) == '0)
          left_late[l] <= 1'b0;
        else if (active_seen[l] && !active[l] && !drop_req[l] && idle[l] < RECENT_CYCLES)
          left_late[l] <= 1'b1;

      active_seen <= active;
      armed       <= 1'b1;
      for (int l = 0; l < LANES; l++) begin
        idle[l] <= rd_arrival[l] ? 0 : (idle[l] < IDLE_LIMIT ? idle[l] + 1 : IDLE_LIMIT);
        age[l]  <= effective[l] && aligned[l] ? age[l] + 1 : 0;
      end
    end
  end

endmodule
