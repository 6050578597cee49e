// ===========================================================================
// pse_tile_scale.sv  Dot product times SCALE, split by nibble
// ===========================================================================

module pse_tile_scale (
  input  logic [16:0]       dot,
  input  logic [15:0]       scale,
  output logic [3:0][20:0]  nibble_product
);

  logic signed [20:0] dot_wide;

  assign dot_wide = 21'($signed(dot));

  for (genvar part = 0; part < 4; part++) begin : scale_nibble
    logic [3:0][20:0] partial;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : partial_row
      assign partial[bit_index] = (dot_wide & {21{scale[4 * part + bit_index]}}) << bit_index;
    end

    assign nibble_product[part] = partial[0] + partial[1] + partial[2] + partial[3];
  end

endmodule
