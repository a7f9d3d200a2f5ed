// ============================================================================
// tge_uniform_decode.sv : uniform to table segment and fraction
// ============================================================================

module tge_uniform_decode (
  input  logic [31:0] uniform,
  output logic [4:0]  segment,
  output logic [15:0] fraction
);

  logic [6:0]  leading;
  logic        capped;
  logic [2:0]  zeros;
  logic [17:0] window;

  // --------------------------------------------------------------------------
  // Leading one, capped at seven zeros
  // --------------------------------------------------------------------------
  // Six and seven zeros select the same bits, because the capped case takes
  // bits 24 down to 7 whether bit 25 is set or not. leading[6] stands for both.
  assign leading[0] = uniform[31];
  assign leading[1] = uniform[30] & ~uniform[31];
  assign leading[2] = uniform[29] & ~(|uniform[31:30]);
  assign leading[3] = uniform[28] & ~(|uniform[31:29]);
  assign leading[4] = uniform[27] & ~(|uniform[31:28]);
  assign leading[5] = uniform[26] & ~(|uniform[31:27]);
  assign leading[6] = ~(|uniform[31:26]);
  assign capped = ~(|uniform[31:25]);

  assign zeros[0] = leading[1] | leading[3] | leading[5] | capped;
  assign zeros[1] = leading[2] | leading[3] | leading[6];
  assign zeros[2] = leading[4] | leading[5] | leading[6];

  // --------------------------------------------------------------------------
  // Bits after the leading one
  // --------------------------------------------------------------------------
  always_comb begin
    window = '0;
    for (int position = 0; position < 7; position++) begin
      window = window | ({18{leading[position]}} & 18'(uniform >> (13 - position)));
    end
  end

  assign segment = {zeros, window[17:16]};
  assign fraction = window[15:0];

endmodule
