// ============================================================================
// sdram_controller.sv : SDRAM ring of record slots, write drain and read
// ============================================================================

module sdram_controller #(
  parameter int POWER_UP_CYCLES  = 20000,
  parameter int REFRESH_INTERVAL = 700,
  parameter int CAPTURE_LATENCY  = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_half_up,
  input  logic        stream_half_up,

  // Record crossing, SDRAM half
  input  logic        record_valid,
  input  logic [35:0] record_word,
  input  logic        record_next_valid,
  output logic        record_pop,
  input  logic [9:0]  record_words_available,
  input  logic        reserve_event,
  input  logic        record_end_event,

  // Stream crossing, SDRAM half
  output logic        stream_push,
  output logic [35:0] stream_word,
  input  logic [9:0]  stream_used,
  input  logic        record_done_event,

  // Ring counts for the core domain
  output logic [9:0]  stored_slots,
  output logic [9:0]  stored_records,
  output logic [10:0] committed_slots,
  output logic [9:0]  committed_records,
  output logic [7:0]  freed_records,
  output logic [10:0] dropped_records,
  output logic        ready,
  input  logic        snapshot_take,

  // SDRAM pins, values for the I/O registers
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [3:0]  sdram_dqm,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // ==========================================================================
  // Timing in cycles of 10 ns
  // ==========================================================================

  localparam int T_RP       = 2;
  localparam int T_RCD      = 2;
  localparam int T_RAS      = 5;
  localparam int T_WR       = 2;
  localparam int T_RFC      = 7;
  localparam int T_MRD      = 2;
  localparam int INIT_REFRESHES = 8;
  localparam int BURST_WORDS    = 64;

  // A WRITE after a READ leaves two idle data cycles after the last read word
  // (CAS latency 3, burst of 8), so the SDRAM has released DQ before the
  // device drives it.
  localparam int READ_TO_WRITE = 3 + 8 + 2;
  localparam int WRITE_TO_READ = 8;

  // Mode register: burst of 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_011;

  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [3:0] {
    S_POWER_UP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_DISCARD,
    S_REFRESH_PRECHARGE,
    S_REFRESH,
    S_OPEN,
    S_PRECHARGE,
    S_ACTIVATE,
    S_BURST,
    S_WAIT
  } state_t;

  // ==========================================================================
  // Crossing states
  // ==========================================================================

  logic rec_up;
  logic rec_was_up;
  logic stream_up;

  cell_sync #(.WIDTH(2)) u_crossing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rec_half_up, stream_half_up}),
    .q     ({rec_up, stream_up})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rec_was_up <= 1'b0;
    else        rec_was_up <= rec_up;

  // ==========================================================================
  // Registers
  // ==========================================================================

  state_t      state;
  state_t      resume;
  logic [14:0] wait_count;
  logic [3:0]  init_refreshes;

  logic [9:0]  refresh_timer;
  logic [2:0]  refresh_pending;

  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [3:0]  bank_precharge_wait [4];
  logic [3:0]  write_block;
  logic [3:0]  read_block;

  // Burst target
  logic        burst_write;
  logic        last_burst_write;
  logic [23:0] burst_address;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [3:0]  burst_commands;
  logic [2:0]  beat;
  logic        burst_started;
  logic        write_stop;
  logic        read_cut;

  // Write side of the ring
  logic [8:0]  write_slot;
  logic [16:0] write_offset;
  logic        write_at_start;
  logic        write_two_slots;
  logic        write_complete;
  logic        commit_due;
  logic        write_ready;
  logic [7:0]  ends_seen;
  logic [7:0]  ends_taken;
  logic [9:0]  records_pending;
  logic        reserve_seen;

  // Read side of the ring
  logic [8:0]  read_slot;
  logic [16:0] read_offset;
  logic [16:0] read_word;
  logic [16:0] read_length;
  logic        read_two_slots;
  logic        read_length_valid;
  logic [9:0]  readable;
  logic        read_end_taken;
  logic        read_ready;
  logic [16:0] read_remaining;
  logic        read_last_burst;
  logic        write_at_limit;

  // Freeing
  logic [8:0]  free_slot;
  logic [3:0]  free_pending;
  logic        done_seen;

  // Slot table lookups
  logic        lookup_free;
  logic        lookup_read;
  logic        lookup_free_done;
  logic        lookup_read_done;
  logic        lookup_free_ram;
  logic        lookup_read_ram;
  logic [35:0] table_ram_word;
  logic [35:0] table_word;
  logic        table_write;

  // Read capture
  localparam int CAPTURE_STAGES = CAPTURE_LATENCY + 2;
  logic [2:0]  capture_pipe [CAPTURE_STAGES];
  logic [2:0]  beat_token;
  logic [31:0] dq_in_q;

  // Commands for the I/O registers
  logic [3:0]  command;
  logic [3:0]  command_next;
  logic [1:0]  ba_next;
  logic [12:0] a_next;

  // ==========================================================================
  // Event inputs
  // ==========================================================================

  // Events from a crossing half pass one flop here, because the half's reset
  // can clear them at any moment and they feed counters.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reserve_seen <= 1'b0;
      done_seen    <= 1'b0;
    end else begin
      reserve_seen <= reserve_event;
      done_seen    <= record_done_event;
    end

  // ==========================================================================
  // Readiness, registered
  // ==========================================================================

  logic        head_first;
  logic        head_last;
  logic        end_in_fifo;
  logic [16:0] write_limit;

  assign head_first  = record_word[33];
  assign head_last   = record_word[32];
  assign end_in_fifo = $signed(ends_seen - ends_taken) > 0;
  assign write_limit = write_two_slots ? 17'd65536 : 17'd32768;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ready    <= 1'b0;
      read_ready      <= 1'b0;
      read_remaining  <= '0;
      read_last_burst <= 1'b0;
      write_at_limit  <= 1'b0;
    end else begin
      write_ready <= rec_up && record_valid && (record_next_valid || head_last)
                     && (record_words_available >= 10'(BURST_WORDS) || end_in_fifo)
                     && (!write_at_start || head_first);
      read_ready  <= stream_up && read_length_valid && readable != 0
                     && stream_used <= 10'(512 - 2 * BURST_WORDS);
      read_remaining  <= read_length - read_offset;
      read_last_burst <= read_length - read_offset <= 17'(BURST_WORDS);
      write_at_limit  <= write_offset >= write_limit;
    end

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  logic        idle_settled;
  logic        commit;
  logic [1:0]  commit_slots;
  logic        start_refresh;
  logic        start_discard;
  logic        start_write;
  logic        start_read;
  logic [16:0] burst_length;
  logic        stop_now;
  logic        issue_write;
  logic        pop_word;
  logic        burst_end;
  logic        discard_end;
  logic        precharge_all_ok;
  logic [23:0] write_address;
  logic [23:0] read_address;

  assign write_address = {write_slot, 15'd0} + 24'(write_offset);
  assign read_address  = {read_slot, 15'd0} + 24'(read_offset);
  assign precharge_all_ok = bank_precharge_wait[0] == 0 && bank_precharge_wait[1] == 0
                         && bank_precharge_wait[2] == 0 && bank_precharge_wait[3] == 0;

  // A word is taken from the record crossing on every beat of a write burst
  // until the record's last word, and in S_DISCARD
  assign pop_word = state == S_BURST && burst_write && !write_stop
                    && (burst_started || (beat == 0 && write_block == 0));
  assign record_pop = pop_word || (state == S_DISCARD && record_valid)
                      || (state == S_IDLE && rec_up && record_valid && write_at_start
                          && !head_first);
  assign issue_write = pop_word && beat == 0;

  // A read burst that saw the stream crossing down ends without another READ,
  // because the reset rewinds the read position and the rest of the burst would
  // send words of the old position ahead of the record sent again.
  assign burst_end   = state == S_BURST
                       && (((burst_started || command_next != CMD_NOP) && beat == 3'd7
                            && (burst_commands == 0 || (burst_write && (write_stop || stop_now || !rec_up))
                                || (!burst_write && (!stream_up || read_cut))))
                           || (!burst_write && read_cut && !burst_started));
  assign discard_end = state == S_DISCARD && (!rec_up || (record_valid && head_last));

  assign stop_now    = pop_word && (head_last || write_offset + 1'b1 >= write_limit);

`ifndef SYNTHESIS
  // Write bursts pop without looking at the valid flag, because readiness
  // counted the words beforehand, and commit_due stands in for a completed
  // record in S_IDLE. Both are checked only after a reset has been seen,
  // because registers start at random values in two-state simulation.
  bit checking;

  initial begin
    checking = 1'b0;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    checking = 1'b1;
  end

  always @(posedge clk)
    if (checking && pop_word && rec_half_up && rec_up && !record_valid)
      $error("sdram_controller: write burst beat without a record word");

  always @(posedge clk)
    if (checking && rec_up && commit_due != (write_complete && state == S_IDLE))
      $error("sdram_controller: registered commit differs from the completed record in S_IDLE");
`endif

  // Arbitration waits one cycle after a burst or a commit, so that the
  // registered readiness reflects the words already taken
  assign start_refresh = state == S_IDLE && idle_settled && refresh_pending != 0;
  assign start_discard = state == S_IDLE && idle_settled && !start_refresh
                         && rec_up && record_valid && write_at_limit;
  assign start_write   = state == S_IDLE && idle_settled && !start_refresh && !start_discard
                         && write_ready && (!read_ready || !last_burst_write);
  assign start_read    = state == S_IDLE && idle_settled && !start_refresh && !start_discard
                         && !start_write && read_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) idle_settled <= 1'b0;
    else        idle_settled <= state == S_IDLE && !commit && !start_refresh && !start_discard
                                && !start_write && !start_read;

  always_comb begin
    command_next = CMD_NOP;
    ba_next      = burst_bank;
    a_next       = '0;
    case (state)
      S_POWER_UP:          command_next = CMD_INHIBIT;
      S_INIT_PRECHARGE:    begin command_next = CMD_PRECHARGE; a_next[10] = 1'b1; end
      S_INIT_REFRESH:      command_next = CMD_REFRESH;
      S_INIT_MODE:         begin command_next = CMD_MODE; ba_next = '0; a_next = MODE; end
      S_REFRESH_PRECHARGE: if (precharge_all_ok) begin command_next = CMD_PRECHARGE; a_next[10] = 1'b1; end
      S_REFRESH:           command_next = CMD_REFRESH;
      S_PRECHARGE:         if (bank_precharge_wait[burst_bank] == 0) command_next = CMD_PRECHARGE;
      S_ACTIVATE:          begin command_next = CMD_ACTIVE; a_next = burst_row; end
      S_BURST: begin
        a_next = {4'd0, burst_address[8:0]};
        if (burst_write) begin
          if (issue_write) command_next = CMD_WRITE;
        end else if (beat == 0 && burst_commands != 0 && stream_up && !read_cut
                     && (burst_started || read_block == 0)) begin
          command_next = CMD_READ;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= S_POWER_UP;
      resume           <= S_IDLE;
      wait_count       <= 15'(POWER_UP_CYCLES - 1);
      init_refreshes   <= '0;
      ready            <= 1'b0;
      burst_write      <= 1'b0;
      last_burst_write <= 1'b0;
      burst_address    <= '0;
      burst_bank       <= '0;
      burst_row        <= '0;
      burst_commands   <= '0;
      burst_length     <= '0;
      beat             <= '0;
      burst_started    <= 1'b0;
      write_stop       <= 1'b0;
      read_cut         <= 1'b0;
      bank_open        <= '0;
      for (int b = 0; b < 4; b++) bank_row[b] <= '0;
    end else begin
      case (state)

        // Initialization
        S_POWER_UP:
          if (wait_count == 0) state <= S_INIT_PRECHARGE;
          else                 wait_count <= wait_count - 1'b1;
        S_INIT_PRECHARGE: begin
          state      <= S_WAIT;
          resume     <= S_INIT_REFRESH;
          wait_count <= 15'(T_RP - 2);
        end
        S_INIT_REFRESH: begin
          init_refreshes <= init_refreshes + 1'b1;
          state          <= S_WAIT;
          resume         <= state_t'(init_refreshes == 4'(INIT_REFRESHES - 1) ? S_INIT_MODE : S_INIT_REFRESH);
          wait_count     <= 15'(T_RFC - 2);
        end
        S_INIT_MODE: begin
          state      <= S_WAIT;
          resume     <= S_IDLE;
          wait_count <= 15'(T_MRD - 2);
        end

        S_WAIT:
          if (wait_count == 0) begin
            state <= resume;
            if (resume == S_IDLE) ready <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end

        // Arbitration at a burst boundary
        S_IDLE:
          if (start_refresh) begin
            state <= S_REFRESH_PRECHARGE;
          end else if (start_discard) begin
            state <= S_DISCARD;
          end else if (start_write) begin
            burst_write   <= 1'b1;
            burst_address <= write_address;
            burst_bank    <= write_address[10:9];
            burst_row     <= write_address[23:11];
            state         <= S_OPEN;
          end else if (start_read) begin
            burst_write      <= 1'b0;
            burst_address    <= read_address;
            burst_bank       <= read_address[10:9];
            burst_row        <= read_address[23:11];
            burst_length     <= read_length;
            burst_commands   <= read_remaining >= 17'(BURST_WORDS) ? 4'd8
                                : 4'(read_remaining[5:3]) + 4'(read_remaining[2:0] != 0);
            state            <= S_OPEN;
          end

        // Words past the reserved slots are dropped up to the record's end
        S_DISCARD:
          if (discard_end) state <= S_IDLE;

        // Refresh with every bank closed
        S_REFRESH_PRECHARGE:
          if (precharge_all_ok) begin
            bank_open  <= '0;
            state      <= S_WAIT;
            resume     <= S_REFRESH;
            wait_count <= 15'(T_RP - 2);
          end
        S_REFRESH: begin
          state      <= S_WAIT;
          resume     <= S_IDLE;
          wait_count <= 15'(T_RFC - 2);
        end

        // Row management
        S_OPEN: begin
          beat          <= '0;
          burst_started <= 1'b0;
          write_stop    <= 1'b0;
          read_cut      <= 1'b0;
          if (burst_write) burst_commands <= 4'd8;
          if (!bank_open[burst_bank])                    state <= S_ACTIVATE;
          else if (bank_row[burst_bank] != burst_row)    state <= S_PRECHARGE;
          else                                           state <= S_BURST;
        end
        S_PRECHARGE:
          if (bank_precharge_wait[burst_bank] == 0) begin
            bank_open[burst_bank] <= 1'b0;
            state      <= S_WAIT;
            resume     <= S_ACTIVATE;
            wait_count <= 15'(T_RP - 2);
          end
        S_ACTIVATE: begin
          bank_open[burst_bank] <= 1'b1;
          bank_row[burst_bank]  <= burst_row;
          state      <= S_WAIT;
          resume     <= S_BURST;
          wait_count <= 15'(T_RCD - 2);
        end

        // Eight-word commands every eight cycles
        S_BURST: begin
          if (!burst_write && !stream_up)
            read_cut <= 1'b1;
          if (burst_started || command_next != CMD_NOP) begin
            burst_started <= 1'b1;
            beat          <= beat + 1'b1;
            if (beat == 0) begin
              burst_commands <= burst_commands - 1'b1;
              burst_address  <= burst_address + 24'd8;
            end
            if (stop_now || (burst_write && !rec_up))
              write_stop <= 1'b1;
          end
          if (burst_end) begin
            last_burst_write <= burst_write;
            state            <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end

  // ==========================================================================
  // Bank and bus timers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) bank_precharge_wait[b] <= '0;
      write_block <= '0;
      read_block  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (command_next == CMD_ACTIVE && burst_bank == 2'(b))
          bank_precharge_wait[b] <= 4'(T_RAS - 1);
        else if (command_next == CMD_WRITE && burst_bank == 2'(b))
          bank_precharge_wait[b] <= 4'(7 + T_WR - 1);
        else if (command_next == CMD_READ && burst_bank == 2'(b))
          bank_precharge_wait[b] <= 4'd7;
        else if (bank_precharge_wait[b] != 0)
          bank_precharge_wait[b] <= bank_precharge_wait[b] - 1'b1;
      end

      if (command_next == CMD_READ)  write_block <= 4'(READ_TO_WRITE - 1);
      else if (write_block != 0)     write_block <= write_block - 1'b1;
      if (command_next == CMD_WRITE) read_block  <= 4'(WRITE_TO_READ - 1);
      else if (read_block != 0)      read_block  <= read_block - 1'b1;
    end

  // ==========================================================================
  // Refresh timer
  // ==========================================================================

  // The request period is shorter than tREFI by more than the longest burst,
  // so that every interval between two refreshes stays within tREFI.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_timer   <= '0;
      refresh_pending <= '0;
    end else begin
      if (!ready || refresh_timer == 10'(REFRESH_INTERVAL - 1))
        refresh_timer <= '0;
      else
        refresh_timer <= refresh_timer + 1'b1;

      if (state == S_REFRESH)
        refresh_pending <= refresh_pending - 1'b1;
      else if (ready && refresh_timer == 10'(REFRESH_INTERVAL - 1) && refresh_pending != 3'd7)
        refresh_pending <= refresh_pending + 1'b1;
    end

  // ==========================================================================
  // Pins
  // ==========================================================================

  assign command = command_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sdram_cke    <= 1'b0;
      sdram_cs_n   <= 1'b1;
      sdram_ras_n  <= 1'b1;
      sdram_cas_n  <= 1'b1;
      sdram_we_n   <= 1'b1;
      sdram_ba     <= '0;
      sdram_a      <= '0;
      sdram_dqm    <= 4'hF;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
    end else begin
      sdram_cke <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      sdram_ba  <= ba_next;
      sdram_a   <= a_next;

      // Write data follow their command, one word per beat, masked after the
      // record's last word
      if (pop_word) begin
        sdram_dq_out <= record_word[31:0];
        sdram_dqm    <= 4'h0;
        sdram_dq_oe  <= 1'b1;
      end else if (state == S_BURST && burst_write && burst_started) begin
        sdram_dqm    <= 4'hF;
        sdram_dq_oe  <= 1'b1;
      end else begin
        sdram_dqm    <= ready ? 4'h0 : 4'hF;
        sdram_dq_oe  <= 1'b0;
      end
    end

  // ==========================================================================
  // Write side of the ring
  // ==========================================================================

  // A record commits after the burst that wrote its last word, or after the
  // words past its slots have been dropped
  assign commit = rec_up && commit_due;
  assign commit_slots = write_two_slots ? 2'd2 : 2'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_slot      <= '0;
      write_offset    <= '0;
      write_at_start  <= 1'b1;
      write_two_slots <= 1'b0;
      write_complete  <= 1'b0;
      commit_due      <= 1'b0;
      ends_seen       <= '0;
      ends_taken      <= '0;
    end else if (!rec_up) begin
      write_offset    <= '0;
      write_at_start  <= 1'b1;
      write_complete  <= 1'b0;
      commit_due      <= 1'b0;
      ends_seen       <= '0;
      ends_taken      <= '0;
    end else begin
      if (record_end_event)
        ends_seen <= ends_seen + 1'b1;
      if (record_pop && record_valid && head_last)
        ends_taken <= ends_taken + 1'b1;

      if (pop_word || (state == S_DISCARD && record_valid)) begin
        if (write_at_start)
          write_two_slots <= record_word[35:34] == 2'd2;
        if (write_offset < write_limit || write_at_start) begin
          write_offset   <= write_offset + 1'b1;
          write_at_start <= 1'b0;
        end
        if (head_last)
          write_complete <= 1'b1;
      end

      // Registered form of write_complete in S_IDLE, which a record reaches
      // only from the burst or discard that took its last word
      commit_due <= (burst_end || discard_end)
                    && (write_complete || ((pop_word || state == S_DISCARD && record_valid) && head_last));

      if (commit) begin
        write_slot     <= write_slot + 9'(commit_slots);
        write_offset   <= '0;
        write_at_start <= 1'b1;
        write_complete <= 1'b0;
      end
    end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  // One entry per record start slot: the length in words and the slot count
  assign table_write = commit;

  cell_ram_sdp #(.WIDTH(36), .DEPTH(512), .AW(9)) u_slot_table (
    .wr_clk  (clk),
    .wr_en   (table_write),
    .wr_addr (write_slot),
    .wr_data ({18'd0, write_two_slots, write_offset}),
    .rd_clk  (clk),
    .rd_en   (lookup_free || lookup_read),
    .rd_addr (lookup_free ? free_slot : read_slot),
    .rd_data (table_ram_word)
  );

  // One lookup at a time, with the RAM output registered once more
  logic lookup_busy;

  assign lookup_busy = lookup_free_ram || lookup_read_ram || lookup_free_done || lookup_read_done;
  assign lookup_free = free_pending != 0 && !lookup_busy;
  assign lookup_read = !lookup_free && !read_length_valid && readable != 0 && !lookup_busy && stream_up
                       && !read_end_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lookup_free_ram  <= 1'b0;
      lookup_read_ram  <= 1'b0;
      lookup_free_done <= 1'b0;
      lookup_read_done <= 1'b0;
      table_word       <= '0;
    end else begin
      lookup_free_ram  <= lookup_free;
      lookup_read_ram  <= lookup_read;
      lookup_free_done <= lookup_free_ram;
      lookup_read_done <= lookup_read_ram;
      table_word       <= table_ram_word;
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_table_bits;
  assign unused_table_bits = table_word[35:18];
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Read side and freeing
  // ==========================================================================

  logic       read_record_end;
  logic       free_now;
  logic [1:0] free_slots;
  logic [9:0] stored_records_next;
  logic [9:0] stored_slots_next;
  logic [9:0] readable_next;

  // The last burst of a record moves the read position to the next record as
  // it starts, since the burst carries its own address and length. The
  // readable count follows one cycle later to keep the arbitration out of its
  // adder, and the next lookup waits for it.
  assign read_record_end = start_read && read_last_burst;
  assign free_now   = lookup_free_done && stored_records != 0;
  assign free_slots = table_word[17] ? 2'd2 : 2'd1;

  always_comb begin
    stored_records_next = stored_records + 10'(commit) - 10'(free_now);
    stored_slots_next   = stored_slots + (commit ? 10'(commit_slots) : 10'd0)
                        - (free_now ? 10'(free_slots) : 10'd0);
    readable_next       = readable + 10'(commit) - 10'(read_end_taken);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stored_records    <= '0;
      stored_slots      <= '0;
      readable          <= '0;
      read_end_taken    <= 1'b0;
      free_slot         <= '0;
      free_pending      <= '0;
      read_slot         <= '0;
      read_offset       <= '0;
      read_length       <= '0;
      read_two_slots    <= 1'b0;
      read_length_valid <= 1'b0;
    end else begin
      stored_records <= stored_records_next;
      stored_slots   <= stored_slots_next;

      free_pending <= free_pending + 4'(done_seen) - 4'(lookup_free_done);
      if (free_now)
        free_slot <= free_slot + 9'(free_slots);

      if (lookup_read_done) begin
        read_length       <= table_word[16:0];
        read_two_slots    <= table_word[17];
        read_length_valid <= 1'b1;
      end

      if (start_read)
        read_offset <= read_offset + 17'(BURST_WORDS);

      if (read_record_end) begin
        read_slot         <= read_slot + (read_two_slots ? 9'd2 : 9'd1);
        read_offset       <= '0;
        read_length_valid <= 1'b0;
      end

      read_end_taken <= read_record_end;
      readable       <= readable_next;

      // A host-domain reset sends every unfreed record again, oldest first
      if (!stream_up) begin
        read_slot         <= free_now ? free_slot + 9'(free_slots) : free_slot;
        read_offset       <= '0;
        read_length_valid <= 1'b0;
        readable          <= stored_records_next;
      end
    end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Each beat of a read burst sends a token {word, first, last} down a delay
  // line that matches the I/O registers and the CAS latency. The burst keeps
  // its own copy of the length, because the next record's length is looked
  // up while the last beats are still on the bus.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_word <= '0;
    else if (start_read)
      read_word <= read_offset;
    else if (state == S_BURST && !burst_write && (burst_started || command_next == CMD_READ))
      read_word <= read_word + 1'b1;

  always_comb begin
    beat_token = '0;
    if (state == S_BURST && !burst_write && (burst_started || command_next == CMD_READ)
        && stream_up && read_word < burst_length)
      beat_token = {1'b1, read_word == 0, read_word == burst_length - 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < CAPTURE_STAGES; i++) capture_pipe[i] <= '0;
      dq_in_q <= '0;
    end else begin
      capture_pipe[0] <= stream_up ? beat_token : 3'd0;
      for (int i = 1; i < CAPTURE_STAGES; i++)
        capture_pipe[i] <= stream_up ? capture_pipe[i-1] : 3'd0;
      dq_in_q <= sdram_dq_in;
    end

  assign stream_push = capture_pipe[CAPTURE_STAGES-1][2];
  assign stream_word = {2'b00, capture_pipe[CAPTURE_STAGES-1][1:0], dq_in_q};

  // ==========================================================================
  // Counts for the core domain
  // ==========================================================================

  // Records reserved by the core and not yet committed are dropped when the
  // record crossing is reset under a running controller
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      committed_slots   <= '0;
      committed_records <= '0;
      records_pending   <= '0;
      freed_records     <= '0;
      dropped_records   <= '0;
    end else begin
      if (!rec_up) begin
        committed_slots   <= '0;
        committed_records <= '0;
        records_pending   <= '0;
      end else begin
        committed_slots   <= committed_slots + (commit ? 11'(commit_slots) : 11'd0);
        committed_records <= committed_records + 10'(commit);
        records_pending   <= records_pending + 10'(reserve_seen) - 10'(commit);
      end

      if (snapshot_take)
        freed_records <= 8'(free_now);
      else if (free_now && freed_records != 8'hFF)
        freed_records <= freed_records + 1'b1;

      if (snapshot_take)
        dropped_records <= '0;
      else if (rec_was_up && !rec_up)
        dropped_records <= dropped_records + 11'(records_pending);
    end

endmodule
