// ===========================================================================
// pse_tile_compress.sv  Carry-save compression by 3:2 counters
// ===========================================================================

module pse_tile_compress #(
  parameter int ROWS_IN  = 3,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH    = 8
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]   rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0]  rows_out
);

  // Row counts by level
  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = ROWS_IN;
    for (int index = 0; index < level; index++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows  = ROWS_IN;
    int count = 0;
    while (rows > ROWS_OUT) begin
      rows  = rows_after(rows);
      count = count + 1;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();

  // Each level groups rows by three in order, so rows of the same weight
  // should be adjacent in rows_in. Carries out of the top bit are dropped,
  // and the sum is exact modulo 2 ** WIDTH.
  logic [ROWS_IN-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : level_sum
    localparam int ROWS   = rows_at(level);
    localparam int GROUPS = ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[level][3 * group];
      assign b = level_rows[level][3 * group + 1];
      assign c = level_rows[level][3 * group + 2];

      assign level_rows[level + 1][2 * group]     = a ^ b ^ c;
      assign level_rows[level + 1][2 * group + 1] = WIDTH'({(a & b) | (a & c) | (b & c), 1'b0});
    end

    for (genvar row = 2 * GROUPS; row < ROWS_IN; row++) begin : pass
      if (row + GROUPS < ROWS) begin : kept
        assign level_rows[level + 1][row] = level_rows[level][row + GROUPS];
      end else begin : unused
        assign level_rows[level + 1][row] = '0;
      end
    end
  end

  for (genvar row = 0; row < ROWS_OUT; row++) begin : result
    if (row < rows_at(LEVELS)) begin : kept
      assign rows_out[row] = level_rows[LEVELS][row];
    end else begin : unused
      assign rows_out[row] = '0;
    end
  end

endmodule
