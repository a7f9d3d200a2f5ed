// ============================================================================
// scan_shift_tb.v : shifts random data through every scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.vh"
  `include "clocks.vh"

  localparam integer CHAINS      = 16;
  localparam integer CHECKS      = 64;

  reg         rst_n      = 1'b1;
  reg         ring_rst_n = 1'b1;
  reg         scan_en    = 1'b1;
  reg  [15:0] scan_in    = 16'h0000;
  wire [15:0] scan_out;

  `include "dut.vh"

  // --------------------------------------------------------------------------
  // One driver and checker per chain
  // --------------------------------------------------------------------------
  // Data goes in on the falling edge and scan_out is sampled on the next
  // falling edge, half a period clear of the capturing edge.
  reg [CHAINS-1:0] done = 0;

  genvar c;
  generate
    for (c = 0; c < CHAINS; c = c + 1) begin : g_chain
      localparam integer LENGTH_OF = LENGTH[16*c +: 16];

      wire       chain_clk   = ON_RING[c] ? ring_clk : clk;
      reg        sent [0:DEPTH-1];
      reg        expected;
      reg        bit_in;
      reg [30:0] lfsr        = 31'h2bad_5eed ^ (31'h0101_0101 * (c + 1));
      integer    shifts      = 0;
      integer    checked     = 0;
      integer    mismatches  = 0;
      integer    unknown     = 0;
      integer    first_error = -1;

      initial begin
        forever begin
          lfsr   = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          bit_in = lfsr[0];
          sent[shifts % DEPTH] = bit_in;
          scan_in[c] = bit_in;

          @(posedge chain_clk);
          shifts = shifts + 1;
          @(negedge chain_clk);

          if (shifts >= LENGTH_OF) begin
            expected = sent[(shifts - LENGTH_OF) % DEPTH] ^ INVERT[c];
            checked  = checked + 1;
            if (scan_out[c] === 1'bx || scan_out[c] === 1'bz) begin
              unknown = unknown + 1;
              if (first_error < 0) first_error = shifts;
            end else if (scan_out[c] !== expected) begin
              mismatches = mismatches + 1;
              if (first_error < 0) first_error = shifts;
            end
            if (checked == CHECKS) done[c] = 1'b1;
          end
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  integer chain;
  integer limit;

  `define CHAIN_RESULT(n) \
    $display("CHAIN %0d %0s %0d %0d %0d %0d %0d %0d", n, ON_RING[n] ? "ring_clk" : "clk", \
             g_chain[n].LENGTH_OF, g_chain[n].shifts, g_chain[n].checked, \
             g_chain[n].mismatches, g_chain[n].unknown, g_chain[n].first_error);

  initial begin
    limit = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ((LENGTH[16*chain +: 16] + CHECKS + 4) * (ON_RING[chain] ? RING_PERIOD : CLK_PERIOD) > limit)
        limit = (LENGTH[16*chain +: 16] + CHECKS + 4) * (ON_RING[chain] ? RING_PERIOD : CLK_PERIOD);
    end
    fork
      wait (&done);
      #(limit);
    join_any
    `CHAIN_RESULT(0)  `CHAIN_RESULT(1)  `CHAIN_RESULT(2)  `CHAIN_RESULT(3)
    `CHAIN_RESULT(4)  `CHAIN_RESULT(5)  `CHAIN_RESULT(6)  `CHAIN_RESULT(7)
    `CHAIN_RESULT(8)  `CHAIN_RESULT(9)  `CHAIN_RESULT(10) `CHAIN_RESULT(11)
    `CHAIN_RESULT(12) `CHAIN_RESULT(13) `CHAIN_RESULT(14) `CHAIN_RESULT(15)
    $display("SHIFT END %0s at %0t ps", &done ? "complete" : "timeout", $time);
    $finish;
  end

endmodule
