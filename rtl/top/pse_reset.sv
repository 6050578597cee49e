// ===========================================================================
// pse_reset.sv  Reset synchronizers and tile reset registers
// ===========================================================================

module pse_reset (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        test_mode,
  output logic        core_reset,
  output logic        core_reset_fab,
  output logic        fab_reset_core,
  output logic [15:0] tile_rst_n
);

  logic core_released;
  logic core_released_fab;
  logic fab_released_core;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  pse_sync u_core_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (rst_core_n),
    .q     (core_released)
  );

  pse_sync u_core_fab_sync (
    .clk   (clk_fab),
    .clear (1'b0),
    .d     (rst_core_n),
    .q     (core_released_fab)
  );

  pse_sync u_fab_core_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (rst_fab_n),
    .q     (fab_released_core)
  );

  // Test mode holds the synchronized resets inactive
  assign core_reset     = !core_released && !test_mode;
  assign core_reset_fab = !core_released_fab && !test_mode;
  assign fab_reset_core = !fab_released_core && !test_mode;

  // ---------------------------------------------------------------------------
  // Tile reset registers
  // ---------------------------------------------------------------------------

  // keep holds one register per tile, to be placed beside the tile. Without
  // it synthesis merges the sixteen identical registers into one.
  for (genvar tile = 0; tile < 16; tile++) begin : tile_register
    (* keep *)
    always_ff @(posedge clk_core) begin
      tile_rst_n[tile] <= !core_reset;
    end
  end

endmodule
