// ===========================================================================
// pse_tile_round.sv  Shift, round half to even, saturate to INT8
// ===========================================================================

module pse_tile_round (
  input  logic [32:0]  product,
  input  logic [4:0]   shift,
  output logic [7:0]   result
);

  logic signed [32:0] floor_value;
  logic        [31:0] below_mask;
  logic        [31:0] half_mask;
  logic               half;
  logic               sticky;
  logic               round_up;
  logic               above_range;
  logic               below_range;

  // Quotient and dropped bits
  assign floor_value = $signed(product) >>> shift;
  assign below_mask  = ~(32'hFFFF_FFFF << shift);
  assign half_mask   = below_mask & ~(below_mask >> 1);

  assign half     = |(product[31:0] & half_mask);
  assign sticky   = |(product[31:0] & (below_mask >> 1));
  assign round_up = half && (sticky || floor_value[0]);

  // Range of the quotient before rounding
  assign above_range = !floor_value[32] && (|floor_value[31:7]);
  assign below_range =  floor_value[32] && !(&floor_value[31:7]);

  // The range test is made on the quotient before the increment, which keeps
  // the 33-bit carry off the path. Only 127 can still round out of range.
  always_comb begin
    if (above_range) begin
      result = 8'h7F;
    end else if (below_range) begin
      result = 8'h80;
    end else if (round_up && 8'(floor_value) == 8'h7F) begin
      result = 8'h7F;
    end else begin
      result = 8'(floor_value) + 8'(round_up);
    end
  end

endmodule
