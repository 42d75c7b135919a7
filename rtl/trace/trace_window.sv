// ============================================================================
// trace_window.sv : trace states, trigger acceptance and window bounds
// ============================================================================

module trace_window
  import manresa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Entry at the write stage
  input  logic             entry_present,
  input  logic             entry_raw,
  input  logic             entry_output_valid,
  input  logic [63:0]      entry_cycles,
  input  logic [15:0]      entry_in_sync,
  input  logic [15:0]      entry_enabled,

  input  logic [TRIGGER_SOURCES-1:0] hit,
  input  logic             resync_rise,
  input  logic             run_rise,

  // Configuration registers
  input  logic             arm,
  input  logic [TRIGGER_SOURCES-1:0] trigger_enable,
  input  logic [15:0]      trigger_lanes,
  input  logic [15:0]      skp_lanes,
  input  logic [10:0]      pre_trigger,
  input  logic [10:0]      post_trigger,
  input  logic [7:0]       raw_every,
  input  logic [31:0]      os_match_value,
  input  logic [31:0]      os_match_mask,

  // Configuration of the open window
  output logic             raw_mode,
  output logic [15:0]      window_lanes,
  output logic [31:0]      window_match_value,
  output logic [31:0]      window_match_mask,
  output logic [15:0]      window_skp_lanes,

  // Trace buffer write
  output logic             write_enable,
  output logic [10:0]      write_address,
  output logic             write_mark,

  // Record slots and crossing
  input  logic [9:0]       slots_free,
  input  logic             rec_abort,
  output logic             slot_reserve,
  output logic [1:0]       slot_reserve_count,

  // Drain
  output logic             drain_start,
  output logic [10:0]      drain_address,
  output logic [11:0]      drain_entries,
  input  logic             drain_done,

  // Header fields of the window
  output logic [31:0]      header_number,
  output logic [2:0]       header_source,
  output logic             header_truncated,
  output logic             header_closed,
  output logic [31:0]      header_index,
  output logic [63:0]      header_timestamp,
  output logic [15:0]      header_in_sync,
  output logic [15:0]      header_enabled,
  output logic [15:0]      header_payload,
  output logic [10:0]      header_pre,
  output logic [10:0]      header_post,
  output logic [31:0]      header_table_count,
  output logic             table_hold,

  // Status
  output logic [2:0]       state,
  output logic             busy,
  output logic [31:0]      trigger_number,
  output logic [31:0]      triggers_rejected,
  output logic             trigger_event
);

  localparam logic [2:0] S_IDLE   = 3'd0;
  localparam logic [2:0] S_REFILL = 3'd1;
  localparam logic [2:0] S_ARMED  = 3'd2;
  localparam logic [2:0] S_POST   = 3'd3;
  localparam logic [2:0] S_DRAIN  = 3'd4;

  localparam logic [10:0] PRE_LIMIT_ALIGNED = 11'd1799;
  localparam logic [10:0] PRE_LIMIT_RAW     = 11'd2047;
  localparam logic [11:0] CAP_ALIGNED       = 12'd1800;
  localparam logic [11:0] CAP_RAW           = 12'd2048;
  localparam logic [11:0] RAW_ONE_SLOT      = 12'd1636;
  localparam logic [7:0]  QUIET_LAST        = 8'd255;

  // ==========================================================================
  // Window bounds from the registers
  // ==========================================================================

  // The bounds take four pipeline stages, so a register write reaches a re-arm
  // four cycles later, well inside the gap between two register accesses. After
  // a reset, ARM waits until the pipeline holds register values.
  logic [7:0]  raw_count;
  logic [3:0]  bounds_filled;
  logic        bounds_valid;

  logic        a_raw;
  logic [10:0] a_pre, a_post;

  logic        b_raw;
  logic [10:0] b_pre, b_post;

  logic        c_raw, c_truncated;
  logic [10:0] c_pre, c_post;
  logic [11:0] c_entries;

  logic        d_raw, d_truncated;
  logic [10:0] d_pre, d_post;
  logic [11:0] d_entries;
  logic [15:0] d_payload;
  logic [1:0]  d_slots;

  logic [10:0] b_limit;
  logic [11:0] c_cap;
  logic [11:0] c_sum;

  assign bounds_valid = bounds_filled[3];
  assign b_limit      = a_raw ? PRE_LIMIT_RAW : PRE_LIMIT_ALIGNED;
  assign c_cap   = b_raw ? CAP_RAW : CAP_ALIGNED;
  assign c_sum   = 12'(b_pre) + 12'(b_post);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_raw <= 1'b0; a_pre <= '0; a_post <= '0;
      b_raw <= 1'b0; b_pre <= '0; b_post <= '0;
      c_raw <= 1'b0; c_truncated <= 1'b0; c_pre <= '0; c_post <= '0; c_entries <= '0;
      d_raw <= 1'b0; d_truncated <= 1'b0; d_pre <= '0; d_post <= '0; d_entries <= '0;
      d_payload <= '0; d_slots <= 2'd1;
      bounds_filled <= '0;
    end else begin
      bounds_filled <= {bounds_filled[2:0], 1'b1};

      a_raw  <= raw_every != '0 && raw_count >= raw_every - 8'd1;
      a_pre  <= pre_trigger;
      a_post <= post_trigger;

      b_raw  <= a_raw;
      b_pre  <= a_pre > b_limit ? b_limit : a_pre;
      b_post <= a_post;

      c_raw       <= b_raw;
      c_pre       <= b_pre;
      c_truncated <= c_sum >= c_cap;
      c_post      <= c_sum >= c_cap ? 11'(c_cap - 12'd1 - 12'(b_pre)) : b_post;
      c_entries   <= c_sum >= c_cap ? c_cap : c_sum + 12'd1;

      d_raw       <= c_raw;
      d_pre       <= c_pre;
      d_post      <= c_post;
      d_truncated <= c_truncated;
      d_entries   <= c_entries;
      d_payload   <= c_raw ? (16'(c_entries) << 4) + (16'(c_entries) << 2)
                           : (16'(c_entries) << 4) + (16'(c_entries) << 1);
      d_slots     <= c_raw && c_entries > RAW_ONE_SLOT ? 2'd2 : 2'd1;
    end

  // ==========================================================================
  // Triggers
  // ==========================================================================

  logic [TRIGGER_SOURCES-1:0] window_enable;
  logic [1:0]  window_slots;
  logic [10:0] window_pre;
  logic [10:0] window_post;

  logic [TRIGGER_SOURCES-1:0] live_hit;
  logic        any_trigger;
  logic [2:0]  source;
  logic        this_entry;
  logic        slots_ok;
  logic        accept;
  logic        reject;

  assign live_hit    = hit & window_enable & {TRIGGER_SOURCES{arm}};
  assign any_trigger = |live_hit;

  always_comb begin
    source = 3'd0;
    for (int s = TRIGGER_SOURCES - 1; s >= 0; s--)
      if (live_hit[s]) source = 3'(s + 1);
  end

  // Mismatch, ordered-set and SKP-length triggers mark the word that raised
  // them, and the others mark the next entry written.
  assign this_entry = source == 3'd3 || source == 3'd5 || source == 3'd6;

  assign slots_ok = slots_free >= 10'(window_slots) && !rec_abort;
  assign accept   = any_trigger && state == S_ARMED && slots_ok && !resync_rise;
  assign reject   = any_trigger && !accept;

  assign busy = state != S_IDLE && !(state == S_ARMED && slots_ok);

  // ==========================================================================
  // Indices
  // ==========================================================================

  logic        restart;
  logic [31:0] word_count;
  logic [31:0] entry_count;
  logic [31:0] word_index;
  logic [31:0] word_next;
  logic [31:0] entry_index;

  assign restart     = resync_rise || run_rise;
  assign word_index  = restart ? '0 : word_count;
  assign word_next   = word_index + 32'(entry_output_valid);
  assign entry_index = restart ? '0 : entry_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_count  <= '0;
      entry_count <= '0;
    end else begin
      word_count  <= word_next;
      entry_count <= entry_index + 32'd1;
    end

  // ==========================================================================
  // States
  // ==========================================================================

  logic        pending;
  logic        aborted;
  logic [10:0] refill_count;
  logic [10:0] refill_next;
  logic [10:0] post_count;
  logic        window_full;
  logic [7:0]  quiet_count;
  logic [11:0] kept_entries;
  logic        window_closed;

  assign write_enable = (state == S_REFILL || state == S_ARMED || state == S_POST) &&
                        entry_present && entry_raw == raw_mode;
  assign write_mark   = write_enable &&
                        ((accept && this_entry) || (state == S_POST && pending));

  assign refill_next = refill_count + 11'(write_enable);
  assign window_full = write_mark ? window_post == '0
                                  : state == S_POST && !pending && write_enable &&
                                    post_count + 11'd1 == window_post;

  // An aligned window closes after 256 core cycles in POST without an entry,
  // twice the clock monitor's loss time, so a pause that the lanes ride out
  // never closes it.
  assign window_closed = state == S_POST && !rec_abort && !write_enable &&
                         quiet_count == QUIET_LAST;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state              <= S_IDLE;
      raw_mode           <= 1'b0;
      window_enable      <= '0;
      window_lanes       <= '0;
      window_match_value <= '0;
      window_match_mask  <= '0;
      window_skp_lanes   <= '0;
      window_slots       <= 2'd1;
      window_pre         <= '0;
      window_post        <= '0;
      header_truncated   <= 1'b0;
      header_closed      <= 1'b0;
      header_payload     <= '0;
      drain_entries      <= '0;
      raw_count          <= '0;
      pending            <= 1'b0;
      aborted            <= 1'b0;
      refill_count       <= '0;
      post_count         <= '0;
      quiet_count        <= '0;
      kept_entries       <= '0;
      write_address      <= '0;
      drain_start        <= 1'b0;
      drain_address      <= '0;
      header_number      <= '0;
      header_source      <= '0;
      header_index       <= '0;
      header_timestamp   <= '0;
      header_in_sync     <= '0;
      header_enabled     <= '0;
      header_table_count <= '0;
      table_hold         <= 1'b0;
      slot_reserve       <= 1'b0;
      trigger_number     <= '0;
      triggers_rejected  <= '0;
      trigger_event      <= 1'b0;
    end else begin
      drain_start   <= 1'b0;
      slot_reserve  <= accept;
      trigger_event <= any_trigger;

      // Counters
      trigger_number    <= resync_rise ? 32'(any_trigger) : trigger_number + 32'(any_trigger);
      triggers_rejected <= resync_rise ? 32'(reject) : triggers_rejected + 32'(reject);

      // Trace buffer
      if (write_enable) write_address <= write_address + 11'd1;

      // Accepted trigger, with the header of a window that closes before its
      // trigger entry
      if (accept) begin
        header_number      <= trigger_number + 32'd1;
        header_source      <= source;
        pending            <= !write_mark;
        raw_count          <= raw_mode ? '0 : raw_count + 8'(raw_count != '1);
        header_index       <= word_next;
        header_timestamp   <= entry_cycles;
        header_in_sync     <= '0;
        header_enabled     <= entry_enabled;
        header_table_count <= word_next;
      end

      // Entries kept if the window closes early
      if (accept)
        kept_entries <= 12'(window_pre) + 12'(write_mark);
      else if (state == S_POST && write_enable)
        kept_entries <= kept_entries + 12'd1;

      if (accept || write_enable) quiet_count <= '0;
      else if (state == S_POST)   quiet_count <= quiet_count + 8'd1;

      if (window_closed) begin
        header_closed  <= 1'b1;
        drain_entries  <= kept_entries;
        header_payload <= (16'(kept_entries) << 4) + (16'(kept_entries) << 1);
        if (pending) drain_address <= write_address - window_pre;
      end

      // Trigger entry
      if (write_mark) begin
        pending            <= 1'b0;
        post_count         <= '0;
        drain_address      <= write_address - window_pre;
        header_index       <= raw_mode ? entry_index : word_index;
        header_timestamp   <= entry_cycles;
        header_in_sync     <= entry_in_sync;
        header_enabled     <= entry_enabled;
        header_table_count <= word_next;
      end else if (state == S_POST && write_enable) begin
        post_count <= post_count + 11'd1;
      end

      // The lane path's stamp table follows the live stamps until the cycle
      // after the trigger entry, and holds until the next window opens.
      if (write_mark)
        table_hold <= 1'b1;
      else if (state == S_IDLE || state == S_REFILL || state == S_ARMED)
        table_hold <= 1'b0;

      unique case (state)
        S_IDLE:
          if (arm && bounds_valid) state <= S_REFILL;

        S_REFILL:
          if (!arm)
            state <= S_IDLE;
          else if (resync_rise)
            refill_count <= 11'(write_enable);
          else begin
            refill_count <= refill_next;
            if (refill_next >= window_pre) state <= S_ARMED;
          end

        S_ARMED:
          if (!arm)
            state <= S_IDLE;
          else if (resync_rise) begin
            state        <= S_REFILL;
            refill_count <= 11'(write_enable);
          end else if (accept) begin
            state       <= window_full ? S_DRAIN : S_POST;
            drain_start <= window_full;
          end

        S_POST:
          if (rec_abort) begin
            state   <= S_DRAIN;
            aborted <= 1'b1;
          end else if (window_full || window_closed) begin
            state       <= S_DRAIN;
            drain_start <= 1'b1;
          end

        S_DRAIN:
          if (aborted ? !rec_abort : drain_done)
            state <= arm ? S_REFILL : S_IDLE;
          else if (rec_abort)
            aborted <= 1'b1;

        default:
          state <= S_IDLE;
      endcase

      // Re-arm: the configuration of the next window
      if ((state == S_IDLE && arm && bounds_valid) ||
          (state == S_DRAIN && arm && (aborted ? !rec_abort : drain_done))) begin
        raw_mode           <= d_raw;
        window_pre         <= d_pre;
        window_post        <= d_post;
        window_slots       <= d_slots;
        header_truncated   <= d_truncated;
        header_closed      <= 1'b0;
        header_payload     <= d_payload;
        drain_entries      <= d_entries;
        window_enable      <= trigger_enable;
        window_lanes       <= trigger_lanes;
        window_match_value <= os_match_value;
        window_match_mask  <= os_match_mask;
        window_skp_lanes   <= skp_lanes;
        refill_count       <= '0;
        pending            <= 1'b0;
        aborted            <= 1'b0;
      end else if (state == S_DRAIN && (aborted ? !rec_abort : drain_done)) begin
        aborted <= 1'b0;
      end
    end

  assign slot_reserve_count = window_slots;
  assign header_pre         = window_pre;
  assign header_post        = window_post;

endmodule
