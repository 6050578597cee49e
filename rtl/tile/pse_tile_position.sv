// ===========================================================================
// pse_tile_position.sv  Positional table reads
// ===========================================================================

module pse_tile_position (
  input  logic [6:0]             x,
  input  logic [5:0]             y,
  input  logic [79:0][1:0][7:0]  x_table,
  input  logic [59:0][1:0][7:0]  y_table,
  output logic [1:0][7:0]        x_entry,
  output logic [1:0][7:0]        y_entry
);

  // Table reads by one-hot select. A coordinate past the table selects no
  // entry and reads zero.
  always_comb begin
    x_entry = '0;
    for (int entry = 0; entry < 80; entry++) begin
      x_entry = x_entry | (x_table[entry] & {16{x == 7'(entry)}});
    end
  end

  always_comb begin
    y_entry = '0;
    for (int entry = 0; entry < 60; entry++) begin
      y_entry = y_entry | (y_table[entry] & {16{y == 6'(entry)}});
    end
  end

endmodule
