// ===========================================================================
// pse_drain.sv  Drain decision, credit count and C3 broadcast
// ===========================================================================

module pse_drain (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              c1_valid,
  input  logic [3:0]        c1_slots,
  input  logic [7:0][127:0] c2_patch,
  input  logic [7:0][2:0]   c2_column,
  input  logic              c2_marker,
  input  logic [5:0]        c2_row,
  input  logic [3:0]        c2_seg,
  input  logic              c2_eow,
  input  logic              credit_east,
  output logic              c2_free,
  output logic              c2_load,
  output logic              c2_valid,
  output logic [3:0]        c2_remaining,
  output logic [6:0]        credit_count,
  output logic              bc_valid,
  output logic [127:0]      bc_data,
  output logic [6:0]        bc_x,
  output logic [5:0]        bc_y,
  output logic              c3_eow
);

  logic [2:0] slot_index;
  logic       credit_drain;
  logic       credit_available;
  logic       last_slot;
  logic       send;

  // ---------------------------------------------------------------------------
  // Drain decision
  // ---------------------------------------------------------------------------

  // c2_remaining is zero whenever C2 is empty, so the release test needs
  // no valid bit and the loop stays short.
  assign last_slot = c2_remaining == 4'd1;
  assign send      = (c2_remaining != 4'd0) && credit_available;
  assign c2_free   = (c2_remaining == 4'd0) || (last_slot && credit_available);
  assign c2_load   = c2_free && c1_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      c2_valid     <= 1'b0;
      c2_remaining <= 4'd0;
      slot_index   <= 3'd0;
    end else if (c2_free) begin
      c2_valid     <= c1_valid;
      c2_remaining <= c1_valid ? c1_slots : 4'd0;
      slot_index   <= 3'd0;
    end else begin
      c2_remaining <= c2_remaining - 4'(send);
      slot_index   <= slot_index + 3'(send);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit count
  // ---------------------------------------------------------------------------

  // credit_available is a registered copy of credit_count != 0. It keeps the
  // 7-bit compare out of the drain decision.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_drain     <= 1'b0;
      credit_count     <= 7'd0;
      credit_available <= 1'b0;
    end else begin
      credit_drain <= credit_east;
      if (credit_drain && !send && (credit_count != 7'd127)) begin
        credit_count <= credit_count + 7'd1;
      end else if (!credit_drain && send) begin
        credit_count <= credit_count - 7'd1;
      end
      if (credit_drain) begin
        credit_available <= 1'b1;
      end else if (send) begin
        credit_available <= credit_count >= 7'd2;
      end else begin
        credit_available <= credit_count != 7'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C3 broadcast register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bc_valid <= 1'b0;
      c3_eow   <= 1'b0;
    end else begin
      bc_valid <= send && !c2_marker;
      c3_eow   <= send && last_slot && c2_eow;
    end
  end

  always_ff @(posedge clk_core) begin
    bc_data <= c2_patch[slot_index];
    bc_x    <= {c2_seg, c2_column[slot_index]};
    bc_y    <= c2_row;
  end

endmodule
