// ============================================================================
// tge_pbus.sv : two-stage packet data through bus
// ============================================================================

module tge_pbus (
  input  logic         clk,
  input  logic [543:0] pbus_in,
  output logic [543:0] pbus_out
);

  logic [543:0] stage1;
  logic [543:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= pbus_in;
    stage2 <= stage1;
  end

  assign pbus_out = stage2;

endmodule
