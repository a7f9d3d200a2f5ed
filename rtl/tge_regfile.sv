// ============================================================================
// tge_regfile.sv : two-port register file wrapper
// ============================================================================

module tge_regfile #(
  parameter int DEPTH        = 32,
  parameter int WIDTH        = 46,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data
);

  // Macro pins
  logic                    rclk;
  logic                    ren_in;
  logic [ADDRESS_BITS-1:0] raddr_in;
  logic [WIDTH-1:0]        rdata_out;
  logic                    wclk;
  logic                    wen_in;
  logic [ADDRESS_BITS-1:0] waddr_in;
  logic [WIDTH-1:0]        wdata_in;
  logic [WIDTH-1:0]        wmask_in;

  assign rclk      = clk;
  assign ren_in    = read_enable;
  assign raddr_in  = read_address;
  assign read_data = rdata_out;
  assign wclk      = clk;
  assign wen_in    = write_enable;
  assign waddr_in  = write_address;
  assign wdata_in  = write_data;
  assign wmask_in  = '1;

  // Macro by size
  // Every register file master has the same pin names, so the one chosen is
  // connected by name to the nets above.
  if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (.*);
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (.*);
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (.*);
  end

endmodule
