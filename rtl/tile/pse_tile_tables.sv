// ===========================================================================
// pse_tile_tables.sv  Weight, positional and requantization tables
// ===========================================================================

module pse_tile_tables (
  input  logic                   clk_core,
  input  logic                   scan_en,
  input  logic                   cfg_we,
  input  logic [6:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [1:0][31:0][7:0]  weights,
  output logic [79:0][1:0][7:0]  x_table,
  output logic [59:0][1:0][7:0]  y_table,
  output logic [1:0][15:0]       scale,
  output logic [1:0][4:0]        shift
);

  // ---------------------------------------------------------------------------
  // Word map
  // ---------------------------------------------------------------------------

  localparam int WEIGHT_BASE  = 0;
  localparam int X_BASE       = 16;
  localparam int Y_BASE       = 56;
  localparam int REQUANT_BASE = 86;
  localparam int WORDS        = 88;

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  // A write is taken one cycle after it arrives. The word gates sit early in
  // the clock tree, so their enables must come from registers here. Table
  // writes are refused while the core is busy, which makes the delay
  // invisible.
  logic        write_enable;
  logic [6:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk_core) begin
    write_enable <= cfg_we;
    write_addr   <= cfg_addr;
    write_data   <= cfg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Every word has its own clock gate, opened only by a write to that word.
  // The flip-flops carry no reset because the tables must survive both resets.
  logic [REQUANT_BASE-1:0][31:0] table_words;
  logic [1:0][20:0]              requant_words;

  for (genvar word = 0; word < WORDS; word++) begin : word_slot
    logic word_clk;

    pse_clock_gate gate (
      .clk         (clk_core),
      .enable      (write_enable && write_addr == 7'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (word < REQUANT_BASE) begin : full_word
      logic [31:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= write_data;
      end

      assign table_words[word] = stored;
    end else begin : requant_word
      logic [20:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= write_data[20:0];
      end

      assign requant_words[word - REQUANT_BASE] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Table views
  // ---------------------------------------------------------------------------

  // Word 8c + j/4 byte j mod 4 is weight j of channel c, and word base + n/2
  // byte 2 (n mod 2) + c is positional entry n of channel c, so the views are
  // plain slices of the word array.
  assign weights = table_words[X_BASE-1:WEIGHT_BASE];
  assign x_table = table_words[Y_BASE-1:X_BASE];
  assign y_table = table_words[REQUANT_BASE-1:Y_BASE];

  for (genvar channel = 0; channel < 2; channel++) begin : requant_view
    assign scale[channel] = requant_words[channel][15:0];
    assign shift[channel] = requant_words[channel][20:16];
  end

endmodule
