// ============================================================================
// port_check.sv  Port equality of both tiles once flushed
// ============================================================================

module port_check (
  input  logic                  rst_n,
  input  logic                  bc_valid,
  input  logic [127:0]          bc_data,
  input  logic [6:0]            bc_x,
  input  logic [5:0]            bc_y,
  input  logic                  cfg_we,
  input  logic [6:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  input  logic [511:0]          weights,
  input  logic [1279:0]         x_table,
  input  logic [959:0]          y_table,
  input  logic [31:0]           scale,
  input  logic [9:0]            shift
);

  logic clk_core = 1'b0;
  logic trigger;

  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  miter tiles (
    .in_clk_core          (clk_core),
    .in_rst_n             (rst_n),
    .in_bc_valid          (bc_valid),
    .in_bc_data           (bc_data),
    .in_bc_x              (bc_x),
    .in_bc_y              (bc_y),
    .in_cfg_we            (cfg_we),
    .in_cfg_addr          (cfg_addr),
    .in_cfg_wdata         (cfg_wdata),
    .in_scan_en           (scan_en),
    .in_test_mode         (test_mode),
    .in_scan_in           (scan_in),
    .\in_tables.weights   (weights),
    .\in_tables.x_table   (x_table),
    .\in_tables.y_table   (y_table),
    .\in_tables.scale     (scale),
    .\in_tables.shift     (shift),
    .trigger              (trigger)
  );

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  // res_data is compared from the first result of a survivor that entered
  // after a reset, because every stage register on its way was loaded from
  // T0 at consecutive edges by then
  logic [6:0] valid;
  logic       reset_seen = 1'b0;
  logic       flushed    = 1'b0;

  always @(posedge clk_core) begin
    valid <= rst_n ? {valid[5:0], bc_valid} : 7'd0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && valid[6]) begin
      flushed <= 1'b1;
    end
  end

  always @* begin
    if (flushed) begin
      assert (!trigger);
    end
  end

endmodule
