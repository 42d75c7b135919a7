// ============================================================================
// host_bus_cdc.sv : register-bus crossing from host clock to core clock
// ============================================================================

module host_bus_cdc (
  // Host side
  input  logic        host_clk,
  input  logic        host_side_rst_n,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        host_framing_error,

  // Core side
  input  logic        core_clk,
  input  logic        core_side_rst_n,
  input  logic        access_ready,
  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        access_complete,
  output logic        framing_error
);

  // Four-phase levels and held data, one set per direction
  logic        req_level;
  logic        req_sync;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        ack_level;
  logic        ack_sync;
  logic [31:0] held_rdata;

  logic        error_req;
  logic        error_req_sync;
  logic        error_seen;
  logic        error_ack_sync;

  // ==========================================================================
  // Host side
  // ==========================================================================

  cell_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (host_clk),
    .rst_n (host_side_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  cell_sync #(.WIDTH(1)) u_error_ack_sync (
    .clk   (host_clk),
    .rst_n (host_side_rst_n),
    .d     (error_seen),
    .q     (error_ack_sync)
  );

  // Both halves are reset together. A request still held by the bridge
  // starts again after the release, so an access whose acknowledge was cut
  // by a core reset is carried out once more, against the reset state.
  always_ff @(posedge host_clk or negedge host_side_rst_n)
    if (!host_side_rst_n) begin
      req_level  <= 1'b0;
      held_we    <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
      host_ack   <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= 1'b0;

      if (!req_level && !ack_sync && host_req) begin
        req_level  <= 1'b1;
        held_we    <= host_we;
        held_addr  <= host_addr;
        held_wdata <= host_wdata;
      end

      if (req_level && ack_sync) begin
        req_level  <= 1'b0;
        host_ack   <= 1'b1;
        host_rdata <= held_rdata;
      end
    end

  // Framing-error events
  logic error_pending;
  logic error_launch;

  assign error_launch = !error_req && !error_ack_sync && (error_pending || host_framing_error);

  always_ff @(posedge host_clk or negedge host_side_rst_n)
    if (!host_side_rst_n) begin
      error_req     <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      if (error_launch)            error_pending <= 1'b0;
      else if (host_framing_error) error_pending <= 1'b1;

      if (error_launch)                    error_req <= 1'b1;
      else if (error_req && error_ack_sync) error_req <= 1'b0;
    end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED
  } core_phase_t;

  core_phase_t core_phase;

  cell_sync #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  cell_sync #(.WIDTH(1)) u_error_req_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (error_req),
    .q     (error_req_sync)
  );

  // The held request fields are captured at least two core cycles after
  // req_level rose, so they are stable here, and held_rdata is stable in the
  // same way when the host side takes it. The routed delay of both must stay
  // below one period of the capturing clock.
  always_ff @(posedge core_clk or negedge core_side_rst_n)
    if (!core_side_rst_n) begin
      core_phase      <= CORE_IDLE;
      access_valid    <= 1'b0;
      access_we       <= 1'b0;
      access_addr     <= '0;
      access_wdata    <= '0;
      access_complete <= 1'b0;
      ack_level       <= 1'b0;
      held_rdata      <= '0;
    end else begin
      access_valid    <= 1'b0;
      access_complete <= 1'b0;

      case (core_phase)
        CORE_IDLE:
          if (req_sync && access_ready) begin
            core_phase   <= CORE_BUSY;
            access_valid <= 1'b1;
            access_we    <= held_we;
            access_addr  <= held_addr;
            access_wdata <= held_wdata;
          end

        CORE_BUSY:
          if (access_done) begin
            core_phase <= CORE_ACKED;
            ack_level  <= 1'b1;
            held_rdata <= access_rdata;
          end

        default:
          if (!req_sync) begin
            core_phase      <= CORE_IDLE;
            ack_level       <= 1'b0;
            access_complete <= 1'b1;
          end
      endcase
    end

  // Framing-error pulse
  always_ff @(posedge core_clk or negedge core_side_rst_n)
    if (!core_side_rst_n) begin
      error_seen    <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      error_seen    <= error_req_sync;
      framing_error <= error_req_sync && !error_seen;
    end

endmodule
