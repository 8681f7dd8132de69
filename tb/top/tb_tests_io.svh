// ============================================================================
// tb_tests_io.svh
// I/O channel and process data tests
// ============================================================================

// ----------------------------------------------------------------------------
// Master state of the process data cycle
// ----------------------------------------------------------------------------
logic [15:0] io_out_value = '0;
logic [7:0]  io_ack [16];
logic [15:0] io_clear_overflow = '0, io_clear_error = '0;
bytes_t      io_inputs;
int          io_lost = 0;

// Outputs stay 0 while io_hold is set, whatever the master sends
bit    io_hold = 1'b0;
int    io_hold_errors = 0;
string io_hold_first = "";

always @(posedge dut.clk_core) begin
  if (io_hold && dut.ch_out != '0) begin
    io_hold_errors++;
    if (io_hold_first == "") io_hold_first = $sformatf("ch_out %04h at %0t", dut.ch_out, $time);
  end
end

function automatic bytes_t io_output_bytes();
  bytes_t data;
  for (int c = 0; c < 16; c++) begin
    data.push_back({5'd0, io_clear_error[c], io_clear_overflow[c], io_out_value[c]});
    data.push_back(io_ack[c]);
    data.push_back(8'(rng_range(0, 255)));
    data.push_back(8'(rng_range(0, 255)));
  end
  return data;
endfunction

// One cycle: LRW, then the heads it shows are acknowledged in the next one
task automatic io_exchange(string tag = "", bit drop = 1'b0, bit acknowledge = 1'b1);
  int wkc;
  master_lrw(io_output_bytes(), io_inputs, wkc, tag, drop);
  if (drop) begin
    io_lost++;
    return;
  end
  io_observe(io_inputs);
  if (io_inputs.size() == 256 && acknowledge)
    for (int c = 0; c < 16; c++) io_ack[c] = io_inputs[16 * c + 13];
endtask

function automatic void io_master_clear();
  for (int c = 0; c < 16; c++) io_ack[c] = 8'd0;
  io_out_value = '0;
  io_clear_overflow = '0;
  io_clear_error = '0;
  io_lost = 0;
endfunction

task automatic io_bring_up(string what);
  power_up(4'b1111);
  configure_station();
  io_model_clear();
  io_master_clear();
  master_wait_init(what);
  master_to_op(io_output_bytes(), what);
endtask

task automatic io_check_outputs(string what);
  #(20_000_000);
  check(dut.ch_out == io_out_value, $sformatf("%s: ch_out %04h, sent %04h", what, dut.ch_out, io_out_value));
endtask

task automatic io_finish(string what);
  check(io_edge_errors == 0, $sformatf("%s: %0d of %0d output edges without their cause (%s)", what,
                                       io_edge_errors, io_edges, io_edge_first));
  check(io_safe_errors == 0, $sformatf("%s: %0d cycles with an output set while outputs_enable was 0 (%s)",
                                       what, io_safe_errors, io_safe_first));
  wait_quiet();
  expect_drained(what);
endtask

// Every latch seen once, in order, after the FIFOs drained
task automatic io_drain(string what, int limit = 700);
  int rounds = 0;
  bit busy;
  do begin
    io_exchange();
    busy = 1'b0;
    for (int c = 0; c < 16; c++) if (io_inputs.size() == 256) busy |= io_inputs[16 * c + 14][0];
    rounds++;
  end while ((busy || io_inputs.size() != 256) && rounds < limit);
  check(!busy, $sformatf("%s: event FIFOs drained in %0d cycles", what, rounds));
endtask

function automatic void io_check_events(string what);
  int missing = 0;
  for (int c = 0; c < 16; c++) missing += io_latches[c].size() - io_seen[c];
  check(io_event_errors == 0 && missing == 0,
        $sformatf("%s: %0d wrong events (%s), %0d latches never shown", what, io_event_errors, io_event_first,
                  missing));
endfunction

// ----------------------------------------------------------------------------
// Counts and Z events at the maximum rate
// ----------------------------------------------------------------------------
// Without OP the records still run, and every output stays 0
task automatic test_io_counts(bit operational);
  int bursts = 2;
  int steps = 200;
  void'($value$plusargs("bursts=%d", bursts));
  void'($value$plusargs("steps=%d", steps));
  if (operational) begin
    io_bring_up("io counts");
  end else begin
    power_up(4'b1111);
    configure_station();
    io_model_clear();
    io_master_clear();
    io_hold = 1'b1;
    master_setup_process("io counts");
  end
  for (int burst = 0; burst < bursts; burst++) begin
    fork
      io_steps(0, steps, 1, 40_000, 10);
      io_steps(1, steps, -1, 40_000, 8);
      begin
        io_steps(2, steps / 2, 1, 40_000, 0);
        io_steps(2, steps / 3, -1, 40_000, 11);
      end
      io_steps(3 + burst, steps / 2, burst % 2 ? 1 : -1, 55_000, 6);
      io_z_train(15, steps / 10);
    join_none
    #(1_000);
    for (int k = 0; k < 3; k++) begin
      io_out_value = 16'(rng_next());
      io_exchange($sformatf("io counts: burst %0d cycle %0d", burst, k), rng_range(0, 4) == 0);
      if (operational) io_check_outputs($sformatf("io counts: outputs of burst %0d cycle %0d", burst, k));
    end
    io_wait_still();
    for (int k = 0; k < 3; k++) io_exchange($sformatf("io counts: still %0d cycle %0d", burst, k));
    for (int c = 0; c < 16; c++)
      check(io_word(io_inputs, 16 * c) == 32'(io_count[c]),
            $sformatf("io counts: burst %0d channel %0d count %0d, expected %0d", burst, c,
                      int'(io_word(io_inputs, 16 * c)), io_count[c]));
  end
  io_drain("io counts");
  io_check_events("io counts");
  if (!operational)
    check(io_hold_errors == 0, $sformatf("io counts: %0d cycles with an output set outside OP (%s)", io_hold_errors,
                                         io_hold_first));
  io_finish("io counts");
endtask

// ----------------------------------------------------------------------------
// Event FIFO overflow, lost frames and the clear window (S4)
// ----------------------------------------------------------------------------
task automatic test_io_fifo();
  int c = 5;
  io_bring_up("io fifo");

  // 600 latches with no acknowledge, so the last 88 are dropped. An LRW
  // returns the records of the frame before it, so each state is read in
  // the second frame after it was set.
  io_z_train(c, 600);
  io_wait_still();
  while (io_latches[c].size() > 512) void'(io_latches[c].pop_back());
  io_exchange("io fifo: full", 1'b0, 1'b0);
  io_exchange("io fifo: full, read", 1'b0, 1'b0);
  check(io_inputs.size() == 256 && io_inputs[16 * c + 14][1] && io_inputs[16 * c + 15] == 8'd255 &&
        io_inputs[16 * c + 13] == 8'd1,
        $sformatf("io fifo: overflow %0d, level %0d, head %0d", io_inputs[16 * c + 14][1], io_inputs[16 * c + 15],
                  io_inputs[16 * c + 13]));

  // Clear set once, then an overflow inside the window while it stays 1
  io_clear_overflow[c] = 1'b1;
  for (int c2 = 0; c2 < 16; c2++) io_ack[c2] = 8'd0;
  io_exchange("io fifo: clear", 1'b0, 1'b0);
  io_exchange("io fifo: clear applied", 1'b0, 1'b0);
  io_exchange("io fifo: cleared", 1'b0, 1'b0);
  check(!io_inputs[16 * c + 14][1], "io fifo: overflow cleared by the 0-to-1 change");
  io_z_train(c, 2);
  io_wait_still();
  void'(io_latches[c].pop_back());
  void'(io_latches[c].pop_back());
  io_exchange("io fifo: overflow in the window", 1'b0, 1'b0);
  io_exchange("io fifo: clear held", 1'b0, 1'b0);
  io_exchange("io fifo: clear held, read", 1'b0, 1'b0);
  check(io_inputs[16 * c + 14][1], "io fifo: overflow in the window kept while the clear bit stays 1");
  io_clear_overflow[c] = 1'b0;
  io_exchange("io fifo: clear back to 0", 1'b0, 1'b0);
  io_clear_overflow[c] = 1'b1;
  io_exchange("io fifo: second clear", 1'b0, 1'b0);
  io_exchange("io fifo: second clear applied", 1'b0, 1'b0);
  io_exchange("io fifo: second cleared", 1'b0, 1'b0);
  check(!io_inputs[16 * c + 14][1], "io fifo: overflow cleared by the second 0-to-1 change");
  io_clear_overflow[c] = 1'b0;

  // Acknowledges with a sixth of the replies lost. Draining all 512 events
  // takes 512 cycles, so the run stops after +drain events and checks that
  // each head shown was the next latch, once.
  begin
    int drain = 40;
    int rounds = 0;
    void'($value$plusargs("drain=%d", drain));
    while (io_seen[c] < drain + 1 && rounds < 4 * drain) begin
      io_exchange("", rng_range(0, 5) == 0);
      rounds++;
    end
    check(io_seen[c] >= drain + 1 && io_event_errors == 0,
          $sformatf("io fifo: %0d events shown in order in %0d cycles with %0d replies lost, %0d wrong (%s)",
                    io_seen[c], rounds, io_lost, io_event_errors, io_event_first));
  end
  io_finish("io fifo");
endtask

// ----------------------------------------------------------------------------
// Output edges against SYNC0 and against the buffer completion
// ----------------------------------------------------------------------------
task automatic test_io_sync();
  longint now_ns;
  int     periods = 6;
  void'($value$plusargs("periods=%d", periods));
  power_up(4'b1111);
  configure_station();
  io_model_clear();
  io_master_clear();
  master_wait_init("io sync");

  // SYNC0 every 100 us, starting 300 us from now (specification 11.5).
  // DC registers are read past the reference model, which holds them as
  // plain memory.
  master_setup_process("io sync");
  dc_read_one(16'h0910, 8, now_ns, "io sync: system time");
  dc_sync_start(now_ns + 300_000, 100_000, 0, 8'h03, "io sync");
  #(400_000_000);
  check(dut.sync0_active === 1'b1, "io sync: sync0_active after 0x0981 = 3");
  master_to_op(io_output_bytes(), "io sync", 1'b0);

  io_edge_sync.delete();
  for (int k = 0; k < periods; k++) begin
    // Each LRW follows a SYNC0 by 30 us, after the input job it started,
    // so the reference model sees every record write before the frame.
    @(posedge dut.sync0_pulse);
    #(30_000_000);
    io_out_value = 16'(rng_next());
    io_exchange($sformatf("io sync: DC cycle %0d", k));
    @(posedge dut.sync0_pulse);
    #(1_000_000);
    check(dut.ch_out == io_out_value, $sformatf("io sync: DC cycle %0d ch_out %04h, sent %04h", k, dut.ch_out,
                                                io_out_value));
  end
  begin
    longint low = 64'h7FFF_FFFF_FFFF_FFFF, high = 0;
    foreach (io_edge_sync[i]) begin
      if (io_edge_sync[i] < low) low = io_edge_sync[i];
      if (io_edge_sync[i] > high) high = io_edge_sync[i];
    end
    note($sformatf("io sync: output edge %0.1f to %0.1f ns after sync0_pulse rose, over %0d edges",
                   real'(low) / 1000.0, real'(high) / 1000.0, io_edge_sync.size()));
    check(io_edge_sync.size() >= periods / 2 && low == high,
          $sformatf("io sync: every output edge at one distance from SYNC0 (%0d edges)", io_edge_sync.size()));
  end

  // Free run: the edge follows the output read, whatever the port B load
  dc_write('{16'h0981}, '{dc_bytes(0, 1)}, "io sync: SYNC0 off");
  #(20_000_000);
  io_edge_frame_min = 0;
  io_edge_frame_max = 0;
  for (int k = 0; k < periods; k++) begin
    io_out_value = 16'(rng_next());
    io_exchange($sformatf("io sync: free-run cycle %0d", k));
    io_check_outputs($sformatf("io sync: free-run cycle %0d", k));
  end
  note($sformatf("io sync: free-run output edge %0.1f to %0.1f ns after the frame end", real'(io_edge_frame_min) / 1000.0,
                 real'(io_edge_frame_max) / 1000.0));
  io_finish("io sync");
endtask

// ----------------------------------------------------------------------------
// Safe value on every trip (C1, S1)
// ----------------------------------------------------------------------------
task automatic io_hold_cycles(string what, int count = 3);
  io_out_value = 16'hFFFF;
  for (int k = 0; k < count; k++) begin
    io_exchange($sformatf("%s: held %0d", what, k));
    background(1, {what, ": other traffic"});
  end
  check(dut.ch_out == '0, $sformatf("%s: ch_out %04h while held", what, dut.ch_out));
endtask

// The pins fall one cycle after outputs_enable, which the edge monitor of
// tb_env_io.svh checks, so the hold starts in the cycle after the fall.
task automatic io_hold_at_trip();
  fork
    begin
      @(negedge dut.outputs_enable);
      @(posedge dut.clk_core);
      @(negedge dut.clk_core);
      io_hold = 1'b1;
    end
  join_none
endtask

task automatic io_back(string what);
  io_hold = 1'b0;
  io_out_value = 16'h5AA5;
  io_exchange({what, ": first record after OP"});
  io_check_outputs({what, ": outputs after OP"});
endtask

task automatic test_io_safe();
  io_bring_up("io safe");
  io_out_value = 16'hA55A;
  io_exchange("io safe: outputs on");
  io_check_outputs("io safe: outputs on");

  // Leaving OP
  io_hold_at_trip();
  master_al_change(MASTER_SAFEOP, MASTER_SAFEOP, 0, "io safe: leave OP");
  io_hold_cycles("io safe: SAFE-OP");
  master_al_change(MASTER_OP, MASTER_OP, 0, "io safe: OP again");
  check(dut.ch_out == '0, "io safe: outputs stay 0 at OP until the next record");
  io_back("io safe: after SAFE-OP");

  // Process data watchdog: 2 ms, then the master stops sending records
  master_write(16'h0420, le16(20), "io safe: process data watchdog 2 ms");
  io_exchange("io safe: watchdog restart");
  io_check_outputs("io safe: before the watchdog trip");
  io_hold_at_trip();
  for (int k = 0; k < 6; k++) begin
    background(1, "io safe: frames without records");
    #(500_000_000);
  end
  check(io_hold && dut.ch_out == '0, "io safe: outputs 0 after the process data watchdog expired");
  begin
    int state, code;
    master_al_status(state, code, "io safe: state after the watchdog trip");
    check(state == (MASTER_SAFEOP | 16'h10) && code == 16'h001B,
          $sformatf("io safe: AL status 0x%04x code 0x%04x after the trip, expected 0x0014 0x001b", state, code));
  end
  io_hold_cycles("io safe: after the watchdog trip");
  master_al_change(MASTER_OP | 16'h10, MASTER_OP, 0, "io safe: OP after the watchdog trip");
  io_back("io safe: after the watchdog trip");
  master_write(16'h0420, le16(1000), "io safe: process data watchdog 100 ms");
  io_exchange("io safe: watchdog restart at 100 ms");

  // PDI watchdog of one 80 ns tick, shorter than the gap between two PDI
  // accesses, so it expires while the firmware runs. The process data
  // watchdog keeps 160 us at that divider.
  io_hold_at_trip();
  master_write(16'h0420, le16(2000), "io safe: process data watchdog 2000 ticks");
  master_write(16'h0400, le16(0), "io safe: watchdog divider 0");
  io_exchange("io safe: watchdog restart at divider 0");
  master_write(16'h0410, le16(1), "io safe: PDI watchdog one tick");
  for (int k = 0; k < 3; k++) begin
    io_out_value = 16'hFFFF;
    io_exchange($sformatf("io safe: PDI watchdog expiring %0d", k));
  end
  check(io_hold, "io safe: outputs_enable fell on the PDI watchdog expiry");
  master_write(16'h0410, le16(1000), "io safe: PDI watchdog 1000 ticks");
  master_write(16'h0400, le16(16'h09C2), "io safe: watchdog divider back to 100 us");
  master_write(16'h0420, le16(1000), "io safe: process data watchdog 100 ms");
  master_write(16'h0410, le16(1000), "io safe: PDI watchdog 100 ms");
  io_hold_cycles("io safe: firmware running again in OP");
  master_al_change(MASTER_SAFEOP, MASTER_SAFEOP, 0, "io safe: SAFE-OP after the PDI trip");
  io_hold_cycles("io safe: SAFE-OP after the PDI trip", 1);
  master_al_change(MASTER_OP, MASTER_OP, 0, "io safe: OP after the PDI trip");
  io_back("io safe: after the PDI trip");

  // CPU reset through 0x0041
  io_hold_at_trip();
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h52}, "io safe: reset step R");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h45}, "io safe: reset step E");
  one(CMD_FPWR, phys(STATION, 16'h0041), '{8'h53}, "io safe: reset step S");
  @(negedge dut.rst_cpu_n);
  @(posedge dut.rst_cpu_n);
  io_hold_cycles("io safe: CPU reset");
  master_wait_init("io safe: restart after the CPU reset");
  io_hold_cycles("io safe: INIT after the CPU reset", 1);
  master_to_op(io_output_bytes(), "io safe: after the CPU reset", 1'b0);
  io_back("io safe: after the CPU reset");

  check(io_hold_errors == 0, $sformatf("io safe: %0d cycles with an output set while held (%s)", io_hold_errors,
                                       io_hold_first));
  io_finish("io safe");
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
`TB_TEST("io_records", test_io_counts(1'b0))
`TB_TEST("io_counts",  test_io_counts(1'b1))
`TB_TEST("io_fifo",    test_io_fifo())
`TB_TEST("io_sync",    test_io_sync())
`TB_TEST("io_safe",    test_io_safe())
