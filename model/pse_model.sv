// ============================================================================
// pse_model.sv  Reference model of selection and tile arithmetic
// ============================================================================

package pse_model;

  localparam int TILES    = 16;
  localparam int WORDS    = 88;
  localparam int CHANNELS = 32;
  localparam int PATCHES  = 8;
  localparam int TERMS    = 32;

  localparam int X_LIMIT  = 79;
  localparam int Y_LIMIT  = 59;

  localparam longint unsigned DROP_MAX = 64'hFFFF_FFFF;

  typedef struct packed {
    logic [1023:0] patch;
    logic [63:0]   count;
    logic [5:0]    row;
    logic [3:0]    seg;
    logic          sow;
    logic          eow;
  } beat_t;

  // One cycle at the token port. A marker has valid low and eow high.
  typedef struct packed {
    logic         valid;
    logic         eow;
    logic [6:0]   x;
    logic [5:0]   y;
    logic [255:0] data;
  } token_t;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic signed [7:0] saturate8(longint value);
    longint limited;
    limited = saturate(value, -128, 127);
    return limited[7:0];
  endfunction

  // Arithmetic right shift, rounded to nearest with ties to even
  function automatic longint round_shift(longint value, int shift);
    longint floor_value;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    floor_value = value >>> shift;
    remainder   = value - (floor_value <<< shift);
    half        = 64'sd1 <<< (shift - 1);
    if (remainder > half) begin
      return floor_value + 1;
    end
    if (remainder == half && floor_value[0]) begin
      return floor_value + 1;
    end
    return floor_value;
  endfunction

  function automatic int term(logic [127:0] patch, int j);
    logic [3:0] nibble;
    nibble = patch[4*j +: 4];
    return int'(nibble);
  endfunction

  function automatic longint signed_byte(logic [31:0] word, int b);
    logic signed [7:0] value;
    value = word[8*b +: 8];
    return longint'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  function automatic logic [7:0] pass_mask(logic [63:0] count, logic [7:0] threshold);
    logic [7:0] mask;
    for (int i = 0; i < PATCHES; i++) begin
      mask[i] = (count[8*i +: 8] >= threshold);
    end
    return mask;
  endfunction

  function automatic int ones(logic [7:0] mask);
    int total;
    total = 0;
    for (int i = 0; i < PATCHES; i++) begin
      total += int'(mask[i]);
    end
    return total;
  endfunction

  // First passing patches in raster order, up to the budget left
  function automatic logic [7:0] keep_mask(logic [7:0] pass, int budget_left);
    logic [7:0] mask;
    int         kept;
    mask = '0;
    kept = 0;
    for (int i = 0; i < PATCHES; i++) begin
      if (pass[i] && kept < budget_left) begin
        mask[i] = 1'b1;
        kept++;
      end
    end
    return mask;
  endfunction

  function automatic int kept_count(logic [63:0] count, logic [7:0] threshold, int budget_left);
    int passed;
    passed = ones(pass_mask(count, threshold));
    return (passed < budget_left) ? passed : budget_left;
  endfunction

  // Drain slots of a beat: its kept count, one for a marker, zero otherwise
  function automatic int slot_count(int kept, logic eow);
    if (kept > 0) begin
      return kept;
    end
    return eow ? 1 : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  class pse_reference;

    logic [31:0]     table_word [TILES][WORDS];
    logic [7:0]      threshold;
    logic [12:0]     budget;
    int              remaining;
    longint unsigned drop_count;
    longint unsigned drop_total;

    function new();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < WORDS; w++) begin
          table_word[t][w] = '0;
        end
      end
      core_reset();
    endfunction

    // Everything but the tile tables
    function void core_reset();
      threshold  = '0;
      budget     = '0;
      remaining  = 0;
      drop_count = 0;
      drop_total = 0;
    endfunction

    function void write_table(int tile, int word, logic [31:0] data);
      table_word[tile][word] = data;
    endfunction

    // Budget that a beat starts from, given the budget left before it
    function int beat_budget(beat_t beat, int budget_left);
      return beat.sow ? int'(budget) : budget_left;
    endfunction

    // Selection of one beat, in beat order
    function logic [7:0] take_beat(beat_t beat);
      logic [7:0] pass;
      logic [7:0] keep;
      int         dropped;
      pass      = pass_mask(beat.count, threshold);
      keep      = keep_mask(pass, beat_budget(beat, remaining));
      remaining = beat_budget(beat, remaining) - ones(keep);
      dropped   = ones(pass) - ones(keep);
      add_drops(dropped);
      return keep;
    endfunction

    function void add_drops(int dropped);
      drop_total += longint'(dropped);
      drop_count += longint'(dropped);
      if (drop_count > DROP_MAX) begin
        drop_count = DROP_MAX;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tile arithmetic
    // ------------------------------------------------------------------------

    function logic [7:0] channel_result(logic [127:0] patch, int x, int y, int channel);
      int          tile;
      int          c;
      longint      accumulator;
      longint      product;
      longint      quotient;
      longint      x_entry;
      longint      y_entry;
      logic [31:0] requant;
      longint      scale;
      int          shift;

      tile = channel / 2;
      c    = channel % 2;

      accumulator = 0;
      for (int j = 0; j < TERMS; j++) begin
        accumulator += longint'(term(patch, j)) * signed_byte(table_word[tile][8*c + j/4], j % 4);
      end

      requant  = table_word[tile][86 + c];
      scale    = longint'(requant[15:0]);
      shift    = int'(requant[20:16]);
      product  = accumulator * scale;
      quotient = saturate(round_shift(product, shift), -128, 127);

      x_entry = 0;
      if (x <= X_LIMIT) begin
        x_entry = signed_byte(table_word[tile][16 + x/2], 2*(x % 2) + c);
      end
      y_entry = 0;
      if (y <= Y_LIMIT) begin
        y_entry = signed_byte(table_word[tile][56 + y/2], 2*(y % 2) + c);
      end

      return saturate8(quotient + x_entry + y_entry);
    endfunction

    function logic [255:0] token_data(logic [127:0] patch, int x, int y);
      logic [255:0] data;
      for (int n = 0; n < CHANNELS; n++) begin
        data[8*n +: 8] = channel_result(patch, x, y, n);
      end
      return data;
    endfunction

    // Token of drain slot number slot of a beat, or its marker
    function token_t slot_token(beat_t beat, logic [7:0] keep, int slot);
      token_t token;
      int     seen;
      int     kept;
      int     patch_index;

      kept  = ones(keep);
      token = '0;
      if (kept == 0) begin
        token.eow = 1'b1;
        return token;
      end

      seen        = 0;
      patch_index = 0;
      for (int i = 0; i < PATCHES; i++) begin
        if (keep[i]) begin
          if (seen == slot) begin
            patch_index = i;
          end
          seen++;
        end
      end

      token.valid = 1'b1;
      token.eow   = beat.eow && (slot == kept - 1);
      token.x     = 7'(8 * int'(beat.seg) + patch_index);
      token.y     = beat.row;
      token.data  = token_data(beat.patch[128*patch_index +: 128], int'(token.x), int'(beat.row));
      return token;
    endfunction

  endclass

endpackage
