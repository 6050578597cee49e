// ============================================================================
// cut_map.v  Register cut into one cut point a bit
// ============================================================================

(* techmap_celltype = "$dff" *)
module stage_cut #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit
      cut_point cut (.D(D[i]), .Q(Q[i]));
    end
  endgenerate
endmodule
