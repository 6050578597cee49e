// ===========================================================================
// pse_tile_cases_tb.sv  Directed datapath cases of pse_tile
// ===========================================================================

`timescale 1ns/1ps

module pse_tile_cases_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real PERIOD       = 0.943;
  localparam real DRIVE_SKEW   = 0.1;
  localparam int  LATENCY      = 7;
  localparam int  RING         = 8;
  localparam int  SETTLE       = 2;
  localparam int  TERMS        = 32;
  localparam int  WORDS        = 88;
  localparam int  X_BASE       = 16;
  localparam int  Y_BASE       = 56;
  localparam int  REQUANT_BASE = 86;
  localparam int  ERROR_LIMIT  = 20;
  localparam int  RANDOM_COUNT = 1500;

  // Every term at 15
  localparam logic [127:0] FULL_PATCH   = {32{4'hF}};

  // Terms 0 to 30 at 15 and term 31 at 1, so that spread_weights reaches
  // every dot product from -59,500 to 59,000
  localparam logic [127:0] SPREAD_PATCH = {4'h1, {31{4'hF}}};

  // Coordinates past both tables, where X and Y read as zero
  localparam int OFF_X = 127;
  localparam int OFF_Y = 63;

  // Table word held on cfg_wdata while scan_en is high: SCALE 515, SHIFT 11
  // and weights 3, 2, -21, -1
  localparam logic [31:0] SCAN_WORD = 32'hFFEB_0203;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          clk_core;
  logic          rst_n;
  logic          bc_valid;
  logic [127:0]  bc_data;
  logic [6:0]    bc_x;
  logic [5:0]    bc_y;
  logic          cfg_we;
  logic [6:0]    cfg_addr;
  logic [31:0]   cfg_wdata;
  logic [15:0]   res_data;
  logic          scan_en;
  logic          test_mode;
  logic [1:0]    scan_in;
  logic [1:0]    scan_out;

  pse_tile dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
      clk_core = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Table copy and exact arithmetic
  // ==========================================================================

  logic [31:0] table_word [WORDS];

  function automatic longint saturate(longint value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic longint dot_product(logic [127:0] patch, int channel);
    longint     sum;
    logic [3:0] term;
    logic [7:0] weight;
    sum = 0;
    for (int j = 0; j < TERMS; j++) begin
      term   = patch[4 * j +: 4];
      weight = table_word[8 * channel + j / 4][8 * (j % 4) +: 8];
      sum    = sum + longint'(term) * longint'($signed(weight));
    end
    return sum;
  endfunction

  // Quotient by 2 ** shift, nearest, ties to the even quotient
  function automatic longint round_even(longint value, int shift);
    longint quotient;
    longint twice_rest;
    longint unit;
    quotient   = value >>> shift;
    twice_rest = 2 * (value - (quotient <<< shift));
    unit       = longint'(1) <<< shift;
    if (shift > 0 && (twice_rest > unit || (twice_rest == unit && quotient[0]))) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint quotient_of(longint dot, int channel);
    logic [31:0] requant;
    requant = table_word[REQUANT_BASE + channel];
    return saturate(round_even(dot * longint'(requant[15:0]), int'(requant[20:16])));
  endfunction

  function automatic longint x_entry(int x, int channel);
    logic [7:0] entry;
    if (x > 79) begin
      return 0;
    end
    entry = table_word[X_BASE + x / 2][8 * (2 * (x % 2) + channel) +: 8];
    return longint'($signed(entry));
  endfunction

  function automatic longint y_entry(int y, int channel);
    logic [7:0] entry;
    if (y > 59) begin
      return 0;
    end
    entry = table_word[Y_BASE + y / 2][8 * (2 * (y % 2) + channel) +: 8];
    return longint'($signed(entry));
  endfunction

  function automatic logic [7:0] channel_result(logic [127:0] patch, int x, int y, int channel);
    longint result;
    result = saturate(quotient_of(dot_product(patch, channel), channel) + x_entry(x, channel) + y_entry(y, channel));
    return result[7:0];
  endfunction

  function automatic logic [15:0] tile_result(logic [127:0] patch, int x, int y);
    return {channel_result(patch, x, y, 1), channel_result(patch, x, y, 0)};
  endfunction

  // ==========================================================================
  // Result checker
  // ==========================================================================

  // Slot (edge mod RING) holds what res_data must show after that edge. With
  // no result due, res_data must hold.
  bit           due      [RING];
  logic [15:0]  expected [RING];
  string        origin   [RING];
  logic [15:0]  previous;
  bit           checking;
  string        label;
  longint       edge_count;
  int           errors;
  int           results_checked;
  int           holds_checked;
  int           typed_checked;

  function automatic void fail(string message);
    errors++;
    $display("CASES FAIL %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("CASES FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit in_flight();
    for (int s = 0; s < RING; s++) begin
      if (due[s]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic cycle();
    int slot;
    int due_slot;

    @(posedge clk_core);
    edge_count++;
    slot     = int'(edge_count % RING);
    due_slot = int'((edge_count + LATENCY) % RING);

    if (bc_valid) begin
      due[due_slot]      = 1'b1;
      expected[due_slot] = tile_result(bc_data, int'(bc_x), int'(bc_y));
      origin[due_slot]   = label;
    end

    #(DRIVE_SKEW);

    if (checking) begin
      if (due[slot]) begin
        results_checked++;
        if (res_data !== expected[slot]) begin
          fail($sformatf("%s: res_data %h, expected %h", origin[slot], res_data, expected[slot]));
        end
      end else begin
        holds_checked++;
        if (res_data !== previous) begin
          fail($sformatf("res_data changed from %h to %h with no result due", previous, res_data));
        end
      end
    end

    previous  = res_data;
    due[slot] = 1'b0;
    bc_valid  = 1'b0;
    cfg_we    = 1'b0;
  endtask

  task automatic idle(int edges);
    repeat (edges) begin
      cycle();
    end
  endtask

  task automatic drain();
    while (in_flight()) begin
      cycle();
    end
  endtask

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // Tables change only with the pipeline empty, as the top guarantees
  task automatic write_word(int word, logic [31:0] data);
    cfg_we    = 1'b1;
    cfg_addr  = 7'(word);
    cfg_wdata = data;
    cycle();
    table_word[word] = data;
  endtask

  task automatic set_weights(int channel, logic [31:0][7:0] weights);
    logic [255:0] bytes;
    drain();
    bytes = weights;
    for (int word = 0; word < 8; word++) begin
      write_word(8 * channel + word, bytes[32 * word +: 32]);
    end
    idle(SETTLE);
  endtask

  task automatic set_requant(int channel, int scale, int shift);
    drain();
    write_word(REQUANT_BASE + channel, {11'd0, 5'(shift), 16'(scale)});
    idle(SETTLE);
  endtask

  task automatic set_x_entry(int x, int channel, int value);
    logic [31:0] data;
    drain();
    data = table_word[X_BASE + x / 2];
    data[8 * (2 * (x % 2) + channel) +: 8] = 8'(value);
    write_word(X_BASE + x / 2, data);
    idle(SETTLE);
  endtask

  task automatic set_y_entry(int y, int channel, int value);
    logic [31:0] data;
    drain();
    data = table_word[Y_BASE + y / 2];
    data[8 * (2 * (y % 2) + channel) +: 8] = 8'(value);
    write_word(Y_BASE + y / 2, data);
    idle(SETTLE);
  endtask

  task automatic set_entries(int x, int y, int x0, int y0, int x1, int y1);
    set_x_entry(x, 0, x0);
    set_y_entry(y, 0, y0);
    set_x_entry(x, 1, x1);
    set_y_entry(y, 1, y1);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [31:0][7:0] uniform_weights(int weight);
    return {TERMS{8'(weight)}};
  endfunction

  // Weights that give the wanted dot product with SPREAD_PATCH
  function automatic logic [31:0][7:0] spread_weights(int dot);
    logic [31:0][7:0] weights;
    int               residue;
    int               sum;
    int               base;
    int               rest;
    longint           check;

    residue = dot % 15;
    if (residue > 7) begin
      residue = residue - 15;
    end else if (residue < -7) begin
      residue = residue + 15;
    end
    sum  = (dot - residue) / 15;
    base = sum / 31;
    rest = sum - 31 * base;

    for (int j = 0; j < 31; j++) begin
      weights[j] = 8'(base);
      if (j < rest) begin
        weights[j] = 8'(base + 1);
      end else if (j < -rest) begin
        weights[j] = 8'(base - 1);
      end
    end
    weights[31] = 8'(residue);

    check = 0;
    for (int j = 0; j < TERMS; j++) begin
      check = check + longint'(SPREAD_PATCH[4 * j +: 4]) * longint'($signed(weights[j]));
    end
    if (base + 1 > 127 || base - 1 < -128 || check != longint'(dot)) begin
      fail($sformatf("no weights give a dot product of %0d", dot));
    end
    return weights;
  endfunction

  task automatic send(string name, logic [127:0] patch, int x, int y);
    label    = name;
    bc_valid = 1'b1;
    bc_data  = patch;
    bc_x     = 7'(x);
    bc_y     = 6'(y);
    cycle();
  endtask

  // The typed values are worked out by hand. They must agree with the
  // arithmetic above, which res_data is then checked against.
  task automatic send_typed(string name, logic [127:0] patch, int x, int y, int want0, int want1);
    logic [15:0] arithmetic;
    arithmetic = tile_result(patch, x, y);
    typed_checked++;
    if (arithmetic !== {8'(want1), 8'(want0)}) begin
      fail($sformatf("%s: testbench arithmetic gives %h, typed %h", name, arithmetic, {8'(want1), 8'(want0)}));
    end
    send(name, patch, x, y);
  endtask

  // Dot products from SPREAD_PATCH, then SCALE and SHIFT for each channel
  task automatic quotient_case(string name,
                               int dot0, int scale0, int shift0, int want0,
                               int dot1, int scale1, int shift1, int want1);
    set_weights(0, spread_weights(dot0));
    set_weights(1, spread_weights(dot1));
    set_requant(0, scale0, shift0);
    set_requant(1, scale1, shift1);
    send_typed(name, SPREAD_PATCH, OFF_X, OFF_Y, want0, want1);
  endtask

  task automatic requant_case(string name, int scale, int shift, int want0, int want1);
    set_requant(0, scale, shift);
    set_requant(1, scale, shift);
    send_typed(name, FULL_PATCH, OFF_X, OFF_Y, want0, want1);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [127:0] random_patch();
    logic [127:0] patch;
    patch = {random32(), random32(), random32(), random32()};
    case (range(0, 7))
      0:       patch = FULL_PATCH;
      1:       patch = patch & {random32(), random32(), random32(), random32()};
      2:       patch = patch | {random32(), random32(), random32(), random32()};
      default: ;
    endcase
    return patch;
  endfunction

  function automatic logic [7:0] random_weight();
    case (range(0, 5))
      0:       return 8'h80;
      1:       return 8'h7F;
      default: return 8'(random32());
    endcase
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic extreme_cases();
    set_weights(0, uniform_weights(-128));
    set_weights(1, uniform_weights(127));

    // Dot products -61,440 and 60,960
    requant_case("extremes, SCALE 1, SHIFT 9",                   1,  9, -120,  119);
    requant_case("extremes, SCALE 1, SHIFT 13",                  1, 13,   -8,    7);
    requant_case("extremes, SCALE 3, SHIFT 13",                  3, 13,  -22,   22);
    requant_case("extremes, SCALE 17, SHIFT 13",                17, 13, -128,  127);
    requant_case("extremes, SCALE 1, SHIFT 0",                   1,  0, -128,  127);
    requant_case("extremes, SCALE 65535, SHIFT 0",           65535,  0, -128,  127);
    requant_case("extremes, SCALE 65535, SHIFT 24",          65535, 24, -128,  127);
    requant_case("extremes, SCALE 65535, SHIFT 25",          65535, 25, -120,  119);
    requant_case("extremes, SCALE 65535, SHIFT 31",          65535, 31,   -2,    2);
    requant_case("extremes, SCALE 0, SHIFT 0",                   0,  0,    0,    0);
    requant_case("extremes, SCALE 0, SHIFT 31",                  0, 31,    0,    0);

    // Channels swapped, so that each channel sees both ends
    set_weights(0, uniform_weights(127));
    set_weights(1, uniform_weights(-128));
    requant_case("extremes swapped, SCALE 1, SHIFT 9",           1,  9,  119, -120);
    requant_case("extremes swapped, SCALE 65535, SHIFT 31",  65535, 31,    2,   -2);

    // Term bit 3 alone, and bits 0 to 2 alone, against -128
    set_requant(0, 1, 8);
    set_requant(1, 1, 8);
    send_typed("terms 8, weights 127 and -128", {32{4'h8}}, OFF_X, OFF_Y, 127, -128);
    send_typed("terms 7, weights 127 and -128", {32{4'h7}}, OFF_X, OFF_Y, 111, -112);

    // One weight of -128 against a term of 15, in every column
    set_weights(0, uniform_weights(-128));
    set_weights(1, uniform_weights(127));
    set_requant(0, 1, 4);
    set_requant(1, 1, 4);
    for (int column = 0; column < TERMS; column++) begin
      send_typed($sformatf("term 15 in column %0d alone", column), 128'(4'hF) << (4 * column), OFF_X, OFF_Y, -120, 119);
    end
  endtask

  // Every partial-product row alone: term bit b of one column, SHIFT b
  task automatic row_cases();
    logic [31:0][7:0] first;
    logic [31:0][7:0] second;

    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < TERMS; j++) begin
        first[j]  = (pass == 0) ? 8'h80 : 8'(37 * j + 11);
        second[j] = (pass == 0) ? 8'h7F : ~first[j];
      end
      set_weights(0, first);
      set_weights(1, second);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        set_requant(0, 1, bit_index);
        set_requant(1, 1, bit_index);
        for (int column = 0; column < TERMS; column++) begin
          send_typed($sformatf("row of column %0d, term bit %0d, weights %0d and %0d", column, bit_index,
                               $signed(first[column]), $signed(second[column])),
                     128'(1 << bit_index) << (4 * column), OFF_X, OFF_Y,
                     $signed(first[column]), $signed(second[column]));
        end
      end
    end
  endtask

  // Products of exactly (2k + 1) 2 ** (SHIFT - 1), both signs, odd and even k
  task automatic tie_cases();
    quotient_case("tie 52.5 and -52.5 at SHIFT 26",       57344, 61440, 26,   52, -57344, 61440, 26,  -52);
    quotient_case("tie 45.5 and -45.5 at SHIFT 26",       53248, 57344, 26,   46, -53248, 57344, 26,  -46);
    quotient_case("tie 24.5 and -24.5 at SHIFT 27",       57344, 57344, 27,   24, -57344, 57344, 27,  -24);
    quotient_case("tie 19.5 and -19.5 at SHIFT 27",       49152, 53248, 27,   20, -49152, 53248, 27,  -20);
    quotient_case("tie 10.5 and -10.5 at SHIFT 28",       49152, 57344, 28,   10, -49152, 57344, 28,  -10);
    quotient_case("tie 7.5 and -7.5 at SHIFT 28",         32768, 61440, 28,    8, -32768, 61440, 28,   -8);
    quotient_case("tie 4.5 and -4.5 at SHIFT 29",         49152, 49152, 29,    4, -49152, 49152, 29,   -4);
    quotient_case("tie 3.5 and -3.5 at SHIFT 29",         32768, 57344, 29,    4, -32768, 57344, 29,   -4);
    quotient_case("tie 0.5 and -0.5 at SHIFT 30",         16384, 32768, 30,    0, -16384, 32768, 30,    0);
    quotient_case("tie 1.5 and -1.5 at SHIFT 30",         32768, 49152, 30,    2, -32768, 49152, 30,   -2);

    // One below and one above a tie
    quotient_case("below and above 3.5 at SHIFT 29",      32767, 57344, 29,    3,  32769, 57344, 29,    4);
    quotient_case("below and above -3.5 at SHIFT 29",    -32767, 57344, 29,   -3, -32769, 57344, 29,   -4);
  endtask

  // The quotient saturates at both ends, before and after rounding
  task automatic saturation_cases();
    quotient_case("127 and -128 in range",                  127,     1,  0,  127,   -128,     1,  0, -128);
    quotient_case("128 and -129 saturate",                  128,     1,  0,  127,   -129,     1,  0, -128);
    quotient_case("127.5 rounds out, -127.5 in",            255,     1,  1,  127,   -255,     1,  1, -128);
    quotient_case("126.5 and -128.5 round to even",         253,     1,  1,  126,   -257,     1,  1, -128);
    quotient_case("127.75 rounds out, -129.5",              511,     1,  2,  127,   -259,     1,  1, -128);
    quotient_case("127.25 and -128.25 in range",            509,     1,  2,  127,   -513,     1,  2, -128);
    quotient_case("largest products at SHIFT 0",          59000, 65535,  0,  127, -59500, 65535,  0, -128);
    quotient_case("-1 and 1 at SHIFT 31",                    -1,     1, 31,    0,      1,     1, 31,    0);
    quotient_case("-0.5 and 0.25 at SHIFT 31",           -32768, 32768, 31,    0,  32768, 16384, 31,    0);
    quotient_case("-1 and 1 at SHIFT 0",                     -1,     1,  0,   -1,      1,     1,  0,    1);
  endtask

  // Positional sum at T7, saturated once, and coordinates past the tables
  task automatic position_cases();
    // Quotients 127 and -128
    set_weights(0, spread_weights(127));
    set_weights(1, spread_weights(-128));
    set_requant(0, 1, 0);
    set_requant(1, 1, 0);
    set_entries(0, 0, 127, 127, -128, -128);
    set_entries(1, 1, -128, -128, 127, 127);
    set_entries(2, 2, 0, 0, 0, 0);
    set_entries(79, 59, -1, 0, 1, 0);
    send_typed("381 and -384 saturate",  SPREAD_PATCH, 0, 0, 127, -128);
    send_typed("-129 and 126",           SPREAD_PATCH, 1, 1, -128, 126);
    send_typed("zero entries",           SPREAD_PATCH, 2, 2, 127, -128);
    send_typed("last entries",           SPREAD_PATCH, 79, 59, 126, -127);

    // Quotients 100 and -100
    set_weights(0, spread_weights(100));
    set_weights(1, spread_weights(-100));
    set_entries(4, 4, 27, 0, -28, 0);
    set_entries(5, 5, 27, 1, -28, -1);
    set_entries(6, 6, 14, 13, -14, -14);
    send_typed("sums of exactly 127 and -128", SPREAD_PATCH, 4, 4, 127, -128);
    send_typed("sums of 128 and -129",         SPREAD_PATCH, 5, 5, 127, -128);
    send_typed("entries 27 and -28 in two parts", SPREAD_PATCH, 6, 6, 127, -128);
    send_typed("x 80 reads zero",              SPREAD_PATCH, 80, 6, 113, -114);
    send_typed("y 60 reads zero",              SPREAD_PATCH, 6, 60, 114, -114);
    send_typed("x 127 and y 63 read zero",     SPREAD_PATCH, 127, 63, 100, -100);

    // Zero SCALE leaves the entries alone
    set_weights(0, uniform_weights(-128));
    set_weights(1, uniform_weights(127));
    set_requant(0, 0, 0);
    set_requant(1, 0, 31);
    set_entries(7, 7, 50, -20, -50, 20);
    send_typed("zero SCALE, entries 30 and -30",    FULL_PATCH, 7, 7, 30, -30);
    send_typed("zero SCALE, entries saturate",      FULL_PATCH, 0, 0, 127, -128);
    send_typed("zero SCALE, coordinates past both", FULL_PATCH, 80, 60, 0, 0);
  endtask

  // scan_en opens every clock gate, so each table word loads the write
  // register and every stage loads at each edge. After ten edges res_data
  // shows the held broadcast against tables of that one word.
  task automatic scan_enable_case();
    logic [15:0] wanted;

    drain();
    bc_data   = 128'h1;
    bc_x      = 7'd2;
    bc_y      = 6'd4;
    cfg_addr  = 7'd127;
    cfg_wdata = SCAN_WORD;
    scan_en   = 1'b1;
    checking  = 1'b0;
    repeat (10) begin
      @(posedge clk_core);
      edge_count++;
    end
    #(DRIVE_SKEW);

    for (int word = 0; word < WORDS; word++) begin
      table_word[word] = SCAN_WORD;
    end
    wanted = tile_result(128'h1, 2, 4);
    typed_checked++;
    if (wanted !== {8'd5, 8'd7}) begin
      fail($sformatf("scan enable: testbench arithmetic gives %h, typed 0507", wanted));
    end
    results_checked++;
    if (res_data !== wanted) begin
      fail($sformatf("scan enable: res_data %h, expected %h", res_data, wanted));
    end

    scan_en  = 1'b0;
    previous = res_data;
    checking = 1'b1;
    idle(4);
  endtask

  // Random tables and survivors, back to back and with gaps
  task automatic random_cases();
    logic [31:0][7:0] weights;
    int               gap;

    for (int n = 0; n < RANDOM_COUNT; n++) begin
      if (n % 150 == 0) begin
        for (int channel = 0; channel < 2; channel++) begin
          for (int j = 0; j < TERMS; j++) begin
            weights[j] = random_weight();
          end
          set_weights(channel, weights);
          set_requant(channel, (range(0, 3) == 0) ? 65535 : range(0, 65535),
                      (range(0, 3) == 0) ? range(0, 31) : range(14, 26));
        end
        drain();
        for (int word = X_BASE; word < REQUANT_BASE; word++) begin
          write_word(word, random32());
        end
        idle(SETTLE);
      end
      send($sformatf("random survivor %0d", n), random_patch(), range(0, 82), range(0, 62));
      gap = range(0, 5);
      if (gap > 2) begin
        idle(gap - 2);
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    rst_n           = 1'b0;
    bc_valid        = 1'b0;
    bc_data         = '0;
    bc_x            = '0;
    bc_y            = '0;
    cfg_we          = 1'b0;
    cfg_addr        = '0;
    cfg_wdata       = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    checking        = 1'b0;
    previous        = 'x;
    label           = "";
    edge_count      = 0;
    errors          = 0;
    results_checked = 0;
    holds_checked   = 0;
    typed_checked   = 0;
    random_state    = 64'h2545_F491_4F6C_DD1D;
    for (int s = 0; s < RING; s++) begin
      due[s] = 1'b0;
    end

    #0.2;
    idle(4);
    rst_n = 1'b1;

    // Every word written once, positional tables at zero
    for (int word = 0; word < WORDS; word++) begin
      write_word(word, '0);
    end
    idle(SETTLE);
    previous = res_data;
    checking = 1'b1;

    extreme_cases();
    row_cases();
    tie_cases();
    saturation_cases();
    position_cases();
    scan_enable_case();
    random_cases();

    drain();
    idle(RING);
    $display("%0d results, %0d typed values and %0d holds checked over %0d edges",
             results_checked, typed_checked, holds_checked, edge_count);
    if (results_checked == 0 || typed_checked == 0) begin
      fail("nothing was checked");
    end
    if (errors == 0) begin
      $display("CASES PASS");
    end else begin
      $display("CASES FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(PERIOD * 200000.0);
    fail("watchdog: run did not finish within 200000 clock periods");
    $finish;
  end

endmodule
