// ===========================================================================
// pse_compact.sv  Survivor compaction network and C2 register
// ===========================================================================

module pse_compact (
  input  logic              clk_core,
  input  logic              scan_en,
  input  logic              c2_load,
  input  logic [7:0][127:0] c1_patch,
  input  logic [7:0]        c1_keep,
  input  logic [7:0][2:0]   c1_slot,
  input  logic              c1_marker,
  input  logic [5:0]        c1_row,
  input  logic [3:0]        c1_seg,
  input  logic              c1_eow,
  output logic [7:0][127:0] c2_patch,
  output logic [7:0][2:0]   c2_column,
  output logic              c2_marker,
  output logic [5:0]        c2_row,
  output logic [3:0]        c2_seg,
  output logic              c2_eow
);

  logic [7:0][127:0] packed_patch;
  logic [7:0][2:0]   packed_column;
  logic              c2_clk;

  // ---------------------------------------------------------------------------
  // Compaction
  // ---------------------------------------------------------------------------

  // Slot j can only take patch j or a later one, so each slot is an
  // AND-OR over 8 - j sources. Empty slots read as zero.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      packed_patch[j]  = '0;
      packed_column[j] = '0;
      for (int i = 0; i < 8; i++) begin
        if ((i >= j) && c1_keep[i] && (c1_slot[i] == 3'(j))) begin
          packed_patch[j]  = packed_patch[j] | c1_patch[i];
          packed_column[j] = packed_column[j] | 3'(i);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C2 register
  // ---------------------------------------------------------------------------

  pse_clock_gate u_c2_gate (
    .clk         (clk_core),
    .enable      (c2_load),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_patch  <= packed_patch;
    c2_column <= packed_column;
    c2_marker <= c1_marker;
    c2_row    <= c1_row;
    c2_seg    <= c1_seg;
    c2_eow    <= c1_eow;
  end

endmodule
