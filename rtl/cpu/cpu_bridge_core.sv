// ============================================================================
// cpu_bridge_core.sv
// PDI bridge, clk_core side, port B client 1
// ============================================================================

module cpu_bridge_core (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Handshake and bundled data from the clk_cpu side
  input  logic        pdi_req,
  input  logic        pdi_we_hold,
  input  logic [15:2] pdi_word_hold,
  input  logic [3:0]  pdi_be_hold,
  input  logic [31:0] pdi_wdata_hold,
  output logic        pdi_ack,
  output logic [31:0] pdi_rdata_hold,
  output logic        pdi_refused_hold,

  // Port B client
  output logic        pb_req,
  output logic        pb_we,
  output logic [15:0] pb_addr,
  output logic [3:0]  pb_be,
  output logic [31:0] pb_wdata,
  input  logic        pb_ack,
  input  logic [31:0] pb_rdata,
  input  logic [3:0]  pb_refused
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) logic pdi_req_sync1;
  (* async_reg = "true" *) logic pdi_req_sync2;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pdi_req_sync1 <= 1'b0;
      pdi_req_sync2 <= 1'b0;
    end else begin
      pdi_req_sync1 <= pdi_req;
      pdi_req_sync2 <= pdi_req_sync1;
    end
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  // The bundled data is stable once the request is seen, so it is captured
  // then and port B sees only clk_core registers.
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } state_e;

  state_e      state;
  logic        pdi_we_cap;
  logic [15:2] pdi_word_cap;
  logic [3:0]  pdi_be_cap;
  logic [31:0] pdi_wdata_cap;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state            <= IDLE;
      pdi_ack          <= 1'b0;
      pdi_we_cap       <= 1'b0;
      pdi_word_cap     <= '0;
      pdi_be_cap       <= '0;
      pdi_wdata_cap    <= '0;
      pdi_rdata_hold   <= '0;
      pdi_refused_hold <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pdi_req_sync2) begin
            pdi_we_cap    <= pdi_we_hold;
            pdi_word_cap  <= pdi_word_hold;
            pdi_be_cap    <= pdi_be_hold;
            pdi_wdata_cap <= pdi_wdata_hold;
            state         <= BUSY;
          end
        end
        BUSY: begin
          if (pb_ack) begin
            pdi_rdata_hold   <= pb_rdata;
            pdi_refused_hold <= |pb_refused;
            pdi_ack          <= 1'b1;
            state            <= ACKED;
          end
        end
        default: begin
          if (!pdi_req_sync2) begin
            pdi_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  assign pb_req   = state == BUSY;
  assign pb_we    = pdi_we_cap;
  assign pb_addr  = {pdi_word_cap, 2'b00};
  assign pb_be    = pdi_be_cap;
  assign pb_wdata = pdi_wdata_cap;

endmodule
