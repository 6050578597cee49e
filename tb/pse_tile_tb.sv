// ============================================================================
// pse_tile_tb.sv  Port-level testbench of pse_tile
// ============================================================================

`timescale 1ns/1ps

// Xorshift generator, so that a seed gives the same stimulus in every simulator
class pse_tile_random;

  longint unsigned state;

  function new(int seed);
    state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
  endfunction

  function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function int range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next() % unsigned'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(next() % 100) < percent;
  endfunction

endclass

module pse_tile_tb;

  import pse_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real DRIVE_SKEW       = 0.1;
  localparam int  LATENCY          = 7;
  localparam int  RING             = 8;
  localparam int  WRITE_SETTLE     = 2;
  localparam int  ROUNDS           = 36;
  localparam int  ERROR_LIMIT      = 10;
  localparam int  TILE             = 0;
  localparam int  REQUANT_WORD     = 86;

  localparam int  PROFILE_RANDOM   = 0;
  localparam int  PROFILE_IN_RANGE = 1;
  localparam int  PROFILE_EXTREME  = 2;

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

  // ==========================================================================
  // Run options, random numbers and reporting
  // ==========================================================================

  int              seed;
  real             period;
  pse_tile_random  generator;
  pse_reference    reference;
  int              errors;
  longint          edge_count;

  function automatic int unsigned random32();
    return generator.next();
  endfunction

  function automatic int range(int low, int high);
    return generator.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return generator.chance(percent);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.943;
    end
    generator = new(seed);
    reference = new();
  end

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
      clk_core = 1'b1;
      #(period / 2.0);
      clk_core = 1'b0;
      #(period / 2.0);
    end
  end

  // ==========================================================================
  // Result checker
  // ==========================================================================

  // Slot (edge mod RING) holds what res_data must show after that edge. A
  // survivor that meets a reset on its way, or is offered during one, may be
  // dropped or completed, so its value and the held value are both accepted.
  // res_data is not judged at an edge that samples rst_n low.
  bit           due      [RING];
  bit           doubtful [RING];
  logic [15:0]  expected [RING];
  logic [15:0]  previous;
  bit           checking;

  longint       survivors_sent;
  longint       results_checked;
  longint       holds_checked;
  longint       doubtful_seen;
  longint       resets_applied;

  function automatic logic [15:0] model_result(logic [127:0] patch, int x, int y);
    return {reference.channel_result(patch, x, y, 2 * TILE + 1), reference.channel_result(patch, x, y, 2 * TILE)};
  endfunction

  function automatic bit in_flight();
    for (int s = 0; s < RING; s++) begin
      if (due[s]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Random values on every input that is not in use
  function automatic void idle_inputs();
    bc_valid  = 1'b0;
    bc_data   = {random32(), random32(), random32(), random32()};
    bc_x      = 7'(random32());
    bc_y      = 6'(random32());
    cfg_we    = 1'b0;
    cfg_addr  = 7'(random32());
    cfg_wdata = random32();
  endfunction

  // One clock edge: record what the tile samples, then judge res_data
  task automatic cycle();
    int  slot;
    int  next_slot;
    bit  reset_edge;

    @(posedge clk_core);
    edge_count++;
    slot       = int'(edge_count % RING);
    next_slot  = int'((edge_count + LATENCY) % RING);
    reset_edge = !rst_n;

    if (reset_edge) begin
      checking = 1'b1;
      resets_applied++;
      for (int s = 0; s < RING; s++) begin
        if (due[s]) begin
          doubtful[s] = 1'b1;
        end
      end
    end

    if (bc_valid) begin
      due[next_slot]      = 1'b1;
      doubtful[next_slot] = reset_edge;
      expected[next_slot] = model_result(bc_data, int'(bc_x), int'(bc_y));
      if (!reset_edge) begin
        survivors_sent++;
      end
    end

    #(DRIVE_SKEW);

    if (checking && !reset_edge) begin
      if (due[slot] && !doubtful[slot]) begin
        results_checked++;
        if (res_data !== expected[slot]) begin
          fail($sformatf("res_data %h, expected %h from the survivor sampled at edge %0d",
                         res_data, expected[slot], edge_count - LATENCY));
        end
      end else if (due[slot]) begin
        doubtful_seen++;
        if (res_data !== expected[slot] && res_data !== previous) begin
          fail($sformatf("res_data %h after a reset, expected %h or the held %h",
                         res_data, expected[slot], previous));
        end
      end else begin
        holds_checked++;
        if (res_data !== previous) begin
          fail($sformatf("res_data changed from %h to %h with no result due", previous, res_data));
        end
      end
    end

    previous       = res_data;
    due[slot]      = 1'b0;
    doubtful[slot] = 1'b0;
    idle_inputs();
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
  // Stimulus
  // ==========================================================================

  function automatic logic [127:0] random_patch();
    logic [127:0] patch;
    patch = {random32(), random32(), random32(), random32()};
    case (range(0, 9))
      0:       patch = '1;
      1:       patch = '0;
      2:       patch = patch & {random32(), random32(), random32(), random32()} & {random32(), random32(), random32(), random32()};
      default: ;
    endcase
    return patch;
  endfunction

  // Mostly on the frame, sometimes beyond the positional tables
  task automatic send_survivor();
    bc_valid = 1'b1;
    bc_data  = random_patch();
    bc_x     = chance(85) ? 7'(range(0, 79)) : 7'(range(80, 127));
    bc_y     = chance(85) ? 6'(range(0, 59)) : 6'(range(60, 63));
    cycle();
  endtask

  function automatic logic [7:0] random_byte(int profile);
    if (profile == PROFILE_EXTREME && chance(50)) begin
      return chance(50) ? 8'h7F : 8'h80;
    end
    return 8'(random32());
  endfunction

  // SHIFT 17 to 26 brings most dot products into INT8 range
  function automatic logic [31:0] random_word(int word, int profile);
    logic [31:0] data;
    logic [15:0] scale;
    logic [4:0]  shift;

    if (word < REQUANT_WORD) begin
      return {random_byte(profile), random_byte(profile), random_byte(profile), random_byte(profile)};
    end

    data  = random32();
    scale = data[15:0];
    shift = data[20:16];
    case (profile)
      PROFILE_IN_RANGE: begin
        shift = 5'(range(17, 26));
      end
      PROFILE_EXTREME: begin
        case (range(0, 4))
          0: scale = 16'hFFFF;
          1: scale = 16'h0001;
          2: scale = 16'h0000;
          default: ;
        endcase
        shift = chance(50) ? 5'd0 : 5'd31;
        if (chance(40)) begin
          shift = 5'(range(0, 31));
        end
      end
      default: ;
    endcase
    return {data[31:21], shift, scale};
  endfunction

  task automatic write_word(int word, logic [31:0] data);
    cfg_we    = 1'b1;
    cfg_addr  = 7'(word);
    cfg_wdata = data;
    cycle();
    reference.write_table(TILE, word, data);
  endtask

  // Tables change only with the pipeline empty, as at the top, where tile
  // writes are refused while the block is busy
  task automatic write_tables(bit every_word, int profile);
    int word;
    drain();
    if (every_word) begin
      for (word = 0; word < WORDS; word++) begin
        write_word(word, random_word(word, profile));
        if (chance(10)) begin
          idle(range(1, 3));
        end
      end
    end else begin
      repeat (range(1, 24)) begin
        word = range(0, WORDS - 1);
        write_word(word, random_word(word, profile));
      end
      word = REQUANT_WORD + range(0, 1);
      write_word(word, random_word(word, profile));
    end
    idle(WRITE_SETTLE + range(0, 2));
  endtask

  // Reset of random length, with survivors offered during it
  task automatic reset_pulse(int edges);
    rst_n = 1'b0;
    repeat (edges) begin
      if (chance(30)) begin
        send_survivor();
      end else begin
        cycle();
      end
    end
    rst_n = 1'b1;
  endtask

  // Back-to-back, short gaps or sparse traffic, with long idle stretches
  task automatic stream(int survivors);
    int style;
    style = range(0, 2);
    for (int n = 0; n < survivors; n++) begin
      send_survivor();
      if (chance(2)) begin
        idle(range(20, 80));
      end else if (style == 1) begin
        idle(chance(50) ? 0 : range(1, 3));
      end else if (style == 2) begin
        idle(range(0, 12));
      end
      if (chance(1)) begin
        reset_pulse(range(1, 10));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    int profile;

    rst_n           = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    errors          = 0;
    edge_count      = 0;
    checking        = 1'b0;
    previous        = '0;
    survivors_sent  = 0;
    results_checked = 0;
    holds_checked   = 0;
    doubtful_seen   = 0;
    resets_applied  = 0;
    for (int s = 0; s < RING; s++) begin
      due[s]      = 1'b0;
      doubtful[s] = 1'b0;
      expected[s] = '0;
    end
    #0.2;
    idle_inputs();

    // Tables are unknown after power-up and kept through reset
    idle(4);
    rst_n = 1'b1;
    write_tables(1'b1, PROFILE_IN_RANGE);

    for (int round = 0; round < ROUNDS; round++) begin
      profile = range(0, 9) < 6 ? PROFILE_IN_RANGE : (chance(50) ? PROFILE_RANDOM : PROFILE_EXTREME);
      if (round > 0) begin
        write_tables(chance(20), profile);
      end
      stream(range(60, 300));
      if (chance(25)) begin
        reset_pulse(range(1, 12));
        idle(range(0, 3));
      end
    end

    drain();
    idle(RING);
    $display("seed %0d: %0d survivors, %0d results and %0d holds checked, %0d results after a reset, %0d reset edges, %0d edges",
             seed, survivors_sent, results_checked, holds_checked, doubtful_seen, resets_applied, edge_count);
    if (results_checked == 0 || holds_checked == 0) begin
      fail("nothing was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(period * 200000.0);
    fail("watchdog: run did not finish within 200000 clock periods");
    $finish;
  end

endmodule
