// ============================================================================
// fakeram_256x64.v : model of the fakeram_256x64 macro
// ============================================================================

module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  fake_ram_model #(
    .DEPTH(256),
    .WIDTH(64)
  ) u_model (
    .rd_out (rd_out),
    .addr_in(addr_in),
    .we_in  (we_in),
    .wd_in  (wd_in),
    .clk    (clk),
    .ce_in  (ce_in)
  );

endmodule
