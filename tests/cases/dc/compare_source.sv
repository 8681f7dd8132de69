// ============================================================================
// compare_source.sv
// Compare wait taken from the port that fed epu_in
// ============================================================================

`timescale 1ns/1ps

module compare_source;
  import floe_esc_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and unit
  // --------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic rst_core_n = 1'b0;
  longint cycle    = 0;

  always #5 clk_core = ~clk_core;
  always @(posedge clk_core) cycle <= cycle + 1;

  logic                 reg_wr_en      = 1'b0;
  logic [11:0]          reg_wr_addr    = '0;
  logic [7:0]           reg_wr_data    = '0;
  logic                 frame_end_good = 1'b0;
  nibble_t              rx_stream [NUM_PORTS];
  logic [NUM_PORTS-1:0] rx_sof         = '0;
  logic [NUM_PORTS-1:0] rx_sof_early   = '0;
  logic [NUM_PORTS-1:0] tx_phase_early = 4'b0110;
  nibble_t              epu_in         = NIBBLE_IDLE;
  logic [31:0]          difference_word;

  initial for (int p = 0; p < NUM_PORTS; p++) rx_stream[p] = NIBBLE_IDLE;

  dc_unit dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .reg_rd_req     (1'b0),
    .reg_rd_addr    (12'h000),
    .reg_rd_hit     (),
    .reg_rdata      (),
    .reg_wr_en      (reg_wr_en),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .frame_end_good (frame_end_good),
    .frame_end_bad  (1'b0),
    .pdi_req        (1'b0),
    .pdi_we         (1'b0),
    .pdi_addr       (10'h000),
    .pdi_be         (4'h0),
    .pdi_wdata      (32'h0),
    .pdi_ack        (),
    .pdi_hit        (),
    .pdi_rdata      (),
    .station_addr   (16'h1001),
    .rx_stream      (rx_stream),
    .rx_sof         (rx_sof),
    .rx_sof_early   (rx_sof_early),
    .tx_phase_early (tx_phase_early),
    .rx_frame_bad   (4'h0),
    .epu_in         (epu_in),
    .system_time    (),
    .sync0_pulse    (),
    .sync1_pulse    (),
    .sync0_active   (),
    .sync0_pin      (),
    .sync1_pin      (),
    .latch0_pin     (1'b0),
    .latch1_pin     (1'b0),
    .latch_event    (),
    .sync0_event    (),
    .sync1_event    ()
  );

  assign difference_word = dut.difference;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Streams and pulses are set up per cycle and driven after the rising edge.
  // epu_in repeats the stream of port 'feed' one cycle later, or carries its
  // own copy of the frame when feed is negative.
  nibble_t stream_at [NUM_PORTS][longint];
  bit      sof_at    [NUM_PORTS][longint];
  bit      early_at  [NUM_PORTS][longint];
  nibble_t own_at    [longint];
  int      feed = 0;
  nibble_t feed_last = NIBBLE_IDLE;

  always @(posedge clk_core) begin
    #1;
    epu_in = feed >= 0 ? feed_last : (own_at.exists(cycle) ? own_at[cycle] : NIBBLE_IDLE);
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_stream[p]    = stream_at[p].exists(cycle) ? stream_at[p][cycle] : NIBBLE_IDLE;
      rx_sof[p]       = sof_at[p].exists(cycle);
      rx_sof_early[p] = early_at[p].exists(cycle);
    end
    feed_last = feed >= 0 ? rx_stream[feed] : NIBBLE_IDLE;
  end

  // Preamble, SFD and a few data nibbles that differ per port, then the end
  // marker. The first strobe is at 'first', rx_sof 4 + rounding cycles before.
  function automatic longint schedule(int p, longint first, int rounding, bit early, bit to_port, int tag);
    longint c = first;
    nibble_t nib;
    if (to_port) begin
      sof_at[p][first - 4 - rounding] = 1'b1;
      if (early) early_at[p][first - 4 - rounding] = 1'b1;
    end
    for (int n = 0; n < 48; n++) begin
      nib = '{stb: 1'b1, dv: 1'b1, cut: 1'b0,
              data: n < 15 ? 4'h5 : n == 15 ? 4'hD : 4'((tag + n) % 16)};
      if (to_port) stream_at[p][c] = nib;
      else         own_at[c + 1]   = nib;
      c += 4;
    end
    nib = '{stb: 1'b1, dv: 1'b0, cut: 1'b0, data: 4'h0};
    if (to_port) stream_at[p][c] = nib;
    else         own_at[c + 1]   = nib;
    return c;
  endfunction

  task automatic wait_cycle(longint at);
    while (cycle < at) @(posedge clk_core);
  endtask

  // One compare: FPWR of 4 bytes to 0x0910 holding S less the expected wait,
  // so the difference is 0 only when the unit takes that wait off S.
  int failures = 0;

  task automatic compare(string name, longint first, longint last, int expected_wait);
    logic [63:0] value;
    wait_cycle(first + 4);
    value = dut.pu_system - 64'(expected_wait);
    for (int i = 0; i < 4; i++) begin
      wait_cycle(first + 40 + i);
      #2;
      reg_wr_en   = 1'b1;
      reg_wr_addr = 12'h910 + 12'(i);
      reg_wr_data = value[8*i +: 8];
      @(posedge clk_core);
      #2;
      reg_wr_en = 1'b0;
    end
    wait_cycle(last + 14);
    #2;
    frame_end_good = 1'b1;
    @(posedge clk_core);
    #2;
    frame_end_good = 1'b0;
    repeat (6) @(posedge clk_core);
    if (difference_word == 32'h0 && dut.pu_wait == 8'(expected_wait)) begin
      $display("ok   %s: wait %0d ns, difference 0", name, dut.pu_wait);
    end else begin
      $display("FAIL %s: wait %0d ns (expected %0d), difference 0x%08x", name, dut.pu_wait, expected_wait,
               difference_word);
      failures++;
    end
    repeat (200) @(posedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    longint first, last, other;
    bit expect_port0 = $test$plusargs("expect_port0");

    repeat (5) @(posedge clk_core);
    #2 rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // Port 1 alone, rounding 3 and an early half: 35 ns. The TX phase of
    // port 1 is set and must not enter the wait.
    feed  = 1;
    first = cycle + 20;
    last  = schedule(1, first, 3, 1'b1, 1'b1, 3);
    compare("port 1 alone", first, last, 35);

    // Ports 0 and 1 start in one cycle with different waits, epu_in follows 1
    feed  = 1;
    first = cycle + 20;
    other = schedule(0, first, 0, 1'b0, 1'b1, 7);
    last  = schedule(1, first, 2, 1'b0, 1'b1, 9);
    compare("ports 0 and 1 together, epu_in from port 1", first, last, expect_port0 ? 0 : 20);

    // The same with epu_in following port 0
    feed  = 0;
    first = cycle + 20;
    last  = schedule(0, first, 1, 1'b1, 1'b1, 4);
    other = schedule(1, first, 3, 1'b0, 1'b1, 5);
    compare("ports 0 and 1 together, epu_in from port 0", first, last, 15);

    // A frame that no port gave
    feed  = -1;
    first = cycle + 20;
    last  = schedule(0, first, 0, 1'b0, 1'b0, 2);
    compare("processing unit output", first + 1, last + 1, 0);

    if (failures == 0) $display("PASS compare source");
    else               $display("FAIL compare source, %0d cases", failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
