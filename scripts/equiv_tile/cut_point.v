// ============================================================================
// cut_point.v  Cut point, everted into an input and an output
// ============================================================================

(* blackbox *)
module cut_point (
  input  D,
  output Q
);
endmodule
