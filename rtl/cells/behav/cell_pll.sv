// ============================================================================
// cell_pll.sv : clock synthesizer, behavioral model
// ============================================================================

`timescale 1ns / 1fs

module cell_pll #(
  parameter int IN_MHZ   = 25,
  parameter int OUT0_MHZ = 50,
  parameter int OUT1_MHZ = 0
) (
  input  logic clk_in,
  output logic clk_out0,
  output logic clk_out1,
  output logic locked
);

  localparam int LOCK_EDGES = 8;
  localparam int RATIO0     = OUT0_MHZ / IN_MHZ;
  localparam int RATIO1     = OUT1_MHZ / IN_MHZ;

  if (OUT0_MHZ % IN_MHZ != 0 || OUT1_MHZ % IN_MHZ != 0 || RATIO0 == 0) begin : g_bad_ratio
    $error("cell_pll: outputs must be whole multiples of the input");
  end

  // ==========================================================================
  // Input period and lock
  // ==========================================================================

  realtime     last_edge;
  realtime     period;
  int unsigned edges;

  initial begin
    last_edge = 0.0;
    period    = 0.0;
    edges     = 0;
    locked    = 1'b0;
    forever begin
      @(posedge clk_in);
      if (edges != 0) period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < LOCK_EDGES) edges = edges + 1;
      else                    locked = 1'b1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Each input edge starts a burst of output periods with its first rising
  // edge on the input edge, which is what the deskew feedback gives.
  /* verilator lint_off ZERODLY */
  initial begin
    clk_out0 = 1'b0;
    forever begin
      @(posedge clk_in);
      if (locked)
        for (int i = 0; i < RATIO0; i++) begin
          clk_out0 = 1'b1;
          #(period / (2 * RATIO0));
          clk_out0 = 1'b0;
          if (i != RATIO0 - 1) #(period / (2 * RATIO0));
        end
    end
  end

  initial begin
    clk_out1 = 1'b0;
    forever begin
      @(posedge clk_in);
      if (locked)
        for (int i = 0; i < RATIO1; i++) begin
          clk_out1 = 1'b1;
          #(period / (2 * RATIO1));
          clk_out1 = 1'b0;
          if (i != RATIO1 - 1) #(period / (2 * RATIO1));
        end
    end
  end
  /* verilator lint_on ZERODLY */

endmodule
