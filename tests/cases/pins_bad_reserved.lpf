# ============================================================================
# pins_bad_reserved.lpf : pin plan with an input on the flash data pin D0
# ============================================================================
# expect: reserved

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
FREQUENCY PORT "ref_clk_25"    25 MHz;
FREQUENCY NET  "core_clk"      50 MHz;
FREQUENCY NET  "sdram_clk_int" 100 MHz;
FREQUENCY PORT "usb_clk"       100 MHz;
FREQUENCY NET  "host_clk"      100 MHz;
FREQUENCY PORT "grp_clk_p[0]"  300 MHz;
FREQUENCY PORT "grp_clk_p[1]"  300 MHz;
FREQUENCY PORT "grp_clk_p[2]"  300 MHz;
FREQUENCY PORT "grp_clk_p[3]"  300 MHz;
FREQUENCY NET  "group_clk[0]"  150 MHz;
FREQUENCY NET  "group_clk[1]"  150 MHz;
FREQUENCY NET  "group_clk[2]"  150 MHz;
FREQUENCY NET  "group_clk[3]"  150 MHz;

# ----------------------------------------------------------------------------
# Reference clock, PLL input pad of bank 0
# ----------------------------------------------------------------------------
LOCATE COMP "ref_clk_25" SITE "A2";
IOBUF  PORT "ref_clk_25" IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# LVDS group 0, bank 7 and 6
# ----------------------------------------------------------------------------
LOCATE COMP "grp_clk_p[0]"  SITE "K4";
IOBUF  PORT "grp_clk_p[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[0]" SITE "K5";
IOBUF  PORT "grp_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[1]" SITE "J6";
IOBUF  PORT "grp_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[2]" SITE "F5";
IOBUF  PORT "grp_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[3]" SITE "F2";
IOBUF  PORT "grp_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[4]" SITE "D2";
IOBUF  PORT "grp_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[5]" SITE "D4";
IOBUF  PORT "grp_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[6]" SITE "C2";
IOBUF  PORT "grp_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[7]" SITE "K2";
IOBUF  PORT "grp_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# LVDS group 1, bank 6
# ----------------------------------------------------------------------------
LOCATE COMP "grp_clk_p[1]"   SITE "H3";
IOBUF  PORT "grp_clk_p[1]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[8]"  SITE "L2";
IOBUF  PORT "grp_data_p[8]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[9]"  SITE "N1";
IOBUF  PORT "grp_data_p[9]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[10]" SITE "P4";
IOBUF  PORT "grp_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[11]" SITE "R4";
IOBUF  PORT "grp_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[12]" SITE "V4";
IOBUF  PORT "grp_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[13]" SITE "W4";
IOBUF  PORT "grp_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[14]" SITE "T3";
IOBUF  PORT "grp_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[15]" SITE "P2";
IOBUF  PORT "grp_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# LVDS group 2, bank 2 and 3
# ----------------------------------------------------------------------------
LOCATE COMP "grp_clk_p[2]"   SITE "K23";
IOBUF  PORT "grp_clk_p[2]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[16]" SITE "K22";
IOBUF  PORT "grp_data_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[17]" SITE "J21";
IOBUF  PORT "grp_data_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[18]" SITE "F22";
IOBUF  PORT "grp_data_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[19]" SITE "F25";
IOBUF  PORT "grp_data_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[20]" SITE "D25";
IOBUF  PORT "grp_data_p[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[21]" SITE "D23";
IOBUF  PORT "grp_data_p[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[22]" SITE "C25";
IOBUF  PORT "grp_data_p[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[23]" SITE "K25";
IOBUF  PORT "grp_data_p[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# LVDS group 3, bank 3
# ----------------------------------------------------------------------------
LOCATE COMP "grp_clk_p[3]"   SITE "H24";
IOBUF  PORT "grp_clk_p[3]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[24]" SITE "L25";
IOBUF  PORT "grp_data_p[24]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[25]" SITE "N26";
IOBUF  PORT "grp_data_p[25]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[26]" SITE "P23";
IOBUF  PORT "grp_data_p[26]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[27]" SITE "R23";
IOBUF  PORT "grp_data_p[27]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[28]" SITE "V23";
IOBUF  PORT "grp_data_p[28]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[29]" SITE "W23";
IOBUF  PORT "grp_data_p[29]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[30]" SITE "T24";
IOBUF  PORT "grp_data_p[30]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "grp_data_p[31]" SITE "P25";
IOBUF  PORT "grp_data_p[31]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------------------
# SDRAM, banks 0, 1, 4 and 8
# ----------------------------------------------------------------------------
LOCATE COMP "sdram_clk"    SITE "B4";
IOBUF  PORT "sdram_clk"    IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke"    SITE "A4";
IOBUF  PORT "sdram_cke"    IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n"   SITE "D5";
IOBUF  PORT "sdram_cs_n"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n"  SITE "C5";
IOBUF  PORT "sdram_ras_n"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n"  SITE "E6";
IOBUF  PORT "sdram_cas_n"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n"   SITE "D6";
IOBUF  PORT "sdram_we_n"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "C6";
IOBUF  PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "B6";
IOBUF  PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[2]" SITE "A5";
IOBUF  PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[3]" SITE "A6";
IOBUF  PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]"  SITE "A8";
IOBUF  PORT "sdram_dq[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]"  SITE "A9";
IOBUF  PORT "sdram_dq[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]"  SITE "B8";
IOBUF  PORT "sdram_dq[2]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]"  SITE "C8";
IOBUF  PORT "sdram_dq[3]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]"  SITE "E8";
IOBUF  PORT "sdram_dq[4]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]"  SITE "D8";
IOBUF  PORT "sdram_dq[5]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]"  SITE "D9";
IOBUF  PORT "sdram_dq[6]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]"  SITE "C9";
IOBUF  PORT "sdram_dq[7]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]"  SITE "E10";
IOBUF  PORT "sdram_dq[8]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]"  SITE "D10";
IOBUF  PORT "sdram_dq[9]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "C10";
IOBUF  PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "B10";
IOBUF  PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "A10";
IOBUF  PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "A11";
IOBUF  PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "C11";
IOBUF  PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "B11";
IOBUF  PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[16]" SITE "E11";
IOBUF  PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[17]" SITE "D11";
IOBUF  PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[18]" SITE "A12";
IOBUF  PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[19]" SITE "A13";
IOBUF  PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[20]" SITE "E13";
IOBUF  PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[21]" SITE "E14";
IOBUF  PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[22]" SITE "D13";
IOBUF  PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[23]" SITE "D14";
IOBUF  PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[24]" SITE "C13";
IOBUF  PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[25]" SITE "C14";
IOBUF  PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[26]" SITE "B13";
IOBUF  PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[27]" SITE "B14";
IOBUF  PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[28]" SITE "A14";
IOBUF  PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[29]" SITE "A15";
IOBUF  PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[30]" SITE "D16";
IOBUF  PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[31]" SITE "E16";
IOBUF  PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]"  SITE "AA22";
IOBUF  PORT "sdram_ba[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]"  SITE "AA23";
IOBUF  PORT "sdram_ba[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]"   SITE "AB24";
IOBUF  PORT "sdram_a[0]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[1]"   SITE "AA24";
IOBUF  PORT "sdram_a[1]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[2]"   SITE "AB25";
IOBUF  PORT "sdram_a[2]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[3]"   SITE "AA25";
IOBUF  PORT "sdram_a[3]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[4]"   SITE "AE25";
IOBUF  PORT "sdram_a[4]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[5]"   SITE "AD25";
IOBUF  PORT "sdram_a[5]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[6]"   SITE "AF25";
IOBUF  PORT "sdram_a[6]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[7]"   SITE "AE26";
IOBUF  PORT "sdram_a[7]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[8]"   SITE "AD26";
IOBUF  PORT "sdram_a[8]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[9]"   SITE "AC26";
IOBUF  PORT "sdram_a[9]"   IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[10]"  SITE "AB26";
IOBUF  PORT "sdram_a[10]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[11]"  SITE "AA26";
IOBUF  PORT "sdram_a[11]"  IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[12]"  SITE "AA1";
IOBUF  PORT "sdram_a[12]"  IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# Host bridge, bank 1
# ----------------------------------------------------------------------------
LOCATE COMP "usb_clk"      SITE "A24";
IOBUF  PORT "usb_clk"      IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]"  SITE "B23";
IOBUF  PORT "usb_data[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]"  SITE "A23";
IOBUF  PORT "usb_data[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]"  SITE "D22";
IOBUF  PORT "usb_data[2]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]"  SITE "C22";
IOBUF  PORT "usb_data[3]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]"  SITE "E21";
IOBUF  PORT "usb_data[4]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]"  SITE "D21";
IOBUF  PORT "usb_data[5]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]"  SITE "C21";
IOBUF  PORT "usb_data[6]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]"  SITE "B21";
IOBUF  PORT "usb_data[7]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[8]"  SITE "A22";
IOBUF  PORT "usb_data[8]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[9]"  SITE "A21";
IOBUF  PORT "usb_data[9]"  IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[10]" SITE "A19";
IOBUF  PORT "usb_data[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[11]" SITE "A18";
IOBUF  PORT "usb_data[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[12]" SITE "B19";
IOBUF  PORT "usb_data[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[13]" SITE "C19";
IOBUF  PORT "usb_data[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[14]" SITE "D19";
IOBUF  PORT "usb_data[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[15]" SITE "E19";
IOBUF  PORT "usb_data[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_be[0]"    SITE "D18";
IOBUF  PORT "usb_be[0]"    IO_TYPE=LVCMOS33;
LOCATE COMP "usb_be[1]"    SITE "C18";
IOBUF  PORT "usb_be[1]"    IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n"    SITE "E17";
IOBUF  PORT "usb_rxf_n"    IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n"    SITE "D17";
IOBUF  PORT "usb_txe_n"    IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n"     SITE "C17";
IOBUF  PORT "usb_rd_n"     IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n"     SITE "B17";
IOBUF  PORT "usb_wr_n"     IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n"     SITE "A17";
IOBUF  PORT "usb_oe_n"     IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wakeup_n" SITE "A16";
IOBUF  PORT "usb_wakeup_n" IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# Handshake, trigger and resync, bank 8
# ----------------------------------------------------------------------------
LOCATE COMP "tts[0]"    SITE "AB1";
IOBUF  PORT "tts[0]"    IO_TYPE=LVCMOS33;
LOCATE COMP "tts[1]"    SITE "AC1";
IOBUF  PORT "tts[1]"    IO_TYPE=LVCMOS33;
LOCATE COMP "tts[2]"    SITE "AD1";
IOBUF  PORT "tts[2]"    IO_TYPE=LVCMOS33;
LOCATE COMP "tts[3]"    SITE "AB2";
IOBUF  PORT "tts[3]"    IO_TYPE=LVCMOS33;
LOCATE COMP "trig_in"   SITE "AC2";
IOBUF  PORT "trig_in"   IO_TYPE=LVCMOS33;
LOCATE COMP "resync_in" SITE "AE2";
IOBUF  PORT "resync_in" IO_TYPE=LVCMOS33;
