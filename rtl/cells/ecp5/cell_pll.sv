// ============================================================================
// cell_pll.sv : clock synthesizer on an ECP5 EHXPLLL
// ============================================================================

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

  // ==========================================================================
  // Divider settings
  // ==========================================================================

  function automatic int greatest_common_divisor(int a, int b);
    while (b != 0) begin
      int r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // Output divider for CLKOP, with the VCO inside 400 to 800 MHz, a
  // multiple of the second output, and as near 600 MHz as possible
  function automatic int output_divider(int out0, int out1);
    int best = 0;
    for (int d = 1; d <= 128; d++) begin
      int vco = out0 * d;
      if (vco >= 400 && vco <= 800 && (out1 == 0 || vco % out1 == 0))
        if (best == 0 || (vco > 600 ? vco - 600 : 600 - vco) <
                         (out0 * best > 600 ? out0 * best - 600 : 600 - out0 * best))
          best = d;
    end
    return best;
  endfunction

  localparam int COMMON    = greatest_common_divisor(IN_MHZ, OUT0_MHZ);
  localparam int CLKI_DIV  = IN_MHZ / COMMON;
  localparam int CLKFB_DIV = OUT0_MHZ / COMMON;
  localparam int CLKOP_DIV = output_divider(OUT0_MHZ, OUT1_MHZ);
  localparam int VCO_MHZ   = OUT0_MHZ * CLKOP_DIV;
  localparam int CLKOS_DIV = OUT1_MHZ == 0 ? CLKOP_DIV : VCO_MHZ / OUT1_MHZ;

  if (CLKOP_DIV == 0) begin : g_no_setting
    $error("cell_pll: no VCO setting for %0d and %0d MHz", OUT0_MHZ, OUT1_MHZ);
  end

  // ==========================================================================
  // PLL
  // ==========================================================================

  // CLKFB takes CLKOP after the clock tree, so the tree delay is removed and
  // the output edges line up with the input pad.
  EHXPLLL #(
    .CLKI_DIV         (CLKI_DIV),
    .CLKFB_DIV        (CLKFB_DIV),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (CLKOP_DIV),
    .CLKOP_CPHASE     (CLKOP_DIV / 2 - 1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     (OUT1_MHZ == 0 ? "DISABLED" : "ENABLED"),
    .CLKOS_DIV        (CLKOS_DIV),
    .CLKOS_CPHASE     (CLKOP_DIV / 2 - 1),
    .CLKOS_FPHASE     (0),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) u_pll (
    .CLKI         (clk_in),
    .CLKFB        (clk_out0),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_out0),
    .CLKOS        (clk_out1),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
