// ============================================================================
// mii_tx.sv
// MII transmit holding register, cut tail and phase measurement
// ============================================================================

module mii_tx
  import floe_esc_pkg::*;
#(
  parameter int PHASE_EDGES = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        tx_clk,
  output logic        tx_en,
  output logic [3:0]  txd,

  input  logic        path_enable,

  input  logic [1:0]  core_phase,
  input  nibble_t     tx_in,
  output logic [1:0]  tx_load_phase,
  output logic        tx_phase_early,
  output logic        tx_ready,
  output logic        tx_busy
);

  // --------------------------------------------------------------------------
  // TX domain
  // --------------------------------------------------------------------------
  logic       tx_rst_n;
  logic       tx_tog;
  logic       hold_en;
  logic [3:0] hold_data;

  reset_sync tx_reset (
    .clk       (tx_clk),
    .rst_in_n  (path_enable),
    .rst_out_n (tx_rst_n)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) tx_tog <= 1'b0;
    else           tx_tog <= ~tx_tog;
  end

  // Crossing: the holding register changes midway between two TX edges
  io_out_reg #(.WIDTH(5)) out_reg (
    .clk   (tx_clk),
    .clear (!tx_rst_n),
    .d     ({hold_en, hold_data}),
    .q     ({tx_en, txd})
  );

  // --------------------------------------------------------------------------
  // Phase measurement
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) logic tx_tog_sync1 = 1'b0;
  (* async_reg = "true" *) logic tx_tog_sync2 = 1'b0;
  logic tx_tog_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    tx_tog_sync1 <= tx_tog;
    tx_tog_sync2 <= tx_tog_sync1;
    tx_tog_seen  <= tx_tog_sync2;
  end

  wire tx_edge = path_enable && (tx_tog_sync2 ^ tx_tog_seen);

  // A second synchronizer samples the toggle on the falling edge, as mii_rx
  // does for its toggle. In the detect cycle tx_tog_half_seen holds its
  // sample from half a cycle before tx_tog_sync1 took the toggle, so a
  // sample that already has the new value puts the TX edge in the earlier
  // half of that core cycle. The bit is only reported and never moves the
  // load phase or the holding register.
  (* async_reg = "true" *) logic tx_tog_half1 = 1'b0;
  (* async_reg = "true" *) logic tx_tog_half2 = 1'b0;
  logic tx_tog_half_seen = 1'b0;

  always_ff @(negedge clk_core) begin
    tx_tog_half1 <= tx_tog;
    tx_tog_half2 <= tx_tog_half1;
  end

  always_ff @(posedge clk_core) begin
    tx_tog_half_seen <= tx_tog_half2;
  end

  // The edge is seen two cycles after the cycle in which sync1 took it.
  // Loading in the cycle before the detect cycle updates the holding
  // register 15 to 25 ns after a TX edge with about 5 ns of toggle delay.
  localparam logic [1:0] LOAD_OFFSET = 2'd3;

  localparam int EDGE_WIDTH = $clog2(PHASE_EDGES + 1);

  logic [EDGE_WIDTH-1:0] edge_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      edge_count     <= '0;
      tx_load_phase  <= '0;
      tx_phase_early <= 1'b0;
      tx_ready       <= 1'b0;
    end else if (!path_enable) begin
      edge_count <= '0;
      tx_ready   <= 1'b0;
    end else if (tx_edge && !tx_ready) begin
      edge_count <= edge_count + 1'b1;
      if (edge_count == EDGE_WIDTH'(PHASE_EDGES - 1)) begin
        tx_load_phase  <= core_phase + LOAD_OFFSET;
        tx_phase_early <= tx_tog_half_seen == tx_tog_sync2;
        tx_ready       <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_SEND,
    TX_TAIL,
    TX_DRAIN
  } tx_state_e;

  tx_state_e   tx_state;
  logic        source_in_frame;
  logic [31:0] crc;
  logic        sfd_seen;
  logic        odd;
  logic [31:0] fcs_shift;
  logic [3:0]  tail_left;

  wire load       = tx_ready && core_phase == tx_load_phase;
  wire take_start = tx_in.stb && tx_in.dv && !source_in_frame;

  assign tx_busy = tx_state == TX_SEND || tx_state == TX_TAIL;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_state        <= TX_IDLE;
      source_in_frame <= 1'b0;
      hold_en         <= 1'b0;
      hold_data       <= '0;
      crc             <= CRC32_INIT;
      sfd_seen        <= 1'b0;
      odd             <= 1'b0;
      fcs_shift       <= '0;
      tail_left       <= '0;
    end else begin
      if (tx_in.stb) source_in_frame <= tx_in.dv;

      if (!tx_ready) begin
        // Port closed: the TX path is in reset, give up the frame
        hold_en <= 1'b0;
        if (tx_state != TX_IDLE) tx_state <= TX_DRAIN;
        if (tx_state == TX_DRAIN && !(source_in_frame || (tx_in.stb && tx_in.dv)))
          tx_state <= TX_IDLE;
      end else if (load) begin
        case (tx_state)
          TX_IDLE: begin
            hold_en <= 1'b0;
            if (take_start && tx_in.cut) begin
              // Cut on the first nibble: the tail alone, from the CRC
              // register still at all ones
              hold_en   <= 1'b1;
              hold_data <= CRC32_INIT[3:0];
              crc       <= CRC32_INIT;
              fcs_shift <= {4'h0, CRC32_INIT[31:4]};
              tail_left <= 4'd7;
              odd       <= 1'b0;
              tx_state  <= TX_TAIL;
            end else if (take_start) begin
              hold_en   <= 1'b1;
              hold_data <= tx_in.data;
              crc       <= CRC32_INIT;
              sfd_seen  <= tx_in.data == 4'hD;
              odd       <= 1'b0;
              tx_state  <= TX_SEND;
            end
          end

          TX_SEND: begin
            if (tx_in.stb && !tx_in.dv && !tx_in.cut) begin
              hold_en  <= 1'b0;
              tx_state <= TX_IDLE;
            end else if (!tx_in.stb || tx_in.cut) begin
              // Cut, also on the frame-end marker: complete an open byte,
              // then the inverted FCS, which is the CRC register itself.
              // Before the SFD no byte is open and the CRC is still all ones.
              tx_state <= TX_TAIL;
              hold_en  <= 1'b1;
              if (odd) begin
                hold_data <= 4'h0;
                fcs_shift <= crc32_nibble(crc, 4'h0);
                tail_left <= 4'd8;
              end else begin
                hold_data <= crc[3:0];
                fcs_shift <= {4'h0, crc[31:4]};
                tail_left <= 4'd7;
              end
            end else begin
              hold_data <= tx_in.data;
              if (sfd_seen) begin
                crc <= crc32_nibble(crc, tx_in.data);
                odd <= ~odd;
              end else if (tx_in.data == 4'hD) begin
                sfd_seen <= 1'b1;
              end
            end
          end

          TX_TAIL: begin
            if (tail_left != '0) begin
              hold_data <= fcs_shift[3:0];
              fcs_shift <= {4'h0, fcs_shift[31:4]};
              tail_left <= tail_left - 1'b1;
            end else begin
              hold_en  <= 1'b0;
              tx_state <= tx_state_e'((source_in_frame && !(tx_in.stb && !tx_in.dv)) ? TX_DRAIN : TX_IDLE);
            end
          end

          default: begin
            // Ignore the rest of the source frame
            if (!tx_in.stb || !tx_in.dv) tx_state <= TX_IDLE;
          end
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core) begin
    if (tx_ready && tx_in.stb && core_phase != tx_load_phase)
      $error("mii_tx: strobe at phase %0d, load phase %0d", core_phase, tx_load_phase);
  end
`endif

endmodule
