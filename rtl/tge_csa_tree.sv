// ============================================================================
// tge_csa_tree.sv : 4:2 compressor tree to a few rows
// ============================================================================

module tge_csa_tree #(
  parameter int WIDTH    = 40,
  parameter int ROWS     = 16,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(input int count);
    if (count % 4 == 3) begin
      return 2 * (count / 4) + 2;
    end
    return 2 * (count / 4) + count % 4;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  // --------------------------------------------------------------------------
  // Compressor levels
  // --------------------------------------------------------------------------
  // The carry out of each column's first adder enters the next column's
  // second adder, so a 4:2 level costs three XOR delays instead of four.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 4;
    localparam int LEFT   = COUNT % 4;
    localparam int NEXT   = rows_after(COUNT);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x1;
      logic [WIDTH-1:0] x2;
      logic [WIDTH-1:0] x3;
      logic [WIDTH-1:0] x4;
      logic [WIDTH-1:0] first_sum;
      logic [WIDTH-1:0] first_carry;
      logic [WIDTH-1:0] late_pair;

      assign x1 = level_rows[level][4 * group];
      assign x2 = level_rows[level][4 * group + 1];
      assign x3 = level_rows[level][4 * group + 2];
      assign x4 = level_rows[level][4 * group + 3];

      assign first_sum = (x1 ^ x2) ^ x3;
      assign first_carry = ((x1 & x2) | (x1 & x3) | (x2 & x3)) << 1;
      assign late_pair = x4 ^ first_carry;

      assign level_rows[level + 1][2 * group] = first_sum ^ late_pair;
      assign level_rows[level + 1][2 * group + 1] = ((late_pair & first_sum) | (~late_pair & x4)) << 1;
    end

    if (LEFT == 3) begin : g_three
      logic [WIDTH-1:0] y1;
      logic [WIDTH-1:0] y2;
      logic [WIDTH-1:0] y3;

      assign y1 = level_rows[level][4 * GROUPS];
      assign y2 = level_rows[level][4 * GROUPS + 1];
      assign y3 = level_rows[level][4 * GROUPS + 2];

      assign level_rows[level + 1][2 * GROUPS] = (y1 ^ y2) ^ y3;
      assign level_rows[level + 1][2 * GROUPS + 1] = ((y1 & y2) | (y1 & y3) | (y2 & y3)) << 1;
    end else begin : g_pass
      for (genvar row = 0; row < LEFT; row++) begin : g_row
        assign level_rows[level + 1][2 * GROUPS + row] = level_rows[level][4 * GROUPS + row];
      end
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign level_rows[level + 1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    assign reduced[row] = level_rows[LEVELS][row];
  end

endmodule
