// ============================================================================
// tge_sram.sv : single-port SRAM wrapper
// ============================================================================

module tge_sram #(
  parameter int DEPTH        = 256,
  parameter int WIDTH        = 64,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  output logic [WIDTH-1:0]        read_data
);

  // Macro pins
  logic                    ce_in;
  logic                    we_in;
  logic [ADDRESS_BITS-1:0] addr_in;
  logic [WIDTH-1:0]        wd_in;
  logic [WIDTH-1:0]        rd_out;

  assign ce_in     = enable;
  assign we_in     = write_enable;
  assign addr_in   = address;
  assign wd_in     = write_data;
  assign read_data = rd_out;

  // Macro by size
  // Both SRAM masters have the same pin names, so the one chosen is connected
  // by name to the nets above and to clk.
  if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (.*);
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (.*);
  end

endmodule
