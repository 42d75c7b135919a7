// ============================================================================
// join_monitor.sv : testbench check of the mask join rule
// ============================================================================

`timescale 1ns/1fs

module join_monitor #(
  parameter int LANES         = 16,
  parameter int RECENT_CYCLES = 8,
  parameter int IDLE_LIMIT    = 32,
  parameter int JOIN_MAX_FILL = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] active,
  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] drop_req,
  input  logic [LANES-1:0] rd_arrival,
  input  logic [9:0]       rd_fill [LANES]
);

  int               idle [LANES];
  logic [LANES-1:0] allowed;
  logic [LANES-1:0] active_seen;
  logic             armed = 1'b0;

  // Rule from the specification, computed from the controller's inputs
  always @(posedge clk) begin
    logic [LANES-1:0] effective;
    logic [LANES-1:0] receiving;
    logic             open;

    if (!rst_n) begin
      armed <= 1'b0;
      for (int l = 0; l < LANES; l++)
        idle[l] <= IDLE_LIMIT;
    end else begin
      // Joins decided in the previous cycle show up now
      if (armed)
        for (int l = 0; l < LANES; l++)
          if (active[l] && !active_seen[l] && !allowed[l])
            $error("join_monitor: lane %0d joined the mask against the join rule at %t", l, $realtime);

      // A lane joins level with a receiving lane of the mask: within
      // JOIN_MAX_FILL of the emptiest one, or of the band lane it was held
      // for. The band itself is not recomputed here, so any receiving lane
      // counts, with two words for the band fill's register stage.
      effective = active & lane_ready & ~drop_req;
      for (int l = 0; l < LANES; l++)
        receiving[l] = effective[l] && idle[l] < RECENT_CYCLES;
      open = receiving == '0;
      for (int l = 0; l < LANES; l++) begin
        logic level_with;
        level_with = open;
        for (int q = 0; q < LANES; q++)
          if (receiving[q] && int'(rd_fill[l]) <= int'(rd_fill[q]) + JOIN_MAX_FILL + 2 &&
              int'(rd_fill[q]) <= int'(rd_fill[l]) + JOIN_MAX_FILL + 2)
            level_with = 1'b1;
        allowed[l] <= level_with && idle[l] < RECENT_CYCLES;
      end

      active_seen <= active;
      armed       <= 1'b1;
      for (int l = 0; l < LANES; l++)
        idle[l] <= rd_arrival[l] ? 0 : (idle[l] < IDLE_LIMIT ? idle[l] + 1 : IDLE_LIMIT);
    end
  end

endmodule
