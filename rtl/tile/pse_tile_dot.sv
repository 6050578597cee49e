// ===========================================================================
// pse_tile_dot.sv  One channel's patch dot product, T1 to T3
// ===========================================================================

module pse_tile_dot (
  input  logic                clk,
  input  logic [31:0][3:0]    term,
  input  logic [31:0][7:0]    weight,
  output logic [16:0]         dot
);

  localparam int COLUMNS      = 32;
  localparam int TERM_BITS    = 4;
  localparam int WIDTH        = 17;
  localparam int PRODUCT_ROWS = COLUMNS * TERM_BITS;
  localparam int STAGE_ROWS   = 8;

  // Each row is one term bit times a weight, with the weight's sign bit
  // inverted (Baugh-Wooley). That takes 2 ** (7 + bit) from every row, and
  // the constant row puts back the sum over all rows, -61,440.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-61440);

  // ---------------------------------------------------------------------------
  // T1 partial-product rows
  // ---------------------------------------------------------------------------

  // Rows of one term bit are adjacent, so the first counters see aligned rows
  logic [PRODUCT_ROWS:0][WIDTH-1:0] rows;

  for (genvar bit_index = 0; bit_index < TERM_BITS; bit_index++) begin : term_bit
    for (genvar column = 0; column < COLUMNS; column++) begin : column_row
      logic       enable;
      logic [7:0] row;

      assign enable = term[column][bit_index];
      assign row    = {~(weight[column][7] & enable), weight[column][6:0] & {7{enable}}};

      assign rows[COLUMNS * bit_index + column] = WIDTH'(row) << bit_index;
    end
  end

  assign rows[PRODUCT_ROWS] = CORRECTION;

  // ---------------------------------------------------------------------------
  // T1 and T2 compression
  // ---------------------------------------------------------------------------

  logic [STAGE_ROWS-1:0][WIDTH-1:0]  stage_rows;
  logic [STAGE_ROWS-1:0][WIDTH-1:0]  stage_rows_1;
  logic [1:0][WIDTH-1:0]             pair;
  logic [1:0][WIDTH-1:0]             pair_2;

  pse_tile_compress #(
    .ROWS_IN  (PRODUCT_ROWS + 1),
    .ROWS_OUT (STAGE_ROWS),
    .WIDTH    (WIDTH)
  ) first_levels (
    .rows_in  (rows),
    .rows_out (stage_rows)
  );

  always_ff @(posedge clk) begin
    stage_rows_1 <= stage_rows;
  end

  pse_tile_compress #(
    .ROWS_IN  (STAGE_ROWS),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) last_levels (
    .rows_in  (stage_rows_1),
    .rows_out (pair)
  );

  always_ff @(posedge clk) begin
    pair_2 <= pair;
  end

  // ---------------------------------------------------------------------------
  // T3 carry-propagate sum
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    dot <= pair_2[0] + pair_2[1];
  end

endmodule
