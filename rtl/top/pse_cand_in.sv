// ===========================================================================
// pse_cand_in.sv  Candidate port pass test and C0 register
// ===========================================================================

module pse_cand_in (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              cand_valid,
  input  logic              cand_ready,
  input  logic [1023:0]     cand_patch,
  input  logic [63:0]       cand_count,
  input  logic [5:0]        cand_row,
  input  logic [3:0]        cand_seg,
  input  logic              cand_sow,
  input  logic              cand_eow,
  input  logic [7:0]        threshold,
  input  logic              c1_free,
  output logic              accept,
  output logic [7:0]        port_at_least,
  output logic              c0_valid,
  output logic [7:0][127:0] c0_patch,
  output logic [5:0]        c0_row,
  output logic [3:0]        c0_seg,
  output logic              c0_sow,
  output logic              c0_eow,
  output logic [7:0]        c0_pass,
  output logic [3:0]        c0_pass_count
);

  // Batcher odd-even merge sort of eight bits, as pairs of positions
  localparam logic [113:0] SORT_PAIRS = {
    6'o01, 6'o23, 6'o45, 6'o67,
    6'o02, 6'o13, 6'o46, 6'o57,
    6'o12, 6'o56,
    6'o04, 6'o15, 6'o26, 6'o37,
    6'o24, 6'o35,
    6'o12, 6'o34, 6'o56
  };

  logic [7:0] port_pass;
  logic [3:0] port_pass_count;
  logic       c0_clk;

  // ---------------------------------------------------------------------------
  // Pass test at the port
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      port_pass[i] = cand_count[8*i +: 8] >= threshold;
    end
  end

  // Sorting the pass bits gives a thermometer code (bit k set when at least
  // k + 1 patches pass) in six gate levels, about half the depth of a
  // popcount and compare on the late cand_count path.
  always_comb begin
    port_at_least = port_pass;
    for (int n = 18; n >= 0; n--) begin
      {port_at_least[SORT_PAIRS[6*n+3 +: 3]], port_at_least[SORT_PAIRS[6*n +: 3]]} =
        {port_at_least[SORT_PAIRS[6*n+3 +: 3]] | port_at_least[SORT_PAIRS[6*n +: 3]],
         port_at_least[SORT_PAIRS[6*n+3 +: 3]] & port_at_least[SORT_PAIRS[6*n +: 3]]};
    end
  end

  // Thermometer to binary
  assign port_pass_count[3] = port_at_least[7];
  assign port_pass_count[2] = port_at_least[3] && !port_at_least[7];
  assign port_pass_count[1] = (port_at_least[1] && !port_at_least[3]) || (port_at_least[5] && !port_at_least[7]);
  assign port_pass_count[0] = (port_at_least[0] && !port_at_least[1]) || (port_at_least[2] && !port_at_least[3])
                            || (port_at_least[4] && !port_at_least[5]) || (port_at_least[6] && !port_at_least[7]);

  assign accept = cand_valid && cand_ready;

  // ---------------------------------------------------------------------------
  // C0 register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= accept || (c0_valid && !c1_free);
    end
  end

  pse_clock_gate u_c0_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_patch      <= cand_patch;
    c0_row        <= cand_row;
    c0_seg        <= cand_seg;
    c0_sow        <= cand_sow;
    c0_eow        <= cand_eow;
    c0_pass       <= port_pass;
    c0_pass_count <= port_pass_count;
  end

endmodule
