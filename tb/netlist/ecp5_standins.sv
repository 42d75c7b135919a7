// ============================================================================
// ecp5_standins.sv : behavioral ECP5 primitives for the netlist testbench
// ============================================================================

`timescale 1ns / 1fs

// The installed Yosys declares these primitives as black boxes only. Each
// stand-in follows the behavioral wrapper cell of rtl/cells/behav, so that
// the netlist sees the same clock edges and sample points as the RTL run.

// ============================================================================
// Clock synthesizer
// ============================================================================

module EHXPLLL #(
  parameter int    CLKI_DIV     = 1,
  parameter int    CLKFB_DIV    = 1,
  parameter int    CLKOP_DIV    = 8,
  parameter int    CLKOS_DIV    = 8,
  parameter string FEEDBK_PATH  = "CLKOP",
  parameter string CLKOS_ENABLE = "DISABLED",
  // Phase, trim, lock and power settings are not modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter CLKOP_ENABLE = "ENABLED", CLKOS2_ENABLE = "DISABLED", CLKOS3_ENABLE = "DISABLED",
  parameter CLKOS2_DIV = 8, CLKOS3_DIV = 8,
  parameter CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0, CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0,
  parameter CLKOP_TRIM_POL = "RISING", CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING", CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC", OUTDIVIDER_MUXD = "DIVD",
  parameter PLLRST_ENA = "DISABLED", INTFB_WAKE = "DISABLED", STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED", PLL_LOCK_MODE = 0, PLL_LOCK_DELAY = 200,
  parameter INT_LOCK_STICKY = "ENABLED", REFIN_RESET = "DISABLED", SYNC_ENABLE = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  localparam int RATIO0     = CLKFB_DIV / CLKI_DIV;
  localparam int RATIO1     = CLKOS_ENABLE == "ENABLED" ? RATIO0 * CLKOP_DIV / CLKOS_DIV : 0;

  // Only feedback from CLKOP and whole multiples of the input are modelled
  if (FEEDBK_PATH != "CLKOP" || CLKFB_DIV % CLKI_DIV != 0 ||
      (RATIO1 != 0 && (RATIO0 * CLKOP_DIV) % CLKOS_DIV != 0)) begin : g_unsupported
    $error("EHXPLLL stand-in: setting outside the model");
  end

  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // The behavioral wrapper cell needs only the output ratios, so the input is
  // given as 1 MHz and the outputs as their multiples of it.
  cell_pll #(
    .IN_MHZ   (1),
    .OUT0_MHZ (RATIO0),
    .OUT1_MHZ (RATIO1)
  ) u_model (
    .clk_in   (CLKI),
    .clk_out0 (CLKOP),
    .clk_out1 (CLKOS),
    .locked   (LOCK)
  );

endmodule

// ============================================================================
// LVDS gearing
// ============================================================================

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // The stop request is taken while the clock is low, so no short pulse leaves
  logic stopped = 1'b1;

  always_ff @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule

module CLKDIVF #(
  parameter string DIV = "2.0",
  parameter string GSR = "DISABLED"
) (
  input  logic CLKI,
  input  logic RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ALIGNWD,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CDIVX
);

  if (DIV != "2.0") begin : g_unsupported
    $error("CLKDIVF stand-in: only DIV 2.0 is modelled");
  end

  always_ff @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= !CDIVX;

endmodule

module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // Delay per tap, the figure assumed by the behavioral front end
  localparam realtime TAP_DELAY = 0.025;

  // DIRECTION high steps towards less delay
  int tap;

  always @(posedge MOVE or negedge LOADN)
    if (!LOADN)                       tap <= DEL_VALUE;
    else if (DIRECTION && tap > 0)    tap <= tap - 1;
    else if (!DIRECTION && tap < 127) tap <= tap + 1;

  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

  /* verilator lint_off ZERODLY */
  always @(A)
    Z <= #(TAP_DELAY * tap) A;
  /* verilator lint_on ZERODLY */

endmodule

module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  input  logic ALIGNWD,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q0, Q1, Q2, Q3
);

  // Samples on both edge-clock edges, four handed over while SCLK is high
  // at the edge-clock rising edge, earliest in Q0
  logic       rise_sample;
  logic       fall_sample;
  logic [1:0] previous;

  always @(negedge ECLK) fall_sample <= D;

  always @(posedge ECLK) begin
    rise_sample <= D;
    previous    <= {fall_sample, rise_sample};
    if (SCLK) {Q3, Q2, Q1, Q0} <= {fall_sample, rise_sample, previous};
  end

endmodule

// ============================================================================
// Clock output
// ============================================================================

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic D0,
  input  logic D1,
  output logic Q
);

  // Without the register delay of the I/O cell, as cell_clock_out's model
  assign Q = SCLK ? D0 : D1;

endmodule

// ============================================================================
// Block RAM, 512 x 36 pseudo dual port
// ============================================================================

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module PDPW16KD #(
  parameter int    DATA_WIDTH_W = 36,
  parameter int    DATA_WIDTH_R = 36,
  parameter string REGMODE      = "NOREG",
  parameter string RESETMODE    = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_W   = "0b000",
  parameter string CSDECODE_R   = "0b000",
  parameter string CLKWMUX      = "CLKW",
  parameter string CLKRMUX      = "CLKR",
  parameter string GSR          = "ENABLED",
  parameter string INIT_DATA    = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DI0, DI1, DI2, DI3, DI4, DI5, DI6, DI7, DI8, DI9, DI10, DI11,
  input  logic DI12, DI13, DI14, DI15, DI16, DI17, DI18, DI19, DI20, DI21, DI22, DI23,
  input  logic DI24, DI25, DI26, DI27, DI28, DI29, DI30, DI31, DI32, DI33, DI34, DI35,
  input  logic ADW0, ADW1, ADW2, ADW3, ADW4, ADW5, ADW6, ADW7, ADW8,
  input  logic BE0, BE1, BE2, BE3,
  input  logic CEW, CLKW, CSW0, CSW1, CSW2,
  input  logic ADR0, ADR1, ADR2, ADR3, ADR4, ADR5, ADR6, ADR7, ADR8, ADR9, ADR10, ADR11, ADR12, ADR13,
  input  logic CER, OCER, CLKR, CSR0, CSR1, CSR2, RST,
  output logic DO0, DO1, DO2, DO3, DO4, DO5, DO6, DO7, DO8, DO9, DO10, DO11,
  output logic DO12, DO13, DO14, DO15, DO16, DO17, DO18, DO19, DO20, DO21, DO22, DO23,
  output logic DO24, DO25, DO26, DO27, DO28, DO29, DO30, DO31, DO32, DO33, DO34, DO35
);

  // Only the setting of cell_ram_sdp is modelled, with every chip select at 0
  if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || REGMODE != "NOREG" || RESETMODE != "SYNC" ||
      CSDECODE_W != "0b000" || CSDECODE_R != "0b000" || CLKWMUX != "CLKW" || CLKRMUX != "CLKR")
  begin : g_unsupported
    $error("PDPW16KD stand-in: setting outside the model");
  end

  logic [35:0] mem [512];
  logic [35:0] write_data;
  logic [3:0]  byte_enable;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [35:0] read_data;

  assign write_data    = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                          DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                          DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign byte_enable   = {BE3, BE2, BE1, BE0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};

  always_ff @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == 3'b000)
      for (int b = 0; b < 4; b++)
        if (byte_enable[b]) mem[write_address][9*b +: 9] <= write_data[9*b +: 9];

  always_ff @(posedge CLKR)
    if (RST)                                   read_data <= '0;
    else if (CER && {CSR2, CSR1, CSR0} == 3'b000) read_data <= mem[read_address];

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
          DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
          DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = read_data;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

// ============================================================================
// I/O pad
// ============================================================================

// Replaces the pad model of the installed Yosys, whose test of T against z
// makes Verilator refuse every bidirectional pin as a tristate top-level port.
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
