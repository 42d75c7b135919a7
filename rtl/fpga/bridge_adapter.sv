// ============================================================================
// bridge_adapter.sv : USB FIFO bridge pins to the host register bus
// ============================================================================

module bridge_adapter #(
  parameter int RX_DEPTH = 8,
  parameter int TX_DEPTH = 16
) (
  input  logic        host_clk,
  input  logic        host_rst_n,

  // FIFO bridge pins
  input  logic [15:0] usb_data_in,
  output logic [15:0] usb_data_out,
  input  logic [1:0]  usb_be_in,
  output logic [1:0]  usb_be_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_wakeup_n,

  // Host register bus
  output logic        host_req,
  output logic        host_we,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  output logic        framing_error
);

  localparam int RX_AW = $clog2(RX_DEPTH);
  localparam int TX_AW = $clog2(TX_DEPTH);

  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_WRITE_INC = 4'd2;
  localparam logic [3:0] OP_READ_INC  = 4'd3;
  localparam logic [3:0] OP_READ      = 4'd4;

  assign usb_be_out   = 2'b11;
  assign usb_wakeup_n = 1'b1;

  // ==========================================================================
  // Receive path
  // ==========================================================================

  // Input capture, a word is taken at an edge with oe_n, rd_n and rxf_n low
  logic [15:0] in_data;
  logic [1:0]  in_be;
  logic        in_valid;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      in_data  <= '0;
      in_be    <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data  <= usb_data_in;
      in_be    <= usb_be_in;
      in_valid <= !usb_rxf_n && !usb_rd_n && !usb_oe_n;
    end

  // Receive FIFO, words with partial byte enables are dropped
  logic [15:0]      rx_mem [RX_DEPTH];
  logic [RX_AW-1:0] rx_wr_ptr;
  logic [RX_AW-1:0] rx_rd_ptr;
  logic [RX_AW:0]   rx_count;
  logic             rx_push;
  logic             rx_pop;
  logic             rx_valid;
  logic [15:0]      rx_word;
  logic             partial_word;

  assign rx_push      = in_valid && in_be == 2'b11;
  assign partial_word = in_valid && in_be != 2'b11;
  assign rx_valid     = rx_count != '0;
  assign rx_word      = rx_mem[rx_rd_ptr];

  always_ff @(posedge host_clk)
    if (rx_push) rx_mem[rx_wr_ptr] <= in_data;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      rx_wr_ptr <= '0;
      rx_rd_ptr <= '0;
      rx_count  <= '0;
    end else begin
      if (rx_push) rx_wr_ptr <= rx_wr_ptr + 1'b1;
      if (rx_pop)  rx_rd_ptr <= rx_rd_ptr + 1'b1;
      rx_count <= rx_count + (RX_AW+1)'(rx_push) - (RX_AW+1)'(rx_pop);
    end

  // Space check for rd_n. Up to two words can still arrive after this edge
  // (one captured now, one at the next edge), and one is waiting in in_valid.
  logic rx_room;

  assign rx_room = (RX_AW+2)'(rx_count) + (RX_AW+2)'(in_valid) + (RX_AW+2)'(!usb_rd_n)
                   <= (RX_AW+2)'(RX_DEPTH - 1);

  // ==========================================================================
  // Transmit FIFO
  // ==========================================================================

  logic [15:0]      tx_mem [TX_DEPTH];
  logic [TX_AW-1:0] tx_wr_ptr;
  logic [TX_AW-1:0] tx_rd_ptr;
  logic [TX_AW:0]   tx_count;
  logic             tx_push;
  logic [15:0]      tx_push_word;
  logic             tx_load;
  logic             tx_space;
  logic             tx_any;

  assign tx_space = tx_count != (TX_AW+1)'(TX_DEPTH);
  assign tx_any   = tx_count != '0;

  always_ff @(posedge host_clk)
    if (tx_push) tx_mem[tx_wr_ptr] <= tx_push_word;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      tx_wr_ptr <= '0;
      tx_rd_ptr <= '0;
      tx_count  <= '0;
    end else begin
      if (tx_push) tx_wr_ptr <= tx_wr_ptr + 1'b1;
      if (tx_load) tx_rd_ptr <= tx_rd_ptr + 1'b1;
      tx_count <= tx_count + (TX_AW+1)'(tx_push) - (TX_AW+1)'(tx_load);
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

  bus_phase_t bus_phase;
  logic       out_pending;
  logic       tx_taken;
  logic       tx_held;
  logic       txe_seen;
  logic       rxf_seen;
  logic       leave_write;

  // A presented word is written at an edge where wr_n and txe_n are both
  // low. txe_n is used here without a register because the word must be
  // replaced in the same cycle to keep one word per edge.
  assign tx_taken = !usb_wr_n && !usb_txe_n;
  assign tx_held  = out_pending && !tx_taken;

  assign tx_load  = tx_any && ((bus_phase == BUS_TO_WRITE && !out_pending) ||
                               (bus_phase == BUS_WRITE && !tx_held));

  assign leave_write = (!tx_held && !tx_any) || (tx_held && txe_seen && !rxf_seen && rx_room);

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      bus_phase    <= BUS_TO_READ;
      usb_oe_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_data_oe  <= 1'b0;
      usb_data_out <= '0;
      out_pending  <= 1'b0;
      txe_seen     <= 1'b1;
      rxf_seen     <= 1'b1;
    end else begin
      txe_seen <= usb_txe_n;
      rxf_seen <= usb_rxf_n;

      if (tx_load) begin
        usb_data_out <= tx_mem[tx_rd_ptr];
        out_pending  <= 1'b1;
      end else if (tx_taken) begin
        out_pending  <= 1'b0;
      end

      case (bus_phase)
        BUS_TO_READ: begin
          usb_oe_n  <= 1'b0;
          bus_phase <= BUS_READ;
        end

        BUS_READ:
          if ((out_pending || tx_any) && !txe_seen) begin
            usb_rd_n  <= 1'b1;
            usb_oe_n  <= 1'b1;
            bus_phase <= BUS_TO_WRITE;
          end else begin
            usb_rd_n  <= !rx_room;
          end

        BUS_TO_WRITE: begin
          usb_data_oe <= 1'b1;
          usb_wr_n    <= !(out_pending || tx_any);
          bus_phase   <= BUS_WRITE;
        end

        default:
          if (leave_write) begin
            usb_wr_n    <= 1'b1;
            usb_data_oe <= 1'b0;
            bus_phase   <= BUS_TO_READ;
          end else begin
            usb_wr_n    <= 1'b0;
          end
      endcase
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
            write_op    <= rx_op == OP_WRITE || rx_op == OP_WRITE_INC;
            increment   <= rx_op == OP_WRITE_INC || rx_op == OP_READ_INC;
            parse_phase <= PARSE_ADDRESS;
          end

        PARSE_ADDRESS:
          if (rx_valid) begin
            host_addr   <= rx_word;
            start_addr  <= rx_word;
            if (write_op) parse_phase <= PARSE_DATA_LOW;
            else          parse_phase <= PARSE_REPLY_HEADER;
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
              parse_phase <= PARSE_REPLY_LOW;
            end else if (remaining == '0) begin
              parse_phase <= PARSE_REPLY_HEADER;
            end else begin
              remaining   <= remaining - 1'b1;
              host_addr   <= host_addr + 16'(increment);
              parse_phase <= PARSE_DATA_LOW;
            end
          end

        PARSE_REPLY_HEADER:
          if (tx_space) parse_phase <= PARSE_REPLY_ADDRESS;

        PARSE_REPLY_ADDRESS:
          if (tx_space) begin
            if (write_op) begin
              parse_phase <= PARSE_HEADER;
            end else begin
              host_req    <= 1'b1;
              host_we     <= 1'b0;
              parse_phase <= PARSE_BUS;
            end
          end

        PARSE_REPLY_LOW:
          if (tx_space) parse_phase <= PARSE_REPLY_HIGH;

        default:
          if (tx_space) begin
            if (remaining == '0) begin
              parse_phase <= PARSE_HEADER;
            end else begin
              remaining   <= remaining - 1'b1;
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

endmodule
