// ============================================================================
// fake_ram_model.v : behavioural model of the fakeram macros
// ============================================================================

// The platform's view ORs the write data into the old word, so simulation
// uses this model with a plain write and the old word on rd_out.
module fake_ram_model #(
  parameter DEPTH        = 256,
  parameter WIDTH        = 64,
  parameter ADDRESS_BITS = $clog2(DEPTH)
) (
  output reg  [WIDTH-1:0]        rd_out,
  input  wire [ADDRESS_BITS-1:0] addr_in,
  input  wire                    we_in,
  input  wire [WIDTH-1:0]        wd_in,
  input  wire                    clk,
  input  wire                    ce_in
);

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
