// ============================================================================
// tge_adder.sv : Sklansky parallel-prefix adder
// ============================================================================

module tge_adder #(
  parameter int WIDTH       = 32,
  parameter bit PREFIX_ROWS = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH:0]   carries
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]           half_sum;

  // The prefix tree propagates on a | b, which gives the same carries as
  // a ^ b and lets a caller force a carry out of a column. With PREFIX_ROWS
  // set, a and b already hold a & b and a | b from the stage before.
  if (PREFIX_ROWS) begin : g_prefix_rows
    assign generate_bits[0] = a;
    assign propagate_bits[0] = b;
    assign half_sum = b & ~a;
  end else begin : g_operand_rows
    assign generate_bits[0] = a & b;
    assign propagate_bits[0] = a | b;
    assign half_sum = a ^ b;
  end

  // --------------------------------------------------------------------------
  // Prefix levels
  // --------------------------------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if ((bit_index >> level) % 2 == 1) begin : g_node
        localparam int LOWER = ((bit_index >> level) << level) - 1;

        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][LOWER]);
        assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][LOWER];
      end else begin : g_pass
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------
  assign carries = {generate_bits[LEVELS], 1'b0};
  assign sum = half_sum ^ carries[WIDTH-1:0];

endmodule
