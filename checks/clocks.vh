// ============================================================================
// clocks.vh : clk and ring_clk of the gate-level testbenches
// ============================================================================

localparam integer CLK_PERIOD  = 943;
localparam integer RING_PERIOD = 10000;

reg clk      = 1'b0;
reg ring_clk = 1'b0;

always begin
  #(CLK_PERIOD / 2) clk = 1'b1;
  #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
end

always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
