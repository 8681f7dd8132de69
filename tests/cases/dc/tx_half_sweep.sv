// ============================================================================
// tx_half_sweep.sv
// TX phase sweep of the reported half cycle
// ============================================================================

`timescale 1ns/1ps

module tx_half_sweep;
  import floe_esc_pkg::*;

  // The time from the holding register load to the TX edge that takes it,
  // plus 5 ns when the TX edge was reported in the earlier half, must stay
  // inside one half cycle.
  localparam real WINDOW_NS = 5.0;
  localparam int  PHASES    = 97;      // steps of 40 ns / 97

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic tx_clk     = 1'b0;
  real  tx_phase   = 0.0;
  bit   tx_running = 1'b0;

  always #5 clk_core = ~clk_core;

  initial begin
    forever begin
      wait (tx_running);
      #(tx_phase);
      while (tx_running) begin
        tx_clk = 1'b1;
        #20;
        tx_clk = 1'b0;
        #20;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmitter
  // --------------------------------------------------------------------------
  logic       rst_core_n  = 1'b0;
  logic       path_enable = 1'b0;
  logic [1:0] core_phase  = '0;
  nibble_t    tx_in       = NIBBLE_IDLE;
  logic       tx_en;
  logic [3:0] txd;
  logic [1:0] tx_load_phase;
  logic       tx_phase_early;
  logic       tx_ready;
  logic       tx_busy;
  bit         ignore_half;

  always_ff @(posedge clk_core) core_phase <= core_phase + 2'd1;

  mii_tx tx (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .tx_clk         (tx_clk),
    .tx_en          (tx_en),
    .txd            (txd),
    .path_enable    (path_enable),
    .core_phase     (core_phase),
    .tx_in          (tx_in),
    .tx_load_phase  (tx_load_phase),
    .tx_phase_early (tx_phase_early),
    .tx_ready       (tx_ready),
    .tx_busy        (tx_busy)
  );

  // --------------------------------------------------------------------------
  // Observation
  // --------------------------------------------------------------------------
  // The load instant is the core edge at which hold_en rises, and the
  // departure is the TX edge at which tx_en rises.
  realtime load_at;
  realtime depart_at;
  bit      load_seen;
  bit      depart_seen;

  always @(posedge tx.hold_en) if (!load_seen) begin
    load_at   = $realtime;
    load_seen = 1'b1;
  end

  always @(posedge tx_en) if (!depart_seen) begin
    depart_at   = $realtime;
    depart_seen = 1'b1;
  end

  // One strobe at each load phase: a preamble nibble, then the end marker
  task automatic send_nibble(logic dv);
    do @(negedge clk_core); while (core_phase != tx_load_phase);
    tx_in = '{stb: 1'b1, dv: dv, cut: 1'b0, data: 4'h5};
    @(negedge clk_core);
    tx_in = NIBBLE_IDLE;
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  real lowest      = 1.0e9;
  real highest     = -1.0e9;
  int  early_count = 0;
  int  frames      = 0;
  int  missing     = 0;
  real corrected;

  initial begin
    ignore_half = $test$plusargs("ignore_half");

    for (int k = 0; k < PHASES; k++) begin
      rst_core_n  = 1'b0;
      path_enable = 1'b0;
      tx_running  = 1'b0;
      tx_phase    = 40.0 * k / PHASES;
      #50;
      rst_core_n = 1'b1;
      @(posedge clk_core);
      tx_running = 1'b1;
      #100;
      path_enable = 1'b1;
      wait (tx_ready);

      load_seen   = 1'b0;
      depart_seen = 1'b0;
      send_nibble(1'b1);
      send_nibble(1'b1);
      send_nibble(1'b0);
      repeat (40) @(posedge clk_core);

      if (!load_seen || !depart_seen) begin
        missing++;
        $display("phase %6.3f ns: nibble not seen (load %0d, departure %0d)", tx_phase, load_seen, depart_seen);
      end else begin
        corrected = (depart_at - load_at) + ((tx_phase_early && !ignore_half) ? 5.0 : 0.0);
        if (corrected < lowest)  lowest  = corrected;
        if (corrected > highest) highest = corrected;
        if (tx_phase_early) early_count++;
        if ($test$plusargs("verbose"))
          $display("phase %6.3f ns: load %0.3f departure %0.3f early %0d", tx_phase, load_at, depart_at,
                   tx_phase_early);
        frames++;
      end
      path_enable = 1'b0;
      #200;
    end

    $display("tx_half_sweep: %0d phases, %0d loads, %0d reported an earlier half, departure plus report %0.3f to %0.3f ns",
             PHASES, frames, early_count, lowest, highest);
    if (missing != 0 || frames != PHASES) begin
      $display("FAIL %0d loads missing", PHASES - frames);
    end else if (highest - lowest >= WINDOW_NS) begin
      $display("FAIL spread %0.3f ns, not below %0.1f ns", highest - lowest, WINDOW_NS);
    end else if (early_count == 0 || early_count == frames) begin
      $display("FAIL the half bit never changed");
    end else begin
      $display("PASS spread %0.3f ns", highest - lowest);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
