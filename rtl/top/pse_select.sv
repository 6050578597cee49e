// ===========================================================================
// pse_select.sv  Budget, keep mask and C1 register
// ===========================================================================

module pse_select (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [12:0]       budget,
  input  logic              c0_valid,
  input  logic [7:0][127:0] c0_patch,
  input  logic [5:0]        c0_row,
  input  logic [3:0]        c0_seg,
  input  logic              c0_sow,
  input  logic              c0_eow,
  input  logic [7:0]        c0_pass,
  input  logic [3:0]        c0_pass_count,
  input  logic              c2_free,
  output logic              c1_free,
  output logic [3:0]        c0_kept,
  output logic [12:0]       available,
  output logic [12:0]       remaining_budget,
  output logic [3:0]        drop_add,
  output logic              c1_valid,
  output logic [7:0][127:0] c1_patch,
  output logic [7:0]        c1_keep,
  output logic [7:0][2:0]   c1_slot,
  output logic [3:0]        c1_kept,
  output logic [3:0]        c1_slots,
  output logic              c1_marker,
  output logic [5:0]        c1_row,
  output logic [3:0]        c1_seg,
  output logic              c1_eow
);

  logic [3:0]       available_small;
  logic [12:0]      budget_after_c0;
  logic [7:0]       keep;
  logic [7:0][2:0]  slot;
  logic [3:0]       passed_before;
  logic             c0_marker;
  logic             c0_move;
  logic             c1_clk;

  // ---------------------------------------------------------------------------
  // Budget of the beat in C0
  // ---------------------------------------------------------------------------

  assign available       = c0_sow ? budget : remaining_budget;
  assign available_small = (|available[12:3]) ? 4'd8 : {1'b0, available[2:0]};
  assign c0_kept         = (c0_pass_count < available_small) ? c0_pass_count : available_small;
  assign budget_after_c0 = available - 13'(c0_kept);

  // ---------------------------------------------------------------------------
  // Keep mask and destination slots
  // ---------------------------------------------------------------------------

  // A kept patch lands in the slot given by the passing patches ahead of
  // it, because every earlier passing patch is kept as well.
  always_comb begin
    passed_before = 4'd0;
    for (int i = 0; i < 8; i++) begin
      slot[i]       = passed_before[2:0];
      keep[i]       = c0_pass[i] && (passed_before < available_small);
      passed_before = passed_before + 4'(c0_pass[i]);
    end
  end

  assign c0_marker = c0_eow && (c0_kept == 4'd0);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  assign c1_free  = !c1_valid || c2_free;
  assign c0_move  = c0_valid && c1_free;
  assign drop_add = c0_move ? c0_pass_count - c0_kept : 4'd0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      c1_valid         <= 1'b0;
      remaining_budget <= 13'd0;
    end else begin
      if (c1_free) begin
        c1_valid <= c0_valid;
      end
      if (c0_move) begin
        remaining_budget <= budget_after_c0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C1 register
  // ---------------------------------------------------------------------------

  pse_clock_gate u_c1_gate (
    .clk         (clk_core),
    .enable      (c0_move),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_patch  <= c0_patch;
    c1_keep   <= keep;
    c1_slot   <= slot;
    c1_kept   <= c0_kept;
    c1_slots  <= c0_marker ? 4'd1 : c0_kept;
    c1_marker <= c0_marker;
    c1_row    <= c0_row;
    c1_seg    <= c0_seg;
    c1_eow    <= c0_eow;
  end

endmodule
