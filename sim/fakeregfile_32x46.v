// ============================================================================
// fakeregfile_32x46.v : model of the 32 x 46 register file macro
// ============================================================================

module fakeregfile_32x46 (
  output wire [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  fake_regfile_model #(
    .DEPTH(32),
    .WIDTH(46)
  ) u_model (
    .rdata_out(rdata_out),
    .raddr_in (raddr_in),
    .ren_in   (ren_in),
    .wdata_in (wdata_in),
    .waddr_in (waddr_in),
    .wen_in   (wen_in),
    .wmask_in (wmask_in),
    .rclk     (rclk),
    .wclk     (wclk)
  );

endmodule
