// ============================================================================
// mii_rx.sv
// MII receive capture, FCS check and elastic buffer
// ============================================================================

module mii_rx
  import floe_esc_pkg::*;
#(
  // One cycle to write the buffer, one for the output register and one
  // nibble of margin. The margin covers 2.45 cycles of drift over 3060
  // nibbles at 200 ppm plus one cycle of capture quantization.
  parameter int RX_START_CYCLES = 6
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
  output logic        ev_crc_err,
  output logic        ev_rx_err,
  output logic        ev_underrun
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

  wire       cap_dv   = rx_cap[5];
  wire       cap_er   = rx_cap[4];
  wire [3:0] cap_data = rx_cap[3:0];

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

  wire frame_start = cap_valid && cap_dv && !wr_in_frame;
  wire start_ok    = frame_start && accept && idle_seen;
  wire frame_body  = cap_valid && cap_dv && wr_in_frame && wr_accept && !wr_drop && accept;
  wire frame_end   = cap_valid && !cap_dv && wr_in_frame && wr_accept && !wr_drop && accept;
  wire wr_nibble   = (start_ok || frame_body) && !rd_abort;

  assign wr_entry = {cap_dv, cap_dv & cap_er, cap_data};
  assign wr_en    = (wr_nibble || (frame_end && !rd_abort)) && !full;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_in_frame <= 1'b0;
      wr_accept   <= 1'b0;
      wr_drop     <= 1'b0;
      idle_seen   <= 1'b0;
      wptr        <= '0;
      rx_sof      <= 1'b0;
      ev_rx_err   <= 1'b0;
    end else begin
      rx_sof    <= start_ok;
      ev_rx_err <= wr_nibble && cap_er;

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

          // RX_ER or a full buffer ends the frame's writes
          if ((wr_nibble && cap_er) || (wr_nibble && full)) wr_drop <= 1'b1;
          else if (frame_start) wr_drop <= 1'b0;
        end
      end

      if (rd_abort) wr_drop <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // FCS check
  // --------------------------------------------------------------------------
  logic [31:0] crc;
  logic        crc_sfd;
  logic        crc_odd;
  logic        crc_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      crc        <= CRC32_INIT;
      crc_sfd    <= 1'b0;
      crc_odd    <= 1'b0;
      crc_count  <= 1'b0;
      ev_crc_err <= 1'b0;
    end else begin
      ev_crc_err <= 1'b0;
      if (cap_valid && path_enable) begin
        if (cap_dv && !wr_in_frame) begin
          crc       <= CRC32_INIT;
          crc_sfd   <= cap_data == 4'hD;
          crc_odd   <= 1'b0;
          crc_count <= start_ok;
        end else if (cap_dv && !crc_sfd) begin
          crc_sfd <= cap_data == 4'hD;
        end else if (cap_dv) begin
          crc     <= crc32_nibble(crc, cap_data);
          crc_odd <= ~crc_odd;
        end else if (wr_in_frame) begin
          ev_crc_err <= crc_count && accept &&
                        !(crc_sfd && !crc_odd && crc == CRC32_RESIDUE);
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
                   next_phase == rx_read_phase && accept;
  wire read_slot = start_now || (rd_state == RD_FRAME && slot);

  assign rd_abort = read_slot && (!accept || empty);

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
          rx_out      <= '{stb: 1'b1, dv: 1'b1, cut: 1'b1, data: 4'h0};
          ev_underrun <= accept;
          rptr        <= wptr;
          rd_state    <= RD_END;
        end else begin
          rx_out <= '{stb: 1'b1, dv: rd_entry[5], cut: rd_entry[4], data: rd_entry[3:0]};
          rptr   <= rptr + 1'b1;
          if (!rd_entry[5])     rd_state <= RD_GAP;
          else if (rd_entry[4]) rd_state <= RD_END;
          else                  rd_state <= RD_FRAME;
        end
      end else begin
        case (rd_state)
          RD_END: begin
            if (slot) begin
              rx_out   <= '{stb: 1'b1, dv: 1'b0, cut: 1'b0, data: 4'h0};
              rd_state <= RD_GAP;
            end
          end
          RD_GAP: begin
            if (slot) rd_state <= RD_IDLE;
          end
          default: ;
        endcase

        // Port closed: drop what is buffered between frames
        if (!accept && rd_state != RD_FRAME && rd_state != RD_END) begin
          pending <= 1'b0;
          rptr    <= wptr;
        end
      end
    end
  end

endmodule
