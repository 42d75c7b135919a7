// ============================================================================
// trace_crc.sv : CRC-32 of one record word per cycle
// ============================================================================

module trace_crc (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // Column b of the update matrix, from 32 shifts of bit masks
  function automatic logic [31:0] taps(logic [4:0] b);
    logic [31:0] state [32];
    logic [31:0] low;
    for (int i = 0; i < 32; i++) state[i] = 32'(1) << i;
    for (int step = 0; step < 32; step++) begin
      low = state[0];
      for (int i = 0; i < 31; i++)
        state[i] = state[i+1] ^ (POLY_REFLECTED[i] ? low : 32'd0);
      state[31] = POLY_REFLECTED[31] ? low : 32'd0;
    end
    return state[b];
  endfunction

  logic [31:0] mixed;

  assign mixed = crc ^ data;

  for (genvar b = 0; b < 32; b++) begin : g_bit
    localparam logic [31:0] TAPS = taps(5'(b));
    assign crc_next[b] = ^(mixed & TAPS);
  end

endmodule
