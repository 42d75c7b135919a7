// ============================================================================
// reset_controller.sv : domain reset sequencing on the reference clock
// ============================================================================

module reset_controller #(
  parameter int LOCK_CYCLES     = 64,
  parameter int SOFT_CYCLES     = 64,
  parameter int HALT_CYCLES     = 8,
  parameter int STOP_CYCLES     = 8,
  parameter int FRONTEND_CYCLES = 16,
  parameter int GROUP_CYCLES    = 32,
  parameter int LEAD_CYCLES     = 4
) (
  input  logic       ref_clk,
  input  logic       ref_rst_n,

  input  logic       core_pll_locked,
  input  logic       host_pll_locked,
  input  logic [3:0] group_present,
  output logic [3:0] monitor_hold,

  input  logic       soft_req,
  input  logic [6:0] soft_mask,
  output logic       soft_ack,

  // Host-domain soft reset, held off until the bridge adapter is idle
  output logic       host_reset_pending,
  input  logic       host_reset_ready,

  output logic       rst_core,
  output logic       rst_sdram,
  output logic       rst_host,
  output logic       rst_host_bus,
  output logic       rst_record,
  output logic       rst_stream,
  output logic [3:0] rst_group,

  // Raised LEAD_CYCLES before the matching reset, released with it
  output logic       record_stop,
  output logic       stream_stop,
  output logic [3:0] group_stop,

  output logic [3:0] frontend_stop,
  output logic [3:0] frontend_reset
);

  localparam int SOFT_CORE  = 0;
  localparam int SOFT_SDRAM = 1;
  localparam int SOFT_HOST  = 2;
  localparam int SOFT_GROUP = 3;

  // ==========================================================================
  // PLL lock qualification
  // ==========================================================================

  // PLL 0 clocks the core, SDRAM and group logic, PLL 1 the host domain. A
  // lock is trusted after LOCK_CYCLES steady reference cycles.
  logic [1:0]                     locked_sync;
  logic [$clog2(LOCK_CYCLES)-1:0] lock_count [2];
  logic [1:0]                     lock_ok;
  logic                           core_pll_ok;
  logic                           host_pll_ok;

  cell_sync #(.WIDTH(2)) u_lock_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     ({host_pll_locked, core_pll_locked}),
    .q     (locked_sync)
  );

  for (genvar p = 0; p < 2; p++) begin : g_lock
    always_ff @(posedge ref_clk or negedge ref_rst_n)
      if (!ref_rst_n) begin
        lock_count[p] <= '0;
        lock_ok[p]    <= 1'b0;
      end else if (!locked_sync[p]) begin
        lock_count[p] <= '0;
        lock_ok[p]    <= 1'b0;
      end else if (lock_count[p] == $bits(lock_count[p])'(LOCK_CYCLES - 1)) begin
        lock_ok[p]    <= 1'b1;
      end else begin
        lock_count[p] <= lock_count[p] + 1'b1;
      end
  end

  assign core_pll_ok = lock_ok[0];
  assign host_pll_ok = lock_ok[1];

  // A lost bridge clock also holds the core in reset, because the register
  // bus crossing needs both sides running to leave reset as a unit.
  logic pll_ok;

  assign pll_ok = core_pll_ok && host_pll_ok;

  // ==========================================================================
  // Soft-reset requests
  // ==========================================================================

  // The core side raises soft_req with soft_mask held and drops it when the
  // synchronized level comes back on soft_ack. Only the rising edge starts a
  // pulse, so a core reset that clears soft_req cannot start another one.
  logic                           soft_req_sync;
  logic                           soft_req_last;
  logic                           soft_new;
  logic [6:0]                     soft_active;
  logic [$clog2(SOFT_CYCLES)-1:0] soft_timer;

  cell_sync #(.WIDTH(1)) u_soft_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (soft_req),
    .q     (soft_req_sync)
  );

  assign soft_ack = soft_req_sync;
  assign soft_new = soft_req_sync && !soft_req_last;

  // Core, SDRAM and group domains start at once
  logic [6:0] soft_other_mask;

  assign soft_other_mask = soft_mask & ~(7'd1 << SOFT_HOST);

  // A request first raises its stop flags and starts its pulse LEAD_CYCLES
  // later. A request during a pulse is merged into it.
  logic [6:0]                     soft_pending;
  logic [$clog2(LEAD_CYCLES)-1:0] soft_lead;
  logic [6:0]                     soft_stop;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      soft_req_last <= 1'b0;
      soft_pending  <= '0;
      soft_lead     <= '0;
      soft_active   <= '0;
      soft_timer    <= '0;
    end else begin
      soft_req_last <= soft_req_sync;

      if (soft_new && soft_other_mask != '0) begin
        soft_pending <= soft_pending | soft_other_mask;
        soft_lead    <= $bits(soft_lead)'(LEAD_CYCLES - 1);
      end else if (soft_lead != '0) begin
        soft_lead    <= soft_lead - 1'b1;
      end else begin
        soft_pending <= '0;
      end

      if (soft_pending != '0 && soft_lead == '0 && !(soft_new && soft_other_mask != '0)) begin
        soft_active <= soft_active | soft_pending;
        soft_timer  <= $bits(soft_timer)'(SOFT_CYCLES - 1);
      end else if (soft_timer != '0) begin
        soft_timer  <= soft_timer - 1'b1;
      end else begin
        soft_active <= '0;
      end
    end

  assign soft_stop = soft_pending | soft_active;

  // The host domain waits for the bridge adapter. The adapter answers every
  // packet it has taken, takes no new one, and then raises host_reset_ready,
  // so the answer to the SOFT_RESET write is never cut by its own reset. The
  // pulse then follows after the stop lead. A request that arrives during the
  // lead or the pulse is merged into it, because the adapter is already idle
  // or in reset and holds no answer.
  logic                           host_ready_sync;
  logic                           host_leading;
  logic [$clog2(LEAD_CYCLES)-1:0] host_lead;
  logic                           host_active;
  logic [$clog2(SOFT_CYCLES)-1:0] host_timer;
  logic                           host_start;

  cell_sync #(.WIDTH(1)) u_host_ready_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (host_reset_ready),
    .q     (host_ready_sync)
  );

  assign host_start = host_reset_pending && host_ready_sync && pll_ok;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      host_reset_pending <= 1'b0;
      host_leading       <= 1'b0;
      host_lead          <= '0;
      host_active        <= 1'b0;
      host_timer         <= '0;
    end else begin
      // A PLL 0 loss keeps the request, because the host domain runs on
      // and the adapter stays held off until its own reset.
      if (!host_pll_ok) begin
        host_reset_pending <= 1'b0;
      end else if (soft_new && soft_mask[SOFT_HOST] && !host_active && !host_leading) begin
        host_reset_pending <= 1'b1;
      end else if (host_start) begin
        host_reset_pending <= 1'b0;
      end

      if (host_start) begin
        host_leading <= 1'b1;
        host_lead    <= $bits(host_lead)'(LEAD_CYCLES - 1);
      end else if (host_lead != '0) begin
        host_lead    <= host_lead - 1'b1;
      end else begin
        host_leading <= 1'b0;
      end

      if (host_active && soft_new && soft_mask[SOFT_HOST]) begin
        host_timer  <= $bits(host_timer)'(SOFT_CYCLES - 1);
      end else if (host_leading && host_lead == '0) begin
        host_active <= 1'b1;
        host_timer  <= $bits(host_timer)'(SOFT_CYCLES - 1);
      end else if (host_timer != '0) begin
        host_timer  <= host_timer - 1'b1;
      end else begin
        host_active <= 1'b0;
      end
    end

  // ==========================================================================
  // Group front-end restart
  // ==========================================================================

  // A group to be reset first takes its lanes out of the mask for the stop
  // lead, with its front end still running. A lost group is then halted for
  // a few cycles and its front end is let go,
  // because a stopped front end can stop the group clock as well and the
  // monitor would never see the clock return. Once the clock is present the
  // front end is restarted in order (stop, front-end reset, group reset)
  // with the verdict held.
  typedef enum logic [2:0] {
    GROUP_LEAVE,
    GROUP_HALT,
    GROUP_WAIT_CLOCK,
    GROUP_RESTART,
    GROUP_RUN
  } group_phase_t;

  logic [3:0] group_halted;

  for (genvar g = 0; g < 4; g++) begin : g_group
    group_phase_t                    phase;
    logic [$clog2(GROUP_CYCLES)-1:0] timer;
    logic                            soft_group;

    assign soft_group = soft_stop[SOFT_GROUP + g];

    // Phase sequencing
    always_ff @(posedge ref_clk or negedge ref_rst_n)
      if (!ref_rst_n) begin
        phase <= GROUP_HALT;
        timer <= '0;
      end else begin
        case (phase)
          GROUP_LEAVE:
            if (timer == $bits(timer)'(LEAD_CYCLES - 2)) begin
              phase <= GROUP_HALT;
              timer <= '0;
            end else
              timer <= timer + 1'b1;

          GROUP_HALT:
            if (soft_group)
              timer <= '0;
            else if (timer == $bits(timer)'(HALT_CYCLES - 1)) begin
              phase <= GROUP_WAIT_CLOCK;
              timer <= '0;
            end else
              timer <= timer + 1'b1;

          GROUP_WAIT_CLOCK:
            if (soft_group)
              phase <= GROUP_HALT;
            else if (group_present[g])
              phase <= GROUP_RESTART;

          GROUP_RESTART:
            if (soft_group) begin
              phase <= GROUP_HALT;
              timer <= '0;
            end else if (timer == $bits(timer)'(GROUP_CYCLES - 1)) begin
              phase <= GROUP_RUN;
              timer <= '0;
            end else
              timer <= timer + 1'b1;

          default:
            if (soft_group || !group_present[g]) begin
              phase <= GROUP_LEAVE;
              timer <= '0;
            end
        endcase
      end

    // Registered controls
    always_ff @(posedge ref_clk or negedge ref_rst_n)
      if (!ref_rst_n) begin
        frontend_stop[g]  <= 1'b1;
        frontend_reset[g] <= 1'b1;
        monitor_hold[g]   <= 1'b1;
        group_stop[g]     <= 1'b1;
        group_halted[g]   <= 1'b1;
      end else begin
        frontend_stop[g]  <= (phase == GROUP_HALT) ||
                             (phase == GROUP_RESTART && timer < $bits(timer)'(STOP_CYCLES));
        frontend_reset[g] <= (phase == GROUP_HALT) ||
                             (phase == GROUP_RESTART && timer < $bits(timer)'(FRONTEND_CYCLES));
        monitor_hold[g]   <= (phase == GROUP_HALT) || (phase == GROUP_RESTART);
        group_stop[g]     <= (phase != GROUP_RUN);
        group_halted[g]   <= (phase != GROUP_RUN) && (phase != GROUP_LEAVE);
      end
  end

  // ==========================================================================
  // Domain reset requests
  // ==========================================================================

  // Every request leaves a flop, because each one drives asynchronous resets
  // in another domain and a glitch there would be a reset. A core reset also
  // takes every group domain and the register-bus crossing. The record and
  // stream crossings are reset with either of their two domains, and always
  // LEAD_CYCLES after their stop flags, so that the running side has stopped
  // taking their outputs. A PLL loss resets its own domains at once.
  logic [$clog2(LEAD_CYCLES+1)-1:0] pll_lost_count;
  logic                             pll_late;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n)
      pll_lost_count <= '0;
    else if (pll_ok)
      pll_lost_count <= '0;
    else if (pll_lost_count != $bits(pll_lost_count)'(LEAD_CYCLES))
      pll_lost_count <= pll_lost_count + 1'b1;

  assign pll_late = !pll_ok && pll_lost_count == $bits(pll_lost_count)'(LEAD_CYCLES);

  logic record_stop_next;
  logic stream_stop_next;
  logic record_reset_next;
  logic stream_reset_next;

  assign record_stop_next  = !pll_ok || soft_stop[SOFT_CORE] || soft_stop[SOFT_SDRAM];
  assign stream_stop_next  = !pll_ok || soft_stop[SOFT_SDRAM] || host_leading || host_active;
  assign record_reset_next = pll_late || soft_active[SOFT_CORE] || soft_active[SOFT_SDRAM];
  assign stream_reset_next = pll_late || soft_active[SOFT_SDRAM] || host_active;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      record_stop  <= 1'b1;
      stream_stop  <= 1'b1;
    end else begin
      record_stop  <= record_stop_next;
      stream_stop  <= stream_stop_next;
    end

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      rst_core     <= 1'b1;
      rst_sdram    <= 1'b1;
      rst_host     <= 1'b1;
      rst_host_bus <= 1'b1;
      rst_record   <= 1'b1;
      rst_stream   <= 1'b1;
      rst_group    <= '1;
    end else begin
      rst_core     <= !pll_ok || soft_active[SOFT_CORE];
      rst_sdram    <= !core_pll_ok || soft_active[SOFT_SDRAM];
      rst_host     <= !host_pll_ok || host_active;
      rst_host_bus <= !pll_ok || soft_active[SOFT_CORE] || host_active;
      rst_record   <= record_reset_next;
      rst_stream   <= stream_reset_next;
      rst_group    <= group_halted | {4{!pll_ok || soft_active[SOFT_CORE]}};
    end

`ifndef SYNTHESIS
  // ==========================================================================
  // Stop lead check
  // ==========================================================================

  // Each crossing reset rises only after its stop flag has been high for
  // LEAD_CYCLES cycles. The check looks at the flops' inputs, which lead both
  // outputs by the same cycle. group_halted, one flop ahead of rst_group,
  // must rise LEAD_CYCLES - 1 cycles after group_stop. Registers start at
  // random values in two-state simulation, so the check waits for a reset.
  bit checking;

  initial begin
    checking = 1'b0;
    wait (ref_rst_n === 1'b0);
    wait (ref_rst_n === 1'b1);
    checking = 1'b1;
  end

  int         record_stop_age;
  int         stream_stop_age;
  int         group_stop_age [4];
  logic       record_reset_last;
  logic       stream_reset_last;
  logic [3:0] group_halted_last;

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) begin
      record_stop_age   <= LEAD_CYCLES;
      stream_stop_age   <= LEAD_CYCLES;
      group_stop_age    <= '{default: LEAD_CYCLES};
      record_reset_last <= 1'b1;
      stream_reset_last <= 1'b1;
      group_halted_last <= '1;
    end else begin
      record_stop_age   <= record_stop_next ? record_stop_age + 1 : 0;
      stream_stop_age   <= stream_stop_next ? stream_stop_age + 1 : 0;
      for (int g = 0; g < 4; g++)
        group_stop_age[g] <= group_stop[g] ? group_stop_age[g] + 1 : 0;
      record_reset_last <= record_reset_next;
      stream_reset_last <= stream_reset_next;
      group_halted_last <= group_halted;

      if (checking && record_reset_next && !record_reset_last &&
          record_stop_age < LEAD_CYCLES)
        $error("reset_controller: record crossing reset %0d cycles after its stop",
               record_stop_age);
      if (checking && stream_reset_next && !stream_reset_last &&
          stream_stop_age < LEAD_CYCLES)
        $error("reset_controller: stream crossing reset %0d cycles after its stop",
               stream_stop_age);
      for (int g = 0; g < 4; g++)
        if (checking && group_halted[g] && !group_halted_last[g] &&
            group_stop_age[g] < LEAD_CYCLES - 1)
          $error("reset_controller: group %0d halted %0d cycles after its stop", g,
                 group_stop_age[g]);
    end
`endif

endmodule
