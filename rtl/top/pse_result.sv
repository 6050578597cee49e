// ===========================================================================
// pse_result.sv  Token delay line, token register and credit input
// ===========================================================================

module pse_result (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         bc_valid,
  input  logic [6:0]   bc_x,
  input  logic [5:0]   bc_y,
  input  logic         c3_eow,
  input  logic [255:0] res_data,
  input  logic         tok_credit,
  output logic         line_busy,
  output logic         credit_east,
  output logic         tok_valid,
  output logic [255:0] tok_data,
  output logic [6:0]   tok_x,
  output logic [5:0]   tok_y,
  output logic         tok_eow,
  output logic         tok_active
);

  logic [7:0]      line_valid;
  logic [7:0]      line_eow;
  logic [7:0][6:0] line_x;
  logic [7:0][5:0] line_y;
  logic            token_clk;

  // ---------------------------------------------------------------------------
  // Delay line beside tile stages T0 to T7
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      line_valid <= '0;
      line_eow   <= '0;
    end else begin
      line_valid <= {line_valid[6:0], bc_valid};
      line_eow   <= {line_eow[6:0], c3_eow};
    end
  end

  always_ff @(posedge clk_core) begin
    line_x <= {line_x[6:0], bc_x};
    line_y <= {line_y[6:0], bc_y};
  end

  assign line_busy = (|line_valid) || (|line_eow);

  // ---------------------------------------------------------------------------
  // Token register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tok_valid <= 1'b0;
      tok_eow   <= 1'b0;
    end else begin
      tok_valid <= line_valid[7];
      tok_eow   <= line_eow[7];
    end
  end

  // The token register loads only with a token that leaves: a token that a
  // core reset cuts does not load, so tok_data, tok_x and tok_y keep the
  // last token sent
  pse_clock_gate u_token_gate (
    .clk         (clk_core),
    .enable      (line_valid[7] && !core_reset),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    tok_data <= res_data;
    tok_x    <= line_x[7];
    tok_y    <= line_y[7];
  end

  // ---------------------------------------------------------------------------
  // Link state and credit input
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tok_active  <= 1'b0;
      credit_east <= 1'b0;
    end else begin
      tok_active  <= 1'b1;
      credit_east <= tok_credit && tok_active;
    end
  end

endmodule
