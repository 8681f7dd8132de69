// ============================================================================
// rx_half_sweep.sv
// RX phase sweep of the reported receive wait
// ============================================================================

`timescale 1ns/1ps

module rx_half_sweep;
  import floe_esc_pkg::*;

  // The wait from the RX edge of the first nibble to its first strobe, less
  // the reported rounding and half cycle, must stay inside one half cycle.
  localparam real WINDOW_NS = 5.0;
  localparam int  PHASES    = 97;      // steps of 40 ns / 97, each read phase in turn
  localparam int  NIBBLES   = 40;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rx_clk   = 1'b0;
  real  rx_phase = 0.0;
  bit   rx_running = 1'b0;

  always #5 clk_core = ~clk_core;

  initial begin
    forever begin
      wait (rx_running);
      #(rx_phase);
      while (rx_running) begin
        rx_clk = 1'b1;
        #20;
        rx_clk = 1'b0;
        #20;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receiver and stamp
  // --------------------------------------------------------------------------
  logic       rst_core_n = 1'b0;
  logic       rx_dv = 1'b0;
  logic       rx_er = 1'b0;
  logic [3:0] rxd = '0;
  logic       path_enable = 1'b0;
  logic       path_running;
  logic [1:0] core_phase = '0;
  logic [1:0] read_phase = '0;
  nibble_t    rx_out;
  logic       rx_sof;
  logic       rx_sof_early;
  logic       ignore_half;
  logic [31:0] local_time = '0;
  logic [31:0] start_time;
  logic        done;
  logic        keep;
  logic [2:0]  rounding;

  always_ff @(posedge clk_core) begin
    core_phase <= core_phase + 2'd1;
    local_time <= local_time + 32'd10;
  end

  mii_rx rx (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk        (rx_clk),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .rxd           (rxd),
    .path_enable   (path_enable),
    .accept        (path_enable),
    .path_running  (path_running),
    .core_phase    (core_phase),
    .rx_read_phase (read_phase),
    .rx_out        (rx_out),
    .rx_sof        (rx_sof),
    .rx_sof_early  (rx_sof_early),
    .ev_crc_err    (),
    .ev_fwd_err    (),
    .ev_rx_err     (),
    .ev_underrun   ()
  );

  dc_rx_stamp #(
    .TIME_WIDTH (32),
    .USE_SOF    (1'b1)
  ) stamp (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .stream       (rx_out),
    .sof          (rx_sof),
    .sof_early    (rx_sof_early && !ignore_half),
    .frame_bad    (1'b0),
    .station_addr (16'h1001),
    .time_now     (local_time),
    .start_time   (start_time),
    .done         (done),
    .keep         (keep),
    .rounding     (rounding)
  );

  // --------------------------------------------------------------------------
  // Observation
  // --------------------------------------------------------------------------
  // The RX edge of the first nibble is the rx_clk edge at which the I/O
  // register takes rx_dv high. The first strobe is seen at the core edge
  // that loads it into rx_out.
  realtime first_edge;
  realtime first_strobe;
  bit      edge_seen;
  bit      strobe_seen;
  bit      in_frame;

  always @(posedge rx_clk) begin
    if (rx_dv && !edge_seen) begin
      first_edge = $realtime;
      edge_seen  = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    #0.1;
    if (rx_out.stb) begin
      if (rx_out.dv && !in_frame && !strobe_seen) begin
        first_strobe = $realtime - 0.1;
        strobe_seen  = 1'b1;
      end
      in_frame = rx_out.dv;
    end
  end

  // --------------------------------------------------------------------------
  // One frame at each phase
  // --------------------------------------------------------------------------
  task automatic send_frame();
    @(negedge rx_clk);
    for (int n = 0; n < NIBBLES; n++) begin
      rx_dv = 1'b1;
      rxd   = (n < 15) ? 4'h5 : (n == 15) ? 4'hD : 4'(n);
      @(negedge rx_clk);
    end
    rx_dv = 1'b0;
    rxd   = '0;
    repeat (8) @(negedge rx_clk);
  endtask

  real wait_lowest  = 1.0e9;
  real wait_highest = -1.0e9;
  int  early_count  = 0;
  int  frames       = 0;
  int  missing      = 0;
  real reported;
  real wait_ns;

  initial begin
    ignore_half = $test$plusargs("ignore_half");

    for (int k = 0; k < PHASES; k++) begin
      // Fresh start at each phase, so the RX clock moves against the core
      rst_core_n  = 1'b0;
      path_enable = 1'b0;
      rx_running  = 1'b0;
      rx_phase    = 40.0 * k / PHASES;
      read_phase  = 2'(k);
      #50;
      rst_core_n = 1'b1;
      @(posedge clk_core);
      rx_running = 1'b1;
      #100;
      path_enable = 1'b1;

      // Idle nibbles first, so the receiver has seen a gap
      repeat (6) @(negedge rx_clk);
      edge_seen   = 1'b0;
      strobe_seen = 1'b0;
      in_frame    = 1'b0;
      fork
        send_frame();
        begin
          @(posedge done);
          #0.1;
        end
      join

      if (!edge_seen || !strobe_seen) begin
        missing++;
        $display("phase %6.3f ns: frame not seen (edge %0d, strobe %0d)", rx_phase, edge_seen, strobe_seen);
      end else begin
        reported = 5.0 * rounding;
        wait_ns  = first_strobe - first_edge - reported;
        if (wait_ns < wait_lowest)  wait_lowest  = wait_ns;
        if (wait_ns > wait_highest) wait_highest = wait_ns;
        if (rounding[0]) early_count++;
        if ($test$plusargs("verbose"))
          $display("phase %6.3f ns: edge %0.3f strobe %0.3f report %0.0f ns", rx_phase, first_edge,
                   first_strobe, reported);
        frames++;
      end
      path_enable = 1'b0;
      #200;
    end

    $display("rx_half_sweep: %0d phases, %0d frames, %0d reported an earlier half, wait less report %0.3f to %0.3f ns",
             PHASES, frames, early_count, wait_lowest, wait_highest);
    if (missing != 0 || frames != PHASES) begin
      $display("FAIL %0d frames missing", PHASES - frames);
    end else if (wait_highest - wait_lowest >= WINDOW_NS) begin
      $display("FAIL spread %0.3f ns, not below %0.1f ns", wait_highest - wait_lowest, WINDOW_NS);
    end else if (early_count == 0 || early_count == frames) begin
      $display("FAIL the half bit never changed");
    end else begin
      $display("PASS spread %0.3f ns", wait_highest - wait_lowest);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
