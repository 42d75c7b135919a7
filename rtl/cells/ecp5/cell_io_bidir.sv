// ============================================================================
// cell_io_bidir.sv : bidirectional pads with ECP5 I/O registers
// ============================================================================

module cell_io_bidir #(
  parameter int WIDTH   = 1,
  parameter bit OUT_REG = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] out_d,
  input  logic [WIDTH-1:0] drive_d,
  output logic [WIDTH-1:0] in_q,
  inout  wire  [WIDTH-1:0] pad
);

  // The pad buffer is placed by hand, so that the tristate flop drives T
  // directly. An inferred tristate puts an inverter in that path, and the
  // flop then stays in the fabric. The three flops of a pin share its clock
  // and reset and have no clock enable, because the IOLOGIC has one enable
  // for the output and tristate flops together. OUT_REG = 0 drives the pad
  // from out_d directly and leaves the output flop out.
  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    (* syn_useioff, ioff_dir = "output" *) logic tristate_flop = 1'b1;
    (* syn_useioff, ioff_dir = "input" *)  logic in_flop = 1'b0;
    logic pad_in;
    logic pad_out;

    if (OUT_REG) begin : g_out_flop
      (* syn_useioff, ioff_dir = "output" *) logic out_flop = 1'b0;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) out_flop <= 1'b0;
        else        out_flop <= out_d[i];

      assign pad_out = out_flop;
    end else begin : g_out_direct
      assign pad_out = out_d[i];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) tristate_flop <= 1'b1;
      else        tristate_flop <= !drive_d[i];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) in_flop <= 1'b0;
      else        in_flop <= pad_in;

    BB u_pad (
      .I (pad_out),
      .T (tristate_flop),
      .O (pad_in),
      .B (pad[i])
    );

    assign in_q[i] = in_flop;
  end

endmodule
