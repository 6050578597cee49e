// ============================================================================
// pse_tb.sv  Self-checking top-level testbench of pse_top
// ============================================================================

`timescale 1ns/1ps

// Xorshift generator, kept in a class so that its calls are not inlined
class pse_random;

  longint unsigned state;

  function new(int seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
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

module pse_tb;

  import pse_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real FAB_PERIOD     = 2.5;
  localparam real CORE_SKEW      = 0.1;
  localparam real FAB_SKEW       = 0.1;
  localparam real RELEASE_SKEW   = 0.05;

  localparam int  TOKEN_DELAY    = 9;
  localparam int  LATENCY_EMPTY  = 12;
  localparam int  LATENCY_LIMIT  = 16;
  localparam int  CREDIT_LIMIT   = 127;
  localparam int  MISMATCH_LIMIT = 10;
  localparam int  PHASE_LIMIT    = 64;
  localparam int  CORE_ENTER     = 4;
  localparam int  WAKE_MIN       = 3;
  localparam int  WAKE_MAX       = 4;
  localparam int  FAB_SETTLE     = 4;
  localparam int  HISTORY        = 1024;
  localparam int  ACCESS_FIRST   = 2;
  localparam int  ACCESS_LAST    = 4;

  localparam logic [15:0] ADDR_CTRL      = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_BUDGET    = 16'h000C;
  localparam logic [15:0] ADDR_DROP      = 16'h0010;
  localparam logic [15:0] ADDR_TILE      = 16'h1000;

  localparam logic [1:0]  TRANS_IDLE     = 2'b00;
  localparam logic [1:0]  TRANS_BUSY     = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ   = 2'b10;
  localparam logic [1:0]  TRANS_SEQ      = 2'b11;
  localparam logic [2:0]  SIZE_WORD      = 3'd2;
  localparam logic [2:0]  BURST_SINGLE   = 3'd0;
  localparam logic [2:0]  BURST_INCR4    = 3'd3;

  localparam int  BIT_IDLE       = 0;
  localparam int  BIT_BUSY       = 1;
  localparam int  BIT_DECODE     = 2;
  localparam int  BIT_SIZE       = 3;

  localparam int  TRAFFIC_NONE   = 0;
  localparam int  TRAFFIC_RANDOM = 1;
  localparam int  TRAFFIC_RASTER = 2;

  localparam int  TABLE_RANDOM   = 0;
  localparam int  TABLE_CRAFTED  = 1;

  typedef enum int {
    TARGET_SIZE,
    TARGET_DECODE,
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_THRESHOLD,
    TARGET_BUDGET,
    TARGET_DROP,
    TARGET_TILE
  } target_t;

  typedef enum int {
    CORE_RESET,
    CORE_WAKE,
    CORE_RUN
  } core_phase_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          clk_core;
  logic          clk_fab;
  logic          rst_core_n;
  logic          rst_fab_n;

  logic          cand_valid;
  logic          cand_ready;
  logic [1023:0] cand_patch;
  logic [63:0]   cand_count;
  logic [5:0]    cand_row;
  logic [3:0]    cand_seg;
  logic          cand_sow;
  logic          cand_eow;

  logic          tok_valid;
  logic [255:0]  tok_data;
  logic [6:0]    tok_x;
  logic [5:0]    tok_y;
  logic          tok_eow;
  logic          tok_active;
  logic          tok_credit;

  logic          hsel;
  logic [15:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic [31:0]   hwdata;
  logic          hready;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  pse_top dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_patch (cand_patch),
    .cand_count (cand_count),
    .cand_row   (cand_row),
    .cand_seg   (cand_seg),
    .cand_sow   (cand_sow),
    .cand_eow   (cand_eow),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .tok_x      (tok_x),
    .tok_y      (tok_y),
    .tok_eow    (tok_eow),
    .tok_active (tok_active),
    .tok_credit (tok_credit),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers and reporting
  // ==========================================================================

  string           test_name;
  int              seed;
  real             core_period;
  real             fab_offset;
  bit              trace;

  pse_random       generator;
  int              errors;
  longint          core_edge;
  longint          fab_edge;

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
    $display("BENCH FAIL %0.3f ns, core edge %0d, fab edge %0d: %s", $realtime, core_edge, fab_edge, message);
    if (errors >= MISMATCH_LIMIT) begin
      $display("BENCH FAIL stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.943;
    end
    generator = new(seed);
    void'(random32());
    fab_offset   = 0.2 + 0.001 * real'(range(0, 2300));
    trace        = $test$plusargs("trace");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The fabric clock phase is drawn from the seed, since the clocks are
  // asynchronous. The bench samples and drives on the trailing sample clocks.
  logic core_sample;
  logic fab_sample;

  initial begin
    real high_time;
    clk_core    = 1'b0;
    core_sample = 1'b0;
    #0.5;
    high_time = real'(int'(core_period * 500.0)) / 1000.0;
    forever begin
      clk_core = 1'b1;
      #(CORE_SKEW);
      core_sample = 1'b1;
      #(high_time - CORE_SKEW);
      clk_core    = 1'b0;
      core_sample = 1'b0;
      #(core_period - high_time);
    end
  end

  initial begin
    clk_fab    = 1'b0;
    fab_sample = 1'b0;
    #0.5;
    #(fab_offset);
    forever begin
      clk_fab = 1'b1;
      #(FAB_SKEW);
      fab_sample = 1'b1;
      #(FAB_PERIOD / 2.0 - FAB_SKEW);
      clk_fab    = 1'b0;
      fab_sample = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // Reset pins as the design samples them
  bit core_pin_at_core;
  bit fab_pin_at_fab;
  bit core_pin_at_fab;
  int core_falls;

  always @(posedge clk_core) begin
    core_pin_at_core <= rst_core_n;
  end

  always @(posedge clk_fab) begin
    fab_pin_at_fab  <= rst_fab_n;
    core_pin_at_fab <= rst_core_n;
  end

  always @(negedge rst_core_n) begin
    core_falls++;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  pse_reference reference = new();

  // Register model. An alternative value stands for a write that may or may
  // not have been performed, and a read settles it.
  bit  enable_value;
  bit  enable_pending;
  bit  enable_pending_value;
  int  threshold_alt;
  int  budget_alt;
  bit  sticky [4];
  bit  sticky_doubt [4];
  longint unsigned drop_clear_low;
  longint unsigned drop_clear_high;
  bit  table_written [TILES][WORDS];
  bit  table_doubt [TILES][WORDS];
  int  table_unknown;

  function automatic void reset_registers();
    enable_value         = 1'b0;
    enable_pending       = 1'b0;
    enable_pending_value = 1'b0;
    threshold_alt        = -1;
    budget_alt           = -1;
    for (int b = 0; b < 4; b++) begin
      sticky[b]       = 1'b0;
      sticky_doubt[b] = 1'b0;
    end
    drop_clear_low  = 0;
    drop_clear_high = 0;
    reference.core_reset();
  endfunction

  // A channel is checked only where every word that it reads is known
  function automatic bit channel_known(int channel, int x, int y);
    int tile;
    int c;
    tile = channel / 2;
    c    = channel % 2;
    if (table_unknown == 0) begin
      return 1'b1;
    end
    for (int w = 8 * c; w < 8 * c + 8; w++) begin
      if (!word_known(tile, w)) begin
        return 1'b0;
      end
    end
    if (!word_known(tile, 86 + c)) begin
      return 1'b0;
    end
    if (x <= X_LIMIT && !word_known(tile, 16 + x / 2)) begin
      return 1'b0;
    end
    if (y <= Y_LIMIT && !word_known(tile, 56 + y / 2)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit word_known(int tile, int word);
    return table_written[tile][word] && !table_doubt[tile][word];
  endfunction

  function automatic void table_known(int tile, int word);
    if (!table_written[tile][word] || table_doubt[tile][word]) begin
      table_unknown--;
    end
    table_written[tile][word] = 1'b1;
    table_doubt[tile][word]   = 1'b0;
  endfunction

  function automatic void table_in_doubt(int tile, int word);
    if (table_written[tile][word] && !table_doubt[tile][word]) begin
      table_unknown++;
    end
    table_doubt[tile][word] = 1'b1;
  endfunction

  // ==========================================================================
  // Core domain: pipeline model, token buffer and candidate driver
  // ==========================================================================

  typedef struct {
    bit         full;
    beat_t      beat;
    longint     accept_edge;
    logic [7:0] keep;
    int         kept;
    int         slots;
  } stage_t;

  typedef struct {
    longint due;
    token_t token;
    longint accept_edge;
    bit     first;
    bit     stalled;
  } flight_t;

  core_phase_t core_phase;
  int          pin_low_edges;
  int          pin_high_edges;
  bit          outputs_trusted;

  stage_t      stage0;
  stage_t      stage1;
  stage_t      stage2;
  int          slots_left;
  int          credits;
  bit          credit_delay1;
  bit          credit_delay2;
  bit          ready_q;
  flight_t     flight_q[$];
  longint      last_stall_edge;

  bit          expect_valid;
  bit          expect_eow;
  token_t      expect_token;
  bit          hold_known;
  logic [6:0]  hold_x;
  logic [5:0]  hold_y;
  logic [255:0] hold_data;

  longint      busy_count;
  longint      idle_count;

  // Counts after each core edge, for the access window of a transfer
  longint          busy_history [HISTORY];
  longint          idle_history [HISTORY];
  longint unsigned drop_history [HISTORY];

  // Results
  longint      beats_accepted;
  longint      tokens_seen;
  longint      markers_seen;
  int          latency_max;
  longint      channels_checked;
  int          latency_last;
  bit          beats_sent;

  // Token buffer
  int          buffer_capacity;
  int          buffer_used;
  int          buffer_granted;
  int          buffer_free;
  int          pop_pct;
  int          pulse_pct;
  bit          credit_stop;
  bit          active_seen;
  int          stray_pulse_pct;

  // Candidate stimulus
  int          traffic_mode;
  beat_t       offer_q[$];
  beat_t       offer_beat;
  bit          have_beat;
  bit          withdraw;
  int          gap_pct;
  int          change_pct;
  int          pass_pct;
  int          odd_pct;
  int          stray_pct;
  int          extreme_pct;
  int          window_min;
  int          window_max;
  int          window_left;
  int          window_row;
  int          window_seg;
  int          raster_index;
  int          row_base;
  int          row_limit;
  int          seg_base;
  int          seg_limit;

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit pipeline_empty();
    return !stage0.full && !stage1.full && !stage2.full && flight_q.size() == 0;
  endfunction

  function automatic void clear_pipeline();
    stage0.full     = 1'b0;
    stage1.full     = 1'b0;
    stage2.full     = 1'b0;
    slots_left      = 0;
    credits         = 0;
    credit_delay1   = 1'b0;
    credit_delay2   = 1'b0;
    ready_q         = 1'b0;
    expect_valid    = 1'b0;
    expect_eow      = 1'b0;
    flight_q.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Beat generation
  // --------------------------------------------------------------------------

  function automatic logic [7:0] random_count(bit pass);
    int threshold;
    threshold = int'(reference.threshold);
    if (pass) begin
      if (chance(20)) begin
        return 8'(threshold);
      end
      return 8'(range(threshold, 255));
    end
    if (threshold == 0) begin
      return 8'(range(0, 255));
    end
    if (chance(20)) begin
      return 8'(threshold - 1);
    end
    return 8'(range(0, threshold - 1));
  endfunction

  function automatic beat_t random_beat(int row, int seg, bit sow, bit eow);
    beat_t beat;
    int    patch_index;
    for (int w = 0; w < 32; w++) begin
      beat.patch[32*w +: 32] = random32();
    end
    if (chance(extreme_pct)) begin
      patch_index = range(0, 7);
      beat.patch[128*patch_index +: 128] = chance(50) ? {128{1'b1}} : '0;
    end
    for (int i = 0; i < PATCHES; i++) begin
      beat.count[8*i +: 8] = random_count(chance(pass_pct));
    end
    beat.row = 6'(row);
    beat.seg = 4'(seg);
    beat.sow = sow;
    beat.eow = eow;
    return beat;
  endfunction

  function automatic beat_t next_beat();
    beat_t beat;
    int    row;
    int    seg;
    bit    first;

    if (traffic_mode == TRAFFIC_RASTER) begin
      beat = random_beat(raster_index / 10, raster_index % 10, raster_index == 0, raster_index == 599);
      raster_index = (raster_index + 1) % 600;
      return beat;
    end

    first = 1'b0;
    if (window_left == 0) begin
      if (chance(stray_pct)) begin
        return random_beat(range(0, 63), range(0, 15), 1'b0, 1'b0);
      end
      window_left = range(window_min, window_max);
      window_row  = range(row_base, row_limit);
      window_seg  = range(seg_base, seg_limit);
      first       = 1'b1;
    end

    row = window_row;
    seg = window_seg;
    if (chance(odd_pct)) begin
      if (chance(50)) begin
        row = range(60, 63);
      end else begin
        seg = range(10, 15);
      end
    end
    beat = random_beat(row, seg, first, window_left == 1);
    window_left--;

    window_seg++;
    if (window_seg > seg_limit) begin
      window_seg = seg_base;
      window_row = (window_row == row_limit) ? row_base : window_row + 1;
    end
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // One core clock edge of the model
  // --------------------------------------------------------------------------

  bit    ready_when_kept;
  bit    ready_when_written;
  bit    cand_valid_driven;
  beat_t offer_driven;

  function automatic void model_edge();
    bit         accept;
    int         r;
    int         k1;
    int         s1;
    int         k0;
    int         kp;
    int         budget0;
    int         left_after_c0;
    int         t;
    int         beats;
    bit         release1;
    bit         release2;
    int         spent;
    bit         term_a;
    bit         term_b;
    bit         send;
    bit         release_c2;
    bit         stall;
    int         next_left;
    int         slot;
    bit         c2_free;
    bit         move_c1;
    bit         c1_free;
    bit         move_c0;
    bit         c0_free;
    flight_t    entry;

    accept = cand_valid_driven && ready_q;

    // Ready rule, formed from the state before the edge
    r  = stage2.full ? slots_left : 0;
    k1 = stage1.full ? stage1.kept : 0;
    s1 = stage1.full ? stage1.slots : 0;
    k0 = 0;
    left_after_c0 = reference.remaining;
    if (stage0.full) begin
      budget0       = reference.beat_budget(stage0.beat, reference.remaining);
      k0            = kept_count(stage0.beat.count, reference.threshold, budget0);
      left_after_c0 = budget0 - k0;
    end
    kp = 0;
    if (accept) begin
      kp = kept_count(offer_driven.count, reference.threshold, reference.beat_budget(offer_driven, left_after_c0));
    end

    t = max_int(1, r) - 1;
    if (stage1.full) begin
      t = t + max_int(1, k1);
    end
    if (stage0.full) begin
      t = max_int(t, 1) + max_int(1, k0);
    end
    if (accept) begin
      t = max_int(t, 2) + max_int(1, kp);
    end
    term_a = (t <= 7);

    beats    = int'(stage0.full) + int'(stage1.full) + int'(stage2.full) + int'(accept);
    release1 = stage2.full && (r == 0 || (r == 1 && credits >= 1));
    spent    = (release1 && r == 1) ? 1 : 0;
    release2 = stage1.full && (!stage2.full || release1) && (s1 == 0 || (s1 == 1 && credits - spent >= 1));
    term_b   = (beats + 1 - int'(release1) - int'(release2) <= 3);

    if (trace) begin
      $display("core edge %0d: C0 %b k0 %0d, C1 %b k1 %0d s1 %0d, C2 %b r %0d, credits %0d (+%b), port %b kp %0d, t %0d, A %b B %b",
               core_edge, stage0.full, k0, stage1.full, k1, s1, stage2.full, r, credits, credit_delay2, accept, kp, t,
               term_a, term_b);
    end
    ready_when_kept    = enable_value && term_a && term_b;
    ready_when_written = enable_pending ? (enable_pending_value && term_a && term_b) : ready_when_kept;

    // Drain
    send       = 1'b0;
    release_c2 = 1'b0;
    stall      = 1'b0;
    slot       = 0;
    next_left  = slots_left;
    if (stage2.full) begin
      if (slots_left == 0) begin
        release_c2 = 1'b1;
      end else if (credits >= 1) begin
        send       = 1'b1;
        slot       = stage2.slots - slots_left;
        next_left  = slots_left - 1;
        release_c2 = (next_left == 0);
      end else begin
        stall = 1'b1;
      end
    end
    if (stall) begin
      last_stall_edge = core_edge;
    end
    if (send) begin
      entry.due         = core_edge + TOKEN_DELAY;
      entry.token       = reference.slot_token(stage2.beat, stage2.keep, slot);
      entry.accept_edge = stage2.accept_edge;
      entry.first       = (slot == 0);
      // Ready for this beat was formed at the edge before its acceptance,
      // counting a slot sent at that edge, so a stall there counts too.
      entry.stalled     = (last_stall_edge >= stage2.accept_edge - 1);
      flight_q.push_back(entry);
    end

    // Stage movement
    c2_free = !stage2.full || release_c2;
    move_c1 = stage1.full && c2_free;
    c1_free = !stage1.full || move_c1;
    move_c0 = stage0.full && c1_free;
    c0_free = !stage0.full || move_c0;
    if (accept && !c0_free) begin
      fail("a beat was accepted with no stage free for it");
    end

    if (move_c1) begin
      stage2     = stage1;
      slots_left = stage1.slots;
    end else if (release_c2) begin
      stage2.full = 1'b0;
      slots_left  = 0;
    end else begin
      slots_left = next_left;
    end

    if (move_c0) begin
      stage1       = stage0;
      stage1.keep  = reference.take_beat(stage0.beat);
      stage1.kept  = ones(stage1.keep);
      stage1.slots = slot_count(stage1.kept, stage0.beat.eow);
    end else if (move_c1) begin
      stage1.full = 1'b0;
    end

    if (accept) begin
      stage0.full        = 1'b1;
      stage0.beat        = offer_driven;
      stage0.accept_edge = core_edge;
      beats_accepted++;
      beats_sent = 1'b1;
    end else if (move_c0) begin
      stage0.full = 1'b0;
    end

    // Credit count, with the pulse counted two edges after it is sampled
    credits = credits - int'(send) + int'(credit_delay2);
    if (credits > CREDIT_LIMIT) begin
      credits = CREDIT_LIMIT;
    end
    credit_delay2 = credit_delay1;
    credit_delay1 = tok_credit;

    // Token register
    expect_valid = 1'b0;
    expect_eow   = 1'b0;
    if (flight_q.size() > 0 && flight_q[0].due == core_edge) begin
      entry = flight_q.pop_front();
      expect_valid = entry.token.valid;
      expect_eow   = entry.token.eow;
      expect_token = entry.token;
      if (entry.first) begin
        latency_last = int'(core_edge - entry.accept_edge);
        if (!entry.stalled) begin
          if (latency_last > LATENCY_LIMIT) begin
            fail($sformatf("beat accepted at core edge %0d has latency %0d, above %0d", entry.accept_edge, latency_last, LATENCY_LIMIT));
          end
          if (latency_last > latency_max) begin
            latency_max = latency_last;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output checks after a core edge
  // --------------------------------------------------------------------------

  function automatic void check_token_port();
    if (cand_ready === ready_when_kept) begin
      ready_q = ready_when_kept;
    end else if (cand_ready === ready_when_written) begin
      ready_q              = ready_when_written;
      enable_value         = enable_pending_value;
      enable_pending       = 1'b0;
    end else begin
      fail($sformatf("cand_ready is %b, expected %b", cand_ready, ready_when_kept));
      ready_q = (cand_ready === 1'b1);
    end

    if (tok_active !== 1'b1) begin
      fail($sformatf("tok_active is %b outside reset", tok_active));
    end
    if (tok_valid !== expect_valid || tok_eow !== expect_eow) begin
      fail($sformatf("tok_valid/tok_eow are %b/%b, expected %b/%b", tok_valid, tok_eow, expect_valid, expect_eow));
    end

    if (expect_valid) begin
      if (tok_x !== expect_token.x || tok_y !== expect_token.y) begin
        fail($sformatf("token at (%0d, %0d), expected (%0d, %0d)", tok_x, tok_y, expect_token.x, expect_token.y));
      end
      for (int n = 0; n < CHANNELS; n++) begin
        if (channel_known(n, int'(expect_token.x), int'(expect_token.y))) begin
          channels_checked++;
          if (tok_data[8*n +: 8] !== expect_token.data[8*n +: 8]) begin
            fail($sformatf("token (%0d, %0d) channel %0d is %0d, expected %0d", expect_token.x, expect_token.y, n,
                           $signed(tok_data[8*n +: 8]), $signed(expect_token.data[8*n +: 8])));
            break;
          end
        end
      end
      hold_known = 1'b1;
      hold_x     = tok_x;
      hold_y     = tok_y;
      hold_data  = tok_data;
    end else if (hold_known) begin
      if (tok_x !== hold_x || tok_y !== hold_y || tok_data !== hold_data) begin
        fail("tok_x, tok_y or tok_data changed between tokens");
      end
    end
  endfunction

  // Through a core reset the token buses keep the last token shown
  function automatic void check_hold_in_reset();
    if (!outputs_trusted) begin
      return;
    end
    if (tok_valid === 1'b1) begin
      hold_known = 1'b1;
      hold_x     = tok_x;
      hold_y     = tok_y;
      hold_data  = tok_data;
    end else if (hold_known) begin
      if (tok_x !== hold_x || tok_y !== hold_y || tok_data !== hold_data) begin
        fail("tok_x, tok_y or tok_data changed between tokens in a core reset");
      end
    end
  endfunction

  function automatic void check_reset_outputs(string when);
    if (cand_ready !== 1'b0 || tok_valid !== 1'b0 || tok_eow !== 1'b0 || tok_active !== 1'b0) begin
      fail($sformatf("%s: cand_ready %b, tok_valid %b, tok_eow %b, tok_active %b, expected all low", when,
                     cand_ready, tok_valid, tok_eow, tok_active));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Token buffer
  // --------------------------------------------------------------------------

  function automatic void buffer_step();
    bit pulse;

    if (tok_active === 1'b1 && !active_seen) begin
      buffer_granted = 0;
      buffer_free    = buffer_capacity - buffer_used;
    end
    active_seen = (tok_active === 1'b1);

    if (outputs_trusted && (tok_valid === 1'b1 || tok_eow === 1'b1)) begin
      if (tok_valid === 1'b1) begin
        tokens_seen++;
      end else begin
        markers_seen++;
      end
      if (buffer_granted == 0) begin
        fail("token or marker sent with no credit granted");
      end else begin
        buffer_granted--;
      end
      buffer_used++;
      if (buffer_used > buffer_capacity) begin
        fail($sformatf("token buffer overflow, %0d entries used of %0d", buffer_used, buffer_capacity));
      end
    end

    if (buffer_used > 0 && !credit_stop && chance(pop_pct)) begin
      buffer_used--;
      buffer_free++;
    end

    // Pulses while tok_active is low grant nothing and must be ignored
    pulse = 1'b0;
    if (active_seen && buffer_free > 0 && !credit_stop && chance(pulse_pct)) begin
      pulse = 1'b1;
      buffer_free--;
      buffer_granted++;
    end else if (!active_seen && chance(stray_pulse_pct)) begin
      pulse = 1'b1;
    end
    tok_credit = pulse;
  endfunction

  // Capacity changes only add or remove entries that are free
  function automatic void buffer_resize(int capacity);
    int change;
    change = capacity - buffer_capacity;
    if (change < 0 && -change > buffer_free) begin
      change = -buffer_free;
    end
    buffer_capacity += change;
    buffer_free     += change;
  endfunction

  // --------------------------------------------------------------------------
  // Candidate driver
  // --------------------------------------------------------------------------

  function automatic void offer_step(bit accepted);
    bit valid;

    if (accepted || withdraw) begin
      have_beat = 1'b0;
      withdraw  = 1'b0;
    end
    if (!have_beat) begin
      if (offer_q.size() > 0) begin
        offer_beat = offer_q.pop_front();
        have_beat  = 1'b1;
      end else if (traffic_mode != TRAFFIC_NONE) begin
        offer_beat = next_beat();
        have_beat  = 1'b1;
      end
    end else if (cand_valid_driven && traffic_mode == TRAFFIC_RANDOM && offer_q.size() == 0 && chance(change_pct)) begin
      offer_beat = next_beat();
    end

    valid = have_beat && !chance(gap_pct);
    cand_valid_driven = valid;
    cand_valid        = valid;
    if (valid) begin
      offer_driven = offer_beat;
    end else if (chance(10)) begin
      for (int w = 0; w < 32; w++) begin
        offer_driven.patch[32*w +: 32] = random32();
      end
      offer_driven.count = {random32(), random32()};
      offer_driven.row   = 6'(random32());
      offer_driven.seg   = 4'(random32());
      offer_driven.sow   = random32() % 2 == 0;
      offer_driven.eow   = random32() % 2 == 0;
    end
    cand_patch = offer_driven.patch;
    cand_count = offer_driven.count;
    cand_row   = offer_driven.row;
    cand_seg   = offer_driven.seg;
    cand_sow   = offer_driven.sow;
    cand_eow   = offer_driven.eow;
    if (chance(10)) begin
      scan_in = 36'({random32(), random32()});
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core step, just after each rising edge of clk_core
  // --------------------------------------------------------------------------

  function automatic void core_step();
    bit pin;
    bit accepted;
    bit enable_maybe0;
    bit enable_maybe1;

    pin = core_pin_at_core;
    core_edge++;
    accepted = cand_valid_driven && ready_q;

    case (core_phase)
      CORE_RUN: begin
        if (!pin) begin
          core_phase    = CORE_RESET;
          pin_low_edges = 1;
          check_hold_in_reset();
          clear_pipeline();
          reset_registers();
        end else begin
          model_edge();
          check_token_port();
        end
      end
      CORE_RESET: begin
        check_hold_in_reset();
        if (pin) begin
          core_phase     = CORE_WAKE;
          pin_high_edges = 1;
        end else begin
          pin_low_edges++;
          if (pin_low_edges >= CORE_ENTER) begin
            check_reset_outputs("core in reset");
          end
        end
        ready_q = (cand_ready === 1'b1);
      end
      default: begin
        check_hold_in_reset();
        if (!pin) begin
          core_phase    = CORE_RESET;
          pin_low_edges = 1;
        end else begin
          pin_high_edges++;
          if (tok_active === 1'b1) begin
            if (pin_high_edges < WAKE_MIN || pin_high_edges > WAKE_MAX) begin
              fail($sformatf("tok_active rose %0d edges after rst_core_n, expected %0d to %0d", pin_high_edges, WAKE_MIN, WAKE_MAX));
            end
            if (cand_ready !== 1'b0 || tok_valid !== 1'b0 || tok_eow !== 1'b0) begin
              fail("cand_ready, tok_valid or tok_eow high as tok_active rises");
            end
            core_phase      = CORE_RUN;
            outputs_trusted = 1'b1;
            clear_pipeline();
          end else begin
            check_reset_outputs("core leaving reset");
            if (pin_high_edges > WAKE_MAX) begin
              fail("tok_active did not rise after rst_core_n was released");
            end
          end
        end
        ready_q = (cand_ready === 1'b1);
      end
    endcase

    // Idle accounting for the configuration checks
    enable_maybe1 = enable_value || (enable_pending && enable_pending_value);
    enable_maybe0 = !enable_value || (enable_pending && !enable_pending_value);
    if (core_phase != CORE_RUN) begin
      busy_count++;
      idle_count++;
    end else if (!pipeline_empty() || !enable_maybe0) begin
      busy_count++;
    end else if (!enable_maybe1) begin
      idle_count++;
    end else begin
      busy_count++;
      idle_count++;
    end
    busy_history[core_edge % HISTORY] = busy_count;
    idle_history[core_edge % HISTORY] = idle_count;
    drop_history[core_edge % HISTORY] = reference.drop_total;

    buffer_step();
    offer_step(accepted);
  endfunction

  initial begin : core_start
    core_phase        = CORE_RESET;
    pin_low_edges     = 0;
    outputs_trusted   = 1'b0;
    cand_valid_driven = 1'b0;
    cand_valid        = 1'b0;
    offer_driven      = '0;
    cand_patch        = '0;
    cand_count        = '0;
    cand_row          = '0;
    cand_seg          = '0;
    cand_sow          = 1'b0;
    cand_eow          = 1'b0;
    tok_credit        = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    have_beat         = 1'b0;
    withdraw          = 1'b0;
    traffic_mode      = TRAFFIC_NONE;
    gap_pct           = 0;
    change_pct        = 0;
    pass_pct          = 50;
    odd_pct           = 0;
    stray_pct         = 0;
    extreme_pct       = 2;
    window_min        = 1;
    window_max        = 20;
    window_left       = 0;
    raster_index      = 0;
    row_base          = 0;
    row_limit         = 59;
    seg_base          = 0;
    seg_limit         = 9;
    buffer_capacity   = 64;
    buffer_used       = 0;
    buffer_granted    = 0;
    buffer_free       = 0;
    pop_pct           = 100;
    pulse_pct         = 100;
    credit_stop       = 1'b0;
    active_seen       = 1'b0;
    stray_pulse_pct   = 0;
    last_stall_edge   = -1;
    latency_max       = 0;
    hold_known        = 1'b0;
    clear_pipeline();
    reset_registers();
  end

  always @(posedge core_sample) begin
    core_step();
  end

  // ==========================================================================
  // Fabric domain: AHB-Lite master, protocol checks and register model
  // ==========================================================================

  typedef struct {
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [31:0] data;
  } request_t;

  typedef struct {
    longint          busy;
    longint          idle;
    int              falls;
    bit              core_low;
    int              core_high_edges;
    longint unsigned drops;
    longint unsigned drops_last;
    longint          take_edge;
    longint          request_edge;
  } snapshot_t;

  typedef struct {
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    longint      take_edge;
  } result_t;

  request_t  request_q[$];
  result_t   results [int];
  int        next_request_id;
  int        finished_requests;

  bit        address_valid;
  request_t  address_request;
  bit        phase_active;
  request_t  phase_request;
  snapshot_t phase_snapshot;
  int        phase_cycles;
  bit        phase_error;
  bit        phase_finished;
  bit        slave_trusted;
  int        fab_reset_edges;
  int        core_high_fab_edges;
  int        pipeline_pct;
  int        other_wait_pct;
  bit        present_in_reset;
  longint    transfers_okay;
  longint    transfers_error;

  function automatic string describe(request_t request);
    string direction;
    direction = request.write ? "write" : "read";
    return $sformatf("%s 0x%04h (size %0d, htrans %0d)", direction, request.addr, request.size, request.trans);
  endfunction

  function automatic target_t decode_target(request_t request, output int tile, output int word);
    tile = 0;
    word = 0;
    if (request.size != SIZE_WORD || request.addr[1:0] != 2'b00) begin
      return TARGET_SIZE;
    end
    case (request.addr)
      ADDR_CTRL:      return TARGET_CTRL;
      ADDR_STATUS:    return TARGET_STATUS;
      ADDR_THRESHOLD: return TARGET_THRESHOLD;
      ADDR_BUDGET:    return TARGET_BUDGET;
      ADDR_DROP:      return TARGET_DROP;
      default:        ;
    endcase
    if (request.addr >= ADDR_TILE && request.addr < ADDR_TILE + 16'(TILES * 16'h200)) begin
      tile = int'((request.addr - ADDR_TILE) >> 9);
      word = int'(request.addr[8:2]);
      if (word < WORDS && request.write) begin
        return TARGET_TILE;
      end
    end
    return TARGET_DECODE;
  endfunction

  function automatic bit needs_idle(request_t request, target_t target);
    return request.write && (target == TARGET_THRESHOLD || target == TARGET_BUDGET || target == TARGET_TILE);
  endfunction

  function automatic void set_sticky(int index, bit doubtful);
    if (!doubtful) begin
      sticky[index]       = 1'b1;
      sticky_doubt[index] = 1'b0;
    end else if (!sticky[index]) begin
      sticky_doubt[index] = 1'b1;
    end
  endfunction

  function automatic longint unsigned limit_drops(longint value);
    if (value < 0) begin
      return 0;
    end
    if (value > longint'(DROP_MAX)) begin
      return DROP_MAX;
    end
    return longint'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Effects of a finished transfer
  // --------------------------------------------------------------------------

  function automatic void apply_write(request_t request, snapshot_t snapshot, target_t target, int tile, int word);
    case (target)
      TARGET_CTRL: begin
        enable_value   = request.data[0];
        enable_pending = 1'b0;
      end
      TARGET_STATUS: begin
        for (int b = BIT_BUSY; b <= BIT_SIZE; b++) begin
          if (request.data[b]) begin
            sticky[b]       = 1'b0;
            sticky_doubt[b] = 1'b0;
          end
        end
      end
      TARGET_THRESHOLD: begin
        reference.threshold = request.data[7:0];
        threshold_alt       = -1;
      end
      TARGET_BUDGET: begin
        reference.budget = request.data[12:0];
        budget_alt       = -1;
      end
      TARGET_DROP: begin
        drop_clear_low  = snapshot.drops;
        drop_clear_high = snapshot.drops_last;
      end
      TARGET_TILE: begin
        reference.write_table(tile, word, request.data);
        table_known(tile, word);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(snapshot_t snapshot, target_t target, logic [31:0] rdata,
                                     bit busy_seen, bit idle_seen);
    longint unsigned low;
    longint unsigned high;
    case (target)
      TARGET_CTRL: begin
        if (rdata == {31'b0, enable_value}) begin
          enable_pending = 1'b0;
        end else if (enable_pending && rdata == {31'b0, enable_pending_value}) begin
          enable_value   = enable_pending_value;
          enable_pending = 1'b0;
        end else begin
          fail($sformatf("CTRL reads 0x%08h, expected 0x%08h", rdata, {31'b0, enable_value}));
        end
      end
      TARGET_STATUS: begin
        if (rdata[31:4] != 0) begin
          fail($sformatf("STATUS reads 0x%08h, with unnamed bits set", rdata));
        end
        if (!idle_seen && rdata[BIT_IDLE]) begin
          fail("STATUS.IDLE reads 1 while the block is busy");
        end
        if (!busy_seen && !rdata[BIT_IDLE]) begin
          fail("STATUS.IDLE reads 0 while the block is idle");
        end
        for (int b = BIT_BUSY; b <= BIT_SIZE; b++) begin
          if (!sticky_doubt[b] && rdata[b] != sticky[b]) begin
            fail($sformatf("STATUS bit %0d reads %b, expected %b", b, rdata[b], sticky[b]));
          end
          sticky[b]       = rdata[b];
          sticky_doubt[b] = 1'b0;
        end
      end
      TARGET_THRESHOLD: begin
        if (rdata == {24'b0, reference.threshold}) begin
          threshold_alt = -1;
        end else if (threshold_alt >= 0 && rdata == 32'(threshold_alt)) begin
          reference.threshold = 8'(threshold_alt);
          threshold_alt       = -1;
        end else begin
          fail($sformatf("THRESHOLD reads 0x%08h, expected 0x%08h", rdata, {24'b0, reference.threshold}));
        end
      end
      TARGET_BUDGET: begin
        if (rdata == {19'b0, reference.budget}) begin
          budget_alt = -1;
        end else if (budget_alt >= 0 && rdata == 32'(budget_alt)) begin
          reference.budget = 13'(budget_alt);
          budget_alt       = -1;
        end else begin
          fail($sformatf("BUDGET reads 0x%08h, expected 0x%08h", rdata, {19'b0, reference.budget}));
        end
      end
      TARGET_DROP: begin
        low  = limit_drops(longint'(snapshot.drops) - longint'(drop_clear_high));
        high = limit_drops(longint'(snapshot.drops_last) - longint'(drop_clear_low));
        if (longint'(rdata) < longint'(low) || longint'(rdata) > longint'(high)) begin
          if (low == high) begin
            fail($sformatf("DROP_COUNT reads %0d, expected %0d", rdata, low));
          end else begin
            fail($sformatf("DROP_COUNT reads %0d, expected %0d to %0d", rdata, low, high));
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void transfer_done(request_t request, snapshot_t snapshot, bit error, logic [31:0] rdata);
    target_t target;
    int      tile;
    int      word;
    bit      recent;
    bit      busy_seen;
    bit      idle_seen;
    bit      busy_possible;

    results[request.id] = '{error: error, aborted: 1'b0, rdata: rdata, take_edge: snapshot.take_edge};
    finished_requests++;
    if (trace) begin
      $display("AHB %s taken at fab edge %0d, %s after %0d cycles, hrdata 0x%08h", describe(request), snapshot.take_edge,
               error ? "ERROR" : "OKAY", phase_cycles, rdata);
    end
    if (error) begin
      transfers_error++;
    end else begin
      transfers_okay++;
    end

    target = decode_target(request, tile, word);
    if (snapshot.core_low) begin
      if (!error) begin
        fail($sformatf("%s taken while rst_core_n is low ends with OKAY", describe(request)));
      end
      return;
    end
    if (core_falls != snapshot.falls) begin
      return;
    end

    recent = snapshot.core_high_edges < FAB_SETTLE;
    if (access_window(snapshot)) begin
      busy_seen = busy_history[(snapshot.request_edge + ACCESS_LAST - 1) % HISTORY] != snapshot.busy;
      idle_seen = idle_history[(snapshot.request_edge + ACCESS_LAST - 1) % HISTORY] != snapshot.idle;
    end else if (error) begin
      // An ERROR from the fabric half alone never reached the core
      busy_seen = busy_count != snapshot.busy;
      idle_seen = idle_count != snapshot.idle;
    end else begin
      fail($sformatf("%s ends with OKAY and has no access window in the core edge history", describe(request)));
      return;
    end
    busy_possible = needs_idle(request, target) && busy_seen;

    if (target == TARGET_SIZE || target == TARGET_DECODE) begin
      if (!error) begin
        fail($sformatf("%s ends with OKAY, expected ERROR", describe(request)));
      end else begin
        set_sticky(target == TARGET_SIZE ? BIT_SIZE : BIT_DECODE, recent);
      end
      return;
    end

    if (error) begin
      if (!busy_possible && !recent) begin
        fail($sformatf("%s ends with ERROR, expected OKAY", describe(request)));
      end else if (busy_possible) begin
        set_sticky(BIT_BUSY, recent);
      end
      if (target == TARGET_CTRL && request.write) begin
        enable_pending = 1'b0;
      end
      return;
    end

    if (busy_possible && !idle_seen) begin
      fail($sformatf("%s ends with OKAY while the block is busy", describe(request)));
      return;
    end
    if (request.write) begin
      apply_write(request, snapshot, target, tile, word);
    end else begin
      check_read(snapshot, target, rdata, busy_seen, idle_seen);
    end
  endfunction

  // A transfer cut short by the fabric reset is performed whole or not at all
  function automatic void transfer_abort(request_t request, snapshot_t snapshot);
    target_t target;
    int      tile;
    int      word;
    bit      busy_seen;
    bit      idle_seen;

    results[request.id] = '{error: 1'b1, aborted: 1'b1, rdata: '0, take_edge: snapshot.take_edge};
    finished_requests++;
    if (snapshot.core_low || core_falls != snapshot.falls) begin
      return;
    end

    target    = decode_target(request, tile, word);
    busy_seen = busy_count != snapshot.busy;
    idle_seen = idle_count != snapshot.idle;
    if (target == TARGET_SIZE || target == TARGET_DECODE) begin
      set_sticky(target == TARGET_SIZE ? BIT_SIZE : BIT_DECODE, 1'b1);
      return;
    end
    if (needs_idle(request, target) && busy_seen) begin
      set_sticky(BIT_BUSY, 1'b1);
      if (!idle_seen) begin
        return;
      end
    end
    if (!request.write) begin
      return;
    end
    case (target)
      TARGET_STATUS: begin
        for (int b = BIT_BUSY; b <= BIT_SIZE; b++) begin
          if (request.data[b] && sticky[b]) begin
            sticky_doubt[b] = 1'b1;
          end
        end
      end
      TARGET_THRESHOLD: begin
        if (request.data[7:0] != reference.threshold) begin
          threshold_alt = int'(request.data[7:0]);
        end
      end
      TARGET_BUDGET: begin
        if (request.data[12:0] != reference.budget) begin
          budget_alt = int'(request.data[12:0]);
        end
      end
      TARGET_DROP: begin
        drop_clear_high = reference.drop_total;
      end
      TARGET_TILE: begin
        if (!table_written[tile][word] || reference.table_word[tile][word] != request.data) begin
          table_in_doubt(tile, word);
        end
      end
      default: ;
    endcase
  endfunction

  // The request rises two fabric edges after the address phase, at core
  // edge request_edge. The first synchronizer stage takes it at the next core
  // edge and the access acts two edges after that. The window allows one core
  // edge either way for the phase of the two clocks. Counts before the window
  // go in busy, idle and drops, and the drop total at its end in drops_last.
  function automatic bit access_window(inout snapshot_t snapshot);
    longint first;
    longint last;
    first = snapshot.request_edge + ACCESS_FIRST;
    last  = snapshot.request_edge + ACCESS_LAST;
    if (snapshot.request_edge < 0 || first < 2 || last - 1 > core_edge || core_edge - (first - 2) >= HISTORY) begin
      return 1'b0;
    end
    snapshot.busy       = busy_history[(first - 2) % HISTORY];
    snapshot.idle       = idle_history[(first - 2) % HISTORY];
    snapshot.drops      = drop_history[(first - 1) % HISTORY];
    snapshot.drops_last = drop_history[(last - 1) % HISTORY];
    return 1'b1;
  endfunction

  function automatic snapshot_t take_snapshot();
    snapshot_t snapshot;
    snapshot.busy            = busy_count;
    snapshot.idle            = idle_count;
    snapshot.falls           = core_falls;
    snapshot.core_low        = !core_pin_at_fab;
    snapshot.core_high_edges = core_high_fab_edges;
    snapshot.drops           = reference.drop_total;
    snapshot.drops_last      = reference.drop_total;
    snapshot.take_edge       = fab_edge;
    snapshot.request_edge    = -1;
    return snapshot;
  endfunction

  // --------------------------------------------------------------------------
  // Bus checks and drive
  // --------------------------------------------------------------------------

  function automatic void check_bus_idle(string when);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
      fail($sformatf("%s: hreadyout %b, hresp %b, hrdata 0x%08h, expected 1, 0, 0", when, hreadyout, hresp, hrdata));
    end
  endfunction

  function automatic void fab_drive();
    if (phase_active) begin
      hready = (hreadyout === 1'b1);
    end else begin
      hready = !chance(other_wait_pct);
    end

    if (!address_valid && request_q.size() > 0 && (rst_fab_n || present_in_reset)
        && (!phase_active || chance(pipeline_pct))) begin
      address_request = request_q.pop_front();
      address_valid   = 1'b1;
    end

    if (address_valid) begin
      hsel   = 1'b1;
      haddr  = address_request.addr;
      htrans = address_request.trans;
      hwrite = address_request.write;
      hsize  = address_request.size;
      hburst = address_request.burst;
    end else begin
      hsel   = chance(25);
      haddr  = 16'(random32());
      htrans = chance(50) ? TRANS_IDLE : TRANS_BUSY;
      hwrite = chance(50);
      hsize  = 3'(random32());
      hburst = 3'(random32());
    end
    hprot  = 4'(random32());
    hwdata = (phase_active && phase_request.write) ? phase_request.data : random32();
  endfunction

  // --------------------------------------------------------------------------
  // Fabric step, just after each rising edge of clk_fab
  // --------------------------------------------------------------------------

  function automatic void fab_step();
    bit taken;
    bit idle_taken;

    fab_edge++;
    if (core_pin_at_fab) begin
      core_high_fab_edges++;
    end else begin
      core_high_fab_edges = 0;
    end

    if (!fab_pin_at_fab) begin
      if (phase_active && !phase_finished) begin
        transfer_abort(phase_request, phase_snapshot);
      end
      phase_active  = 1'b0;
      slave_trusted = 1'b1;
      fab_reset_edges++;
      if (fab_reset_edges >= 2) begin
        check_bus_idle("fabric reset");
      end
      fab_drive();
      return;
    end
    fab_reset_edges = 0;

    taken      = address_valid && hsel && hready && htrans[1];
    idle_taken = address_valid && hsel && hready && !htrans[1];
    if (phase_active && phase_finished) begin
      phase_active = 1'b0;
    end
    if (taken) begin
      phase_active    = 1'b1;
      phase_request   = address_request;
      phase_snapshot  = take_snapshot();
      phase_cycles    = 0;
      phase_error     = 1'b0;
      phase_finished  = 1'b0;
      address_valid   = 1'b0;
      if (!phase_snapshot.core_low && phase_request.write && phase_request.size == SIZE_WORD && phase_request.addr == ADDR_CTRL) begin
        enable_pending       = 1'b1;
        enable_pending_value = phase_request.data[0];
      end
    end else if (idle_taken) begin
      results[address_request.id] = '{error: 1'b0, aborted: 1'b0, rdata: '0, take_edge: fab_edge};
      finished_requests++;
      address_valid = 1'b0;
    end
    if (phase_active && !phase_finished && fab_edge == phase_snapshot.take_edge + 2) begin
      phase_snapshot.request_edge = core_edge;
    end

    if (slave_trusted) begin
      if (!phase_active) begin
        check_bus_idle("no transfer in its data phase");
      end else begin
        phase_cycles++;
        if (phase_error) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'h0) begin
            fail($sformatf("second ERROR cycle of %s: hreadyout %b, hresp %b, hrdata 0x%08h", describe(phase_request), hreadyout, hresp, hrdata));
          end
          transfer_done(phase_request, phase_snapshot, 1'b1, '0);
          phase_finished = 1'b1;
        end else if (hresp === 1'b1) begin
          if (hreadyout !== 1'b0 || hrdata !== 32'h0) begin
            fail($sformatf("first ERROR cycle of %s: hreadyout %b, hrdata 0x%08h", describe(phase_request), hreadyout, hrdata));
          end
          phase_error = 1'b1;
        end else if (hreadyout === 1'b0) begin
          if (hrdata !== 32'h0) begin
            fail($sformatf("hrdata 0x%08h in a wait state of %s", hrdata, describe(phase_request)));
          end
          if (phase_cycles > PHASE_LIMIT) begin
            fail($sformatf("%s has waited %0d cycles", describe(phase_request), phase_cycles));
            phase_cycles = 0;
          end
        end else begin
          if (phase_request.write && hrdata !== 32'h0) begin
            fail($sformatf("hrdata 0x%08h at the end of %s", hrdata, describe(phase_request)));
          end
          transfer_done(phase_request, phase_snapshot, 1'b0, hrdata);
          phase_finished = 1'b1;
        end
      end
    end

    fab_drive();
  endfunction

  initial begin : fab_start
    hsel              = 1'b0;
    haddr             = '0;
    htrans            = TRANS_IDLE;
    hwrite            = 1'b0;
    hsize             = SIZE_WORD;
    hburst            = '0;
    hprot             = '0;
    hwdata            = '0;
    hready            = 1'b1;
    address_valid     = 1'b0;
    phase_active      = 1'b0;
    slave_trusted     = 1'b0;
    fab_reset_edges   = 0;
    pipeline_pct      = 50;
    other_wait_pct    = 10;
    present_in_reset  = 1'b0;
    next_request_id   = 0;
    finished_requests = 0;
  end

  always @(posedge fab_sample) begin
    fab_step();
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic post(bit write, logic [15:0] addr, logic [31:0] data, output int id,
                      input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                      input logic [2:0] burst = BURST_SINGLE);
    request_t request;
    request.id    = next_request_id;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.trans = trans;
    request.burst = burst;
    request.data  = data;
    next_request_id++;
    request_q.push_back(request);
    id = request.id;
  endtask

  task automatic finish_request(int id);
    int waited;
    int limit;
    waited = 0;
    limit  = 4000 + 40 * (id - finished_requests);
    while (finished_requests <= id) begin
      @(posedge clk_fab);
      waited++;
      if (waited > limit) begin
        fail($sformatf("AHB request %0d never finished", id));
        $finish;
      end
    end
  endtask

  task automatic wait_data_phase(int id);
    int waited;
    waited = 0;
    while (!phase_active || phase_request.id != id) begin
      @(posedge clk_fab);
      #(FAB_SKEW * 1.5);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AHB request %0d never reached its data phase", id));
        $finish;
      end
    end
  endtask

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, output result_t result,
                        input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ);
    int id;
    post(write, addr, data, id, size, trans);
    finish_request(id);
    result = results[id];
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    result_t result;
    access(1'b1, addr, data, result);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    result_t result;
    access(1'b0, addr, '0, result);
    data = result.rdata;
  endtask

  task automatic expect_response(bit write, logic [15:0] addr, logic [31:0] data, bit error,
                                 input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ);
    result_t result;
    string   direction;
    string   seen;
    string   wanted;
    access(write, addr, data, result, size, trans);
    direction = write ? "write" : "read";
    seen      = result.error ? "ERROR" : "OKAY";
    wanted    = error ? "ERROR" : "OKAY";
    if (result.error != error) begin
      fail($sformatf("%s 0x%04h (size %0d) ended with %s, expected %s", direction, addr, size, seen, wanted));
    end
  endtask

  // Reads settle every register that a reset may have left in doubt
  task automatic read_all_registers();
    logic [31:0] data;
    read_register(ADDR_CTRL, data);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_THRESHOLD, data);
    read_register(ADDR_BUDGET, data);
    read_register(ADDR_DROP, data);
  endtask

  task automatic wait_run();
    int waited;
    waited = 0;
    while (core_phase != CORE_RUN) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("the core domain did not leave reset");
        $finish;
      end
    end
  endtask

  task automatic wait_empty(int limit);
    int waited;
    waited = 0;
    while (!(pipeline_empty() && offer_q.size() == 0 && !cand_valid_driven)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the pipeline did not drain: stages %b%b%b, %0d slots left, %0d credits, buffer %0d used %0d free %0d granted, offer %b",
                       stage0.full, stage1.full, stage2.full, slots_left, credits, buffer_used, buffer_free, buffer_granted, cand_valid_driven));
        $finish;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_mode = TRAFFIC_NONE;
    offer_q.delete();
    withdraw = 1'b1;
    wait_core(2);
  endtask

  task automatic credits_flowing();
    credit_stop = 1'b0;
    pop_pct     = 100;
    pulse_pct   = 100;
  endtask

  task automatic drain();
    stop_traffic();
    credits_flowing();
    wait_empty(20000);
  endtask

  task automatic set_enable(bit value);
    write_register(ADDR_CTRL, {31'b0, value});
  endtask

  task automatic configure(int threshold, int budget);
    int mode;
    mode = traffic_mode;
    stop_traffic();
    set_enable(1'b0);
    wait_empty(20000);
    write_register(ADDR_THRESHOLD, 32'(threshold));
    write_register(ADDR_BUDGET, 32'(budget));
    set_enable(1'b1);
    traffic_mode = mode;
  endtask

  task automatic release_fab();
    @(posedge clk_fab);
    #(RELEASE_SKEW);
    rst_fab_n = 1'b1;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    wait_fab(5);
    release_fab();
    #(0.001 * real'(range(0, 3000)));
    rst_core_n = 1'b1;
    wait_run();
  endtask

  // --------------------------------------------------------------------------
  // Tile tables
  // --------------------------------------------------------------------------

  function automatic logic [15:0] tile_address(int tile, int word);
    return ADDR_TILE + 16'(tile * 512 + word * 4);
  endfunction

  // Random weights give a dot product of about 4000, so the scale is drawn
  // near 2^(shift - 6) to keep most results inside the INT8 range.
  function automatic logic [31:0] random_table_word(int word);
    logic [31:0] data;
    int          shift;
    data = random32();
    if (word >= 86) begin
      shift       = range(6, 21);
      data[15:0]  = 16'(range(1 << (shift - 7), (shift >= 21) ? 65535 : 1 << (shift - 5)));
      data[20:16] = 5'(shift);
    end
    return data;
  endfunction

  // Channel n = 2 tile + c gets shift n, so every shift is used, and a mix of
  // extreme weights, scales and positional entries.
  function automatic logic [31:0] crafted_table_word(int tile, int word);
    logic [31:0] data;
    int          n;
    logic [7:0]  weight;
    data = random32();
    if (word < 16) begin
      n = 2 * tile + word / 8;
      for (int b = 0; b < 4; b++) begin
        case (n % 4)
          0: weight = 8'sd127;
          1: weight = -8'sd128;
          2: weight = (b % 2 == 0) ? 8'sd1 : -8'sd1;
          default: weight = 8'(random32());
        endcase
        data[8*b +: 8] = weight;
      end
    end else if (word < 86) begin
      for (int b = 0; b < 4; b++) begin
        case (range(0, 5))
          0: data[8*b +: 8] = 8'sd127;
          1: data[8*b +: 8] = -8'sd128;
          2: data[8*b +: 8] = 8'sd0;
          default: ;
        endcase
      end
    end else begin
      n = 2 * tile + word - 86;
      case (n % 8)
        0: data[15:0] = 16'hFFFF;
        1: data[15:0] = 16'h0000;
        2: data[15:0] = 16'h0001;
        3: data[15:0] = 16'h8000;
        4: data[15:0] = 16'h0003;
        default: ;
      endcase
      data[20:16] = 5'(n);
    end
    return data;
  endfunction

  // Tables cost about 28 core cycles a word to load. A partial load holds
  // the positional words of 16 columns and 12 rows only, so tokens outside
  // them are checked on x, y and eow only.
  function automatic bit partial_word(int word);
    if (word < 16 || word >= 86) begin
      return 1'b1;
    end
    if (word < 56) begin
      return word >= 16 + 4 * seg_base && word < 24 + 4 * seg_base;
    end
    return word >= 56 + row_base / 2 && word < 62 + row_base / 2;
  endfunction

  task automatic load_tables(int style, bit partial = 1'b0);
    int id;
    int keep_pipeline;
    keep_pipeline = pipeline_pct;
    pipeline_pct  = 100;
    id            = -1;
    if (partial) begin
      seg_base  = 2 * range(0, 4);
      seg_limit = seg_base + 1;
      row_base  = 12 * range(0, 4);
      row_limit = row_base + 11;
    end
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (!partial || partial_word(w)) begin
          post(1'b1, tile_address(t, w),
               (style == TABLE_CRAFTED) ? crafted_table_word(t, w) : random_table_word(w), id);
        end
      end
    end
    finish_request(id);
    pipeline_pct = keep_pipeline;
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < WORDS; w++) begin
        if ((!partial || partial_word(w)) && !word_known(t, w)) begin
          fail($sformatf("tile %0d word %0d is not known after loading", t, w));
          return;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed beats
  // --------------------------------------------------------------------------

  // Beat whose patches pass where mask is set, for any threshold above 0
  function automatic beat_t mask_beat(logic [7:0] mask, int row, int seg, bit sow, bit eow);
    beat_t beat;
    beat = random_beat(row, seg, sow, eow);
    for (int i = 0; i < PATCHES; i++) begin
      beat.count[8*i +: 8] = mask[i] ? 8'(range(int'(reference.threshold), 255)) : 8'(range(0, int'(reference.threshold) - 1));
    end
    return beat;
  endfunction

  task automatic measure_acceptance(int beats, output int percent);
    longint start_edge;
    longint start_beats;
    start_beats = beats_accepted;
    start_edge  = core_edge;
    while (beats_accepted == start_beats) begin
      @(posedge clk_core);
      if (core_edge > start_edge + 2000) begin
        fail("no beat accepted");
        $finish;
      end
    end
    start_edge  = core_edge;
    start_beats = beats_accepted;
    while (beats_accepted < start_beats + beats) begin
      @(posedge clk_core);
      if (core_edge > start_edge + 20 * beats) begin
        fail("beats stopped being accepted");
        $finish;
      end
    end
    percent = int'((beats_accepted - start_beats) * 100 / (core_edge - start_edge));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int token_rate;

  task automatic run_workload();
    longint start_edge;
    longint start_tokens;
    power_up();
    load_tables(TABLE_RANDOM);
    buffer_resize(96);
    credits_flowing();
    configure(0, 8191);
    pass_pct     = 100;
    extreme_pct  = 0;
    traffic_mode = TRAFFIC_RASTER;
    while (tokens_seen < 64) begin
      @(posedge clk_core);
    end
    start_edge   = core_edge;
    start_tokens = tokens_seen;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    while (tokens_seen < 4700) begin
      @(posedge clk_core);
      if (core_edge > start_edge + 6000) begin
        break;
      end
    end
    token_rate = int'((tokens_seen - start_tokens) * 100 / (core_edge - start_edge));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE token_rate_pct %0d", token_rate);
    if (token_rate < 99) begin
      fail($sformatf("token rate %0d%% with every patch kept", token_rate));
    end
    drain();
  endtask

  task automatic random_ahb_operation();
    logic [31:0] data;
    result_t     result;
    int          choice;
    choice = range(0, 9);
    case (choice)
      0: read_register(ADDR_STATUS, data);
      1: read_register(ADDR_DROP, data);
      2: read_register(ADDR_CTRL, data);
      3: read_register(chance(50) ? ADDR_THRESHOLD : ADDR_BUDGET, data);
      4: access(1'b1, chance(50) ? ADDR_THRESHOLD : tile_address(range(0, 15), range(0, 87)), random32(), result);
      5: write_register(ADDR_DROP, random32());
      6: write_register(ADDR_STATUS, random32());
      7: access(chance(50), 16'(range(0, 16'hFFFF)), random32(), result, 3'(range(0, 3)));
      8: begin
        set_enable(1'b0);
        wait_core(range(5, 60));
        set_enable(1'b1);
      end
      default: access(1'b0, 16'(range(0, 15)), '0, result, SIZE_WORD, chance(50) ? TRANS_IDLE : TRANS_BUSY);
    endcase
  endtask

  task automatic run_random();
    int budget;
    int threshold;
    power_up();
    load_tables(TABLE_RANDOM, 1'b1);
    for (int phase = 0; phase < 5; phase++) begin
      case (range(0, 4))
        0: threshold = 0;
        1: threshold = 255;
        default: threshold = range(1, 254);
      endcase
      case (range(0, 4))
        0: budget = 8191;
        1: budget = range(0, 3);
        default: budget = range(4, 80);
      endcase
      credits_flowing();
      drain();
      buffer_resize(range(1, 127));
      configure(threshold, budget);
      pop_pct        = range(10, 100);
      pulse_pct      = range(20, 100);
      gap_pct        = range(0, 40);
      change_pct     = range(0, 30);
      pass_pct       = range(10, 90);
      odd_pct        = range(0, 8);
      stray_pct      = range(0, 10);
      window_min     = 1;
      window_max     = range(2, 40);
      pipeline_pct   = range(0, 100);
      other_wait_pct = range(0, 30);
      traffic_mode   = TRAFFIC_RANDOM;
      for (int operation = 0; operation < 12; operation++) begin
        wait_core(range(10, 150));
        random_ahb_operation();
      end
      drain();
      set_enable(1'b0);
      read_all_registers();
      write_register(ADDR_STATUS, 32'hF);
    end
  endtask

  task automatic run_config();
    logic [31:0] data;
    int          id;
    longint      release_edge;

    power_up();

    // First address phase after rst_fab_n rises
    other_wait_pct = 0;
    rst_fab_n      = 1'b0;
    wait_fab(4);
    post(1'b1, ADDR_THRESHOLD, 32'h0000_005A, id);
    release_fab();
    release_edge = fab_edge + 2;
    finish_request(id);
    if (results[id].error || results[id].take_edge != release_edge) begin
      fail("write in the first cycle after rst_fab_n rose was not taken at once with OKAY");
    end
    read_register(ADDR_THRESHOLD, data);
    if (data != 32'h5A) begin
      fail($sformatf("THRESHOLD reads 0x%08h after the first write, expected 0x5A", data));
    end

    // The same with the address phase already on the bus during reset
    present_in_reset = 1'b1;
    rst_fab_n = 1'b0;
    post(1'b1, ADDR_BUDGET, 32'h0000_0123, id);
    wait_fab(4);
    release_fab();
    release_edge = fab_edge + 2;
    finish_request(id);
    present_in_reset = 1'b0;
    other_wait_pct   = 10;
    read_register(ADDR_BUDGET, data);
    if (data != 32'h123 || results[id].error || results[id].take_edge != release_edge) begin
      fail("write on the bus while rst_fab_n rose was not performed at the first edge");
    end

    // Register access and unnamed bits
    write_register(ADDR_THRESHOLD, 32'hFFFF_FFA5);
    write_register(ADDR_BUDGET, 32'hFFFF_FFFF);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_all_registers();
    write_register(ADDR_THRESHOLD, 32'h0000_0000);
    write_register(ADDR_BUDGET, 32'h0000_0000);
    read_all_registers();

    // Size errors, ahead of decode and busy errors
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_response(chance(50), ADDR_CTRL, 32'h1, 1'b1, 3'(size));
      end
    end
    expect_response(1'b1, ADDR_THRESHOLD + 16'd1, 32'h1, 1'b1);
    expect_response(1'b0, ADDR_TILE + 16'd2, 32'h1, 1'b1);
    expect_response(1'b1, ADDR_TILE + 16'd3, 32'h1, 1'b1, 3'd0);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_STATUS, 32'h0000_0006);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_STATUS, 32'h0000_0008);
    read_register(ADDR_STATUS, data);

    // Decode errors
    expect_response(1'b0, 16'h0014, '0, 1'b1);
    expect_response(1'b1, 16'h0FFC, 32'h1, 1'b1);
    expect_response(1'b1, 16'h0800, 32'h1, 1'b1);
    expect_response(1'b0, ADDR_TILE, '0, 1'b1);
    expect_response(1'b0, ADDR_TILE + 16'h1E00 + 16'h15C, '0, 1'b1);
    expect_response(1'b1, ADDR_TILE + 16'h160, 32'h1, 1'b1);
    expect_response(1'b1, ADDR_TILE + 16'h1FC, 32'h1, 1'b1);
    expect_response(1'b1, ADDR_TILE + 16'h1E00 + 16'h160, 32'h1, 1'b1);
    expect_response(1'b1, 16'h3000, 32'h1, 1'b1);
    expect_response(1'b0, 16'hFFFC, '0, 1'b1);
    expect_response(1'b1, 16'h2FFC, 32'h1, 1'b1);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_STATUS, 32'h0000_000A);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_STATUS, 32'h0000_0004);
    read_register(ADDR_STATUS, data);

    // IDLE and BUSY transfers change nothing
    expect_response(1'b1, ADDR_THRESHOLD, 32'h77, 1'b0, SIZE_WORD, TRANS_IDLE);
    expect_response(1'b1, ADDR_CTRL, 32'h1, 1'b0, SIZE_WORD, TRANS_BUSY);
    expect_response(1'b0, 16'h0014, '0, 1'b0, 3'd0, TRANS_IDLE);
    read_all_registers();

    // Tables, then tokens through them
    load_tables(TABLE_RANDOM, 1'b1);
    credits_flowing();
    configure(100, 50);
    pass_pct     = 60;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(300);

    // Busy errors while enabled, CTRL writable and DROP_COUNT cleared
    expect_response(1'b1, ADDR_THRESHOLD, 32'h3, 1'b1);
    expect_response(1'b1, ADDR_BUDGET, 32'h3, 1'b1);
    expect_response(1'b1, ADDR_TILE + 16'h0A00 + 16'h0158, 32'h0, 1'b1);
    expect_response(1'b0, ADDR_THRESHOLD, '0, 1'b0);
    expect_response(1'b1, ADDR_TILE + 16'd1, 32'h1, 1'b1);
    expect_response(1'b0, ADDR_TILE + 16'h0200, '0, 1'b1);
    read_register(ADDR_STATUS, data);
    write_register(ADDR_DROP, 32'h0);
    wait_core(200);
    read_register(ADDR_DROP, data);
    write_register(ADDR_STATUS, 32'h0000_0002);
    read_register(ADDR_STATUS, data);

    // Busy with ENABLE clear while tokens wait for credits
    credit_stop = 1'b1;
    wait_core(200);
    set_enable(1'b0);
    stop_traffic();
    expect_response(1'b1, ADDR_THRESHOLD, 32'h3, 1'b1);
    read_register(ADDR_STATUS, data);
    if (data[BIT_IDLE]) begin
      fail("STATUS.IDLE set while tokens wait for credits");
    end
    credits_flowing();
    wait_empty(5000);
    wait_core(20);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_DROP, data);
    write_register(ADDR_DROP, 32'hFFFF_FFFF);
    read_register(ADDR_DROP, data);
    write_register(ADDR_STATUS, 32'h0000_000E);
    read_register(ADDR_STATUS, data);

    // DROP_COUNT cleared while every patch is dropped
    configure(0, 0);
    gap_pct      = 0;
    pass_pct     = 100;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(50);
    write_register(ADDR_DROP, 32'h0);
    read_register(ADDR_DROP, data);
    wait_core(30);
    read_register(ADDR_DROP, data);
    write_register(ADDR_DROP, 32'h0);
    stop_traffic();
    wait_core(20);
    read_register(ADDR_DROP, data);
    drain();
    set_enable(1'b0);

    // Table word rewritten, checked through tokens
    for (int t = 0; t < TILES; t++) begin
      write_register(tile_address(t, 86), 32'h0011_2345);
      write_register(tile_address(t, 16), 32'h8080_7F7F);
    end
    configure(0, 8191);

    // Pipelined transfers with wait states from another slave
    pipeline_pct   = 100;
    other_wait_pct = 40;
    traffic_mode   = TRAFFIC_RANDOM;
    for (int n = 0; n < 12; n++) begin
      post(1'b0, ADDR_STATUS, '0, id);
      post(1'b1, 16'(range(0, 3)), random32(), id, 3'(range(0, 2)));
      post(1'b0, ADDR_DROP, '0, id);
      post(1'b1, ADDR_THRESHOLD, random32(), id);
      post(1'b1, tile_address(range(0, 15), 0), random32(), id, SIZE_WORD, TRANS_SEQ, BURST_INCR4);
    end
    finish_request(id);
    pipeline_pct   = 50;
    other_wait_pct = 10;

    // ENABLE cleared mid-window keeps the remaining budget
    configure(0, 30);
    stop_traffic();
    window_min   = 20;
    window_max   = 20;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(4);
    set_enable(1'b0);
    wait_core(40);
    set_enable(1'b1);
    wait_core(100);
    drain();

    // Burst of table writes, every beat its own transfer
    set_enable(1'b0);
    for (int w = 0; w < 8; w++) begin
      post(1'b1, tile_address(3, w), random_table_word(w), id, SIZE_WORD,
           (w % 4 == 0) ? TRANS_NONSEQ : TRANS_SEQ, BURST_INCR4);
    end
    finish_request(id);
    configure(50, 8191);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(300);
    drain();
  endtask

  // Each reset alone in mid-traffic, a beat held through a core reset, then
  // releases of the two resets offset
  task automatic run_reset_traffic();
    int          offsets [10];
    logic [31:0] data;
    int          id;
    int          budget;
    int          wait_pct;
    bit          sow;
    real         minimum;
    real         asserted;
    longint      release_edge;
    longint      start_beats;
    longint      start_tokens;
    longint      start_markers;
    minimum = (8.0 * core_period > 3.0 * FAB_PERIOD) ? 8.0 * core_period : 3.0 * FAB_PERIOD;
    stray_pulse_pct = 30;
    power_up();
    for (int round = 0; round < 3; round++) begin
      buffer_resize(range(8, 64));
      credits_flowing();
      pop_pct   = range(30, 90);
      pulse_pct = range(50, 100);
      configure(range(0, 120), range(20, 200));
      traffic_mode = TRAFFIC_RANDOM;
      gap_pct      = range(0, 30);
      wait_core(range(100, 400));
      #(0.001 * real'(range(0, 900)));
      rst_core_n = 1'b0;
      wait_core(range(8, 20));
      #(0.001 * real'(range(0, 900)));
      rst_core_n = 1'b1;
      wait_run();
      read_all_registers();
      configure(range(0, 120), range(20, 200));
      wait_core(300);
    end

    // Fabric reset alone in mid-traffic, with a transfer in flight
    for (int round = 0; round < 4; round++) begin
      buffer_resize(range(8, 64));
      credits_flowing();
      pop_pct   = range(30, 90);
      pulse_pct = range(50, 100);
      configure(range(0, 120), range(20, 200));
      traffic_mode = TRAFFIC_RANDOM;
      gap_pct      = range(0, 30);
      wait_core(range(50, 200));
      case (range(0, 2))
        0: post(1'b0, ADDR_DROP, '0, id);
        1: post(1'b1, ADDR_STATUS, 32'hF, id);
        default: post(1'b1, ADDR_CTRL, 32'h1, id);
      endcase
      wait_data_phase(id);
      wait_fab(range(0, 10));
      #(0.001 * real'(range(0, 2400)));
      rst_fab_n = 1'b0;
      #(minimum + 0.001 * real'(range(1, 20000)));

      // The address phase driven in the first cycle after the release must be
      // taken at that edge, so no other slave may insert a wait state there.
      wait_pct       = other_wait_pct;
      other_wait_pct = 0;
      release_fab();
      post(1'b0, ADDR_CTRL, '0, id);
      release_edge = fab_edge + 2;
      finish_request(id);
      other_wait_pct = wait_pct;
      if (results[id].error || results[id].take_edge != release_edge) begin
        fail($sformatf("CTRL read in the first cycle after rst_fab_n rose was taken at fab edge %0d (ERROR %b), expected edge %0d with OKAY",
                       results[id].take_edge, results[id].error, release_edge));
      end
      read_all_registers();
      wait_core(range(50, 150));
    end

    // Beat held on the port through a core reset. It is refused until ENABLE
    // is set again. THRESHOLD is 0 after the reset, so a beat with cand_sow
    // keeps BUDGET patches and one without keeps nothing and sends a marker.
    for (int round = 0; round < 4; round++) begin
      credits_flowing();
      buffer_resize(64);
      configure(range(0, 120), range(20, 200));
      traffic_mode = TRAFFIC_RANDOM;
      gap_pct      = 0;
      wait_core(range(40, 150));
      #(0.001 * real'(range(0, 900)));
      rst_core_n = 1'b0;
      asserted   = $realtime;
      wait_core(CORE_ENTER + 1);
      sow          = (round % 2 == 1);
      budget       = range(1, 8);
      traffic_mode = TRAFFIC_NONE;
      withdraw     = 1'b1;
      offer_q.push_back(random_beat(range(0, 59), range(0, 9), sow, 1'b1));
      if (round < 2) begin
        #(asserted + minimum + 0.001 - $realtime);
      end else begin
        wait_core(range(8, 30));
      end
      start_beats = beats_accepted;
      rst_core_n  = 1'b1;
      wait_run();
      if (!have_beat || cand_valid !== 1'b1 || beats_accepted != start_beats) begin
        fail("the beat held through the core reset is not on the port as the core leaves reset");
      end

      wait_core(range(0, 20));
      write_register(ADDR_BUDGET, 32'(budget));
      start_tokens  = tokens_seen;
      start_markers = markers_seen;
      set_enable(1'b1);
      wait_empty(200);
      if (beats_accepted != start_beats + 1) begin
        fail($sformatf("%0d beats accepted after the core reset, expected the held beat alone", beats_accepted - start_beats));
      end
      if (tokens_seen - start_tokens != (sow ? budget : 0) || markers_seen - start_markers != (sow ? 0 : 1)) begin
        fail($sformatf("held beat gave %0d tokens and %0d markers, expected %0d and %0d", tokens_seen - start_tokens,
                       markers_seen - start_markers, sow ? budget : 0, sow ? 0 : 1));
      end
      if (latency_last != LATENCY_EMPTY) begin
        fail($sformatf("held beat has latency %0d, expected %0d", latency_last, LATENCY_EMPTY));
      end
      read_register(ADDR_DROP, data);
    end
    drain();

    // Release offsets in fabric and core cycles, either way
    offsets = '{-2, -1, 0, 1, 2, -2, -1, 0, 1, 2};
    for (int n = 0; n < 10; n++) begin
      traffic_mode = TRAFFIC_RANDOM;
      configure(range(0, 60), range(10, 100));
      wait_core(range(20, 80));
      rst_core_n = 1'b0;
      rst_fab_n  = 1'b0;
      wait_fab(5);
      if (offsets[n] < 0) begin
        @(posedge clk_fab);
        if (n < 5) begin
          wait_fab(-offsets[n]);
        end else begin
          wait_core(-offsets[n]);
        end
        #(0.2);
        rst_core_n = 1'b1;
        @(posedge clk_fab);
        #(RELEASE_SKEW);
        rst_fab_n = 1'b1;
      end else begin
        release_fab();
        if (n < 5) begin
          wait_fab(offsets[n]);
          #(RELEASE_SKEW);
        end else begin
          wait_core(offsets[n]);
          #(0.2);
        end
        rst_core_n = 1'b1;
      end
      read_all_registers();
      wait_run();
      read_all_registers();
    end
    configure(0, 8191);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(400);
    drain();
  endtask

  // Core and fabric resets swept across configuration transfers
  task automatic run_reset_handshake();
    logic [31:0] data;
    int          id;
    int          next_id;
    real         offset;
    stray_pulse_pct = 30;
    power_up();
    for (int step = 0; step < 30; step++) begin
      write_register(ADDR_THRESHOLD, 32'(step + 1));
      post(1'b1, ADDR_BUDGET, 32'(step + 100), id);
      post(1'b0, ADDR_CTRL, '0, next_id);
      wait_data_phase(id);
      offset = 0.9 * real'(step);
      #(offset);
      rst_core_n = 1'b0;
      #(8.0 * core_period + 0.01);
      if (8.0 * core_period < 3.0 * FAB_PERIOD) begin
        #(3.0 * FAB_PERIOD - 8.0 * core_period);
      end
      rst_core_n = 1'b1;
      for (int n = 0; n < 4; n++) begin
        post(1'b1, ADDR_THRESHOLD, 32'(step * 8 + n), id);
      end
      finish_request(id);
      read_register(ADDR_THRESHOLD, data);
      read_register(ADDR_BUDGET, data);
      read_register(ADDR_CTRL, data);
      wait_run();
    end

    // Fabric reset in each cycle of a transfer, with a read of CTRL ahead
    for (int step = 0; step < 16; step++) begin
      read_register(ADDR_CTRL, data);
      post(1'b1, ADDR_THRESHOLD, 32'h1, id);
      wait_data_phase(id);
      wait_fab(step % 8);
      #(0.001 * real'(range(0, 2400)));
      rst_fab_n = 1'b0;
      #(8.0 * core_period + 0.01);
      release_fab();
      if (step >= 8) begin
        post(1'b1, ADDR_BUDGET, 32'(step), id);
        finish_request(id);
      end
      read_register(ADDR_CTRL, data);
      if (data != 0) begin
        fail("a write of 1 to THRESHOLD cut by rst_fab_n set CTRL.ENABLE");
      end
      read_register(ADDR_THRESHOLD, data);
      read_register(ADDR_BUDGET, data);
      write_register(ADDR_THRESHOLD, 32'h0);
    end

    // Traffic resumes
    configure(40, 100);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(300);
    drain();
  endtask

  // Resets at their minimum length from power-up and from a random state, in
  // every cycle of a transfer. After a fabric reset the next address phase is
  // on the bus in the first cycle and must be taken at that edge.
  task automatic run_reset_minimum();
    int     id;
    int     which;
    int     wait_pct;
    longint release_edge;
    real    core_minimum;
    core_minimum = (8.0 * core_period > 3.0 * FAB_PERIOD) ? 8.0 * core_period : 3.0 * FAB_PERIOD;
    stray_pulse_pct = 30;

    // Power-up at the minimum length. The length is counted from the first
    // edge of the later clock, and the registers start from whatever state
    // the simulator gives them.
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    #(0.5 + fab_offset + core_minimum + 0.001 - $realtime);
    release_fab();
    rst_core_n = 1'b1;
    wait_run();

    which = 0;
    for (int step = 0; step < 39; step++) begin
      credits_flowing();
      pop_pct   = range(20, 100);
      pulse_pct = range(20, 100);
      buffer_resize(range(1, 100));
      if (which != 1) begin
        configure(range(0, 200), range(0, 300));
      end
      which        = step % 3;
      traffic_mode = TRAFFIC_RANDOM;
      gap_pct      = range(0, 50);
      wait_core(range(10, 60));
      case (range(0, 3))
        0: post(1'b1, ADDR_CTRL, 32'h1, id);
        1: post(1'b1, ADDR_DROP, 32'h0, id);
        2: post(1'b0, ADDR_STATUS, '0, id);
        default: post(1'b1, tile_address(range(0, 15), range(0, 87)), random32(), id);
      endcase
      wait_data_phase(id);
      wait_fab(step / 3);
      #(0.001 * real'(range(0, 2400)));
      if (which != 1) begin
        rst_core_n = 1'b0;
      end
      if (which != 0) begin
        rst_fab_n = 1'b0;
      end
      #(core_minimum + 0.001);
      wait_pct = other_wait_pct;
      if (which != 0) begin
        other_wait_pct = 0;
        release_fab();
      end
      if (which != 1) begin
        rst_core_n = 1'b1;
      end
      post(1'b0, ADDR_STATUS, '0, id);
      release_edge = fab_edge + 2;
      finish_request(id);
      other_wait_pct = wait_pct;
      if (which != 0 && results[id].take_edge != release_edge) begin
        fail($sformatf("STATUS read in the first cycle after rst_fab_n rose was taken at fab edge %0d, expected %0d",
                       results[id].take_edge, release_edge));
      end
      wait_run();
      read_all_registers();
    end
    drain();
  endtask

  // Budget and threshold edges, rounding ties and saturation
  task automatic run_edges();
    int          thresholds [4];
    int          budgets [4];
    logic [31:0] requant [4];
    int          id;
    thresholds = '{0, 1, 255, 128};
    budgets    = '{0, 1, 8191, 3};
    requant    = '{32'h0001_0001, 32'h0002_0003, 32'h0000_0001, 32'h0003_0005};
    power_up();
    load_tables(TABLE_CRAFTED, 1'b1);
    credits_flowing();
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 4; b++) begin
        configure(thresholds[t], budgets[b]);
        window_min   = 1;
        window_max   = 12;
        pass_pct     = (t == 2) ? 20 : 70;
        odd_pct      = 15;
        stray_pct    = 10;
        extreme_pct  = 20;
        gap_pct      = range(0, 20);
        traffic_mode = TRAFFIC_RANDOM;
        wait_core(120);
        drain();
      end
    end

    // Windows with no survivors, one beat each
    configure(255, 8191);
    for (int n = 0; n < 10; n++) begin
      offer_q.push_back(mask_beat(8'h00, n, n, 1'b1, 1'b1));
    end
    wait_core(40);

    // Single-term patches make exact halves
    configure(0, 8191);
    for (int n = 0; n < 16; n++) begin
      beat_t beat;
      beat = random_beat(range(0, 63), range(0, 15), n == 0, n == 15);
      for (int i = 0; i < PATCHES; i++) begin
        beat.patch[128*i +: 128] = 128'(range(1, 15)) << (4 * range(0, 31));
      end
      offer_q.push_back(beat);
    end
    wait_core(200);
    drain();

    // Unit weights in tiles 0 to 3 turn the term sum into the dot product,
    // so sums 0 to 480 cross every rounding and saturation boundary.
    set_enable(1'b0);
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 8; w++) begin
        post(1'b1, tile_address(t, w), 32'h0101_0101, id);
        post(1'b1, tile_address(t, w + 8), 32'hFFFF_FFFF, id);
      end
      post(1'b1, tile_address(t, 86), requant[t], id);
      post(1'b1, tile_address(t, 87), requant[t], id);
    end

    // Weights of 64 and -128 with SCALE 0x8000 give exact halves at SHIFT 26
    // to 30, where only the dropped bits decide the rounding. Channel 0 takes
    // -128 in tiles 4 to 9 and 64 in tiles 10 to 15.
    for (int t = 4; t < TILES; t++) begin
      for (int w = 0; w < 16; w++) begin
        post(1'b1, tile_address(t, w), ((w < 8) == (t < 10)) ? 32'h8080_8080 : 32'h4040_4040, id);
      end
      post(1'b1, tile_address(t, 86), {11'b0, 5'(26 + (t - 4) % 5), 16'h8000}, id);
      post(1'b1, tile_address(t, 87), {11'b0, 5'(26 + (t - 4) % 5), 16'h8000}, id);
    end

    // The first pass sends the sums from row 63 and segment 15, where both
    // positional entries read as 0. The second sends them from the origin,
    // with entries of +100 and -100 in tiles 0 to 3.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int t = 0; t < 4; t++) begin
          for (int w = 16; w < 20; w++) begin
            post(1'b1, tile_address(t, w), 32'h6464_6464, id);
          end
          post(1'b1, tile_address(t, 56), 32'h9C9C_9C9C, id);
        end
      end
      finish_request(id);
      configure(0, 8191);
      for (int n = 0; n < 61; n++) begin
        beat_t beat;
        beat = random_beat((pass == 0) ? 63 : 0, (pass == 0) ? 15 : 0, n == 0, n == 60);
        for (int i = 0; i < PATCHES; i++) begin
          beat.patch[128*i +: 128] = sum_patch(8 * n + i);
        end
        offer_q.push_back(beat);
      end
      wait_empty(3000);
      set_enable(1'b0);
    end
  endtask

  // Patch whose 32 terms add up to total, filled from term 0
  function automatic logic [127:0] sum_patch(int total);
    logic [127:0] patch;
    int           left;
    patch = '0;
    left  = (total > 480) ? 480 : total;
    for (int j = 0; j < TERMS; j++) begin
      patch[4*j +: 4] = 4'((left > 15) ? 15 : left);
      left            = (left > 15) ? left - 15 : 0;
    end
    return patch;
  endfunction

  // Latency and ready under the four stream shapes
  task automatic run_latency();
    int percent;
    power_up();
    buffer_resize(100);
    credits_flowing();

    // Empty pipeline
    configure(0, 8191);
    offer_q.push_back(random_beat(1, 1, 1'b1, 1'b1));
    wait_empty(200);
    if (latency_last != LATENCY_EMPTY) begin
      fail($sformatf("latency %0d into an empty pipeline, expected %0d", latency_last, LATENCY_EMPTY));
    end

    // k = 8 stream
    for (int n = 0; n < 40; n++) begin
      offer_q.push_back(random_beat(n / 10, n % 10, n == 0, n == 39));
    end
    wait_empty(2000);

    // k = 1 stream at one beat per cycle
    configure(128, 8191);
    for (int n = 0; n < 120; n++) begin
      offer_q.push_back(mask_beat(8'h01 << (n % 8), n / 10, n % 10, n == 0, n == 119));
    end
    measure_acceptance(100, percent);
    $display("FIGURE k1_accept_pct %0d", percent);
    if (percent < 99) begin
      fail($sformatf("stream of beats with one survivor accepted at %0d%%", percent));
    end
    wait_empty(2000);

    // k = 0 stream
    for (int n = 0; n < 120; n++) begin
      offer_q.push_back(mask_beat(8'h00, n / 10, n % 10, n == 0, n == 119));
    end
    measure_acceptance(100, percent);
    if (percent < 99) begin
      fail($sformatf("stream of beats with no survivor accepted at %0d%%", percent));
    end
    wait_empty(2000);

    // k = 1, one k = 8 beat, then k = 1 again, in several positions
    for (int position = 0; position < 6; position++) begin
      for (int n = 0; n < 30; n++) begin
        offer_q.push_back(mask_beat((n == 10 + position) ? 8'hFF : 8'h01 << (n % 8), 3, n % 10, n == 0, n == 29));
      end
      wait_empty(2000);
    end

    // Mixed kept counts back to back
    for (int n = 0; n < 200; n++) begin
      offer_q.push_back(mask_beat(8'(random32()), n / 10 % 60, n % 10, n % 50 == 0, n % 50 == 49));
    end
    wait_empty(5000);

    // Credit stop with every stage full
    buffer_resize(6);
    configure(0, 8191);
    credit_stop = 1'b1;
    for (int n = 0; n < 12; n++) begin
      offer_q.push_back(random_beat(5, n % 10, n == 0, n == 11));
    end
    wait_core(200);
    credits_flowing();
    wait_empty(2000);
    credit_stop = 1'b1;
    configure(128, 8191);
    for (int n = 0; n < 30; n++) begin
      offer_q.push_back(mask_beat(8'h01 << (n % 8), 6, n % 10, n == 0, n == 29));
    end
    wait_core(100);
    credits_flowing();
    wait_empty(2000);
    buffer_resize(100);
  endtask

  // Budget spent: every patch passes, and beats after the budget keep nothing
  task automatic run_budget_spent();
    int     percent;
    longint start_beats;
    power_up();
    buffer_resize(64);
    credits_flowing();
    for (int round = 0; round < 3; round++) begin
      configure(0, 20 + round);
      start_beats = beats_accepted;
      for (int n = 0; n < 200; n++) begin
        offer_q.push_back(random_beat(n / 10, n % 10, n == 0, n == 199));
      end
      while (reference.remaining > 0 || beats_accepted < start_beats + 4) begin
        @(posedge clk_core);
      end
      wait_core(20);
      measure_acceptance(150, percent);
      $display("FIGURE spent_accept_pct %0d", percent);
      if (percent < 99) begin
        fail($sformatf("beats after the budget was spent accepted at %0d%%", percent));
      end
      wait_empty(3000);
    end
  endtask

  // End-of-window markers while credits are short
  task automatic run_markers();
    power_up();
    for (int round = 0; round < 6; round++) begin
      credits_flowing();
      drain();
      buffer_resize(range(1, 4));
      configure((round % 2 == 0) ? 255 : 200, (round < 3) ? 0 : 2);
      credit_stop = 1'b1;
      for (int n = 0; n < 12; n++) begin
        offer_q.push_back(mask_beat((n % 3 == 0) ? 8'h81 : 8'h00, n, n % 10, n % 2 == 0, n % 2 == 1));
      end
      wait_core(range(30, 100));
      credit_stop = 1'b0;
      pop_pct     = range(5, 30);
      pulse_pct   = range(5, 50);
      wait_empty(5000);
    end

    // Pulses beyond the buffer's entries leave the count at 127
    credits_flowing();
    buffer_resize(CREDIT_LIMIT);
    wait_core(300);
    buffer_free += 20;
    wait_core(60);
    credit_stop = 1'b1;
    configure(0, 8191);
    for (int n = 0; n < 20; n++) begin
      offer_q.push_back(random_beat(n / 10, n % 10, n == 0, n == 19));
    end
    wait_core(400);
    credits_flowing();
    wait_empty(2000);
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    rst_core_n       = 1'b0;
    rst_fab_n        = 1'b0;
    errors           = 0;
    core_edge        = 0;
    fab_edge         = 0;
    table_unknown    = TILES * WORDS;
    beats_accepted   = 0;
    tokens_seen      = 0;
    markers_seen     = 0;
    channels_checked = 0;
    beats_sent       = 1'b0;
    busy_count       = 0;
    idle_count       = 0;
    transfers_okay   = 0;
    transfers_error  = 0;
    core_high_fab_edges = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < WORDS; w++) begin
        table_written[t][w] = 1'b0;
        table_doubt[t][w]   = 1'b0;
      end
    end
    #0.2;

    case (test_name)
      "workload":        run_workload();
      "random":          run_random();
      "config":          run_config();
      "reset_traffic":   run_reset_traffic();
      "reset_handshake": run_reset_handshake();
      "reset_minimum":   run_reset_minimum();
      "edges":           run_edges();
      "latency":         run_latency();
      "budget_spent":    run_budget_spent();
      "markers":         run_markers();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    if (core_phase == CORE_RUN && !pipeline_empty()) begin
      fail("tokens left in the pipeline at the end of the run");
    end
    if (beats_sent) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("run %s: %0d beats, %0d tokens, %0d markers, %0d channel results checked, %0d AHB OKAY, %0d AHB ERROR, %0d core cycles",
             test_name, beats_accepted, tokens_seen, markers_seen, channels_checked, transfers_okay, transfers_error, core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #2000000;
    fail("watchdog: run did not finish within 2 ms");
    $finish;
  end

endmodule
