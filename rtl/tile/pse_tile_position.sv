// ===========================================================================
// pse_tile_position.sv  Positional table read and offset sum
// ===========================================================================

module pse_tile_position (
  input  logic [6:0]             x,
  input  logic [5:0]             y,
  input  logic [79:0][1:0][7:0]  x_table,
  input  logic [59:0][1:0][7:0]  y_table,
  output logic [1:0][8:0]        offset
);

  logic [1:0][7:0] x_entry;
  logic [1:0][7:0] y_entry;

  // Table reads
  always_comb begin
    x_entry = '0;
    if (x < 7'd80) begin
      x_entry = x_table[x];
    end
  end

  always_comb begin
    y_entry = '0;
    if (y < 6'd60) begin
      y_entry = y_table[y];
    end
  end

  // Offset per channel
  for (genvar channel = 0; channel < 2; channel++) begin : channel_offset
    assign offset[channel] = 9'($signed(x_entry[channel])) + 9'($signed(y_entry[channel]));
  end

endmodule
