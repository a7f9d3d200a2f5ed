// ============================================================================
// fake_regfile_model.v : behavioural model of the register file macros
// ============================================================================

module fake_regfile_model #(
  parameter DEPTH        = 32,
  parameter WIDTH        = 46,
  parameter ADDRESS_BITS = $clog2(DEPTH)
) (
  output reg  [WIDTH-1:0]        rdata_out,
  input  wire [ADDRESS_BITS-1:0] raddr_in,
  input  wire                    ren_in,
  input  wire [WIDTH-1:0]        wdata_in,
  input  wire [ADDRESS_BITS-1:0] waddr_in,
  input  wire                    wen_in,
  input  wire [WIDTH-1:0]        wmask_in,
  input  wire                    rclk,
  input  wire                    wclk
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read on the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
