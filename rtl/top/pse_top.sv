// ===========================================================================
// pse_top.sv  Biobio-PSE selector top with sixteen tiles
// ===========================================================================

module pse_top (
  input  logic          clk_core,
  input  logic          clk_fab,
  input  logic          rst_core_n,
  input  logic          rst_fab_n,
  input  logic          cand_valid,
  output logic          cand_ready,
  input  logic [1023:0] cand_patch,
  input  logic [63:0]   cand_count,
  input  logic [5:0]    cand_row,
  input  logic [3:0]    cand_seg,
  input  logic          cand_sow,
  input  logic          cand_eow,
  output logic          tok_valid,
  output logic [255:0]  tok_data,
  output logic [6:0]    tok_x,
  output logic [5:0]    tok_y,
  output logic          tok_eow,
  output logic          tok_active,
  input  logic          tok_credit,
  input  logic          hsel,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]   scan_out
);

  // Resets
  logic              core_reset;
  logic              core_reset_fab;
  logic              fab_reset_core;
  logic [15:0]       tile_rst_n;

  // Candidate port and C0
  logic              accept;
  logic [4:1]        first_at_least;
  logic [4:1]        second_at_least;
  logic              c0_valid;
  logic [7:0][127:0] c0_patch;
  logic [5:0]        c0_row;
  logic [3:0]        c0_seg;
  logic              c0_sow;
  logic              c0_eow;
  logic [7:0]        c0_pass;
  logic [3:0]        c0_pass_count;

  // Selection and C1
  logic              c1_free;
  logic [3:0]        c0_kept;
  logic [12:0]       available;
  logic [12:0]       remaining_budget;
  logic [3:0]        drop_add;
  logic              c1_valid;
  logic [7:0][127:0] c1_patch;
  logic [7:0]        c1_keep;
  logic [7:0][2:0]   c1_slot;
  logic [3:0]        c1_kept;
  logic [3:0]        c1_slots;
  logic              c1_marker;
  logic [5:0]        c1_row;
  logic [3:0]        c1_seg;
  logic              c1_eow;

  // Compaction and C2
  logic [7:0][127:0] c2_patch;
  logic [7:0][2:0]   c2_column;
  logic              c2_marker;
  logic [5:0]        c2_row;
  logic [3:0]        c2_seg;
  logic              c2_eow;

  // Drain and C3
  logic              c2_free;
  logic              c2_load;
  logic              c2_valid;
  logic [3:0]        c2_remaining;
  logic [6:0]        credit_count;
  logic              bc_valid;
  logic [127:0]      bc_data;
  logic [6:0]        bc_x;
  logic [5:0]        bc_y;
  logic              c3_eow;

  // Results
  logic [255:0]      res_data;
  logic              line_busy;
  logic              credit_east;
  logic              pipeline_empty;

  // Configuration
  logic              request;
  logic              acknowledge;
  logic [15:0]       held_addr;
  logic [2:0]        held_size;
  logic              held_write;
  logic [31:0]       held_wdata;
  logic [31:0]       response_data;
  logic              response_error;
  logic              enable_next;
  logic [7:0]        threshold;
  logic [12:0]       budget;
  logic [15:0]       cfg_we;
  logic [6:0]        cfg_addr;
  logic [31:0]       cfg_wdata;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  pse_reset u_reset (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .test_mode      (test_mode),
    .core_reset     (core_reset),
    .core_reset_fab (core_reset_fab),
    .fab_reset_core (fab_reset_core),
    .tile_rst_n     (tile_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Candidate pipeline
  // ---------------------------------------------------------------------------

  pse_cand_in u_cand_in (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_patch      (cand_patch),
    .cand_count      (cand_count),
    .cand_row        (cand_row),
    .cand_seg        (cand_seg),
    .cand_sow        (cand_sow),
    .cand_eow        (cand_eow),
    .threshold       (threshold),
    .c1_free         (c1_free),
    .accept          (accept),
    .first_at_least  (first_at_least),
    .second_at_least (second_at_least),
    .c0_valid        (c0_valid),
    .c0_patch        (c0_patch),
    .c0_row          (c0_row),
    .c0_seg          (c0_seg),
    .c0_sow          (c0_sow),
    .c0_eow          (c0_eow),
    .c0_pass         (c0_pass),
    .c0_pass_count   (c0_pass_count)
  );

  pse_ready u_ready (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .enable_next      (enable_next),
    .accept           (accept),
    .cand_sow         (cand_sow),
    .first_at_least   (first_at_least),
    .second_at_least  (second_at_least),
    .budget           (budget),
    .remaining_budget (remaining_budget),
    .c0_valid         (c0_valid),
    .c0_pass_count    (c0_pass_count),
    .c0_kept          (c0_kept),
    .available        (available),
    .c1_valid         (c1_valid),
    .c1_kept          (c1_kept),
    .c1_slots         (c1_slots),
    .c2_valid         (c2_valid),
    .c2_remaining     (c2_remaining),
    .credit_count     (credit_count),
    .cand_ready       (cand_ready)
  );

  pse_select u_select (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .budget           (budget),
    .c0_valid         (c0_valid),
    .c0_patch         (c0_patch),
    .c0_row           (c0_row),
    .c0_seg           (c0_seg),
    .c0_sow           (c0_sow),
    .c0_eow           (c0_eow),
    .c0_pass          (c0_pass),
    .c0_pass_count    (c0_pass_count),
    .c2_free          (c2_free),
    .c1_free          (c1_free),
    .c0_kept          (c0_kept),
    .available        (available),
    .remaining_budget (remaining_budget),
    .drop_add         (drop_add),
    .c1_valid         (c1_valid),
    .c1_patch         (c1_patch),
    .c1_keep          (c1_keep),
    .c1_slot          (c1_slot),
    .c1_kept          (c1_kept),
    .c1_slots         (c1_slots),
    .c1_marker        (c1_marker),
    .c1_row           (c1_row),
    .c1_seg           (c1_seg),
    .c1_eow           (c1_eow)
  );

  pse_compact u_compact (
    .clk_core  (clk_core),
    .scan_en   (scan_en),
    .c2_load   (c2_load),
    .c1_patch  (c1_patch),
    .c1_keep   (c1_keep),
    .c1_slot   (c1_slot),
    .c1_marker (c1_marker),
    .c1_row    (c1_row),
    .c1_seg    (c1_seg),
    .c1_eow    (c1_eow),
    .c2_patch  (c2_patch),
    .c2_column (c2_column),
    .c2_marker (c2_marker),
    .c2_row    (c2_row),
    .c2_seg    (c2_seg),
    .c2_eow    (c2_eow)
  );

  pse_drain u_drain (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .c1_valid     (c1_valid),
    .c1_slots     (c1_slots),
    .c2_patch     (c2_patch),
    .c2_column    (c2_column),
    .c2_marker    (c2_marker),
    .c2_row       (c2_row),
    .c2_seg       (c2_seg),
    .c2_eow       (c2_eow),
    .credit_east  (credit_east),
    .c2_free      (c2_free),
    .c2_load      (c2_load),
    .c2_valid     (c2_valid),
    .c2_remaining (c2_remaining),
    .credit_count (credit_count),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_x         (bc_x),
    .bc_y         (bc_y),
    .c3_eow       (c3_eow)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  pse_tile u_tile [15:0] (
    .clk_core  (clk_core),
    .rst_n     (tile_rst_n),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data),
    .bc_x      (bc_x),
    .bc_y      (bc_y),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[35:4]),
    .scan_out  (scan_out[35:4])
  );

  // Top chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // ---------------------------------------------------------------------------
  // Results and token port
  // ---------------------------------------------------------------------------

  pse_result u_result (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .bc_valid    (bc_valid),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .c3_eow      (c3_eow),
    .res_data    (res_data),
    .tok_credit  (tok_credit),
    .line_busy   (line_busy),
    .credit_east (credit_east),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_x       (tok_x),
    .tok_y       (tok_y),
    .tok_eow     (tok_eow),
    .tok_active  (tok_active)
  );

  assign pipeline_empty = !(c0_valid || c1_valid || c2_valid || bc_valid || c3_eow || line_busy);

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  pse_ahb_slave u_ahb_slave (
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .core_reset_fab (core_reset_fab),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .held_addr      (held_addr),
    .held_size      (held_size),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  pse_cfg_core u_cfg_core (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .fab_reset_core (fab_reset_core),
    .request        (request),
    .held_addr      (held_addr),
    .held_size      (held_size),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .pipeline_empty (pipeline_empty),
    .drop_add       (drop_add),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .enable_next    (enable_next),
    .threshold      (threshold),
    .budget         (budget),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata)
  );

endmodule
