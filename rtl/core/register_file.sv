// ============================================================================
// register_file.sv : core-domain control and status registers
// ============================================================================

module register_file
  import manresa_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,

  // Register-bus crossing
  output logic             access_ready,
  input  logic             access_valid,
  input  logic             access_we,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  input  logic             access_complete,

  // Lane path registers
  output logic             lp_wr,
  output logic             lp_rd,
  output logic [15:0]      lp_addr,
  output logic [31:0]      lp_wdata,
  input  logic [31:0]      lp_rdata,

  // Control
  output logic             run,
  output logic [15:0]      lane_enable,
  output logic [9:0]       pattern_length,
  output logic [15:0]      counter_clear,
  output logic [15:0]      snapshot,
  output logic [9:0]       warning_level,
  output logic [31:0][6:0] pair_delay,
  output logic [63:0]      cycles,

  // Trace configuration
  output logic             trace_arm,
  output logic             stream_enable,
  output logic             soft_trigger,
  output logic [TRIGGER_SOURCES-1:0] trigger_enable,
  output logic [15:0]      trigger_lanes,
  output logic [15:0]      skp_lanes,
  output logic [10:0]      pre_trigger,
  output logic [10:0]      post_trigger,
  output logic [7:0]       raw_every,
  output logic [31:0]      os_match_value,
  output logic [31:0]      os_match_mask,

  // Status
  input  logic [15:0]      lane_in_sync,
  input  logic [15:0]      lane_locked,
  input  logic [3:0]       group_present,
  input  logic [3:0]       group_in_reset,
  input  logic [8:0]       align_reference,
  input  logic             align_reference_valid,
  input  logic [3:0]       handshake_code,
  input  logic [2:0]       handshake_state,
  input  logic             eb_overflow,
  input  logic             framing_error,
  output logic             elastic_error,
  output logic             drop_error,

  // Trace and record status
  input  logic [2:0]       trace_state,
  input  logic             trace_raw,
  input  logic             trace_busy,
  input  logic [31:0]      trigger_number,
  input  logic [31:0]      triggers_rejected,
  input  logic [31:0]      records_built,
  input  logic [31:0]      records_read,
  input  logic [9:0]       slots_in_use,
  input  logic [31:0]      records_dropped,
  input  logic             records_dropped_event,
  input  logic             sdram_ready,

  // Soft-reset request to the reset controller
  output logic             soft_req,
  output logic [6:0]       soft_mask,
  input  logic             soft_ack
);

  localparam int ERROR_REFUSED  = 0;
  localparam int ERROR_OVERFLOW = 1;
  localparam int ERROR_UNMAPPED = 2;
  localparam int ERROR_FRAMING  = 3;
  localparam int ERROR_DROPPED  = 4;

  logic [4:0] error_flags;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        lane_path_hit;
  logic        pair_delay_hit;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  assign lane_path_hit  = (access_addr[15:4] == 12'h001) || (access_addr[15:8] == 8'h01);
  assign pair_delay_hit = (access_addr[15:5] == 11'h002);

  logic [63:0] cycles_snapshot;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;

    if (pair_delay_hit) begin
      read_value = {25'b0, pair_delay[access_addr[4:0]]};
      writable   = 1'b1;
    end else begin
      case (access_addr)
        REG_ID:             read_value = ID_VALUE;
        REG_VERSION:        read_value = VERSION_VALUE;
        REG_CONTROL:        begin read_value = {31'b0, run};            writable = 1'b1; end
        REG_LANE_ENABLE:    begin read_value = {16'b0, lane_enable};    writable = 1'b1; end
        REG_PATTERN_LENGTH: begin read_value = {22'b0, pattern_length}; writable = 1'b1; end
        REG_SOFT_RESET:     writable = 1'b1;
        REG_LANE_IN_SYNC:   read_value = {16'b0, lane_in_sync};
        REG_LANE_LOCKED:    read_value = {16'b0, lane_locked};
        REG_GROUP_STATUS:   read_value = {24'b0, group_in_reset, group_present};
        REG_ERROR_FLAGS:    begin read_value = {27'b0, error_flags};    writable = 1'b1; end
        REG_HANDSHAKE:      read_value = {25'b0, handshake_state, handshake_code};
        REG_WARNING_LEVEL:  begin read_value = {22'b0, warning_level};  writable = 1'b1; end
        REG_CYCLES_LO:      read_value = cycles_snapshot[31:0];
        REG_CYCLES_HI:      read_value = cycles_snapshot[63:32];
        REG_ALIGN_STATUS:   read_value = {15'b0, align_reference_valid, 7'b0, align_reference};
        REG_TRACE_CONTROL:  begin read_value = {30'b0, stream_enable, trace_arm}; writable = 1'b1; end
        REG_TRIGGER_ENABLE: begin read_value = 32'(trigger_enable);      writable = 1'b1; end
        REG_TRIGGER_LANES:  begin read_value = {16'b0, trigger_lanes};   writable = 1'b1; end
        REG_PRE_TRIGGER:    begin read_value = {21'b0, pre_trigger};     writable = 1'b1; end
        REG_POST_TRIGGER:   begin read_value = {21'b0, post_trigger};    writable = 1'b1; end
        REG_RAW_EVERY:      begin read_value = {24'b0, raw_every};       writable = 1'b1; end
        REG_OS_MATCH_VALUE: begin read_value = os_match_value;           writable = 1'b1; end
        REG_OS_MATCH_MASK:  begin read_value = os_match_mask;            writable = 1'b1; end
        REG_TRIGGER_NUMBER: read_value = trigger_number;
        REG_TRIGGERS_REJ:   read_value = triggers_rejected;
        REG_RECORDS_BUILT:  read_value = records_built;
        REG_RECORDS_READ:   read_value = records_read;
        REG_SLOTS_IN_USE:   read_value = {22'b0, slots_in_use};
        REG_RECORDS_DROP:   read_value = records_dropped;
        REG_TRACE_STATUS:   read_value = {26'b0, sdram_ready, trace_busy, trace_raw, trace_state};
        REG_SKP_LANES:      begin read_value = {16'b0, skp_lanes};       writable = 1'b1; end
        default:            mapped = 1'b0;
      endcase
    end
  end

  // Access classes
  logic own_access;
  logic own_write;
  logic length_ok;
  logic refused;
  logic unmapped;

  assign own_access = access_valid && !lane_path_hit;
  assign own_write  = own_access && access_we && mapped && writable;

  // The whole word is checked, so a value with upper bits set is refused.
  assign length_ok  = access_wdata >= 32'(PATTERN_MIN) && access_wdata <= 32'(PATTERN_MAX) &&
                      access_wdata[1:0] == 2'b00 && !run;

  // Lane-path ranges: 0x0010 to 0x0012 and lane registers 0 to 10 exist, and the
  // lane registers are read-only.
  logic lane_path_mapped;
  logic lane_path_read_only;

  assign lane_path_mapped    = access_addr[15:8] == 8'h01 ? access_addr[3:0] <= 4'(LREG_EB_MAX_FILL)
                                                          : access_addr[3:0] <= 4'h2;
  assign lane_path_read_only = access_addr[15:8] == 8'h01;

  assign refused    = own_access && access_we && mapped &&
                      (!writable || (access_addr == REG_PATTERN_LENGTH && !length_ok))
                    || access_valid && lane_path_hit && lane_path_mapped && lane_path_read_only
                       && access_we;
  assign unmapped   = own_access && !mapped
                    || access_valid && lane_path_hit && !lane_path_mapped;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  logic lp_read_wait;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      access_done  <= 1'b0;
      access_rdata <= '0;
      lp_wr        <= 1'b0;
      lp_rd        <= 1'b0;
      lp_addr      <= '0;
      lp_wdata     <= '0;
      lp_read_wait <= 1'b0;
    end else begin
      access_done  <= 1'b0;
      lp_wr        <= 1'b0;
      lp_rd        <= 1'b0;
      lp_read_wait <= lp_rd;

      if (access_valid) begin
        if (lane_path_hit) begin
          lp_wr       <= access_we;
          lp_rd       <= !access_we;
          lp_addr     <= access_addr;
          lp_wdata    <= access_wdata;
          if (access_we) begin
            access_rdata <= '0;
            access_done  <= 1'b1;
          end
        end else begin
          access_rdata <= access_we ? 32'b0 : read_value;
          access_done  <= 1'b1;
        end
      end

      if (lp_read_wait) begin
        access_rdata <= lp_rdata;
        access_done  <= 1'b1;
      end
    end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      run            <= 1'b0;
      lane_enable    <= '0;
      pattern_length <= 10'(PATTERN_MIN);
      warning_level  <= WARNING_LEVEL_RESET;
      pair_delay     <= '0;
      trace_arm      <= 1'b0;
      stream_enable  <= 1'b0;
      soft_trigger   <= 1'b0;
      trigger_enable <= '0;
      trigger_lanes  <= TRIGGER_LANES_RESET;
      skp_lanes      <= SKP_LANES_RESET;
      pre_trigger    <= PRE_TRIGGER_RESET;
      post_trigger   <= POST_TRIGGER_RESET;
      raw_every      <= '0;
      os_match_value <= '0;
      os_match_mask  <= '0;
    end else begin
      soft_trigger  <= 1'b0;

      if (own_write && !refused) begin
        if (pair_delay_hit)
          pair_delay[access_addr[4:0]] <= access_wdata[6:0];

        case (access_addr)
          REG_CONTROL:        run            <= access_wdata[0];
          REG_LANE_ENABLE:    lane_enable    <= access_wdata[15:0];
          REG_PATTERN_LENGTH: pattern_length <= access_wdata[9:0];
          REG_WARNING_LEVEL:  warning_level  <= access_wdata[9:0];
          REG_TRACE_CONTROL: begin
            trace_arm     <= access_wdata[0];
            stream_enable <= access_wdata[1];
            soft_trigger  <= access_wdata[2];
          end
          REG_TRIGGER_ENABLE: trigger_enable <= access_wdata[TRIGGER_SOURCES-1:0];
          REG_TRIGGER_LANES:  trigger_lanes  <= access_wdata[15:0];
          REG_SKP_LANES:      skp_lanes      <= access_wdata[15:0];
          REG_PRE_TRIGGER:    pre_trigger    <= access_wdata[10:0];
          REG_POST_TRIGGER:   post_trigger   <= access_wdata[10:0];
          REG_RAW_EVERY:      raw_every      <= access_wdata[7:0];
          REG_OS_MATCH_VALUE: os_match_value <= access_wdata;
          REG_OS_MATCH_MASK:  os_match_mask  <= access_wdata;
          default: ;
        endcase
      end
    end

  // Counter strobes, one copy per lane
  // Each lane's clear and snapshot strobe leaves its own flop, kept apart in
  // synthesis, because one strobe net reached some 4,500 counter flops across
  // the lane hub. Every copy pulses in the same cycle.
  logic control_write;

  assign control_write = own_write && !refused && access_addr == REG_CONTROL;

  for (genvar lane = 0; lane < 16; lane++) begin : g_strobe
    (* keep *)
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) counter_clear[lane] <= 1'b0;
      else             counter_clear[lane] <= control_write && access_wdata[1];

    (* keep *)
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) snapshot[lane] <= 1'b0;
      else             snapshot[lane] <= control_write && access_wdata[2];
  end

  // Cycle counter
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cycles          <= '0;
      cycles_snapshot <= '0;
    end else begin
      cycles <= cycles + 1'b1;
      if (own_write && access_addr == REG_CONTROL && access_wdata[2])
        cycles_snapshot <= cycles;
    end

  // Error flags, a new event wins over a clear in the same cycle
  logic [4:0] error_events;
  logic [4:0] error_clear;

  always_comb begin
    error_events                 = '0;
    error_events[ERROR_REFUSED]  = refused;
    error_events[ERROR_OVERFLOW] = eb_overflow;
    error_events[ERROR_UNMAPPED] = unmapped;
    error_events[ERROR_FRAMING]  = framing_error;
    error_events[ERROR_DROPPED]  = records_dropped_event;
  end
  assign error_clear  = (own_write && access_addr == REG_ERROR_FLAGS) ? access_wdata[4:0] : 5'b0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) error_flags <= '0;
    else             error_flags <= (error_flags & ~error_clear) | error_events;

  assign elastic_error = error_flags[ERROR_OVERFLOW];
  assign drop_error    = error_flags[ERROR_DROPPED];

  // ==========================================================================
  // Soft reset
  // ==========================================================================

  // The request waits until the write's handshake has returned to idle on
  // the core side. The host has then seen the acknowledge and dropped its
  // request, so a reset of this domain cannot make the write run again.
  logic       soft_ack_sync;
  logic       soft_armed;
  logic [6:0] soft_armed_mask;
  logic [6:0] soft_pending;
  logic       soft_launch;

  cell_sync #(.WIDTH(1)) u_soft_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (soft_ack),
    .q     (soft_ack_sync)
  );

  assign soft_launch = !soft_req && !soft_ack_sync && soft_pending != '0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      soft_armed      <= 1'b0;
      soft_armed_mask <= '0;
      soft_pending    <= '0;
      soft_req        <= 1'b0;
      soft_mask       <= '0;
    end else begin
      if (access_valid) begin
        soft_armed      <= own_write && access_addr == REG_SOFT_RESET;
        soft_armed_mask <= {access_wdata[7:4], access_wdata[2:0]};
      end else if (access_complete && soft_armed) begin
        soft_armed      <= 1'b0;
      end

      if (soft_launch)
        soft_pending <= (access_complete && soft_armed) ? soft_armed_mask : '0;
      else if (access_complete && soft_armed)
        soft_pending <= soft_pending | soft_armed_mask;

      if (soft_launch) begin
        soft_req  <= 1'b1;
        soft_mask <= soft_pending;
      end else if (soft_req && soft_ack_sync) begin
        soft_req  <= 1'b0;
      end
    end

  // ==========================================================================
  // Access gate
  // ==========================================================================

  // After a soft reset of the core domain is written, no further access is
  // taken until that reset arrives. An access taken in between would
  // run before the reset and again after it, because the reset cuts its
  // acknowledge while the host side still holds the request.
  logic reset_coming;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      reset_coming <= 1'b0;
    else if (access_complete && soft_armed && soft_armed_mask[0])
      reset_coming <= 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) access_ready <= 1'b0;
    else             access_ready <= !reset_coming;

endmodule
