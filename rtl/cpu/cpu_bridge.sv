// ============================================================================
// cpu_bridge.sv
// PDI bridge, clk_cpu side
// ============================================================================

module cpu_bridge (
  input  logic        clk_cpu,
  input  logic        reset,
  input  logic        core_in_reset,

  // Memory stage of the core
  input  logic        esc_req,
  input  logic        esc_we,
  input  logic [15:2] esc_word,
  input  logic [3:0]  esc_be,
  input  logic [31:0] esc_wdata,
  output logic        esc_done,
  output logic [31:0] esc_rdata,
  output logic        esc_refused,

  // Handshake and bundled data to the clk_core side
  output logic        pdi_req,
  output logic        pdi_we_hold,
  output logic [15:2] pdi_word_hold,
  output logic [3:0]  pdi_be_hold,
  output logic [31:0] pdi_wdata_hold,
  input  logic        pdi_ack,
  input  logic [31:0] pdi_rdata_hold,
  input  logic        pdi_refused_hold
);

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) logic pdi_ack_sync1 = 1'b0;
  (* async_reg = "true" *) logic pdi_ack_sync2 = 1'b0;

  always_ff @(posedge clk_cpu) begin
    pdi_ack_sync1 <= pdi_ack;
    pdi_ack_sync2 <= pdi_ack_sync1;
  end

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------
  // The handshake starts from its configuration value and no CPU reset
  // touches it, so an access that clk_core has accepted always ends with
  // both request and acknowledge low. An access whose requester was reset
  // is marked orphan and its acknowledge is dropped.
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_e;

  state_e state       = IDLE;
  logic   pdi_request = 1'b0;
  logic   orphan      = 1'b0;
  logic   started;

  assign started = state == IDLE && esc_req && !esc_done && !reset
                && !core_in_reset && !pdi_ack_sync2;

  always_ff @(posedge clk_cpu) begin
    case (state)
      IDLE: begin
        if (started) begin
          pdi_request <= 1'b1;
          state       <= WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (pdi_ack_sync2) begin
          pdi_request <= 1'b0;
          state       <= WAIT_RELEASE;
        end
      end
      default: begin
        if (!pdi_ack_sync2) state <= IDLE;
      end
    endcase

    if (state != WAIT_ACK)  orphan <= 1'b0;
    else if (reset)         orphan <= 1'b1;
  end

  assign pdi_req = pdi_request;

  // Bundled data, stable from the request to the end of the acknowledge.
  // Every load reads the whole word.
  always_ff @(posedge clk_cpu) begin
    if (started) begin
      pdi_we_hold    <= esc_we;
      pdi_word_hold  <= esc_word;
      pdi_be_hold    <= esc_we ? esc_be : 4'b1111;
      pdi_wdata_hold <= esc_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // While clk_core is in reset a request ends at once, refused and reading 0.
  logic [31:0] pdi_rdata_cap;
  logic        pdi_refused_cap;
  logic        refuse_now;
  logic        ack_now;

  assign refuse_now = state == IDLE && esc_req && !esc_done && !reset && core_in_reset;
  assign ack_now    = state == WAIT_ACK && pdi_ack_sync2 && !orphan && !reset;

  always_ff @(posedge clk_cpu) begin
    if (reset) begin
      esc_done        <= 1'b0;
      pdi_rdata_cap   <= '0;
      pdi_refused_cap <= 1'b0;
    end else begin
      esc_done <= refuse_now || ack_now;
      if (refuse_now) begin
        pdi_rdata_cap   <= '0;
        pdi_refused_cap <= 1'b1;
      end else if (ack_now) begin
        pdi_rdata_cap   <= pdi_rdata_hold;
        pdi_refused_cap <= pdi_refused_hold;
      end
    end
  end

  assign esc_rdata   = pdi_rdata_cap;
  assign esc_refused = esc_done && pdi_refused_cap;

endmodule
