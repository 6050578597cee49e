// ===========================================================================
// pse_ready.sv  Candidate ready rule
// ===========================================================================

module pse_ready (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        enable_next,
  input  logic        accept,
  input  logic        cand_sow,
  input  logic [4:1]  first_at_least,
  input  logic [4:1]  second_at_least,
  input  logic [12:0] budget,
  input  logic [12:0] remaining_budget,
  input  logic        c0_valid,
  input  logic [3:0]  c0_pass_count,
  input  logic [3:0]  c0_kept,
  input  logic [12:0] available,
  input  logic        c1_valid,
  input  logic [3:0]  c1_kept,
  input  logic [3:0]  c1_slots,
  input  logic        c2_valid,
  input  logic [3:0]  c2_remaining,
  input  logic [6:0]  credit_count,
  output logic        cand_ready
);

  logic [4:0]  wait_c2;
  logic [4:0]  wait_c1;
  logic [4:0]  wait_c0;
  logic [4:0]  c1_cycles;
  logic [4:0]  c0_cycles;
  logic [2:0]  room;
  logic        budget_fits;
  logic        queue_fits;
  logic        latency_alone;
  logic        size_fits;
  logic        credit_one;
  logic        credit_two;
  logic        release_now;
  logic        spend_now;
  logic        credit_left;
  logic        release_next;
  logic [1:0]  occupancy;
  logic [1:0]  releases;
  logic        stage_alone;
  logic        stage_with_port;
  logic        ready_alone;
  logic        ready_with_port;
  logic        ready_early;
  logic [5:1]  fit_select;
  logic        ready_next;

  // ---------------------------------------------------------------------------
  // Term A from registers
  // ---------------------------------------------------------------------------

  assign c1_cycles = (c1_kept == 4'd0) ? 5'd1 : 5'(c1_kept);
  assign c0_cycles = (c0_kept == 4'd0) ? 5'd1 : 5'(c0_kept);
  assign wait_c2   = (c2_remaining == 4'd0) ? 5'd0 : 5'(c2_remaining) - 5'd1;
  assign wait_c1   = c1_valid ? wait_c2 + c1_cycles : wait_c2;

  always_comb begin
    wait_c0 = wait_c1;
    if (c0_valid) begin
      wait_c0 = ((wait_c1 == 5'd0) ? 5'd1 : wait_c1) + c0_cycles;
    end
  end

  assign latency_alone = wait_c0 <= 5'd7;

  // Drain cycles left for a beat accepted at this edge, 1 to 5 when
  // wait_c0 is at most 6
  assign room = (wait_c0 <= 5'd2) ? 3'd5 : 3'(5'd7 - wait_c0);

  // The budget left after C0, max(available - pass, 0), fits the room
  // exactly when available <= room + pass, which avoids the subtraction.
  assign budget_fits = budget <= 13'(room);
  assign queue_fits  = c0_valid ? (available <= 13'(room) + 13'(c0_pass_count))
                                : (remaining_budget <= 13'(room));

  // ---------------------------------------------------------------------------
  // Term A at the port
  // ---------------------------------------------------------------------------

  // max(1, min(pass, bound)) <= room reduces to pass <= room or
  // bound <= room, so only the pass bits and cand_sow arrive late. The room
  // is early and selects its pass test (see the ready register).
  assign size_fits = cand_sow ? budget_fits : queue_fits;

  // ---------------------------------------------------------------------------
  // Term B
  // ---------------------------------------------------------------------------

  assign credit_one   = credit_count != 7'd0;
  assign credit_two   = credit_count >= 7'd2;
  assign release_now  = c2_valid && ((c2_remaining == 4'd0) || ((c2_remaining == 4'd1) && credit_one));
  assign spend_now    = (c2_remaining == 4'd1) && credit_one;
  assign credit_left  = spend_now ? credit_two : credit_one;
  assign release_next = c1_valid && (!c2_valid || release_now)
                        && ((c1_slots == 4'd0) || ((c1_slots == 4'd1) && credit_left));

  assign occupancy = 2'(c0_valid) + 2'(c1_valid) + 2'(c2_valid);
  assign releases  = 2'(release_now) + 2'(release_next);

  assign stage_alone     = 3'(occupancy) <= 3'd2 + 3'(releases);
  assign stage_with_port = 3'(occupancy) <= 3'd1 + 3'(releases);

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------

  assign ready_alone     = enable_next && latency_alone && stage_alone;
  assign ready_with_port = enable_next && (wait_c0 <= 5'd6) && stage_with_port;

  // The pass bits settle last, so the rest is gathered ahead of them: the
  // terms that do not read them, and the room's one-hot select qualified by
  // the accept. A beat fits the room that it selects when no more than that
  // many pass. Only rooms 1 to 5 occur with ready_with_port, which needs
  // wait_c0 <= 6.
  assign ready_early = (!accept && ready_alone) || (accept && ready_with_port && size_fits);

  always_comb begin
    for (int r = 1; r <= 5; r++) begin
      fit_select[r] = accept && ready_with_port && (room == 3'(r));
    end
  end

  pse_ready_fit u_fit (
    .first_at_least  (first_at_least),
    .second_at_least (second_at_least),
    .fit_select      (fit_select),
    .ready_early     (ready_early),
    .ready_next      (ready_next)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= ready_next;
    end
  end

endmodule
