// ============================================================================
// mii_rx.sv
// MII receive capture, FCS check and elastic buffer
// ============================================================================

module mii_rx
  import floe_esc_pkg::*;
#(
  // One cycle to write the buffer, one for the output register and three
  // cycles of margin. A nibble is captured less than 3.45 cycles after its
  // place on the slot grid (2.45 cycles of drift over 3060 nibbles at
  // 200 ppm plus one cycle of capture quantization), so three whole cycles.
  parameter int RX_START_CYCLES = RX_START
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        rx_clk,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [3:0]  rxd,

  input  logic        path_enable,
  input  logic        accept,
  output logic        path_running,

  input  logic [1:0]  core_phase,
  input  logic [1:0]  rx_read_phase,
  output nibble_t     rx_out,
  output logic        rx_sof,
  output logic        rx_sof_early,
  output logic        ev_crc_err,
  output logic        ev_fwd_err,
  output logic        ev_rx_err,
  output logic        ev_underrun,
  output logic        fcs_bad
);

  // --------------------------------------------------------------------------
  // RX domain
  // --------------------------------------------------------------------------
  logic [5:0] rx_hold;
  logic       rx_rst_n;
  logic       rx_tog;

  // I/O input registers are the nibble hold register
  io_in_reg #(.WIDTH(6)) hold_reg (
    .clk (rx_clk),
    .d   ({rx_dv, rx_er, rxd}),
    .q   (rx_hold)
  );

  reset_sync rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (path_enable),
    .rst_out_n (rx_rst_n)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) rx_tog <= 1'b0;
    else           rx_tog <= ~rx_tog;
  end

  // --------------------------------------------------------------------------
  // Toggle synchronizer and capture
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) logic rx_tog_sync1 = 1'b0;
  (* async_reg = "true" *) logic rx_tog_sync2 = 1'b0;
  logic rx_tog_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    rx_tog_sync1 <= rx_tog;
    rx_tog_sync2 <= rx_tog_sync1;
    rx_tog_seen  <= rx_tog_sync2;
  end

  // The toggle falls when the RX path enters reset, so captures are gated
  // by path_enable to keep that edge out of the stream.
  wire capture = path_enable && (rx_tog_sync2 ^ rx_tog_seen);

  // Crossing: rx_hold is stable for 40 ns after the toggle edge and is
  // sampled 20 to 30 ns after it. The routed-delay check bounds both nets.
  logic [5:0] rx_cap;
  logic       cap_valid;

  always_ff @(posedge clk_core) begin
    if (capture) rx_cap <= rx_hold;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cap_valid    <= 1'b0;
      path_running <= 1'b0;
    end else begin
      cap_valid    <= capture;
      path_running <= path_enable && (path_running || capture);
    end
  end

  // --------------------------------------------------------------------------
  // Half-cycle phase of the RX toggle
  // --------------------------------------------------------------------------
  // A second synchronizer samples the toggle on the falling edge. In the
  // capture cycle rx_tog_half_seen holds its sample from half a cycle before
  // rx_tog_sync1 took the toggle, so a sample that already has the new value
  // puts the RX edge in the earlier half of that core cycle. The bit only
  // refines the receive time report and never reaches the nibble path.
  (* async_reg = "true" *) logic rx_tog_half1 = 1'b0;
  (* async_reg = "true" *) logic rx_tog_half2 = 1'b0;
  logic rx_tog_half_seen = 1'b0;
  logic cap_early;

  always_ff @(negedge clk_core) begin
    rx_tog_half1 <= rx_tog;
    rx_tog_half2 <= rx_tog_half1;
  end

  always_ff @(posedge clk_core) begin
    rx_tog_half_seen <= rx_tog_half2;
    if (capture) cap_early <= rx_tog_half_seen == rx_tog_sync2;
  end

  wire       cap_dv   = rx_cap[5];
  wire       cap_er   = rx_cap[4];
  wire [3:0] cap_data = rx_cap[3:0];

  // --------------------------------------------------------------------------
  // Port status and read abort, registered
  // --------------------------------------------------------------------------
  // port_up comes from the port state logic and is registered here, beside
  // the capture registers, so that it reaches the buffer write enable from
  // one flip-flop. The write side also sees a read abort one cycle late,
  // which keeps the read pointer compare out of the write enable. The one
  // nibble that can be written in that cycle is dropped by a second pointer
  // copy on the read side.
  logic up;
  logic abort_seen;

  // --------------------------------------------------------------------------
  // Elastic buffer storage
  // --------------------------------------------------------------------------
  // Entry {dv, cut, data}. An entry with dv low is the frame end.
  localparam int DEPTH = 16;

  logic [5:0] buffer [DEPTH];
  logic [4:0] wptr;
  logic [4:0] rptr;
  logic       wr_en;
  logic [5:0] wr_entry;
  logic [5:0] rd_entry;

  wire empty = wptr == rptr;
  wire full  = (wptr[4] != rptr[4]) && (wptr[3:0] == rptr[3:0]);

  always_ff @(posedge clk_core) begin
    if (wr_en) buffer[wptr[3:0]] <= wr_entry;
  end

  assign rd_entry = buffer[rptr[3:0]];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic wr_in_frame;
  logic wr_accept;
  logic wr_drop;
  logic idle_seen;
  logic rd_abort;
  logic long_cut;

  wire frame_start = cap_valid && cap_dv && !wr_in_frame;
  wire start_ok    = frame_start && up && idle_seen;
  wire frame_body  = cap_valid && cap_dv && wr_in_frame && wr_accept && !wr_drop && up;
  wire frame_end   = cap_valid && !cap_dv && wr_in_frame && wr_accept && !wr_drop && up;
  wire wr_nibble   = (start_ok || frame_body) && !abort_seen;

  assign wr_entry = {cap_dv, cap_dv & (cap_er | long_cut), cap_data};
  assign wr_en    = (wr_nibble || (frame_end && !abort_seen)) && !full;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_in_frame <= 1'b0;
      wr_accept   <= 1'b0;
      wr_drop     <= 1'b0;
      idle_seen   <= 1'b0;
      wptr        <= '0;
      rx_sof      <= 1'b0;
    end else begin
      rx_sof <= start_ok;

      if (wr_en) wptr <= wptr + 1'b1;

      if (!path_enable) begin
        wr_in_frame <= 1'b0;
        wr_accept   <= 1'b0;
        wr_drop     <= 1'b0;
        idle_seen   <= 1'b0;
      end else if (cap_valid) begin
        if (!cap_dv) begin
          idle_seen   <= 1'b1;
          wr_in_frame <= 1'b0;
          wr_accept   <= 1'b0;
          wr_drop     <= 1'b0;
        end else begin
          wr_in_frame <= 1'b1;
          if (frame_start) wr_accept <= start_ok;

          // RX_ER, a long frame or a full buffer ends the frame's writes
          if (wr_nibble && (cap_er || long_cut || full)) wr_drop <= 1'b1;
          else if (frame_start) wr_drop <= 1'b0;
        end
      end

      if (abort_seen) wr_drop <= 1'b1;
    end
  end

  // Half of the first nibble's RX edge, beside rx_sof
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) rx_sof_early <= 1'b0;
    else             rx_sof_early <= start_ok && cap_early;
  end

  // --------------------------------------------------------------------------
  // Frame checks
  // --------------------------------------------------------------------------
  // CRC register values at the frame end of the two marked forms. A cut tail
  // inverts all 32 FCS bits and leaves zero, and an inverted last nibble
  // leaves 0x6306D2FF. Both follow from CRC32_RESIDUE by linearity.
  localparam logic [31:0] RESIDUE_CUT       = 32'h0000_0000;
  localparam logic [31:0] RESIDUE_PROCESSED = 32'h6306_D2FF;

  localparam logic [11:0] PREAMBLE_NIBBLES = 12'd16;
  localparam logic [11:0] FCS_NIBBLES      = 12'd8;
  localparam logic [11:0] SHORT_NIBBLES    = 12'd128;   // 64 bytes
  localparam logic [11:0] LONG_NIBBLES     = 12'd3044;  // first nibble of byte 1522

  logic [31:0] crc;
  logic        crc_sfd;
  logic        crc_odd;
  logic        frame_checked;
  logic [11:0] nibble_count;
  logic        preamble_bad;
  logic        long_frame;
  logic        rx_fault;

  // nibble_count holds preamble nibbles up to 16 before the SFD and data
  // nibbles up to the long frame limit after it.
  assign long_cut = wr_in_frame && crc_sfd && !long_frame && nibble_count == LONG_NIBBLES;

  // Frames are checked from a clean start whether the port is up or not, so
  // a frame arriving during the set time is counted but never delivered.
  wire check_start = frame_start && idle_seen;
  wire check_open  = check_start || (wr_in_frame && frame_checked && !rx_fault && !long_frame);
  wire rx_er_hit   = cap_valid && cap_dv && cap_er && check_open && !abort_seen;

  wire nibble_fault = rx_er_hit || (wr_nibble && full) || abort_seen;

  wire fcs_whole   = crc_sfd && !crc_odd && nibble_count >= FCS_NIBBLES;
  wire fcs_good    = fcs_whole && crc == CRC32_RESIDUE;
  wire fcs_marked  = fcs_whole && (crc == RESIDUE_CUT || crc == RESIDUE_PROCESSED);
  wire short_frame = !crc_sfd || nibble_count < SHORT_NIBBLES;
  wire invalid     = preamble_bad || short_frame || long_frame || crc_odd || !(fcs_good || fcs_marked);

  // An RX_ER or elastic buffer cut is counted only as an RX error
  wire counted = frame_checked && !rx_fault && !abort_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      crc           <= CRC32_INIT;
      crc_sfd       <= 1'b0;
      crc_odd       <= 1'b0;
      frame_checked <= 1'b0;
      nibble_count  <= '0;
      preamble_bad  <= 1'b0;
      long_frame    <= 1'b0;
      rx_fault      <= 1'b0;
      ev_crc_err    <= 1'b0;
      ev_fwd_err    <= 1'b0;
      ev_rx_err     <= 1'b0;
      fcs_bad       <= 1'b0;
    end else begin
      ev_crc_err <= 1'b0;
      ev_fwd_err <= 1'b0;
      ev_rx_err  <= rx_er_hit;
      fcs_bad    <= 1'b0;

      if (frame_start) rx_fault <= nibble_fault;
      else if (nibble_fault) rx_fault <= 1'b1;

      if (cap_valid && path_enable) begin
        if (cap_dv && !wr_in_frame) begin
          crc           <= CRC32_INIT;
          crc_sfd       <= cap_data == 4'hD;
          crc_odd       <= 1'b0;
          frame_checked <= check_start;
          nibble_count  <= (cap_data == 4'hD) ? 12'd0 : 12'd1;
          preamble_bad  <= cap_data != 4'h5 && cap_data != 4'hD;
          long_frame    <= 1'b0;
        end else if (cap_dv && !crc_sfd) begin
          crc_sfd <= cap_data == 4'hD;
          if (nibble_count >= PREAMBLE_NIBBLES || (cap_data != 4'h5 && cap_data != 4'hD))
            preamble_bad <= 1'b1;
          if (cap_data == 4'hD)
            nibble_count <= '0;
          else if (nibble_count < PREAMBLE_NIBBLES)
            nibble_count <= nibble_count + 1'b1;
        end else if (cap_dv) begin
          crc     <= crc32_nibble(crc, cap_data);
          crc_odd <= ~crc_odd;
          if (long_cut) long_frame <= 1'b1;
          if (nibble_count != LONG_NIBBLES) nibble_count <= nibble_count + 1'b1;
        end else if (wr_in_frame) begin
          ev_crc_err <= counted && invalid;
          ev_fwd_err <= counted && fcs_marked && !invalid;
          fcs_bad    <= !fcs_good;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RD_IDLE,
    RD_FRAME,
    RD_END,
    RD_GAP
  } rd_state_e;

  localparam int WAIT_WIDTH = $clog2(RX_START_CYCLES);

  rd_state_e             rd_state;
  logic [1:0]            rd_phase;
  logic                  pending;
  logic [WAIT_WIDTH-1:0] wait_count;

  wire [1:0] next_phase = core_phase + 2'd1;
  wire       slot       = next_phase == rd_phase;

  // The strobe leaves one cycle after the read, so the read cycle is the
  // one before rx_read_phase.
  wire start_now = rd_state == RD_IDLE && pending && wait_count == '0 &&
                   next_phase == rx_read_phase && up;
  wire read_slot = start_now || (rd_state == RD_FRAME && slot);

  assign rd_abort = read_slot && (!up || empty);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      up         <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      up         <= accept;
      abort_seen <= rd_abort;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_state    <= RD_IDLE;
      rd_phase    <= '0;
      pending     <= 1'b0;
      wait_count  <= '0;
      rptr        <= '0;
      rx_out      <= NIBBLE_IDLE;
      ev_underrun <= 1'b0;
    end else begin
      rx_out      <= NIBBLE_IDLE;
      ev_underrun <= 1'b0;

      // Start timer, counted from the first nibble and never from a fill level
      if (start_ok) begin
        pending    <= 1'b1;
        wait_count <= WAIT_WIDTH'(RX_START_CYCLES - 2);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end

      if (start_now) begin
        rd_phase <= rx_read_phase;
        pending  <= start_ok;
      end

      if (read_slot) begin
        if (rd_abort) begin
          // Cut at once and never replay what is left
          rx_out      <= {1'b1, 1'b1, 1'b1, 4'h0};
          ev_underrun <= up;
          rptr        <= wptr;
          rd_state    <= RD_END;
        end else begin
          rx_out <= {1'b1, rd_entry[5:0]};
          rptr   <= rptr + 1'b1;
          if (!rd_entry[5])     rd_state <= RD_GAP;
          else if (rd_entry[4]) rd_state <= RD_END;
          else                  rd_state <= RD_FRAME;
        end
      end else begin
        case (rd_state)
          RD_END: begin
            if (slot) begin
              rx_out   <= {1'b1, 1'b0, 1'b0, 4'h0};
              rd_state <= RD_GAP;
            end
          end
          RD_GAP: begin
            if (slot) rd_state <= RD_IDLE;
          end
          default: ;
        endcase

        // Port closed: drop what is buffered between frames
        if (!up && rd_state != RD_FRAME && rd_state != RD_END) begin
          pending <= 1'b0;
          rptr    <= wptr;
        end

        // Nibble written in the cycle of an abort
        if (abort_seen) rptr <= wptr;
      end
    end
  end

endmodule
