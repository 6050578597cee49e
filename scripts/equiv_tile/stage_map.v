// ============================================================================
// stage_map.v  Register maps for the stage-cut models
// ============================================================================

// Register taken out of the pipeline
(* techmap_celltype = "$dff" *)
module stage_through #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule
