// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128 x 64 register file
// ============================================================================

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg  [63:0] rdata_out;
  input  wire [6:0]  raddr_in;
  input  wire        ren_in;
  input  wire [63:0] wdata_in;
  input  wire [6:0]  waddr_in;
  input  wire        wen_in;
  input  wire [63:0] wmask_in;
  input  wire        rclk;
  input  wire        wclk;

  reg [63:0] memory [0:127];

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
