// Carry-save row reduction

module rse_carry_save #(
  parameter int WIDTH = 10,
  parameter int ROWS = 41,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Rows left after a given number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  // Levels needed to reach the output row count
  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int NEXT_ROWS = rows_after(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    // Compress each group of three rows into a sum and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = {majority, 1'b0};
    end

    // Pass the rows left over
    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    // Tie off the rows no longer used
    for (genvar row = NEXT_ROWS; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_row
      assign rows_out[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
