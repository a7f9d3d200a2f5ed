// ============================================================================
// ICGx2_ASAP7_75t_L.sv : clock gate cell model for RTL benches
// ============================================================================
// The file ends in .sv so that the gate-level checks, which take sim/*.v with
// cell models made from Liberty, do not read a second model of the cell.

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
