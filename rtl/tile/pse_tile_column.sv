// ===========================================================================
// pse_tile_column.sv  One multiply column, two channel products
// ===========================================================================

module pse_tile_column (
  input  logic [3:0]        term,
  input  logic [1:0][7:0]   weight,
  output logic [1:0][11:0]  product
);

  logic signed [11:0] term_wide;

  assign term_wide = {8'd0, term};

  for (genvar channel = 0; channel < 2; channel++) begin : channel_product
    logic signed [11:0] weight_wide;

    assign weight_wide      = 12'($signed(weight[channel]));
    assign product[channel] = term_wide * weight_wide;
  end

endmodule
