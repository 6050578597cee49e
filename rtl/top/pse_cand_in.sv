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
  output logic [4:1]        first_at_least,
  output logic [4:1]        second_at_least,
  output logic              c0_valid,
  output logic [7:0][127:0] c0_patch,
  output logic [5:0]        c0_row,
  output logic [3:0]        c0_seg,
  output logic              c0_sow,
  output logic              c0_eow,
  output logic [7:0]        c0_pass,
  output logic [3:0]        c0_pass_count
);

  logic [7:0] port_pass;
  logic [4:0] first_count;
  logic [4:0] second_count;
  logic [7:0] port_at_least;
  logic [7:0] c0_at_least;
  logic       c0_clk;

  // ---------------------------------------------------------------------------
  // Pass test at the port
  // ---------------------------------------------------------------------------

  pse_pass_test u_pass_test (
    .cand_count      (cand_count),
    .threshold       (threshold),
    .port_pass       (port_pass),
    .first_at_least  (first_at_least),
    .second_at_least (second_at_least)
  );

  // ---------------------------------------------------------------------------
  // Pass count as a thermometer code
  // ---------------------------------------------------------------------------

  assign first_count  = {first_at_least, 1'b1};
  assign second_count = {second_at_least, 1'b1};

  // Bit m - 1 is set when at least m of the eight pass, that is at least a
  // in the first half and m - a in the second for some a
  always_comb begin
    for (int m = 1; m <= 8; m++) begin
      port_at_least[m-1] = 1'b0;
      for (int a = 0; a <= 4; a++) begin
        if ((m - a >= 0) && (m - a <= 4)) begin
          port_at_least[m-1] = port_at_least[m-1] || (first_count[a] && second_count[m-a]);
        end
      end
    end
  end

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
    c0_at_least   <= port_at_least;
  end

  // ---------------------------------------------------------------------------
  // Pass count of the beat in C0
  // ---------------------------------------------------------------------------

  // The thermometer code is registered and converted after C0: the
  // conversion's two gate levels sat on the port path, whose budget loses
  // about 70 ps to the derates (top run 6, cand_count to the count register
  // at -48 ps).
  assign c0_pass_count[3] = c0_at_least[7];
  assign c0_pass_count[2] = c0_at_least[3] && !c0_at_least[7];
  assign c0_pass_count[1] = (c0_at_least[1] && !c0_at_least[3]) || (c0_at_least[5] && !c0_at_least[7]);
  assign c0_pass_count[0] = (c0_at_least[0] && !c0_at_least[1]) || (c0_at_least[2] && !c0_at_least[3])
                          || (c0_at_least[4] && !c0_at_least[5]) || (c0_at_least[6] && !c0_at_least[7]);

endmodule
