// ============================================================================
// cell_io_bidir.sv : bidirectional pads with I/O registers, behavioral model
// ============================================================================

// OUT_REG = 0 drives the pad from out_d directly, without the output register.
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] out_q;  // unused when OUT_REG = 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] drive_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_q   <= '0;
      drive_q <= '0;
      in_q    <= '0;
    end else begin
      out_q   <= out_d;
      drive_q <= drive_d;
      in_q    <= pad;
    end

  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    if (OUT_REG) begin : g_reg
      assign pad[i] = drive_q[i] ? out_q[i] : 1'bz;
    end else begin : g_direct
      assign pad[i] = drive_q[i] ? out_d[i] : 1'bz;
    end
  end

endmodule
