// ============================================================================
// ICGx2_ASAP7_75t_L.v : behavioural clock gate for development runs
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
