// ===========================================================================
// pse_cfg_core.sv  Core half of the crossing and registers
// ===========================================================================

module pse_cfg_core (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        fab_reset_core,
  input  logic        request,
  input  logic [15:0] held_addr,
  input  logic [2:0]  held_size,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  input  logic        pipeline_empty,
  input  logic [3:0]  drop_add,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        enable_next,
  output logic [7:0]  threshold,
  output logic [12:0] budget,
  output logic [15:0] cfg_we,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_wdata
);

  localparam logic [13:0] WORD_CTRL       = 14'h0000;
  localparam logic [13:0] WORD_STATUS     = 14'h0001;
  localparam logic [13:0] WORD_THRESHOLD  = 14'h0002;
  localparam logic [13:0] WORD_BUDGET     = 14'h0003;
  localparam logic [13:0] WORD_DROP_COUNT = 14'h0004;

  logic        handshake_clear;
  logic        request_seen;
  logic        served;
  logic        access;
  logic        enable;
  logic        idle;
  logic        busy_error;
  logic        decode_error;
  logic        size_error;
  logic [31:0] drop_count;
  logic [32:0] drop_sum;
  logic [13:0] word;
  logic        is_ctrl;
  logic        is_status;
  logic        is_threshold;
  logic        is_budget;
  logic        is_drop_count;
  logic        is_tile;
  logic [3:0]  tile_index;
  logic        size_fault;
  logic        decode_fault;
  logic        busy_fault;
  logic        fault;
  logic        write;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign handshake_clear = core_reset || fab_reset_core;

  pse_sync u_request_sync (
    .clk   (clk_core),
    .clear (handshake_clear),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (handshake_clear) begin
      served      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      served      <= request_seen;
      acknowledge <= served;
    end
  end

  // The access takes the single cycle in which the request is seen and not
  // yet served, so the held payload is read at exactly one edge.
  assign access = request_seen && !served;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign word          = held_addr[15:2];
  assign is_ctrl       = word == WORD_CTRL;
  assign is_status     = word == WORD_STATUS;
  assign is_threshold  = word == WORD_THRESHOLD;
  assign is_budget     = word == WORD_BUDGET;
  assign is_drop_count = word == WORD_DROP_COUNT;

  // The sixteen tile windows fill 0x1000 to 0x2FFF, where exactly one of
  // address bits 13 and 12 is set.
  assign is_tile    = (held_addr[15:14] == 2'b00) && (held_addr[13] != held_addr[12]) && (held_addr[8:2] < 7'd88);
  assign tile_index = {held_addr[13], held_addr[11:9]};

  assign idle = !enable && pipeline_empty;

  assign size_fault   = (held_size != 3'b010) || (held_addr[1:0] != 2'b00);
  assign decode_fault = !(is_ctrl || is_status || is_threshold || is_budget || is_drop_count || (is_tile && held_write));
  assign busy_fault   = held_write && (is_threshold || is_budget || is_tile) && !idle;
  assign fault        = size_fault || decode_fault || busy_fault;
  assign write        = access && held_write && !fault;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign enable_next = (write && is_ctrl) ? held_wdata[0] : enable;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enable    <= 1'b0;
      threshold <= 8'd0;
      budget    <= 13'd0;
    end else begin
      enable <= enable_next;
      if (write && is_threshold) begin
        threshold <= held_wdata[7:0];
      end
      if (write && is_budget) begin
        budget <= held_wdata[12:0];
      end
    end
  end

  // Sticky error bits
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      busy_error   <= 1'b0;
      decode_error <= 1'b0;
      size_error   <= 1'b0;
    end else if (access && fault) begin
      size_error   <= size_error || size_fault;
      decode_error <= decode_error || (!size_fault && decode_fault);
      busy_error   <= busy_error || (!size_fault && !decode_fault);
    end else if (write && is_status) begin
      busy_error   <= busy_error && !held_wdata[1];
      decode_error <= decode_error && !held_wdata[2];
      size_error   <= size_error && !held_wdata[3];
    end
  end

  // A write clears the count and the same cycle's drops are still added
  assign drop_sum = {1'b0, drop_count} + 33'(drop_add);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drop_count <= 32'd0;
    end else if (write && is_drop_count) begin
      drop_count <= 32'(drop_add);
    end else if (drop_sum[32]) begin
      drop_count <= 32'hFFFF_FFFF;
    end else begin
      drop_count <= drop_sum[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Tile write bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_we <= 16'd0;
    end else begin
      cfg_we <= (write && is_tile) ? 16'(1) << tile_index : 16'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write && is_tile) begin
      cfg_addr  <= held_addr[8:2];
      cfg_wdata <= held_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_CTRL: begin
        read_value = {31'd0, enable};
      end
      WORD_STATUS: begin
        read_value = {28'd0, size_error, decode_error, busy_error, idle};
      end
      WORD_THRESHOLD: begin
        read_value = {24'd0, threshold};
      end
      WORD_BUDGET: begin
        read_value = {19'd0, budget};
      end
      WORD_DROP_COUNT: begin
        read_value = drop_count;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (access) begin
      response_data  <= read_value;
      response_error <= fault;
    end
  end

endmodule
