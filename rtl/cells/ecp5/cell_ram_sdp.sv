// ============================================================================
// cell_ram_sdp.sv : simple dual-port RAM on ECP5 block RAM
// ============================================================================

module cell_ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  if (DEPTH == 512 && WIDTH % 36 == 0) begin : g_pdpw16kd

    // ------------------------------------------------------------------------
    // 512 x 36 pseudo dual port, one block per 36 bits
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < WIDTH / 36; b++) begin : g_block
      logic [8:0]  write_address;
      logic [35:0] write_data;
      logic [13:0] read_address;
      logic [35:0] read_data;

      // In x36 mode the read word address sits on ADR[13:5]
      assign write_address = 9'(wr_addr);
      assign write_data    = wr_data[b*36 +: 36];
      assign read_address  = {9'(rd_addr), 5'b00000};
      assign rd_data[b*36 +: 36] = read_data;

      PDPW16KD #(
        .DATA_WIDTH_W (36),
        .DATA_WIDTH_R (36),
        .REGMODE      ("NOREG"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_W   ("0b000"),
        .CSDECODE_R   ("0b000"),
        .GSR          ("DISABLED")
      ) u_ram (
        .CLKW(wr_clk), .CEW(wr_en),
        .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
        .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
        .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]), .ADW3(write_address[3]), .ADW4(write_address[4]),
        .ADW5(write_address[5]), .ADW6(write_address[6]), .ADW7(write_address[7]), .ADW8(write_address[8]),
        .DI0(write_data[0]), .DI1(write_data[1]), .DI2(write_data[2]), .DI3(write_data[3]), .DI4(write_data[4]), .DI5(write_data[5]),
        .DI6(write_data[6]), .DI7(write_data[7]), .DI8(write_data[8]), .DI9(write_data[9]), .DI10(write_data[10]), .DI11(write_data[11]),
        .DI12(write_data[12]), .DI13(write_data[13]), .DI14(write_data[14]), .DI15(write_data[15]), .DI16(write_data[16]), .DI17(write_data[17]),
        .DI18(write_data[18]), .DI19(write_data[19]), .DI20(write_data[20]), .DI21(write_data[21]), .DI22(write_data[22]), .DI23(write_data[23]),
        .DI24(write_data[24]), .DI25(write_data[25]), .DI26(write_data[26]), .DI27(write_data[27]), .DI28(write_data[28]), .DI29(write_data[29]),
        .DI30(write_data[30]), .DI31(write_data[31]), .DI32(write_data[32]), .DI33(write_data[33]), .DI34(write_data[34]), .DI35(write_data[35]),
        .CLKR(rd_clk), .CER(rd_en), .OCER(1'b1), .RST(1'b0),
        .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
        .ADR0(read_address[0]), .ADR1(read_address[1]), .ADR2(read_address[2]), .ADR3(read_address[3]), .ADR4(read_address[4]),
        .ADR5(read_address[5]), .ADR6(read_address[6]), .ADR7(read_address[7]), .ADR8(read_address[8]), .ADR9(read_address[9]),
        .ADR10(read_address[10]), .ADR11(read_address[11]), .ADR12(read_address[12]), .ADR13(read_address[13]),
        .DO0(read_data[0]), .DO1(read_data[1]), .DO2(read_data[2]), .DO3(read_data[3]), .DO4(read_data[4]), .DO5(read_data[5]),
        .DO6(read_data[6]), .DO7(read_data[7]), .DO8(read_data[8]), .DO9(read_data[9]), .DO10(read_data[10]), .DO11(read_data[11]),
        .DO12(read_data[12]), .DO13(read_data[13]), .DO14(read_data[14]), .DO15(read_data[15]), .DO16(read_data[16]), .DO17(read_data[17]),
        .DO18(read_data[18]), .DO19(read_data[19]), .DO20(read_data[20]), .DO21(read_data[21]), .DO22(read_data[22]), .DO23(read_data[23]),
        .DO24(read_data[24]), .DO25(read_data[25]), .DO26(read_data[26]), .DO27(read_data[27]), .DO28(read_data[28]), .DO29(read_data[29]),
        .DO30(read_data[30]), .DO31(read_data[31]), .DO32(read_data[32]), .DO33(read_data[33]), .DO34(read_data[34]), .DO35(read_data[35])
      );
    end

  end else if (DEPTH == 2048 && WIDTH % 9 == 0) begin : g_dp16kd

    // ------------------------------------------------------------------------
    // 2048 x 9 true dual port used as one write and one read port
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < WIDTH / 9; b++) begin : g_block
      logic [13:0] write_address;
      logic [8:0]  write_data;
      logic [13:0] read_address;
      logic [8:0]  read_data;

      // In x9 mode the word address sits on AD[13:3]
      assign write_address = {11'(wr_addr), 3'b000};
      assign write_data    = wr_data[b*9 +: 9];
      assign read_address  = {11'(rd_addr), 3'b000};
      assign rd_data[b*9 +: 9] = read_data;

      DP16KD #(
        .DATA_WIDTH_A (9),
        .DATA_WIDTH_B (9),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("NOREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
      ) u_ram (
        .CLKA(wr_clk), .CEA(wr_en), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(write_address[0]), .ADA1(write_address[1]), .ADA2(write_address[2]), .ADA3(write_address[3]), .ADA4(write_address[4]),
        .ADA5(write_address[5]), .ADA6(write_address[6]), .ADA7(write_address[7]), .ADA8(write_address[8]), .ADA9(write_address[9]),
        .ADA10(write_address[10]), .ADA11(write_address[11]), .ADA12(write_address[12]), .ADA13(write_address[13]),
        .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
        .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]),
        .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0),
        .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
        .CLKB(rd_clk), .CEB(rd_en), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(read_address[0]), .ADB1(read_address[1]), .ADB2(read_address[2]), .ADB3(read_address[3]), .ADB4(read_address[4]),
        .ADB5(read_address[5]), .ADB6(read_address[6]), .ADB7(read_address[7]), .ADB8(read_address[8]), .ADB9(read_address[9]),
        .ADB10(read_address[10]), .ADB11(read_address[11]), .ADB12(read_address[12]), .ADB13(read_address[13]),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]), .DOB4(read_data[4]), .DOB5(read_data[5]),
        .DOB6(read_data[6]), .DOB7(read_data[7]), .DOB8(read_data[8])
      );
    end

  end else begin : g_inferred

    // ------------------------------------------------------------------------
    // Other shapes, left to the synthesis memory mapper
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en) mem[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_en) rd_data <= mem[rd_addr];

  end

endmodule
