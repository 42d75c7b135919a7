// ============================================================================
// bridge_adapter.sv : USB FIFO bridge pins to the host register bus
// ============================================================================

module bridge_adapter
  import manresa_pkg::*;
#(
  parameter int RX_DEPTH     = 8,
  parameter int TX_DEPTH     = 16,
  parameter int RECORD_DEPTH = 512,
  parameter int CHUNK_DEPTH  = 8,
  parameter int READ_DWELL   = 16
) (
  input  logic        host_clk,
  input  logic        host_rst_n,

  // FIFO bridge pins. Inputs come from the input registers at the pads, and
  // the _next outputs go to registers at the pads. The data and wr_n outputs
  // drive their pads directly, each one LUT behind usb_txe_n_q and registers
  // of this module.
  input  logic [15:0] usb_data_q,
  output logic [15:0] usb_data_pin,
  input  logic [1:0]  usb_be_q,
  output logic [1:0]  usb_be_out,
  output logic        usb_data_oe_next,
  input  logic        usb_rxf_n_q,
  input  logic        usb_txe_n_q,
  output logic        usb_rd_n_next,
  output logic        usb_wr_n_pin,
  output logic        usb_oe_n_next,
  output logic        usb_wakeup_n,

  // Host register bus
  output logic        host_req,
  output logic        host_we,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  output logic        framing_error,

  // Record stream, with the stop of the stream crossing
  input  logic        stream_stop,
  input  logic        stream_enable,
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        stream_first,
  input  logic        stream_last,
  output logic        stream_ready,
  output logic        stream_record_done,

  // Host-domain soft reset, pending from the reset controller (reference
  // clock level) and ready back to it
  input  logic        soft_reset_pending,
  output logic        soft_reset_ready
);

  localparam int RX_AW     = $clog2(RX_DEPTH);
  localparam int RECORD_AW = $clog2(RECORD_DEPTH);
  localparam int DWELL_W   = $clog2(READ_DWELL + 1);

  assign usb_be_out   = 2'b11;
  assign usb_wakeup_n = 1'b1;

  // Copies of the pin registers, set in the pin control below
  logic        usb_data_oe;
  logic        usb_rd_n;
  logic        usb_oe_n;

  // ==========================================================================
  // Receive path
  // ==========================================================================

  // Input capture, a word is taken at an edge with oe_n, rd_n and rxf_n low.
  // Data, byte enables and rxf_n arrive together from the input registers at
  // the pins, so a word read after the bridge ran empty is discarded here.
  logic [15:0] in_data;
  logic [1:0]  in_be;
  logic        in_valid;
  logic        read_edge;

  assign in_data  = usb_data_q;
  assign in_be    = usb_be_q;
  assign in_valid = read_edge && !usb_rxf_n_q;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) read_edge <= 1'b0;
    else             read_edge <= !usb_rd_n && !usb_oe_n;

  // Receive queue, words with partial byte enables are dropped
  logic [RX_AW:0] rx_count;
  logic           rx_push;
  logic           rx_pop;
  logic           rx_valid;
  logic [15:0]    rx_word;
  logic           partial_word;

  assign rx_push      = in_valid && in_be == 2'b11;
  assign partial_word = in_valid && in_be != 2'b11;

  /* verilator lint_off PINCONNECTEMPTY */
  small_fifo #(.WIDTH(16), .DEPTH(RX_DEPTH)) u_rx_queue (
    .clk       (host_clk),
    .rst_n     (host_rst_n),
    .clear     (1'b0),
    .push      (rx_push),
    .push_word (in_data),
    .pop       (rx_pop),
    .head_word (rx_word),
    .count     (rx_count),
    .not_empty (rx_valid),
    .not_full  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Space check for rd_n. Up to two words can still arrive after this edge
  // (one captured now, one at the next edge), and one may be waiting in the
  // input registers. That one is counted from read_edge without rxf_n, and
  // the check selects among compares of the count instead of adding to it,
  // which keeps the flags and strobes out of a carry chain.
  logic rx_room;
  logic rx_room_1;
  logic rx_room_2;
  logic rx_room_3;

  assign rx_room_1 = rx_count <= (RX_AW+1)'(RX_DEPTH - 1);
  assign rx_room_2 = rx_count <= (RX_AW+1)'(RX_DEPTH - 2);
  assign rx_room_3 = rx_count <= (RX_AW+1)'(RX_DEPTH - 3);

  always_comb
    case ({read_edge, !usb_rd_n})
      2'b00:   rx_room = rx_room_1;
      2'b11:   rx_room = rx_room_3;
      default: rx_room = rx_room_2;
    endcase

  // ==========================================================================
  // Packet boundaries at the pins
  // ==========================================================================

  // Words of the packet being received that are still to come, zero when the
  // next word is a header. This mirrors the parser, so that a pending host
  // reset can stop the pins exactly at the end of a packet.
  logic [13:0] packet_left;
  logic [13:0] packet_left_next;
  logic [3:0]  in_op;
  logic        in_write;
  logic        in_read;

  assign in_op    = in_data[15:12];
  assign in_write = in_op == OP_WRITE || in_op == OP_WRITE_INC;
  assign in_read  = in_op == OP_READ || in_op == OP_READ_INC;

  always_comb begin
    packet_left_next = packet_left;
    if (rx_push) begin
      if (packet_left != '0) packet_left_next = packet_left - 1'b1;
      else if (in_write)     packet_left_next = {1'b0, in_data[11:0], 1'b0} + 14'd3;
      else if (in_read)      packet_left_next = 14'd1;
    end
  end

  // Registered compares of the count, so that the read strobe does not wait
  // for the subtraction
  logic left_1;
  logic left_2;
  logic left_3;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      packet_left <= '0;
      left_1      <= 1'b0;
      left_2      <= 1'b0;
      left_3      <= 1'b0;
    end else begin
      packet_left <= packet_left_next;
      left_1      <= packet_left_next >= 14'd1;
      left_2      <= packet_left_next >= 14'd2;
      left_3      <= packet_left_next >= 14'd3;
    end

  // Words left after the word in in_valid, at least one and at least two
  logic next_left_1;
  logic next_left_2;

  always_comb
    if (!rx_push) begin
      next_left_1 = left_1;
      next_left_2 = left_2;
    end else if (left_1) begin
      next_left_1 = left_2;
      next_left_2 = left_3;
    end else begin
      next_left_1 = in_write || in_read;
      next_left_2 = in_write;
    end

  // While a host reset is pending, a word may be read only when it still
  // belongs to a packet already started. A word at this edge is counted as
  // taken whenever rd_n is low, so the pins stop one word early at worst and
  // read the rest one word every other cycle.
  logic hold_off;
  logic take_ok;

  assign take_ok = !hold_off || (!usb_rd_n && !usb_oe_n ? next_left_2 : next_left_1);

  // ==========================================================================
  // Transmit queue
  // ==========================================================================

  logic        tx_push;
  logic [15:0] tx_push_word;
  logic        tx_load;
  logic [15:0] tx_head;
  logic        tx_space;
  logic        tx_any;

  /* verilator lint_off PINCONNECTEMPTY */
  small_fifo #(.WIDTH(16), .DEPTH(TX_DEPTH)) u_tx_queue (
    .clk       (host_clk),
    .rst_n     (host_rst_n),
    .clear     (1'b0),
    .push      (tx_push),
    .push_word (tx_push_word),
    .pop       (tx_load),
    .head_word (tx_head),
    .count     (),
    .not_empty (tx_any),
    .not_full  (tx_space)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  // Record words are cut into chunks as they enter the buffer. A chunk closes
  // at 128 words or at the record's last word. Its descriptor is queued with
  // its last word, so a chunk is sent only once all of its words are buffered
  // and it never waits for the stream in mid-chunk.
  logic [RECORD_AW-1:0] record_wr_ptr;
  logic [RECORD_AW-1:0] record_rd_ptr;
  logic [RECORD_AW:0]   record_count;
  logic                 record_room;
  logic                 record_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]          record_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]           open_count;
  logic                 open_first;
  logic                 chunk_room;
  logic                 take;
  logic                 desc_push;
  logic [8:0]           desc_push_word;
  logic                 flush_hold;
  logic                 drop;

  assign record_room  = record_count != (RECORD_AW+1)'(RECORD_DEPTH);
  assign stream_ready = stream_enable && !flush_hold && record_room && chunk_room;
  assign take         = stream_valid && stream_ready;
  assign desc_push    = take && (stream_last || open_count == 8'(CHUNK_RECORD_WORDS - 1));

  // Descriptor: first, last, record words less one
  assign desc_push_word = {open_count == '0 ? stream_first : open_first, stream_last, 7'(open_count)};

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      open_count <= '0;
      open_first <= 1'b0;
    end else if (drop || desc_push) begin
      open_count <= '0;
    end else if (take) begin
      if (open_count == '0) open_first <= stream_first;
      open_count <= open_count + 1'b1;
    end

  cell_ram_sdp #(
    .WIDTH (36),
    .DEPTH (RECORD_DEPTH)
  ) u_record_ram (
    .wr_clk  (host_clk),
    .wr_en   (take),
    .wr_addr (record_wr_ptr),
    .wr_data ({4'b0, stream_data}),
    .rd_clk  (host_clk),
    .rd_en   (record_read),
    .rd_addr (record_rd_ptr),
    .rd_data (record_rd_data)
  );

  // Two-word look-ahead after the RAM's registered read
  logic [31:0] ahead_word [2];
  logic        ahead_wr;
  logic        ahead_rd;
  logic [1:0]  ahead_count;
  logic        ahead_pop;
  logic        read_in_flight;
  logic [31:0] ahead_head;

  assign record_read = record_count != '0 && 2'(ahead_count) + 2'(read_in_flight) < 2'd2;
  assign ahead_head  = ahead_word[ahead_rd];

  always_ff @(posedge host_clk)
    if (read_in_flight) ahead_word[ahead_wr] <= record_rd_data[31:0];

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      record_wr_ptr  <= '0;
      record_rd_ptr  <= '0;
      record_count   <= '0;
      read_in_flight <= 1'b0;
      ahead_wr       <= 1'b0;
      ahead_rd       <= 1'b0;
      ahead_count    <= '0;
    end else if (drop) begin
      record_wr_ptr  <= '0;
      record_rd_ptr  <= '0;
      record_count   <= '0;
      read_in_flight <= 1'b0;
      ahead_wr       <= 1'b0;
      ahead_rd       <= 1'b0;
      ahead_count    <= '0;
    end else begin
      if (take)        record_wr_ptr <= record_wr_ptr + 1'b1;
      if (record_read) record_rd_ptr <= record_rd_ptr + 1'b1;
      record_count   <= record_count + (RECORD_AW+1)'(take) - (RECORD_AW+1)'(record_read);
      read_in_flight <= record_read;
      if (read_in_flight) ahead_wr <= !ahead_wr;
      if (ahead_pop)      ahead_rd <= !ahead_rd;
      ahead_count    <= ahead_count + 2'(read_in_flight) - 2'(ahead_pop);
    end

  // Chunk descriptors
  logic       desc_pop;
  logic [8:0] desc_head;
  logic       desc_any;

  /* verilator lint_off PINCONNECTEMPTY */
  small_fifo #(.WIDTH(9), .DEPTH(CHUNK_DEPTH)) u_desc_queue (
    .clk       (host_clk),
    .rst_n     (host_rst_n),
    .clear     (drop),
    .push      (desc_push),
    .push_word (desc_push_word),
    .pop       (desc_pop),
    .head_word (desc_head),
    .count     (),
    .not_empty (desc_any),
    .not_full  (chunk_room)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Flush on a stream crossing reset
  // ==========================================================================

  // A stop of the stream crossing ends the record being received. The chunk
  // on the pins is completed as its header announced, then every buffered word
  // and chunk is dropped. The stop leads the crossing's reset, so the flush
  // already masks every stream input when the reset clears them, and it is
  // released with the reset. The cut record's last chunk raises no record
  // done because the SDRAM domain has already counted it as dropped.
  logic flush_req;
  logic flush_wait;
  logic chunk_active;

  cell_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_flush_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (stream_stop),
    .q     (flush_req)
  );

  assign flush_hold = flush_req || flush_wait;
  assign drop       = flush_hold && !chunk_active;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) flush_wait <= 1'b0;
    else             flush_wait <= flush_hold && chunk_active;

  // ==========================================================================
  // Word source
  // ==========================================================================

  // Answers go first. A chunk starts only when no answer is queued or being
  // built, and once started it is loaded to its end before any answer word.
  logic        answer_open;
  logic        host_waiting;
  logic        host_ready;
  logic        chunk_ready;
  logic        chunk_go;
  logic        chunk_open;
  logic [7:0]  chunk_left;
  logic        chunk_high;
  logic        chunk_last;
  logic        source_valid;
  logic [15:0] source_word;
  logic        source_end;
  logic        load;
  logic        load_header;
  logic        retract;

  assign chunk_ready = desc_any && stream_enable && !hold_off && !answer_open && !flush_hold;
  assign chunk_go    = chunk_ready && !chunk_active && !tx_any && !host_ready;
  assign chunk_open  = chunk_active || load_header;

  always_comb
    if (chunk_open) begin
      source_valid = ahead_count != '0;
      source_word  = chunk_high ? ahead_head[31:16] : ahead_head[15:0];
    end else if (tx_any) begin
      source_valid = 1'b1;
      source_word  = tx_head;
    end else begin
      source_valid = chunk_go;
      source_word  = {OP_RECORD, desc_head[8:7], 2'b00, desc_head[6:0], 1'b1};
    end

  assign source_end = chunk_high && chunk_left == 8'd1 && chunk_last;

  // Next word, one cycle ahead of the word slots below. Answer and data words
  // leave their queues when they are staged. A staged header is only an
  // offer: its descriptor is taken when the header enters slot B, and it is
  // chosen again at every cycle until then, so that an answer or a flush can
  // still displace it.
  logic        stage_valid;
  logic [15:0] stage_word;
  logic        stage_header;
  logic        stage_answer;
  logic        stage_end;
  logic        stage_take;
  logic        stage_data;
  logic        header_hold;

  assign header_hold = flush_hold || hold_off || !stream_enable || tx_any;
  assign load_header = load && stage_header;
  assign stage_take  = !stage_valid || load || stage_header;
  assign stage_data  = stage_take && chunk_open && ahead_count != '0;
  assign tx_load     = stage_take && !chunk_open && tx_any;
  assign desc_pop    = load_header;
  assign ahead_pop   = stage_data && chunk_high;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      stage_valid  <= 1'b0;
      stage_word   <= '0;
      stage_header <= 1'b0;
      stage_answer <= 1'b0;
      stage_end    <= 1'b0;
    end else begin
      if (stage_take) begin
        stage_valid  <= source_valid;
        stage_word   <= source_word;
        stage_header <= source_valid && !chunk_open && !tx_any;
        stage_answer <= source_valid && !chunk_open && tx_any;
        stage_end    <= chunk_open && source_end;
      end

      if (retract && !stage_answer) stage_valid <= 1'b0;
      if (flush_req)                stage_end   <= 1'b0;
    end

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      chunk_active <= 1'b0;
      chunk_left   <= '0;
      chunk_high   <= 1'b0;
      chunk_last   <= 1'b0;
    end else begin
      if (load_header) begin
        chunk_active <= 1'b1;
        chunk_left   <= {1'b0, desc_head[6:0]} + 1'b1;
        chunk_high   <= stage_data;
        chunk_last   <= desc_head[7];
      end else if (stage_data) begin
        chunk_high <= !chunk_high;
        if (chunk_high) begin
          chunk_left <= chunk_left - 1'b1;
          if (chunk_left == 8'd1) chunk_active <= 1'b0;
        end
      end

      if (flush_req) chunk_last <= 1'b0;
      if (retract)   chunk_active <= 1'b0;
    end

  // ==========================================================================
  // Bus direction and pin control
  // ==========================================================================

  // Turnarounds take one idle cycle each way. data_oe is set one cycle after
  // oe_n rises and cleared one cycle before oe_n falls, so the bridge and the
  // adapter never drive the bus together.
  typedef enum logic [1:0] {
    BUS_TO_READ,
    BUS_READ,
    BUS_TO_WRITE,
    BUS_WRITE
  } bus_phase_t;

  bus_phase_t         bus_phase;
  bus_phase_t         bus_phase_next;
  logic               write_phase;
  logic               leave_write;
  logic               send_wanted;
  logic [DWELL_W-1:0] read_cycles;
  logic               dwell_open;

  // Words at the pins. The bridge takes a word at an edge where wr_n and
  // txe_n are both low. txe_n is captured at its pad at that edge, and the
  // captured flag chooses, within the same cycle, what the data and wr_n pins
  // show at the next edge: the word they showed at this edge again if it was
  // refused, or else the next word. The fate of every word is thus known
  // before the word behind it is chosen, a refused word is driven again at
  // the next edge, and no pattern of txe_n can repeat, reorder or stop the
  // words. While no turn to read is planned (below), a stall of n edges stops
  // the words for n edges.
  //
  // Slot A holds the word shown at the last edge, with a_valid when wr_n was
  // low, and a_repeat allows it to be shown again. Slot B holds the next word
  // and b_go allows it to be shown. Both are registers, so the data and wr_n
  // pins are a single LUT behind them and the flag's input register:
  //
  //   data = (txe_n_q && a_repeat) ? A : B
  //   wr_n = !((txe_n_q && a_repeat) || b_go)
  //
  // b_go is never set while A is valid and not allowed again, so B cannot
  // pass a refused A. A is not allowed again when the bus is to turn to read
  // in a stall, and when it is a chunk header shown while a flush is pending.
  // If it is refused then, the header is withdrawn with its chunk, and any
  // other word goes back into slot B, the word that was in B into slot C, and
  // both are shown again, in order, before any other word.
  logic        a_valid;
  logic        a_repeat;
  logic        a_withdraw;
  logic [15:0] a_word;
  logic        a_end;
  logic        a_header;
  logic        b_valid;
  logic        b_go;
  logic [15:0] b_word;
  logic        b_end;
  logic        b_header;
  logic        c_valid;
  logic [15:0] c_word;
  logic        c_end;
  logic        c_header;

  logic        a_again;
  logic        b_shown;
  logic        a_taken;
  logic        a_dropped;
  logic        a_back;
  logic        b_free;
  logic        b_from_c;
  logic        b_valid_next;
  logic        a_valid_next;
  logic        a_header_next;
  logic        a_end_next;
  logic        a_withdraw_next;
  logic        a_repeat_next;
  logic        turn_plan;
  logic        in_flight;

  // The pins
  assign a_again      = usb_txe_n_q && a_repeat;
  assign usb_data_pin = a_again ? a_word : b_word;
  assign usb_wr_n_pin = !(a_again || b_go);
  assign b_shown      = !a_again && b_go;

  // The fate of the word in slot A, from the flag of the edge that showed it
  assign a_taken   = a_valid && !usb_txe_n_q;
  assign a_dropped = a_valid && usb_txe_n_q && !a_repeat;
  assign retract   = a_dropped && a_withdraw;
  assign a_back    = a_dropped && !a_withdraw;

  // Slot B is free when its word is shown now or when it is empty. It takes
  // the word of slot C first, then the stage.
  assign b_free   = !b_valid || b_shown;
  assign b_from_c = b_free && c_valid && !a_back && !retract;
  assign load     = write_phase && b_free && !c_valid && !a_back && !retract && stage_valid &&
                    !(stage_header && header_hold);

  assign b_valid_next = retract ? 1'b0 :
                        a_back  ? 1'b1 :
                        b_free  ? c_valid || load : b_valid;

  // Slot A next holds the word on the pins now
  assign a_valid_next    = a_again || b_shown;
  assign a_header_next   = a_again ? a_header : b_header;
  assign a_end_next      = a_again ? a_end : b_end;
  assign a_withdraw_next = a_valid_next && a_header_next && flush_hold;
  assign a_repeat_next   = a_valid_next && !a_withdraw_next && !turn_plan;

  assign in_flight = a_valid || b_valid || c_valid || stage_valid;

  // The bus turns to read between chunks when the bridge holds host words.
  // Reading for the host takes at most READ_DWELL cycles per chunk while there
  // is data to send, so a flood of host words cannot stall the stream.
  assign host_ready   = !usb_rxf_n_q && rx_room && dwell_open;
  assign host_waiting = host_ready && take_ok;
  assign send_wanted  = b_valid || c_valid || stage_valid || tx_any || chunk_active || chunk_ready;
  assign write_phase  = bus_phase == BUS_TO_WRITE || bus_phase == BUS_WRITE;

  // take_ok is low only while hold_off is set, and chunk_ready is then low
  // too, so chunk_go and the turn use host_ready in place of host_waiting.
  // This keeps the word just taken at the pins, through take_ok, off the
  // paths into the word slots. The bus turns to read once the word on the
  // pins is known to be taken or is idle and nothing is left to send, or in a
  // stall while host words wait. For the latter the turn is planned a cycle
  // ahead, so that the pins leave an edge idle and the last word shown is
  // taken or comes back into slot B before the bus is released. The plan is
  // made at every edge with txe_n high while host words wait within the read
  // dwell, and the bus turns only if txe_n is still high at the next edge, so
  // a stall of one edge costs the words the idle edge besides its own.
  assign turn_plan   = bus_phase == BUS_WRITE && host_ready && usb_txe_n_q && !c_valid;
  assign leave_write = (!(a_valid && usb_txe_n_q) && !b_go && !b_valid && !c_valid && !stage_valid &&
                        !tx_any && !chunk_active && (!chunk_ready || host_ready)) ||
                       (host_ready && usb_txe_n_q && !a_repeat && !b_go);

  // Next registered pin values, at the pins and in the copies below
  always_comb begin
    bus_phase_next   = bus_phase;
    usb_data_oe_next = usb_data_oe;
    usb_rd_n_next    = usb_rd_n;
    usb_oe_n_next    = usb_oe_n;

    case (bus_phase)
      BUS_TO_READ: begin
        usb_oe_n_next  = 1'b0;
        bus_phase_next = BUS_READ;
      end

      BUS_READ:
        if (send_wanted && !usb_txe_n_q && !host_waiting) begin
          usb_rd_n_next  = 1'b1;
          usb_oe_n_next  = 1'b1;
          bus_phase_next = BUS_TO_WRITE;
        end else begin
          usb_rd_n_next  = !(rx_room && take_ok);
        end

      BUS_TO_WRITE: begin
        usb_data_oe_next = 1'b1;
        bus_phase_next   = BUS_WRITE;
      end

      default:
        if (leave_write) begin
          usb_data_oe_next = 1'b0;
          bus_phase_next   = BUS_TO_READ;
        end
    endcase
  end

  // Pin state for the adapter's own logic. The flops are kept, because
  // synthesis would otherwise merge them with the identical pin registers,
  // and a merged flop cannot sit in an I/O cell.
  (* keep *)
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      usb_oe_n    <= 1'b1;
      usb_rd_n    <= 1'b1;
      usb_data_oe <= 1'b0;
    end else begin
      usb_oe_n    <= usb_oe_n_next;
      usb_rd_n    <= usb_rd_n_next;
      usb_data_oe <= usb_data_oe_next;
    end

  // Word slots. B may be shown at the next edge only while the bus stays in
  // the write phase and A is idle or allowed again.
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      a_valid    <= 1'b0;
      a_repeat   <= 1'b0;
      a_withdraw <= 1'b0;
      a_word     <= '0;
      a_end      <= 1'b0;
      a_header   <= 1'b0;
      b_valid    <= 1'b0;
      b_go       <= 1'b0;
      b_word     <= '0;
      b_end      <= 1'b0;
      b_header   <= 1'b0;
      c_valid    <= 1'b0;
      c_word     <= '0;
      c_end      <= 1'b0;
      c_header   <= 1'b0;
    end else begin
      a_valid    <= a_valid_next;
      a_repeat   <= a_repeat_next;
      a_withdraw <= a_withdraw_next;
      a_word     <= usb_data_pin;
      a_end      <= a_end_next;
      a_header   <= a_header_next;

      b_valid <= b_valid_next;
      b_go    <= b_valid_next && bus_phase_next == BUS_WRITE && !(a_valid_next && !a_repeat_next);
      if (a_back) begin
        b_word   <= a_word;
        b_end    <= a_end;
        b_header <= a_header;
      end else if (b_from_c) begin
        b_word   <= c_word;
        b_end    <= c_end;
        b_header <= c_header;
      end else if (load) begin
        b_word   <= stage_word;
        b_end    <= stage_end;
        b_header <= stage_header;
      end

      if (retract || b_from_c) begin
        c_valid <= 1'b0;
      end else if (a_back) begin
        c_valid  <= b_valid;
        c_word   <= b_word;
        c_end    <= b_end;
        c_header <= b_header;
      end

      if (flush_req) begin
        a_end <= 1'b0;
        b_end <= 1'b0;
        c_end <= 1'b0;
      end
    end

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      bus_phase          <= BUS_TO_READ;
      stream_record_done <= 1'b0;
      read_cycles        <= '0;
      dwell_open         <= 1'b1;
    end else begin
      bus_phase          <= bus_phase_next;
      stream_record_done <= a_taken && a_end;

      // dwell_open is read_cycles != READ_DWELL, set in the same branches a
      // cycle early, so that the compare stays off the paths into the pins.
      if (load_header) begin
        read_cycles <= '0;
        dwell_open  <= 1'b1;
      end else if (bus_phase == BUS_READ && dwell_open) begin
        read_cycles <= read_cycles + 1'b1;
        dwell_open  <= read_cycles + 1'b1 != DWELL_W'(READ_DWELL);
      end
    end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  typedef enum logic [3:0] {
    PARSE_HEADER,
    PARSE_ADDRESS,
    PARSE_DATA_LOW,
    PARSE_DATA_HIGH,
    PARSE_BUS,
    PARSE_REPLY_HEADER,
    PARSE_REPLY_ADDRESS,
    PARSE_REPLY_LOW,
    PARSE_REPLY_HIGH
  } parse_phase_t;

  parse_phase_t parse_phase;
  logic [15:0]  header;
  logic [15:0]  start_addr;
  logic [11:0]  remaining;
  logic         write_op;
  logic         increment;
  logic [31:0]  read_data;
  logic [3:0]   rx_op;
  logic         rx_op_known;
  logic         bad_header;

  assign rx_op       = rx_word[15:12];
  assign rx_op_known = rx_op == OP_WRITE || rx_op == OP_WRITE_INC ||
                       rx_op == OP_READ_INC || rx_op == OP_READ;

  assign rx_pop = rx_valid && (parse_phase == PARSE_HEADER   || parse_phase == PARSE_ADDRESS ||
                               parse_phase == PARSE_DATA_LOW || parse_phase == PARSE_DATA_HIGH);

  assign bad_header = rx_valid && parse_phase == PARSE_HEADER && rx_word != 16'h0000 && !rx_op_known;

  // A read answer starts once its first register has been read, so a chunk
  // is not held back by the register-bus crossing. An answer is open from its
  // header word to its last word. first_read stands for remaining equal to the
  // header's count, and is a flag of its own to keep that compare off the
  // paths into the pins.
  logic first_read;

  assign answer_open = (parse_phase == PARSE_BUS && !write_op && !first_read) ||
                       parse_phase == PARSE_REPLY_ADDRESS || parse_phase == PARSE_REPLY_LOW ||
                       parse_phase == PARSE_REPLY_HIGH;

  // Replies
  always_comb begin
    tx_push      = 1'b0;
    tx_push_word = header;
    case (parse_phase)
      PARSE_REPLY_HEADER:  begin tx_push = tx_space; tx_push_word = header;           end
      PARSE_REPLY_ADDRESS: begin tx_push = tx_space; tx_push_word = start_addr;       end
      PARSE_REPLY_LOW:     begin tx_push = tx_space; tx_push_word = read_data[15:0];  end
      PARSE_REPLY_HIGH:    begin tx_push = tx_space; tx_push_word = read_data[31:16]; end
      default: ;
    endcase
  end

  // Commands
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      parse_phase <= PARSE_HEADER;
      header      <= '0;
      start_addr  <= '0;
      remaining   <= '0;
      first_read  <= 1'b1;
      write_op    <= 1'b0;
      increment   <= 1'b0;
      read_data   <= '0;
      host_req    <= 1'b0;
      host_we     <= 1'b0;
      host_addr   <= '0;
      host_wdata  <= '0;
    end else begin
      case (parse_phase)
        PARSE_HEADER:
          if (rx_valid && rx_op_known) begin
            header      <= rx_word;
            remaining   <= rx_word[11:0];
            first_read  <= 1'b1;
            write_op    <= rx_op == OP_WRITE || rx_op == OP_WRITE_INC;
            increment   <= rx_op == OP_WRITE_INC || rx_op == OP_READ_INC;
            parse_phase <= PARSE_ADDRESS;
          end

        PARSE_ADDRESS:
          if (rx_valid) begin
            host_addr   <= rx_word;
            start_addr  <= rx_word;
            if (write_op) begin
              parse_phase <= PARSE_DATA_LOW;
            end else begin
              host_req    <= 1'b1;
              host_we     <= 1'b0;
              parse_phase <= PARSE_BUS;
            end
          end

        PARSE_DATA_LOW:
          if (rx_valid) begin
            host_wdata[15:0] <= rx_word;
            parse_phase      <= PARSE_DATA_HIGH;
          end

        PARSE_DATA_HIGH:
          if (rx_valid) begin
            host_wdata[31:16] <= rx_word;
            host_req          <= 1'b1;
            host_we           <= 1'b1;
            parse_phase       <= PARSE_BUS;
          end

        PARSE_BUS:
          if (host_ack) begin
            host_req <= 1'b0;
            if (!write_op) begin
              read_data   <= host_rdata;
              parse_phase <= parse_phase_t'(first_read ? PARSE_REPLY_HEADER : PARSE_REPLY_LOW);
            end else if (remaining == '0) begin
              parse_phase <= PARSE_REPLY_HEADER;
            end else begin
              remaining   <= remaining - 1'b1;
              first_read  <= 1'b0;
              host_addr   <= host_addr + 16'(increment);
              parse_phase <= PARSE_DATA_LOW;
            end
          end

        PARSE_REPLY_HEADER:
          if (tx_space) parse_phase <= PARSE_REPLY_ADDRESS;

        PARSE_REPLY_ADDRESS:
          if (tx_space) parse_phase <= parse_phase_t'(write_op ? PARSE_HEADER : PARSE_REPLY_LOW);

        PARSE_REPLY_LOW:
          if (tx_space) parse_phase <= PARSE_REPLY_HIGH;

        default:
          if (tx_space) begin
            if (remaining == '0) begin
              parse_phase <= PARSE_HEADER;
            end else begin
              remaining   <= remaining - 1'b1;
              first_read  <= 1'b0;
              host_addr   <= host_addr + 16'(increment);
              host_req    <= 1'b1;
              host_we     <= 1'b0;
              parse_phase <= PARSE_BUS;
            end
          end
      endcase
    end

  // Framing errors
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) framing_error <= 1'b0;
    else             framing_error <= bad_header || partial_word;

  // ==========================================================================
  // Host-domain soft reset
  // ==========================================================================

  // Once a host reset is pending, no packet and no chunk is started. Ready is
  // raised when every packet taken from the pins has been answered and the
  // last word has left, and both stay set until the reset arrives.
  logic pending_sync;

  cell_sync #(.WIDTH(1)) u_pending_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (soft_reset_pending),
    .q     (pending_sync)
  );

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      hold_off         <= 1'b0;
      soft_reset_ready <= 1'b0;
    end else begin
      if (pending_sync) hold_off <= 1'b1;
      soft_reset_ready <= hold_off && usb_rd_n && !in_valid && !left_1 && !rx_valid &&
                          parse_phase == PARSE_HEADER && !tx_any && !in_flight && !chunk_active;
    end

`ifndef SYNTHESIS
  // ==========================================================================
  // First read check
  // ==========================================================================

  // Checked only after a reset has been seen, because registers start at
  // random values in two-state simulation
  bit checking;

  initial checking = 1'b0;

  always @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n)
      checking <= 1'b1;
    else if (checking && first_read != (remaining == header[11:0]))
      $error("bridge_adapter: first_read %0d with %0d of %0d registers left", first_read,
             remaining, header[11:0]);
`endif

endmodule
