// ===========================================================================
// equiv_port_pair.sv  Candidate port and ready rule as one proof unit
// ===========================================================================

// The two modules trade the pass thermometer between them, and its form
// changes between revisions, so they are proved together. Ports connect by
// name, which serves either form.
module pse_port_pair (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              cand_valid,
  input  logic [1023:0]     cand_patch,
  input  logic [63:0]       cand_count,
  input  logic [5:0]        cand_row,
  input  logic [3:0]        cand_seg,
  input  logic              cand_sow,
  input  logic              cand_eow,
  input  logic [7:0]        threshold,
  input  logic              c1_free,
  input  logic              enable_next,
  input  logic [12:0]       budget,
  input  logic [12:0]       remaining_budget,
  input  logic [3:0]        c0_kept,
  input  logic [12:0]       available,
  input  logic              c1_valid,
  input  logic [3:0]        c1_kept,
  input  logic [3:0]        c1_slots,
  input  logic              c2_valid,
  input  logic [3:0]        c2_remaining,
  input  logic [6:0]        credit_count,
  output logic              cand_ready,
  output logic              accept,
  output logic              c0_valid,
  output logic [7:0][127:0] c0_patch,
  output logic [5:0]        c0_row,
  output logic [3:0]        c0_seg,
  output logic              c0_sow,
  output logic              c0_eow,
  output logic [7:0]        c0_pass,
  output logic [3:0]        c0_pass_count
);

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] port_at_least;
  logic [4:1] first_at_least;
  logic [4:1] second_at_least;
  // verilator lint_on UNUSEDSIGNAL

  pse_cand_in u_cand_in (.*);
  pse_ready u_ready (.*);

endmodule
