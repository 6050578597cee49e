// ===========================================================================
// pse_tile.sv  Two-channel embedding tile
// ===========================================================================

module pse_tile (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          bc_valid,
  input  logic [127:0]  bc_data,
  input  logic [6:0]    bc_x,
  input  logic [5:0]    bc_y,
  input  logic          cfg_we,
  input  logic [6:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [15:0]   res_data,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          test_mode,
  input  logic [1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]    scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [1:0][31:0][7:0]  weights;
  logic [79:0][1:0][7:0]  x_table;
  logic [59:0][1:0][7:0]  y_table;
  logic [1:0][15:0]       scale;
  logic [1:0][4:0]        shift;

  pse_tile_tables tables (
    .clk_core  (clk_core),
    .scan_en   (scan_en),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .weights   (weights),
    .x_table   (x_table),
    .y_table   (y_table),
    .scale     (scale),
    .shift     (shift)
  );

  // ---------------------------------------------------------------------------
  // Valid pipeline and clock gates
  // ---------------------------------------------------------------------------

  // valid[k] marks a survivor in stage Tk. The valid bits run on the free
  // clock, and the data registers behind them on gated clocks.
  logic [6:0] valid;
  logic       idle_enable;
  logic       datapath_clk;
  logic       result_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], bc_valid};
    end
  end

  // T1 to T6 load only while a survivor is on its way in. The enable comes
  // from registers alone, because the gate sits near the clock root and an
  // enable from bc_valid would have only the tree's insertion delay left.
  assign idle_enable = |valid[5:0];

  pse_clock_gate datapath_gate (
    .clk         (clk_core),
    .enable      (idle_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // res_data holds between results. A survivor still in T6 when rst_n is
  // asserted is dropped with the rest of the pipeline.
  pse_clock_gate result_gate (
    .clk         (clk_core),
    .enable      (valid[6] && rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ---------------------------------------------------------------------------
  // T0 input register
  // ---------------------------------------------------------------------------

  // T0 loads on the free clock at every edge, and valid[0] marks its content
  logic [127:0] patch_0;
  logic [6:0]   x_0;
  logic [5:0]   y_0;

  always_ff @(posedge clk_core) begin
    patch_0 <= bc_data;
    x_0     <= bc_x;
    y_0     <= bc_y;
  end

  // ---------------------------------------------------------------------------
  // T1 to T3 dot products
  // ---------------------------------------------------------------------------

  logic [1:0][16:0] dot_3;

  for (genvar channel = 0; channel < 2; channel++) begin : channel_dot
    pse_tile_dot dot_unit (
      .clk    (datapath_clk),
      .term   (patch_0),
      .weight (weights[channel]),
      .dot    (dot_3[channel])
    );
  end

  // ---------------------------------------------------------------------------
  // T1 positional entries and T2 offset
  // ---------------------------------------------------------------------------

  // The sum waits for T2 because the 80:1 read alone takes most of T1
  logic [1:0][7:0] x_entry;
  logic [1:0][7:0] y_entry;
  logic [1:0][7:0] x_entry_1;
  logic [1:0][7:0] y_entry_1;
  logic [1:0][8:0] offset;
  logic [1:0][8:0] offset_2;
  logic [1:0][8:0] offset_3;
  logic [1:0][8:0] offset_4;
  logic [1:0][8:0] offset_5;

  pse_tile_position position (
    .x       (x_0),
    .y       (y_0),
    .x_table (x_table),
    .y_table (y_table),
    .x_entry (x_entry),
    .y_entry (y_entry)
  );

  for (genvar channel = 0; channel < 2; channel++) begin : channel_offset
    assign offset[channel] = 9'($signed(x_entry_1[channel])) + 9'($signed(y_entry_1[channel]));
  end

  always_ff @(posedge datapath_clk) begin
    x_entry_1 <= x_entry;
    y_entry_1 <= y_entry;
    offset_2  <= offset;
    offset_3  <= offset_2;
    offset_4  <= offset_3;
    offset_5  <= offset_4;
  end

  // ---------------------------------------------------------------------------
  // T4 and T5 requantization products
  // ---------------------------------------------------------------------------

  logic [1:0][32:0] scaled_5;

  for (genvar channel = 0; channel < 2; channel++) begin : channel_scale
    pse_tile_scale scale_unit (
      .clk     (datapath_clk),
      .dot     (dot_3[channel]),
      .scale   (scale[channel]),
      .product (scaled_5[channel])
    );
  end

  // ---------------------------------------------------------------------------
  // T6 shift, round and saturate
  // ---------------------------------------------------------------------------

  logic [1:0][7:0]  rounded;
  logic [1:0][7:0]  rounded_6;
  logic [1:0][8:0]  offset_6;

  for (genvar channel = 0; channel < 2; channel++) begin : channel_round
    pse_tile_round round_unit (
      .product (scaled_5[channel]),
      .shift   (shift[channel]),
      .result  (rounded[channel])
    );
  end

  always_ff @(posedge datapath_clk) begin
    rounded_6 <= rounded;
    offset_6  <= offset_5;
  end

  // ---------------------------------------------------------------------------
  // T7 positional sum and result
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] result;

  for (genvar channel = 0; channel < 2; channel++) begin : channel_result
    logic signed [9:0] sum;

    assign sum = 10'($signed(rounded_6[channel])) + 10'($signed(offset_6[channel]));

    always_comb begin
      if (sum > 10'sd127) begin
        result[channel] = 8'h7F;
      end else if (sum < -10'sd128) begin
        result[channel] = 8'h80;
      end else begin
        result[channel] = 8'(sum);
      end
    end
  end

  always_ff @(posedge result_clk) begin
    res_data <= result;
  end

endmodule
