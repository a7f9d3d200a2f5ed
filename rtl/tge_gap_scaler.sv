// ============================================================================
// tge_gap_scaler.sv : duration times rate factor, stages 8 to 10
// ============================================================================

module tge_gap_scaler (
  input  logic        clock_s9,
  input  logic        clock_s10,
  input  logic [31:0] duration,
  input  logic [15:0] rate,
  input  logic        pop,
  output logic [30:0] gap
);

  logic [15:0][47:0] partial;
  logic [3:0][47:0]  tree_rows;
  logic [47:0]       first_sum;
  logic [47:0]       first_carry;
  logic [47:0]       late_pair;
  logic [47:0]       first_sum_s9;
  logic [47:0]       late_pair_s9;
  logic [47:0]       late_row_s9;
  logic [47:0]       sum;
  logic [47:0]       carry;
  logic [47:0]       round_a;
  logic [47:0]       round_b;
  logic [47:0]       total;
  logic [48:0]       total_carries;
  logic              saturate;
  logic              minimum;
  logic [29:0]       rounded_s10;
  logic              use_rounded_s10;
  logic              use_maximum_s10;
  logic              use_minimum_s10;

  // --------------------------------------------------------------------------
  // Stage 8: partial products, compressor tree to four rows
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < 16; row++) begin : g_partial
    assign partial[row] = rate[row] ? (48'(duration) << row) : 48'd0;
  end

  tge_csa_tree #(
    .WIDTH   (48),
    .ROWS    (16),
    .OUT_ROWS(4)
  ) u_tree (
    .rows   (partial),
    .reduced(tree_rows)
  );

  assign first_sum = (tree_rows[0] ^ tree_rows[1]) ^ tree_rows[2];
  assign first_carry = ((tree_rows[0] & tree_rows[1]) | (tree_rows[0] & tree_rows[2]) | (tree_rows[1] & tree_rows[2])) << 1;
  assign late_pair = tree_rows[3] ^ first_carry;

  always_ff @(posedge clock_s9) begin
    first_sum_s9 <= first_sum;
    late_pair_s9 <= late_pair;
    late_row_s9 <= tree_rows[3];
  end

  // --------------------------------------------------------------------------
  // Stage 9: last compressor level, plus half a tick, drop 16 bits
  // --------------------------------------------------------------------------
  assign sum = first_sum_s9 ^ late_pair_s9;
  assign carry = ((late_pair_s9 & first_sum_s9) | (~late_pair_s9 & late_row_s9)) << 1;

  // The half tick enters a row of adders over bits 15 and up. Bit 15 adds
  // both rows and the constant, and the bits above are half adders.
  assign round_a[14:0] = sum[14:0];
  assign round_b[14:0] = carry[14:0];
  assign round_a[15] = ~(sum[15] ^ carry[15]);
  assign round_b[15] = 1'b0;
  assign round_a[47:16] = sum[47:16] ^ carry[47:16];
  assign round_b[16] = sum[15] | carry[15];
  assign round_b[47:17] = sum[46:16] & carry[46:16];

  tge_adder #(
    .WIDTH(48)
  ) u_product (
    .a        (round_a),
    .b        (round_b),
    .sum      (total),
    .carries  (total_carries)
  );

  // Limits are tested on the rows and the carry into bits 46 and 20, in
  // parallel with the sum.
  assign saturate = (|round_a[47:46]) | (|round_b[47:46]) | total_carries[46];
  assign minimum = ~((|round_a[47:20]) | (|round_b[47:20]) | total_carries[20]);

  always_ff @(posedge clock_s10) begin
    rounded_s10 <= total[45:16];
    use_rounded_s10 <= pop & ~saturate & ~minimum;
    use_maximum_s10 <= pop & saturate;
    use_minimum_s10 <= pop & ~saturate & minimum;
  end

  // --------------------------------------------------------------------------
  // Stage 10: saturate at 2^30, raise to 15
  // --------------------------------------------------------------------------
  assign gap[30] = use_maximum_s10;
  assign gap[29:4] = use_rounded_s10 ? rounded_s10[29:4] : 26'd0;
  assign gap[3:0] = (use_rounded_s10 ? rounded_s10[3:0] : 4'd0) | {4{use_minimum_s10}};

endmodule
