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
  logic [39:0]       first_sum_s6;
  logic [39:0]       late_pair_s6;
  logic [39:0]       late_row_s6;

  logic [40:0]       generate_s7;
  logic [40:0]       propagate_s7;

  logic [15:0][39:0] partial;
  logic [3:0][39:0]  tree_rows;
  logic [39:0]       first_sum;
  logic [39:0]       first_carry;
  logic [39:0]       late_pair;
  logic [39:0]       sum;
  logic [39:0]       carry;
  logic [30:0]       low_mask;
  logic [31:0]       low_carries;
  logic              dropped_carry;
  logic [40:0]       shifted_sum;
  logic [40:0]       shifted_carry;
  logic [40:0]       extended_base;
  logic [40:0]       partial_sum;
  logic [40:0]       partial_carry;
  logic [40:0]       total;
  logic [41:0]       total_carries;
  logic              overflow;

  // --------------------------------------------------------------------------
  // Stage 5: partial products, compressor tree to four rows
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
    .WIDTH   (40),
    .ROWS    (16),
    .OUT_ROWS(4)
  ) u_tree (
    .rows   (partial),
    .reduced(tree_rows)
  );

  // The last 4:2 level is cut after its late pair, so its final XOR and
  // carry select run in stage 6.
  assign first_sum = (tree_rows[0] ^ tree_rows[1]) ^ tree_rows[2];
  assign first_carry = ((tree_rows[0] & tree_rows[1]) | (tree_rows[0] & tree_rows[2]) | (tree_rows[1] & tree_rows[2])) << 1;
  assign late_pair = tree_rows[3] ^ first_carry;

  always_ff @(posedge clock_s6) begin
    base_s6 <= base_s5;
    shift_s6 <= shift_s5;
    first_sum_s6 <= first_sum;
    late_pair_s6 <= late_pair;
    late_row_s6 <= tree_rows[3];
  end

  // --------------------------------------------------------------------------
  // Stage 6: last compressor level, shift in carry-save form, add base
  // --------------------------------------------------------------------------
  assign sum = first_sum_s6 ^ late_pair_s6;
  assign carry = ((late_pair_s6 & first_sum_s6) | (~late_pair_s6 & late_row_s6)) << 1;

  // Both rows are shifted before the carry-propagate add, and the carry out
  // of the dropped bits is added back, so one adder serves the product and
  // the base. The columns at and above the shift are forced to propagate,
  // so that the dropped carry is the carry out of the whole low adder
  // rather than a select among its carries.
  for (genvar column = 0; column < 31; column++) begin : g_mask
    assign low_mask[column] = (5'(column) < shift_s6);
  end

  tge_adder #(
    .WIDTH(31)
  ) u_low (
    .a        (sum[30:0] | ~low_mask),
    .b        (carry[30:0] & low_mask),
    .sum      (),
    .carries  (low_carries)
  );

  assign dropped_carry = low_carries[31];
  assign shifted_sum = 41'(sum >> shift_s6);
  assign shifted_carry = 41'(carry >> shift_s6);
  assign extended_base = 41'(base_s6);

  assign partial_sum = (extended_base ^ shifted_sum) ^ shifted_carry;
  assign partial_carry = {(extended_base[39:0] & shifted_sum[39:0]) | (extended_base[39:0] & shifted_carry[39:0]) | (shifted_sum[39:0] & shifted_carry[39:0]), dropped_carry};

  // First level of the final add
  always_ff @(posedge clock_s7) begin
    generate_s7 <= partial_sum & partial_carry;
    propagate_s7 <= partial_sum | partial_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 7: add, saturate
  // --------------------------------------------------------------------------
  tge_adder #(
    .WIDTH      (41),
    .PREFIX_ROWS(1'b1)
  ) u_total (
    .a        (generate_s7),
    .b        (propagate_s7),
    .sum      (total),
    .carries  (total_carries)
  );

  // The propagate row and the carry into the saturation bit are tested
  // instead of the sum, which keeps the compare off the end of the carry
  // chain.
  assign overflow = (|propagate_s7[40:VALUE_BITS]) | total_carries[VALUE_BITS];
  assign value = overflow ? {VALUE_BITS{1'b1}} : total[VALUE_BITS-1:0];
  assign is_zero = ~(|propagate_s7);

endmodule
