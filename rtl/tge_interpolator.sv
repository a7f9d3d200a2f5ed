// ============================================================================
// tge_interpolator.sv : table segment interpolation, stages 5 to 7
// ============================================================================

module tge_interpolator #(
  parameter int VALUE_BITS = 32
) (
  input  logic                  clock_s5,
  input  logic                  clock_s6,
  input  logic                  clock_s7,
  input  logic [63:0]           entry,
  input  logic [15:0]           fraction,
  output logic [VALUE_BITS-1:0] value,
  output logic                  is_zero
);

  logic [31:0]       base_s5;
  logic [23:0]       slope_s5;
  logic [4:0]        shift_s5;
  logic [15:0]       fraction_s5;

  logic [31:0]       base_s6;
  logic [4:0]        shift_s6;
  logic [39:0]       sum_s6;
  logic [39:0]       carry_s6;

  logic [40:0]       partial_sum_s7;
  logic [40:0]       partial_carry_s7;

  logic [15:0][39:0] partial;
  logic [39:0]       tree_sum;
  logic [39:0]       tree_carry;
  logic [31:0]       low_carries;
  logic              dropped_carry;
  logic [40:0]       shifted_sum;
  logic [40:0]       shifted_carry;
  logic [40:0]       extended_base;
  logic [40:0]       total;
  logic [41:0]       total_carries;
  logic              overflow;

  // --------------------------------------------------------------------------
  // Stage 5: partial products and compressor tree
  // --------------------------------------------------------------------------
  always_ff @(posedge clock_s5) begin
    base_s5 <= entry[31:0];
    slope_s5 <= entry[55:32];
    shift_s5 <= entry[60:56];
    fraction_s5 <= fraction;
  end

  for (genvar row = 0; row < 16; row++) begin : g_partial
    assign partial[row] = fraction_s5[row] ? (40'(slope_s5) << row) : 40'd0;
  end

  tge_csa_tree #(
    .WIDTH(40),
    .ROWS (16)
  ) u_tree (
    .rows (partial),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clock_s6) begin
    base_s6 <= base_s5;
    shift_s6 <= shift_s5;
    sum_s6 <= tree_sum;
    carry_s6 <= tree_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 6: shift the product in carry-save form, add base
  // --------------------------------------------------------------------------
  // Both rows are shifted before the carry-propagate add, and the carry out
  // of the dropped bits is added back, so one adder serves the product and
  // the base.
  tge_adder #(
    .WIDTH(31)
  ) u_low (
    .a        (sum_s6[30:0]),
    .b        (carry_s6[30:0]),
    .sum      (),
    .carries  (low_carries)
  );

  assign dropped_carry = low_carries[shift_s6];
  assign shifted_sum = 41'(sum_s6 >> shift_s6);
  assign shifted_carry = 41'(carry_s6 >> shift_s6);
  assign extended_base = 41'(base_s6);

  always_ff @(posedge clock_s7) begin
    partial_sum_s7 <= (extended_base ^ shifted_sum) ^ shifted_carry;
    partial_carry_s7 <= {(extended_base[39:0] & shifted_sum[39:0]) | (extended_base[39:0] & shifted_carry[39:0]) | (shifted_sum[39:0] & shifted_carry[39:0]), dropped_carry};
  end

  // --------------------------------------------------------------------------
  // Stage 7: add, saturate
  // --------------------------------------------------------------------------
  tge_adder #(
    .WIDTH(41)
  ) u_total (
    .a        (partial_sum_s7),
    .b        (partial_carry_s7),
    .sum      (total),
    .carries  (total_carries)
  );

  // Both rows and the carry into the saturation bit are tested instead of
  // the sum, which keeps the compare off the end of the carry chain.
  assign overflow = (|partial_sum_s7[40:VALUE_BITS]) | (|partial_carry_s7[40:VALUE_BITS]) | total_carries[VALUE_BITS];
  assign value = overflow ? {VALUE_BITS{1'b1}} : total[VALUE_BITS-1:0];
  assign is_zero = ~(|partial_sum_s7) & ~(|partial_carry_s7);

endmodule
