// ============================================================================
// lane_path.sv : sixteen lanes from bits to aligned, compared words
// ============================================================================

module lane_path
  import manresa_pkg::*;
(
  input  logic                 core_clk, core_rst_n,
  input  logic [3:0]           group_clk,
  input  logic [3:0]           group_rst_n,
  input  logic [3:0]           eb_rd_rst_n,
  input  logic [15:0][7:0]     lane_bits,
  input  logic [3:0]           group_present,
  input  logic [3:0]           group_stop,
  input  logic                 run,
  input  logic                 resync,
  input  logic [15:0]          lane_enable,
  input  logic [9:0]           pattern_length,
  input  logic [15:0]          counter_clear, snapshot,
  input  logic                 lp_wr, lp_rd,
  input  logic [15:0]          lp_addr,
  input  logic [31:0]          lp_wdata,
  output logic [31:0]          lp_rdata,
  output logic [15:0]          lane_in_sync, lane_locked,
  output logic                 eb_overflow,
  output logic [8:0]           align_reference,
  output logic                 align_reference_valid,

  output logic                 aligned_valid,
  output logic [8:0]           aligned_gen_addr,
  output logic [15:0]          aligned_in_sync,
  output manresa_pkg::lane_word_t aligned_word [16],
  output logic [15:0]          aligned_mismatch,
  output logic [15:0]          raw_pop,
  output manresa_pkg::lane_word_t raw_word [16],
  output manresa_pkg::lane_state_t lane_state [16],

  output logic [15:0]          aligned_skp_changed,
  input  logic                 stamp_table_hold,
  input  logic [15:0]          stamp_table_in_sync,
  input  logic                 stamp_table_shift,
  output logic [manresa_pkg::STAMP_BITS-1:0] stamp_table_word
);

  // ==========================================================================
  // Reset leaves
  // ==========================================================================

  // Every reset of this path reaches its units through registered leaves, one
  // clock after its synchronizer. Each lane's receiver and buffer write side
  // share one group-clock leaf, and each buffer read side has its own
  // core-clock leaf, so that parts that talk to each other release together.
  localparam int LEAF_GLUE     = 0;
  localparam int LEAF_DELETION = 1;
  localparam int LEAF_ALIGN    = 2;
  localparam int LEAF_LANE     = 3;
  localparam int CORE_LEAVES   = LEAF_LANE + NUM_LANES;

  logic [CORE_LEAVES-1:0] unit_rst_n;
  logic [NUM_LANES-1:0]   lane_group_rst_n;
  logic [NUM_LANES-1:0]   lane_read_rst_n;
  logic                   glue_rst_n;

  reset_tree #(.LEAVES(CORE_LEAVES)) u_core_reset_tree (
    .clk        (core_clk),
    .root_rst_n (core_rst_n),
    .rst_n      (unit_rst_n)
  );

  assign glue_rst_n = unit_rst_n[LEAF_GLUE];

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group_reset
    reset_tree #(.LEAVES(LANES_PER_GROUP)) u_group_reset_tree (
      .clk        (group_clk[g]),
      .root_rst_n (group_rst_n[g]),
      .rst_n      (lane_group_rst_n[LANES_PER_GROUP*g +: LANES_PER_GROUP])
    );

    reset_tree #(.LEAVES(LANES_PER_GROUP)) u_read_reset_tree (
      .clk        (core_clk),
      .root_rst_n (eb_rd_rst_n[g]),
      .rst_n      (lane_read_rst_n[LANES_PER_GROUP*g +: LANES_PER_GROUP])
    );
  end

  // ==========================================================================
  // Receivers and elastic buffers
  // ==========================================================================

  logic [NUM_LANES-1:0] rx_valid;
  lane_word_t           rx_word [NUM_LANES];
  logic [NUM_LANES-1:0] rx_locked;

  logic [NUM_LANES-1:0] head_valid;
  lane_word_t           head_word [NUM_LANES];
  logic [FILL_BITS-1:0] rd_fill [NUM_LANES];
  logic [NUM_LANES-1:0] rd_arrival;
  logic [NUM_LANES-1:0] rd_overflow;
  logic [NUM_LANES-1:0] pop;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    localparam int G = l / LANES_PER_GROUP;

    lane_receiver u_receiver (
      .clk        (group_clk[G]),
      .rst_n      (lane_group_rst_n[l]),
      .lane_bits  (lane_bits[l]),
      .word_valid (rx_valid[l]),
      .word       (rx_word[l]),
      .locked     (rx_locked[l])
    );

    elastic_buffer u_buffer (
      .wr_clk      (group_clk[G]),
      .wr_rst_n    (lane_group_rst_n[l]),
      .wr_valid    (rx_valid[l]),
      .wr_word     (rx_word[l]),
      .rd_clk      (core_clk),
      .rd_rst_n    (lane_read_rst_n[l]),
      .head_valid  (head_valid[l]),
      .head_word   (head_word[l]),
      .pop         (pop[l]),
      .rd_fill     (rd_fill[l]),
      .rd_arrival  (rd_arrival[l]),
      .rd_overflow (rd_overflow[l])
    );
  end

  // Block lock into the core domain
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    cell_sync #(.WIDTH(LANES_PER_GROUP)) u_lock_sync (
      .clk   (core_clk),
      .rst_n (glue_rst_n),
      .d     (rx_locked[LANES_PER_GROUP*g +: LANES_PER_GROUP]),
      .q     (lane_locked[LANES_PER_GROUP*g +: LANES_PER_GROUP])
    );
  end

  // ==========================================================================
  // Deletion and forwarding
  // ==========================================================================

  logic [NUM_LANES-1:0] lane_ready;
  logic [NUM_LANES-1:0] drop_req;
  logic [NUM_LANES-1:0] refused;
  logic signed [FIFO_AW:0] refused_offset;
  logic                 fwd_valid;
  lane_word_t           fwd_word [NUM_LANES];
  logic [NUM_LANES-1:0] fwd_active;
  logic [NUM_LANES-1:0] active;
  logic [NUM_LANES-1:0] level_checked;
  logic [NUM_LANES-1:0]  aligned;
  logic [DELAY_BITS-1:0] delay [NUM_LANES];

  // Join and leave pulses are not used here, since the alignment state
  // follows the active mask itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES-1:0] lane_joined;
  logic [NUM_LANES-1:0] lane_left;
  /* verilator lint_on UNUSEDSIGNAL */

  // A group stop leads the reset of the group's buffer read sides, so its
  // lanes are out of the mask before the reset clears their heads and fills,
  // which forward and every lane's pop take in the same cycle.
  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      lane_ready <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++)
        lane_ready[l] <= lane_enable[l] && run && group_present[l / LANES_PER_GROUP] &&
                         !group_stop[l / LANES_PER_GROUP] && lane_locked[l] &&
                         lane_read_rst_n[l];
    end

  deletion_controller u_deletion (
    .clk         (core_clk),
    .rst_n       (unit_rst_n[LEAF_DELETION]),
    .pattern_length (pattern_length),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .rd_fill     (rd_fill),
    .delay       (delay),
    .aligned     (aligned),
    .rd_arrival  (rd_arrival),
    .lane_ready  (lane_ready),
    .drop_req    (drop_req),
    .refused     (refused),
    .refused_offset (refused_offset),
    .pop         (pop),
    .fwd_valid   (fwd_valid),
    .fwd_word    (fwd_word),
    .fwd_active  (fwd_active),
    .active      (active),
    .lane_joined (lane_joined),
    .lane_left     (lane_left),
    .level_checked (level_checked)
  );

  // ==========================================================================
  // Forward stage and buffer events
  // ==========================================================================

  logic                 stage_valid;
  lane_word_t           stage_word [NUM_LANES];
  logic [NUM_LANES-1:0] stage_active;
  logic [NUM_LANES-1:0] active_q;
  logic [NUM_LANES-1:0] header_event;
  logic [NUM_LANES-1:0] skp_event;
  logic [NUM_LANES-1:0] skp_in_mask;
  logic [NUM_LANES-1:0] skp_first;
  logic [NUM_LANES-1:0] overflow_q;
  logic [FILL_BITS-1:0] fill_q [NUM_LANES];

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      stage_valid  <= 1'b0;
      stage_active <= '0;
      active_q     <= '0;
      raw_pop      <= '0;
      header_event <= '0;
      skp_event    <= '0;
      skp_in_mask  <= '0;
      skp_first    <= '0;
      overflow_q   <= '0;
      eb_overflow  <= 1'b0;
    end else begin
      stage_valid  <= fwd_valid;
      stage_active <= fwd_valid ? fwd_active : '0;
      active_q     <= active;
      raw_pop      <= pop & head_valid;
      overflow_q   <= rd_overflow;
      eb_overflow  <= |(rd_overflow & lane_enable);
      for (int l = 0; l < NUM_LANES; l++) begin
        header_event[l] <= pop[l] && head_valid[l] &&
                           head_word[l][TAG_BLOCK_START] && head_word[l][TAG_HDR_ERR];
        skp_event[l]    <= pop[l] && head_valid[l] &&
                           head_word[l][TAG_BLOCK_START] && head_word[l][TAG_SKP];
        skp_in_mask[l]  <= active[l] && pop[l] && head_valid[l] && head_word[l][TAG_SKP];
        skp_first[l]    <= head_word[l][TAG_BLOCK_START];
      end
    end

  // SKP words deleted in the mask since the lane's last forward
  // The count runs one cycle behind the deletion decision, as fwd_word does,
  // so it holds every deletion before the forward that fwd_word carries. It
  // starts only at a set's first word, because a lane that joins inside a set
  // would otherwise keep a length that depends on the cycle of its join.
  logic [SKP_COUNT_BITS-1:0] skp_count  [NUM_LANES];
  logic [SKP_COUNT_BITS-1:0] skp_length [NUM_LANES];

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        skp_count[l]  <= '0;
        skp_length[l] <= '0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (!active_q[l] || (fwd_valid && fwd_active[l]))
          skp_count[l] <= '0;
        else if (skp_in_mask[l] && skp_first[l])
          skp_count[l] <= SKP_COUNT_BITS'(1);
        else if (skp_in_mask[l] && skp_count[l] != '0 && skp_count[l] != '1)
          skp_count[l] <= skp_count[l] + 1'b1;

        if (fwd_valid && fwd_active[l] && skp_count[l] != '0)
          skp_length[l] <= skp_count[l];
      end
    end

  // Words without reset or enable
  // Every reader qualifies these words with stage_valid, raw_pop or a later
  // valid, so they load each cycle and keep the forward strobe off 576 flops.
  // A forwarded word never carries its own SKP tag, so the tag bit is free
  // to flag the first word after a deleted set.
  always_ff @(posedge core_clk)
    for (int l = 0; l < NUM_LANES; l++) begin
      stage_word[l]          <= fwd_word[l];
      stage_word[l][TAG_SKP] <= skp_count[l] != '0;
      raw_word[l]            <= head_word[l];
      fill_q[l]              <= rd_fill[l];
    end

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic [FIFO_AW-1:0]    write_addr;
  logic [FIFO_AW-1:0]    read_base;
  logic [FIFO_AW-1:0]    gen_addr;
  logic                  sync_armed;
  logic [NUM_LANES-1:0]  searching;
  logic [NUM_LANES-1:0]  initial_member;
  logic [NUM_LANES-1:0]  match;
  logic [NUM_LANES-1:0]  check_fail;
  logic [NUM_LANES-1:0]  in_sync;
  logic [NUM_LANES-1:0]  sync_failed;

  align_controller u_align (
    .clk                (core_clk),
    .rst_n              (unit_rst_n[LEAF_ALIGN]),
    .run                (run),
    .pattern_length     (pattern_length),
    .fwd_valid          (stage_valid),
    .fwd_active         (stage_active),
    .active             (active_q),
    .match              (match),
    .check_fail         (check_fail),
    .overflow           (overflow_q),
    .write_addr         (write_addr),
    .read_base          (read_base),
    .gen_addr           (gen_addr),
    .sync_armed         (sync_armed),
    .searching          (searching),
    .aligned            (aligned),
    .initial_member     (initial_member),
    .delay              (delay),
    .drop_req           (drop_req),
    .refused            (refused),
    .refused_offset     (refused_offset),
    .reference_position (align_reference),
    .reference_valid    (align_reference_valid)
  );

  // ==========================================================================
  // Expected-stream load registers
  // ==========================================================================

  logic [3:0]           select_lane;
  logic                 select_broadcast;
  logic [FIFO_AW-1:0]   select_addr;
  logic                 tag_os;

  logic [NUM_LANES-1:0] pattern_we;
  logic [FIFO_AW-1:0]   pattern_addr;
  lane_word_t           pattern_word;

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      select_lane      <= '0;
      select_broadcast <= 1'b0;
      select_addr      <= '0;
      tag_os           <= 1'b0;
      pattern_we       <= '0;
      pattern_addr     <= '0;
      pattern_word     <= '0;
    end else begin
      pattern_we <= '0;
      if (lp_wr) begin
        case (lp_addr)
          REG_PATTERN_SELECT: begin
            select_lane      <= lp_wdata[3:0];
            select_broadcast <= lp_wdata[4];
            select_addr      <= lp_wdata[16 +: FIFO_AW];
          end
          REG_PATTERN_DATA: begin
            pattern_we   <= select_broadcast ? '1 : NUM_LANES'(1) << select_lane;
            pattern_addr <= select_addr;
            pattern_word <= {1'b0, 1'b0, tag_os, select_addr[1:0] == 2'd0, lp_wdata};
            select_addr  <= select_addr + 1'b1;
          end
          REG_PATTERN_TAGS:
            tag_os <= lp_wdata[0];
          default: ;
        endcase
      end
    end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [31:0] lane_rdata [NUM_LANES];
  logic [15:0] aligned_skp;
  logic [7:0]  read_page;
  logic [3:0]  read_lane;
  logic [3:0]  read_index;

  assign read_page  = lp_addr[15:8];
  assign read_lane  = lp_addr[7:4];
  assign read_index = lp_addr[3:0];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_deskew
    deskew_lane u_deskew (
      .clk            (core_clk),
      .rst_n          (unit_rst_n[LEAF_LANE + l]),
      .fwd_valid      (stage_valid),
      .fwd_active     (stage_active[l]),
      .fwd_word       (stage_word[l]),
      .lane_active    (active_q[l]),
      .write_addr     (write_addr),
      .read_base      (read_base),
      .gen_addr       (gen_addr),
      .sync_armed     (sync_armed),
      .aligned        (aligned[l]),
      .level_checked  (level_checked[l]),
      .initial_member (initial_member[l]),
      .delay          (delay[l]),
      .match          (match[l]),
      .check_fail     (check_fail[l]),
      .in_sync        (in_sync[l]),
      .sync_failed    (sync_failed[l]),
      .pattern_we     (pattern_we[l]),
      .pattern_addr   (pattern_addr),
      .pattern_word   (pattern_word),
      .header_error   (header_event[l]),
      .skp_deleted    (skp_event[l]),
      .fill           (fill_q[l]),
      .counter_clear  (counter_clear[l]),
      .snapshot       (snapshot[l]),
      .out_word       (aligned_word[l]),
      .out_in_sync    (aligned_in_sync[l]),
      .out_mismatch   (aligned_mismatch[l]),
      .out_skp        (aligned_skp[l]),
      .reg_index      (read_index),
      .reg_rdata      (lane_rdata[l])
    );
  end

  // Common part of the aligned output, as deep as the lanes' compare pipeline
  localparam int COMPARE_STAGES = 3;

  logic               output_valid_pipe [COMPARE_STAGES];
  logic [FIFO_AW-1:0] output_gen_pipe   [COMPARE_STAGES];

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      for (int i = 0; i < COMPARE_STAGES; i++) begin
        output_valid_pipe[i] <= 1'b0;
        output_gen_pipe[i]   <= '0;
      end
    end else begin
      output_valid_pipe[0] <= stage_valid;
      if (stage_valid) output_gen_pipe[0] <= gen_addr;
      for (int i = 1; i < COMPARE_STAGES; i++) begin
        output_valid_pipe[i] <= output_valid_pipe[i-1];
        if (output_valid_pipe[i-1]) output_gen_pipe[i] <= output_gen_pipe[i-1];
      end
    end

  assign aligned_valid    = output_valid_pipe[COMPARE_STAGES-1];
  assign aligned_gen_addr = output_gen_pipe[COMPARE_STAGES-1];

  // ==========================================================================
  // SKP stamps
  // ==========================================================================

  // Output-word index
  // The trace unit numbers a word one cycle later, at its entry stage, so
  // this copy takes the RUN and resync edges one cycle early and gives the
  // word at the aligned output the index that the trace will give it.
  logic                        run_last;
  logic                        resync_last;
  logic                        index_restart;
  logic [STAMP_INDEX_BITS-1:0] index_count;
  logic [STAMP_INDEX_BITS-1:0] output_index;

  assign index_restart = (run && !run_last) || (resync && !resync_last);
  assign output_index  = index_restart ? '0 : index_count;

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      run_last    <= 1'b0;
      resync_last <= 1'b0;
      index_count <= '0;
    end else begin
      run_last    <= run;
      resync_last <= resync;
      index_count <= output_index + STAMP_INDEX_BITS'(aligned_valid);
    end

  // Live stamps
  logic [NUM_LANES-1:0]        stamp_load;
  logic [NUM_LANES-1:0]        stamp_valid;
  logic [NUM_LANES-1:0]        reference_valid;
  logic [NUM_LANES-1:0]        stamp_changed;
  logic [SKP_COUNT_BITS-1:0]   stamp_length [NUM_LANES];
  logic [STAMP_INDEX_BITS-1:0] stamp_index  [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_stamp_load
    assign stamp_load[l]          = aligned_valid && aligned_skp[l];
    assign aligned_skp_changed[l] = stamp_load[l] && reference_valid[l] &&
                                    stamp_length[l] != skp_length[l];
  end

  // The reference length is stamp_length, kept across an index restart so
  // that a change just after a resynchronization still fires.
  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      stamp_valid     <= '0;
      reference_valid <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (stamp_load[l])
          stamp_valid[l] <= 1'b1;
        else if (index_restart || (aligned_valid && !aligned_in_sync[l]))
          stamp_valid[l] <= 1'b0;

        if (stamp_load[l])
          reference_valid[l] <= 1'b1;
        else if (aligned_valid && !aligned_in_sync[l])
          reference_valid[l] <= 1'b0;
      end
    end

  // Fields are read only under stamp_valid or reference_valid
  always_ff @(posedge core_clk)
    for (int l = 0; l < NUM_LANES; l++)
      if (stamp_load[l]) begin
        stamp_index[l]   <= output_index;
        stamp_length[l]  <= skp_length[l];
        stamp_changed[l] <= aligned_skp_changed[l];
      end

  // Stamp table
  // The table follows the live stamps until the trace holds it in the cycle
  // after its trigger entry, and is then shifted out lane 0 first. A stamp
  // is kept only for a lane in sync at the trigger entry, which in a raw
  // window can differ from the lane's state at its last output word.
  logic [NUM_LANES-1:0]  table_valid;
  logic [STAMP_BITS-1:0] live_stamp  [NUM_LANES];
  logic [STAMP_BITS-1:0] table_stamp [NUM_LANES];

  assign table_valid = stamp_valid & stamp_table_in_sync;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_live_stamp
    assign live_stamp[l] = {1'b1, stamp_changed[l], stamp_length[l], stamp_index[l]} &
                           {STAMP_BITS{table_valid[l]}};
  end

  always_ff @(posedge core_clk)
    if (!stamp_table_hold || stamp_table_shift) begin
      for (int l = 0; l < NUM_LANES - 1; l++)
        table_stamp[l] <= stamp_table_hold ? table_stamp[l + 1] : live_stamp[l];
      table_stamp[NUM_LANES - 1] <= stamp_table_hold ? '0 : live_stamp[NUM_LANES - 1];
    end

  assign stamp_table_word = table_stamp[0];

  // ==========================================================================
  // Lane state
  // ==========================================================================

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n) begin
      lane_in_sync <= '0;
      for (int l = 0; l < NUM_LANES; l++) lane_state[l] <= LANE_DISABLED;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_state_t next;
        if (!lane_enable[l])
          next = LANE_DISABLED;
        else if (!group_present[l / LANES_PER_GROUP] || !lane_read_rst_n[l])
          next = LANE_NO_CLOCK;
        else if (!lane_locked[l])
          next = LANE_HUNT;
        else if (searching[l])
          next = LANE_SEARCH;
        else if (aligned[l] && in_sync[l])
          next = LANE_IN_SYNC;
        else if (aligned[l] && !sync_failed[l])
          next = LANE_FILL;
        else
          next = LANE_WAIT_JOIN;
        lane_state[l]   <= next;
        lane_in_sync[l] <= next == LANE_IN_SYNC;
      end
    end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (read_page == REG_LANE_BASE[15:8]) begin
      if (read_index == 4'(LREG_STATE))
        read_value = {6'd0, fill_q[read_lane], 1'b0, delay[read_lane], 5'd0, lane_state[read_lane]};
      else
        read_value = lane_rdata[read_lane];
    end else begin
      case (lp_addr)
        REG_PATTERN_SELECT: read_value = {7'd0, select_addr, 11'd0, select_broadcast, select_lane};
        REG_PATTERN_TAGS:   read_value = {31'd0, tag_os};
        default:            read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge glue_rst_n)
    if (!glue_rst_n)  lp_rdata <= '0;
    else if (lp_rd)   lp_rdata <= read_value;

endmodule
