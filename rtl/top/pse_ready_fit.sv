// ===========================================================================
// pse_ready_fit.sv  Late pass-count term of the ready rule
// ===========================================================================

// A module of its own, so that synthesis maps it for its own depth (see
// pse_pass_test). The half counts arrive last; the rest is early.
(* keep_hierarchy *)
module pse_ready_fit (
  input  logic [4:1] first_at_least,
  input  logic [4:1] second_at_least,
  input  logic [5:1] fit_select,
  input  logic       ready_early,
  output logic       ready_next
);

  logic [4:0] first_count;
  logic [4:0] second_count;
  logic [5:1] pass_above;
  logic [5:1] fit_pass;

  assign first_count  = {first_at_least, 1'b1};
  assign second_count = {second_at_least, 1'b1};

  // More than r of the eight pass when at least a of the first half and
  // r + 1 - a of the second do, for some a
  always_comb begin
    for (int r = 1; r <= 5; r++) begin
      pass_above[r] = 1'b0;
      for (int a = 0; a <= 4; a++) begin
        if (r + 1 - a >= 0 && r + 1 - a <= 4) begin
          pass_above[r] = pass_above[r] || (first_count[a] && second_count[r+1-a]);
        end
      end
    end
  end

  assign fit_pass   = fit_select & ~pass_above;
  assign ready_next = ready_early || (|fit_pass);

endmodule
