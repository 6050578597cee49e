// ===========================================================================
// pse_ahb_slave.sv  AHB-Lite slave and fabric half of the crossing
// ===========================================================================

module pse_ahb_slave (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        core_reset_fab,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [15:0] held_addr,
  output logic [2:0]  held_size,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_REQUEST,
    STATE_ANSWER,
    STATE_RELEASE,
    STATE_ERROR
  } state_t;

  state_t state;
  state_t next_state;
  logic   fab_reset;
  logic   handshake_clear;
  logic   acknowledge_seen;
  logic   address_phase;
  logic   read_done;

  assign fab_reset       = !rst_fab_n;
  assign handshake_clear = fab_reset || core_reset_fab;
  assign address_phase   = hsel && hready && htrans[1];

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  // Once the acknowledge has been seen the answer stands, even if a core
  // reset then clears the handshake.
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (address_phase && core_reset_fab) begin
          next_state = STATE_ERROR;
        end else if (address_phase) begin
          next_state = STATE_DATA;
        end
      end
      STATE_DATA: begin
        if (core_reset_fab) begin
          next_state = STATE_ERROR;
        end else begin
          next_state = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (core_reset_fab) begin
          next_state = STATE_ERROR;
        end else begin
          next_state = STATE_ANSWER;
        end
      end
      STATE_ANSWER: begin
        if (acknowledge_seen) begin
          next_state = STATE_RELEASE;
        end else if (core_reset_fab) begin
          next_state = STATE_ERROR;
        end
      end
      STATE_RELEASE: begin
        if (!acknowledge_seen && response_error) begin
          next_state = STATE_ERROR;
        end else if (!acknowledge_seen) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  assign read_done = (state == STATE_RELEASE) && !acknowledge_seen && !response_error && !held_write;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      state     <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
    end else begin
      state     <= next_state;
      hreadyout <= next_state == STATE_IDLE;
      hresp     <= (next_state == STATE_ERROR) || (state == STATE_ERROR);
      hrdata    <= read_done ? response_data : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Held payload
  // ---------------------------------------------------------------------------

  // Loads are held off during the fabric reset, because the core half can
  // still be reading the payload until its copy of that reset arrives.
  always_ff @(posedge clk_fab) begin
    if (!fab_reset && (state == STATE_IDLE) && address_phase) begin
      held_addr  <= haddr;
      held_size  <= hsize;
      held_write <= hwrite;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_reset && (state == STATE_DATA)) begin
      held_wdata <= hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_fab) begin
    if (handshake_clear) begin
      request <= 1'b0;
    end else if (state == STATE_REQUEST) begin
      request <= 1'b1;
    end else if ((state == STATE_ANSWER) && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  pse_sync u_acknowledge_sync (
    .clk   (clk_fab),
    .clear (handshake_clear),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

endmodule
