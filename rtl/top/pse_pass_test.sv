// ===========================================================================
// pse_pass_test.sv  Pass test and half counts of a candidate beat
// ===========================================================================

// Synthesis maps a module of its own for its own longest path, and maps the
// flattened top for the top's. The port's pass test stands alone, because
// in the flattened top it took area-mapped logic behind a 425 ps input
// budget (top run 7, cand_count to cand_ready at -37.5 ps).
(* keep_hierarchy *)
module pse_pass_test (
  input  logic [63:0] cand_count,
  input  logic [7:0]  threshold,
  output logic [7:0]  port_pass,
  output logic [4:1]  first_at_least,
  output logic [4:1]  second_at_least
);

  // ---------------------------------------------------------------------------
  // Threshold test per patch
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      port_pass[i] = cand_count[8*i +: 8] >= threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass count of each half as a thermometer code
  // ---------------------------------------------------------------------------

  // Bit a is set when at least a of the half's four pass bits are set
  function automatic logic [4:1] at_least_of_four(input logic [3:0] pass);
    logic [4:1] at_least;
    at_least[1] = |pass;
    at_least[2] = (pass[0] && pass[1]) || (pass[2] && pass[3]) || ((pass[0] || pass[1]) && (pass[2] || pass[3]));
    at_least[3] = (pass[0] && pass[1] && (pass[2] || pass[3])) || (pass[2] && pass[3] && (pass[0] || pass[1]));
    at_least[4] = &pass;
    return at_least;
  endfunction

  assign first_at_least  = at_least_of_four(port_pass[3:0]);
  assign second_at_least = at_least_of_four(port_pass[7:4]);

endmodule
