// ============================================================================
// ring_status.sv : SDRAM ring counts carried into the core domain
// ============================================================================

module ring_status (
  // SDRAM side
  input  logic        sdram_clk,
  input  logic        rec_sdram_rst_n,
  input  logic [9:0]  stored_slots,
  input  logic [9:0]  stored_records,
  input  logic [10:0] committed_slots,
  input  logic [9:0]  committed_records,
  input  logic [7:0]  freed_records,
  input  logic [10:0] dropped_records,
  input  logic        ready,
  output logic        snapshot_take,
  input  logic        sdram_stop,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rec_core_rst_n,
  input  logic        crossing_core_up,
  input  logic        core_stop,
  input  logic        slot_reserve,
  input  logic [1:0]  slot_reserve_count,
  output logic [9:0]  slots_free,
  output logic [9:0]  slots_in_use,
  output logic [31:0] records_read,
  output logic [31:0] records_dropped,
  output logic        records_dropped_event,
  output logic        sdram_ready
);

  localparam int SLOTS = 512;
  localparam int SNAPSHOT_BITS = 10 + 10 + 11 + 10 + 8 + 11 + 1;

  typedef struct packed {
    logic [9:0]  stored_slots;
    logic [9:0]  stored_records;
    logic [10:0] committed_slots;
    logic [9:0]  committed_records;
    logic [7:0]  freed_records;
    logic [10:0] dropped_records;
    logic        ready;
  } snapshot_t;

  snapshot_t snapshot_hold;
  logic      sdram_up;
  logic      request;
  logic      acknowledge_at_sdram;

  logic      request_at_core;
  logic      acknowledge;
  logic      capture;

  // ==========================================================================
  // SDRAM side
  // ==========================================================================

  // A new snapshot is loaded once the previous one has been acknowledged and
  // is then held, so the core samples a settled bus. The counts of freed and
  // dropped records are handed over at the load and cleared at the source.
  cell_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (sdram_clk),
    .rst_n (rec_sdram_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_sdram)
  );

  // The controller clears its freed and dropped counts on snapshot_take, so
  // it stops with the stop flag before the crossing reset can clear sdram_up.
  assign snapshot_take = sdram_up & ~sdram_stop & (request == acknowledge_at_sdram);

  always_ff @(posedge sdram_clk or negedge rec_sdram_rst_n)
    if (!rec_sdram_rst_n) begin
      sdram_up      <= 1'b0;
      request       <= 1'b0;
      snapshot_hold <= '0;
    end else begin
      sdram_up <= 1'b1;
      if (snapshot_take) begin
        request       <= ~request;
        snapshot_hold <= '{stored_slots, stored_records, committed_slots, committed_records,
                           freed_records, dropped_records, ready};
      end
    end

  // ==========================================================================
  // Core side handshake
  // ==========================================================================

  cell_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (rec_core_rst_n),
    .d     (request),
    .q     (request_at_core)
  );

  // The counts below stay out of the crossing reset and add whatever the
  // snapshot holds at a capture. Captures therefore stop with the stop flag,
  // before the reset clears snapshot_hold and the handshake, and a snapshot
  // not captured by then is left unacknowledged.
  always_ff @(posedge core_clk or negedge rec_core_rst_n)
    if (!rec_core_rst_n)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= request_at_core;

  assign capture = request_at_core != acknowledge && !core_stop;

  // ==========================================================================
  // Core-domain counts
  // ==========================================================================

  // The counts live on the core reset, not the crossing reset, so that an
  // SDRAM reset can still count the records it drops from the last snapshot.
  logic        crossing_up;
  logic        crossing_was_up;
  logic        crossing_lost;
  snapshot_t   snapshot;
  snapshot_t   snapshot_next;
  logic        snapshot_valid;
  logic        snapshot_valid_next;
  logic [10:0] reserved_slots;
  logic [10:0] reserved_slots_next;
  logic [9:0]  reserved_records;
  logic [9:0]  live_records;
  logic [10:0] in_use_next;
  logic [1:0]  reserve_slots;

  cell_sync #(.WIDTH(1)) u_crossing_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (crossing_core_up),
    .q     (crossing_up)
  );

  assign crossing_lost = crossing_was_up & ~crossing_up;
  assign reserve_slots = slot_reserve_count >= 2'd2 ? 2'd2 : 2'd1;
  assign live_records  = snapshot.stored_records + (reserved_records - snapshot.committed_records);

  always_comb begin
    snapshot_next       = capture ? snapshot_hold : snapshot;
    snapshot_valid_next = crossing_up & (snapshot_valid | capture);
    reserved_slots_next = reserved_slots + (slot_reserve ? 11'(reserve_slots) : 11'd0);
    if (!crossing_up) begin
      snapshot_next       = '0;
      reserved_slots_next = '0;
    end
    in_use_next = 11'(snapshot_next.stored_slots) + (reserved_slots_next - snapshot_next.committed_slots);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      crossing_was_up       <= 1'b0;
      snapshot              <= '0;
      snapshot_valid        <= 1'b0;
      reserved_slots        <= '0;
      reserved_records      <= '0;
      slots_free            <= '0;
      slots_in_use          <= '0;
      records_read          <= '0;
      records_dropped       <= '0;
      records_dropped_event <= 1'b0;
      sdram_ready           <= 1'b0;
    end else begin
      crossing_was_up  <= crossing_up;
      snapshot         <= snapshot_next;
      snapshot_valid   <= snapshot_valid_next;
      reserved_slots   <= reserved_slots_next;
      reserved_records <= !crossing_up ? '0 : reserved_records + 10'(slot_reserve);

      slots_in_use <= snapshot_valid_next ? 10'(in_use_next) : '0;
      if (snapshot_valid_next && snapshot_next.ready)
        slots_free <= in_use_next >= 11'(SLOTS) ? '0 : 10'(11'(SLOTS) - in_use_next);
      else
        slots_free <= '0;
      sdram_ready <= snapshot_valid_next & snapshot_next.ready;

      // An SDRAM reset, seen as the crossing going down under a running core,
      // drops every record stored or reserved
      records_dropped_event <= crossing_lost;
      if (crossing_lost)
        records_dropped <= records_dropped + 32'(live_records);
      else if (capture)
        records_dropped <= records_dropped + 32'(snapshot_hold.dropped_records);

      if (capture)
        records_read <= records_read + 32'(snapshot_hold.freed_records);
    end

  if ($bits(snapshot_t) != SNAPSHOT_BITS) begin : g_bad_snapshot
    $error("ring_status: snapshot layout");
  end

endmodule
