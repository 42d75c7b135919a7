// ============================================================================
// arming_monitor.sv : testbench check of the initial alignment's arming
// ============================================================================

`timescale 1ns/1fs

module arming_monitor #(
  parameter int LANES         = 16,
  parameter int ALIGN_WINDOW  = 32,
  parameter int OUTPUT_LAG    = 8,
  parameter int MATCH_SPAN    = 3,
  parameter int THRESHOLD     = 16,
  parameter int COMPARE_DELAY = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [9:0]       pattern_length,
  input  logic             fwd_valid,
  input  logic [LANES-1:0] fwd_active,
  input  logic [35:0]      fwd_word [LANES],
  input  logic [31:0]      align_block [LANES][4],
  input  logic [LANES-1:0] match,
  input  logic [LANES-1:0] searching,
  input  logic             waiting,
  input  logic             reference_valid,
  input  logic             sync_armed,
  input  logic [LANES-1:0] initial_member,
  input  logic [LANES-1:0] in_sync
);

  localparam int HISTORY = 8;

  // A plusarg moves the expected arming point, so that make arming-monitor-check
  // can see the check fail on a wrong expectation.
  int shift = 0;

  initial
    if (!$value$plusargs("arm_shift=%d", shift))
      shift = 0;

  int               forwards;
  logic [35:0]      history [LANES][HISTORY];
  logic [1:0]       pipe_valid;
  int               pipe_index  [2];
  logic [LANES-1:0] pipe_active [2];

  logic             reset_seen  = 1'b0;
  logic             window_open = 1'b0;
  logic             armed_seen;
  int               first_index;
  int               arm_index;
  int               since_arm;
  logic [LANES-1:0] in_sync_q;
  int               alignments_checked = 0;
  int               starts_checked     = 0;

  // A match seen in the match stage of the controller belongs to the forward
  // two cycles earlier, whose word is the last of the alignment block.
  always @(posedge clk) begin
    logic [LANES-1:0] opening;
    logic             due;
    int               starts;

    if (!rst_n) begin
      reset_seen  <= 1'b1;
      forwards    <= 0;
      pipe_valid  <= '0;
      window_open <= 1'b0;
      armed_seen  <= 1'b0;
      since_arm   <= 0;
      in_sync_q   <= '0;
    end else if (reset_seen) begin
      // Forward index and match stage
      if (fwd_valid) begin
        forwards <= forwards + 1;
        for (int l = 0; l < LANES; l++)
          history[l][forwards % HISTORY] <= fwd_word[l];
      end
      pipe_valid     <= {pipe_valid[0], fwd_valid};
      pipe_index[0]  <= forwards;
      pipe_active[0] <= fwd_valid ? fwd_active : '0;
      pipe_index[1]  <= pipe_index[0];
      pipe_active[1] <= pipe_active[0];

      // Window start at the first match of a searching lane
      opening = pipe_valid[1] && pipe_index[1] >= MATCH_SPAN ? match & pipe_active[1] & searching : '0;
      if (waiting) begin
        window_open <= 1'b0;
        if (run && opening != '0) begin
          window_open <= 1'b1;
          armed_seen  <= 1'b0;
          since_arm   <= 0;
          first_index <= pipe_index[1] - MATCH_SPAN;
          arm_index   <= pipe_index[1] - MATCH_SPAN + int'(pattern_length)
                       + 2 * ALIGN_WINDOW + OUTPUT_LAG + shift;
          for (int l = 0; l < LANES; l++)
            if (opening[l]) begin
              int differ;
              differ = 0;
              for (int k = 0; k < 4; k++)
                differ += $countones(history[l][(pipe_index[1] - MATCH_SPAN + k) % HISTORY][31:0]
                                     ^ align_block[l][k]);
              if (!history[l][(pipe_index[1] - MATCH_SPAN) % HISTORY][32] || differ > THRESHOLD)
                $error("arming_monitor: lane %0d has no alignment block at forward %0d (%0d bits differ) at %t",
                       l, pipe_index[1] - MATCH_SPAN, differ, $realtime);
            end
        end
      end else if (!window_open) begin
        $error("arming_monitor: the initial window opened without a first match at %t", $realtime);
      end

      // Arming due L + 2W + 8 forwards past the first match, once the reference
      // is applied
      due = window_open && fwd_valid && reference_valid && forwards >= arm_index;
      if (window_open && !waiting && !armed_seen) begin
        if (sync_armed && !due)
          $error("arming_monitor: armed at forward %0d, %0d past the first match at %0d, expected %0d at %t",
                 forwards, forwards - first_index, first_index, arm_index - first_index, $realtime);
        else if (!sync_armed && due)
          $error("arming_monitor: not armed at forward %0d, %0d past the first match at %0d at %t",
                 forwards, forwards - first_index, first_index, $realtime);
        else if (sync_armed)
          alignments_checked <= alignments_checked + 1;
        if (sync_armed) begin
          armed_seen <= 1'b1;
          since_arm  <= 1;
        end
      end else if (armed_seen && since_arm < COMPARE_DELAY) begin
        since_arm <= since_arm + 1;
      end

      // A lane of the initial alignment enters sync on a word read at or after
      // the arming, which reaches in_sync COMPARE_DELAY cycles later.
      starts = 0;
      for (int l = 0; l < LANES; l++)
        if (in_sync[l] && !in_sync_q[l] && initial_member[l]) begin
          if (!window_open || !armed_seen || since_arm < COMPARE_DELAY)
            $error("arming_monitor: lane %0d of the initial alignment entered sync before the arming at %t",
                   l, $realtime);
          else
            starts++;
        end
      starts_checked <= starts_checked + starts;
      in_sync_q <= in_sync;
    end
  end

  final
    $display("arming_monitor: initial alignments armed as specified %0d, lane compare starts after the arming %0d, shift %0d",
             alignments_checked, starts_checked, shift);

endmodule
