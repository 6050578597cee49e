// ============================================================================
// xprop_tb.sv  Four-state reset test of pse_top
// ============================================================================

`timescale 1ps/1ps

module xprop_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CORE_PERIOD  = 943;
  localparam int FAB_PERIOD   = 2500;
  localparam int FAB_RELEASE  = 50;
  localparam int CORE_CHECK   = 4;
  localparam int FAB_CHECK    = 2;
  localparam int SETTLE       = 20;
  localparam int ANSWER_LIMIT = 64;
  localparam int TIME_LIMIT   = 2_000_000;
  localparam int REPORT_LIMIT = 10;

  // Least time low of both resets, the longer of 8 core and 3 fabric periods
  localparam int RESET_LOW = (8 * CORE_PERIOD > 3 * FAB_PERIOD) ? 8 * CORE_PERIOD : 3 * FAB_PERIOD;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk_core = 1'b0;
  logic          clk_fab  = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_fab_n  = 1'b0;
  logic          cand_ready;
  logic          tok_valid;
  logic [255:0]  tok_data;
  logic [6:0]    tok_x;
  logic [5:0]    tok_y;
  logic          tok_eow;
  logic          tok_active;
  logic          hsel   = 1'b0;
  logic [15:0]   haddr  = '0;
  logic [1:0]    htrans = TRANS_IDLE;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize  = SIZE_WORD;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic [35:0]   scan_out;

  pse_top dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .cand_valid (1'b0),
    .cand_ready (cand_ready),
    .cand_patch ('0),
    .cand_count ('0),
    .cand_row   ('0),
    .cand_seg   ('0),
    .cand_sow   (1'b0),
    .cand_eow   (1'b0),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .tok_x      (tok_x),
    .tok_y      (tok_y),
    .tok_eow    (tok_eow),
    .tok_active (tok_active),
    .tok_credit (1'b0),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // 943 ps is split into 472 ps low and 471 ps high
  initial begin
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2)               clk_core = 1'b0;
    end
  end

  always #(FAB_PERIOD / 2) clk_fab = !clk_fab;

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int failures = 0;
  int unknowns = 0;
  bit core_checked = 1'b0;
  bit fab_checked  = 1'b0;

  task automatic unknown(input string name, input string value);
    unknowns++;
    failures++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("FAIL  %-10s unknown (%s) at %0t ps", name, value, $time);
    end
  endtask

  task automatic check_core();
    if ($isunknown(cand_ready)) unknown("cand_ready", $sformatf("%b", cand_ready));
    if ($isunknown(tok_valid))  unknown("tok_valid", $sformatf("%b", tok_valid));
    if ($isunknown(tok_eow))    unknown("tok_eow", $sformatf("%b", tok_eow));
    if ($isunknown(tok_active)) unknown("tok_active", $sformatf("%b", tok_active));
  endtask

  task automatic check_fab();
    if ($isunknown(hreadyout)) unknown("hreadyout", $sformatf("%b", hreadyout));
    if ($isunknown(hresp))     unknown("hresp", $sformatf("%b", hresp));
    if ($isunknown(hrdata))    unknown("hrdata", $sformatf("%b", hrdata));
  endtask

  // Registers that start at 0 would make the test meaningless
  initial begin
    #1;
    if (!$isunknown({cand_ready, tok_valid, tok_eow, tok_active, hreadyout, hresp, hrdata})) begin
      failures++;
      $display("FAIL  outputs known at power-up, the simulator does not start registers at X");
    end
  end

  // Both resets fall at time 0. The core outputs are defined from the
  // fourth core edge, the fabric outputs from the second fabric edge.
  initial begin
    repeat (CORE_CHECK) @(posedge clk_core);
    core_checked = 1'b1;
  end

  initial begin
    repeat (FAB_CHECK) @(posedge clk_fab);
    fab_checked = 1'b1;
  end

  always @(negedge clk_core) if (core_checked) check_core();
  always @(negedge clk_fab)  if (fab_checked)  check_fab();

  always @(cand_ready or tok_valid or tok_eow or tok_active) if (core_checked) check_core();
  always @(hreadyout or hresp or hrdata) if (fab_checked) check_fab();

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic read(input logic [15:0] address, input logic [31:0] expected, input string name);
    int waited;

    // Address phase
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= TRANS_NONSEQ;
    hwrite <= 1'b0;
    hsize  <= SIZE_WORD;
    do @(posedge clk_fab); while (hreadyout !== 1'b1);
    #FAB_RELEASE;
    hsel   <= 1'b0;
    htrans <= TRANS_IDLE;

    // Data phase
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (hreadyout !== 1'b1 && waited < ANSWER_LIMIT);
    if (hreadyout !== 1'b1) begin
      failures++;
      $display("FAIL  read %-10s no answer in %0d fabric cycles", name, ANSWER_LIMIT);
    end else if ($isunknown(hrdata) || hresp !== 1'b0 || hrdata !== expected) begin
      failures++;
      $display("FAIL  read %-10s hrdata %h hresp %b, expected %h OKAY", name, hrdata, hresp, expected);
    end else begin
      $display("PASS  read %-10s hrdata %h OKAY after %0d fabric cycles", name, hrdata, waited);
    end
    #FAB_RELEASE;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #RESET_LOW;
    rst_core_n = 1'b1;
    @(posedge clk_fab);
    #FAB_RELEASE;
    rst_fab_n = 1'b1;
    $display("INFO  rst_core_n low for %0d ps, rst_fab_n low for %0d ps", RESET_LOW, $time);

    repeat (SETTLE) @(posedge clk_core);
    if (tok_active !== 1'b1) begin
      failures++;
      $display("FAIL  tok_active is %b %0d core cycles after the release", tok_active, SETTLE);
    end

    @(posedge clk_fab);
    #FAB_RELEASE;
    read(16'h0000, 32'h0000_0000, "CTRL");
    read(16'h0004, 32'h0000_0001, "STATUS");
    read(16'h0008, 32'h0000_0000, "THRESHOLD");
    read(16'h000C, 32'h0000_0000, "BUDGET");
    read(16'h0010, 32'h0000_0000, "DROP_COUNT");

    repeat (SETTLE) @(posedge clk_core);
    if (unknowns > REPORT_LIMIT) begin
      $display("INFO  %0d unknown outputs reported of %0d", REPORT_LIMIT, unknowns);
    end
    $display("INFO  outputs checked for unknowns to %0d ps, %0d found", $time, unknowns);
    if (failures) begin
      $display("XPROP FAIL (%0d)", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #TIME_LIMIT;
    $display("XPROP FAIL (time-out at %0d ps)", TIME_LIMIT);
    $finish;
  end

endmodule
