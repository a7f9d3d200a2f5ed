// ============================================================================
// tge_taus.sv : combined Tausworthe generator, three components
// ============================================================================

module tge_taus #(
  parameter logic [31:0] SEED1 = 32'h0000_1234,
  parameter logic [31:0] SEED2 = 32'h0000_5678,
  parameter logic [31:0] SEED3 = 32'h0000_9ABC
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        step,
  input  logic        load,
  input  logic [95:0] load_state,
  output logic [95:0] state,
  output logic [31:0] uniform
);

  logic        gated_clk;
  logic [31:0] component1;
  logic [31:0] component2;
  logic [31:0] component3;
  logic [31:0] next1;
  logic [31:0] next2;
  logic [31:0] next3;

  tge_clock_gate u_gate (
    .clk        (clk),
    .enable     (step | load | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------
  assign next1 = ((component1 & 32'hFFFF_FFFE) << 12) ^ (((component1 << 13) ^ component1) >> 19);
  assign next2 = ((component2 & 32'hFFFF_FFF8) << 4) ^ (((component2 << 2) ^ component2) >> 25);
  assign next3 = ((component3 & 32'hFFFF_FFF0) << 17) ^ (((component3 << 3) ^ component3) >> 11);


  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      component1 <= SEED1;
      component2 <= SEED2;
      component3 <= SEED3;
    end else if (load) begin
      component1 <= load_state[31:0];
      component2 <= load_state[63:32];
      component3 <= load_state[95:64];
    end else begin
      component1 <= next1;
      component2 <= next2;
      component3 <= next3;
    end
  end

  // The generator steps one cycle ahead of the draw, so the draw is the
  // stepped state and only one XOR level lies ahead of the table address.
  assign state = {component3, component2, component1};
  assign uniform = component1 ^ component2 ^ component3;

endmodule
