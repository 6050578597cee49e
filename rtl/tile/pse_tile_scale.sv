// ===========================================================================
// pse_tile_scale.sv  Dot product times SCALE, T4 and T5
// ===========================================================================

module pse_tile_scale (
  input  logic         clk,
  input  logic [16:0]  dot,
  input  logic [15:0]  scale,
  output logic [32:0]  product
);

  localparam int SCALE_BITS = 16;
  localparam int WIDTH      = 33;

  // Rows with the dot product's sign bit inverted (Baugh-Wooley). The
  // constant row puts back 2 ** 16 taken from each shifted row.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-((64'd1 << 32) - (64'd1 << 16)));

  // ---------------------------------------------------------------------------
  // T4 partial-product rows and compression
  // ---------------------------------------------------------------------------

  logic [SCALE_BITS:0][WIDTH-1:0]  rows;
  logic [1:0][WIDTH-1:0]           pair;
  logic [1:0][WIDTH-1:0]           pair_4;

  for (genvar bit_index = 0; bit_index < SCALE_BITS; bit_index++) begin : scale_row
    logic [16:0] row;

    assign row = {~(dot[16] & scale[bit_index]), dot[15:0] & {16{scale[bit_index]}}};

    assign rows[bit_index] = WIDTH'(row) << bit_index;
  end

  assign rows[SCALE_BITS] = CORRECTION;

  pse_tile_compress #(
    .ROWS_IN  (SCALE_BITS + 1),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) levels (
    .rows_in  (rows),
    .rows_out (pair)
  );

  always_ff @(posedge clk) begin
    pair_4 <= pair;
  end

  // ---------------------------------------------------------------------------
  // T5 carry-propagate sum
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product <= pair_4[0] + pair_4[1];
  end

endmodule
