// ============================================================================
// tb_tests_dc.svh
// Distributed clock tests
// ============================================================================

// ----------------------------------------------------------------------------
// Master-side helpers
// ----------------------------------------------------------------------------
localparam int  DC_OTHER_STATION = 16'h7777;
// Processing delay from the slot instant to the TX pin, from the stages of
// specification 10.2 with the holding register at its mid value: the
// receive time lag of 11.2, ring, processing unit, holding register load,
// 25 ns to the TX register edge and 40 ns to the PHY.
real dc_processing_ns = real'(30 + 10 * RX_START + 20 + 10 * EPU_LATENCY + 10 + 25 + 40);
initial void'($value$plusargs("processing_ns=%f", dc_processing_ns));
localparam int  DC_LIMIT_NS      = 20;

// A selftest moves every expected time by this much, so each check must fail
longint dc_skew_ns = 0;
initial void'($value$plusargs("dc_skew_ns=%d", dc_skew_ns));

// Step watch on the DUT system time. Steps other than 9, 10 and 11 ns count
// unless an offset write is in flight.
bit     dc_watch        = 1'b0;
bit     dc_offset_busy  = 1'b0;
int     dc_step_errors  = 0;
longint dc_step_first   = -1;
logic [63:0] dc_time_last;

// The watch wakes on the core clock only while a test has turned it on.
always begin
  logic [63:0] step;
  wait (dc_watch);
  @(posedge dut.clk_core);
  #1;
  step = dut.system_time - dc_time_last;
  if (dc_watch && !dc_offset_busy && step != 9 && step != 10 && step != 11) begin
    dc_step_errors++;
    if (dc_step_first < 0) dc_step_first = $time;
  end
  dc_time_last = dut.system_time;
end

function automatic void dc_watch_result(string what);
  if (dc_step_errors == 0)
    check(1'b1, $sformatf("%s: system time stepped by 9 to 11 ns in every cycle", what));
  else
    fail($sformatf("%s: system time took %0d other steps, first at %0t", what, dc_step_errors, dc_step_first));
endfunction

function automatic longint dc_le(bytes_t data, int at, int count);
  longint value = 0;
  for (int i = count - 1; i >= 0; i--) value = (value << 8) | longint'(data[at + i]);
  return value;
endfunction

// Sign and magnitude of 0x092C as a signed number
function automatic longint dc_signed(longint value);
  return value[31] ? longint'(value[30:0]) : -longint'(value[30:0]);
endfunction

function automatic bytes_t dc_bytes(longint value, int count);
  bytes_t data;
  for (int i = 0; i < count; i++) data.push_back(8'(value >> (8 * i)));
  return data;
endfunction

// Register reads come back in a frame with a bad FCS, sent past the
// reference model, because the model holds 0x0900 to 0x09FF as plain
// memory. Each item of the list is one FPRD; the data of all items is
// returned in order.
int dc_read_index = 200;

task automatic dc_read(int addresses [$], int lengths [$], output bytes_t values, input string tag);
  bytes_t frame;
  int     first_index = dc_read_index;
  int     seen = dc_tx0_frames.size();
  longint limit = $time + 400_000_000;
  int     at;

  tb_frame_clear();
  foreach (addresses[k]) begin
    dg_zero(CMD_FPRD, phys(STATION, addresses[k]), lengths[k], dc_read_index);
    dc_read_index = dc_read_index == 250 ? 200 : dc_read_index + 1;
  end
  frame = frame_now(1'b1);
  loose_mode = 1'b1;
  send_at(0, frame, tag, 24, -1, -1, 0, -1, 0, 16, 1'b1);

  values.delete();
  while ($time < limit) begin
    if (dc_tx0_frames.size() > seen) begin
      dc_pin_frame_t got = dc_tx0_frames[seen];
      seen++;
      if (got.data.size() > 26 && got.data[16] == CMD_FPRD && got.data[17] == 8'(first_index)) begin
        at = 16;
        foreach (lengths[k]) begin
          for (int i = 0; i < lengths[k]; i++) values.push_back(got.data[at + 10 + i]);
          at += 12 + lengths[k];
        end
        break;
      end
    end else begin
      #(200_000);
    end
  end
  wait_quiet();
  loose_mode = 1'b0;
  if (values.size() == 0) fail($sformatf("%s: register read-back frame never returned", tag));
endtask

task automatic dc_read_one(int address, int length, output longint value, input string tag);
  bytes_t data;
  dc_read('{address}, '{length}, data, tag);
  value = data.size() >= length ? dc_le(data, 0, length) : 0;
endtask

// Register writes in one good frame, through the model as plain memory
task automatic dc_write(int addresses [$], bytes_t datas [$], string tag);
  tb_frame_clear();
  foreach (addresses[k]) dg(CMD_FPWR, phys(STATION, addresses[k]), datas[k]);
  send0(frame_now(), tag);
  wait_quiet();
endtask

task automatic dc_write_offset(longint offset, string tag);
  dc_offset_busy = 1'b1;
  dc_write('{16'h0920}, '{dc_bytes(offset, 8)}, tag);
  #(2_000_000);
  dc_offset_busy = 1'b0;
endtask

// Waits until port 0 RX is idle at a rising RX_CLK edge whose iteration
// takes the next frame, and returns the sampling edge of its first nibble.
task automatic dc_align_rx0(output longint t_pin);
  do @(posedge rx_clk[0]);
  while (phy0.scenario_q.size() != 0 || phy0.rx_source != 0 || phy0.rx_gap != 0 || phy0.rx_sampling);
  t_pin = $time + longint'(phy0.rx_osc.period_ps);
  #1;
endtask

function automatic bit dc_started_at(longint t_pin, int from);
  for (int k = from; k < dc_rx_starts[0].size(); k++)
    if (dc_rx_starts[0][k] >= t_pin - 2 && dc_rx_starts[0][k] <= t_pin + 2) return 1'b1;
  return 1'b0;
endfunction

// ----------------------------------------------------------------------------
// Propagation delay and offset as doc/interface.rst 6.1 asks of the master
// ----------------------------------------------------------------------------
// The reference is an ideal slave A at the port 0 pins, so A stamps a frame
// when it enters port 0 and when it leaves port 0 again. Each latch frame
// gives the even split of the round trip less the processing delay, and the
// reported rounding of port 0 is taken off as step 3 says.
task automatic dc_master_setup(int telegrams, string what, output longint delay, output longint offset);
  real    delay_sum = 0.0;
  real    wait_sum  = 0.0;
  int     tx_phase  = 0;
  longint local_rx;
  longint pin_ref;
  bytes_t data;

  for (int k = 0; k < telegrams; k++) begin
    int     rx_seen = dc_rx_frames[0].size();
    int     tx_seen = dc_tx0_frames.size();
    longint t_pin, t_ret;
    int     rounding;
    one(CMD_BWR, phys(0, 16'h0900), dc_bytes(0, 4), $sformatf("%s: latch %0d", what, k));
    wait_quiet();
    t_pin = dc_rx_frames[0][rx_seen].at_ps;
    t_ret = dc_tx0_frames[tx_seen].at_ps;
    dc_read('{16'h0900, 16'h0918, 16'h0938, 16'h093C}, '{4, 8, 1, 1}, data, $sformatf("%s: receive times %0d", what, k));
    if (data.size() != 14) return;
    tx_phase = int'(data[13]);
    rounding  = int'(data[12]);
    wait_sum += real'(rounding);
    local_rx  = dc_le(data, 4, 8);
    check(local_rx[31:0] == dc_le(data, 0, 4),
          $sformatf("%s: processing unit receive time equals port 0 (0x%08x, 0x%08x)", what, local_rx[31:0],
                    dc_le(data, 0, 4)));
    delay_sum += (dc_ref_real(t_ret) - dc_ref_real(t_pin) - dc_processing_ns) / 2.0 + real'(rounding + tx_phase) / 2.0;
    pin_ref = dc_ref_ns(t_pin);
  end
  delay  = longint'(delay_sum / real'(telegrams));
  offset = pin_ref + delay - local_rx;
  // The terminal compares at the RX edge of the compare frame, so the delay
  // written to 0x0928 is referred to that edge (interface 6.1, step 5).
  delay = longint'((delay_sum - wait_sum) / real'(telegrams));
  $display("DCSETUP %s delay=%0d ns offset=%0d ns processing=%0.1f ns tx_phase=%0d mean_wait=%0.2f", test_name, delay,
           offset, dc_processing_ns, tx_phase, wait_sum / real'(telegrams));
  dc_write('{16'h0928}, '{dc_bytes(delay, 4)}, {what, ": system time delay"});
  dc_write_offset(offset, {what, ": system time offset"});
endtask

// One compare telegram: FRMW of 4 or 8 bytes to 0x0910, addressed elsewhere,
// carrying the reference time of its first nibble at the port 0 pins.
task automatic dc_compare(int width, int adp, string tag, output longint ref_time);
  longint t_pin;
  int     rx_seen = dc_rx_starts[0].size();
  dc_align_rx0(t_pin);
  ref_time = dc_ref_ns(t_pin);
  tb_frame_clear();
  dg(CMD_FRMW, phys(adp, 16'h0910), dc_bytes(ref_time, width));
  send0(frame_now(), tag);
  fork
    begin
      #(longint'(phy0.rx_osc.period_ps) + 1000);
      if (!dc_started_at(t_pin, rx_seen)) fail($sformatf("%s: frame did not start at the planned RX edge", tag));
    end
  join_none
endtask

// SYNC0 every cycle0 ns from start, SYNC1 cycle1 ns after each SYNC0
task automatic dc_sync_start(longint start, int cycle0, int cycle1, int activation, string what);
  dc_write('{16'h0990, 16'h09A0, 16'h0981},
           '{dc_bytes(start, 8), {dc_bytes(cycle0, 4), dc_bytes(cycle1, 4)}, dc_bytes(activation, 1)},
           {what, ": SYNC set-up"});
endtask

// ----------------------------------------------------------------------------
// Receive times with the frame returning before, during and after its end (R1)
// ----------------------------------------------------------------------------
task automatic test_dc_receive_return();
  int     marked_at [4];
  bytes_t data;
  longint times [4];
  int     roundings [4];
  longint pin [4];
  real    local_rate;
  real    frame_us = 0.0;

  power_up(4'b1111);
  configure_station();
  wait_quiet();

  // Port 3 sees the frame while it still enters port 0, port 1 around its
  // end and port 2 about 20 us after it.
  set_echo(3, 1'b1, 400_000);
  set_echo(1, 1'b1, 5_000_000);
  set_echo(2, 1'b1, 20_000_000);
  for (int p = 0; p < 4; p++) marked_at[p] = dc_rx_frames[p].size();

  one_read(CMD_FPRD, phys(STATION, 16'h1000), 40, "unrelated before");
  tb_frame_clear();
  dg(CMD_BWR, phys(0, 16'h0900), dc_bytes(0, 4));
  dg_zero(CMD_FPRD, phys(STATION, 16'h1000), 30);
  send0(frame_now(), "marked frame");
  one_read(CMD_FPRD, phys(STATION, 16'h1040), 40, "unrelated after");
  tb_frame_clear();
  dg(CMD_BWR, phys(0, 16'h0900), dc_bytes(0, 4));
  send0(frame_now(1'b1), "marked frame with a bad FCS");
  one_read(CMD_APRD, phys(0, 16'h0130), 2, "unrelated last");
  wait_quiet();

  for (int p = 0; p < 4; p++) begin
    int k = marked_at[p];
    while (k < dc_rx_frames[p].size() && !dc_rx_frames[p][k].marked) k++;
    if (k >= dc_rx_frames[p].size()) begin
      fail($sformatf("receive return: the marked frame never reached port %0d", p));
      return;
    end
    pin[p] = dc_rx_frames[p][k].at_ps;
    if (p == 0) frame_us = real'(dc_rx_frames[p][k].data.size() * 2 + 16) * 0.04;
  end
  $display("DCRETURN %s port 3 %0.2f us, port 1 %0.2f us, port 2 %0.2f us from the start at port 0 (frame %0.2f us)",
           test_name, real'(pin[3] - pin[0]) / 1.0e6, real'(pin[1] - pin[0]) / 1.0e6,
           real'(pin[2] - pin[0]) / 1.0e6, frame_us);

  dc_read('{16'h0900, 16'h0918, 16'h0938}, '{16, 8, 4}, data, "receive times");
  if (data.size() != 28) return;
  local_rate = 1.0 + local_ppm * 1.0e-6;
  for (int p = 0; p < 4; p++) begin
    times[p]     = dc_le(data, 4 * p, 4);
    roundings[p] = int'(data[24 + p]);
    check(roundings[p] % 5 == 0 && roundings[p] <= 35,
          $sformatf("receive return: wait of port %0d is %0d ns, in 5 ns steps up to 35 ns", p, roundings[p]));
  end
  check(dc_le(data, 16, 4) == times[0], "receive return: processing unit receive time equals port 0");

  // Each time lies at its own frame's slot instant: the pin time plus the
  // reported wait, which knows the capture part to half a core cycle, so two
  // ports differ from their pin times by less than 5 ns.
  for (int p = 1; p < 4; p++) begin
    real    want = real'(pin[p] - pin[0]) / 1000.0 * local_rate + real'(roundings[p] - roundings[0]) +
                   real'(dc_skew_ns);
    longint got  = longint'(int'(32'(times[p] - times[0])));
    check(real'(got) >= want - 6.0 && real'(got) <= want + 6.0,
          $sformatf("receive return: port %0d minus port 0 is %0d ns, its own frame gives %0.1f +- 6 ns", p, got, want));
  end
  expect_drained("receive return");
endtask

// ----------------------------------------------------------------------------
// Compares at 0x0910 with the terminal as follower and as reference (S2)
// ----------------------------------------------------------------------------
task automatic test_dc_s2_follower();
  longint delay, offset, ref_time, value;

  fixed_ppm     = 1'b1;
  local_ppm     = 30.0;
  remote_ppm[0] = 45.0;
  for (int p = 1; p < 4; p++) remote_ppm[p] = 0.0;
  power_up(4'b0001, 4'b0000);
  dc_ref_start(remote_ppm[0], 64'd7_000_000_123);
  configure_station();
  wait_quiet();
  dc_master_setup(2, "S2 follower", delay, offset);
  dc_time_last = dut.system_time;
  dc_watch = 1'b1;

  // Four-byte FRMW for followers, then the FPWR that belongs to a reference
  // elsewhere, then an eight-byte FRMW
  for (int k = 0; k < 3; k++) begin
    dc_compare(4, DC_OTHER_STATION, $sformatf("S2 follower: FRMW 4 bytes %0d", k), ref_time);
    #(40_000_000);
  end
  dc_read_one(16'h092C, 4, value, "S2 follower: difference after 4-byte compares");
  check(dc_signed(value) - dc_skew_ns < 200 && dc_signed(value) - dc_skew_ns > -200,
        $sformatf("S2 follower: 4-byte compare difference 0x%08x is within 200 ns, upper half taken from S", value));
  one(CMD_FPWR, phys(DC_OTHER_STATION, 16'h0910), dc_bytes(64'h0123_4567_89AB_CDEF, 4), "S2 follower: FPWR elsewhere");
  wait_quiet();
  for (int k = 0; k < 2; k++) begin
    dc_compare(8, DC_OTHER_STATION, $sformatf("S2 follower: FRMW 8 bytes %0d", k), ref_time);
    #(40_000_000);
  end
  dc_read_one(16'h092C, 4, value, "S2 follower: difference after 8-byte compares");
  check(dc_signed(value) - dc_skew_ns < 200 && dc_signed(value) - dc_skew_ns > -200,
        $sformatf("S2 follower: 8-byte compare difference 0x%08x is within 200 ns", value));
  dc_watch = 1'b0;
  dc_watch_result("S2 follower");
  expect_drained("S2 follower");
endtask

task automatic test_dc_s2_reference();
  longint delay, offset, value, s_first, s_last, t_first, t_last;
  bytes_t data;
  longint t_pin;

  fixed_ppm     = 1'b1;
  local_ppm     = -20.0;
  remote_ppm[0] = 10.0;
  for (int p = 1; p < 4; p++) remote_ppm[p] = 0.0;
  power_up(4'b0001, 4'b0000);
  configure_station();
  wait_quiet();
  dc_time_last = dut.system_time;
  dc_watch = 1'b1;

  // The FRMW addressed to the terminal reads S. It goes past the model
  // with a bad FCS, as every read-back does.
  for (int k = 0; k < 3; k++) begin
    int rx_seen = dc_rx_frames[0].size();
    dc_read('{16'h0910}, '{8}, data, $sformatf("S2 reference: time read %0d", k));
    if (data.size() != 8) return;
    if (k == 0) begin
      s_first = dc_le(data, 0, 8);
      t_first = dc_rx_frames[0][rx_seen].at_ps;
    end
    s_last = dc_le(data, 0, 8);
    t_last = dc_rx_frames[0][rx_seen].at_ps;

    // The master's time, 500 ns behind the terminal, as a 4-byte FPWR. The
    // terminal compares and never sets its time.
    dc_align_rx0(t_pin);
    value = s_last + longint'(real'(t_pin - t_last) / 1000.0 * (1.0 + local_ppm * 1.0e-6)) - 500;
    tb_frame_clear();
    dg(CMD_FPWR, phys(STATION, 16'h0910), dc_bytes(value, 4));
    send0(frame_now(), $sformatf("S2 reference: master time %0d", k));
    wait_quiet();
    #(40_000_000);
  end
  // The compares move time only through the loop, at most 1 ns per cycle
  // and 62 ns of phase for each 500 ns compare. A set would step it by 500.
  begin
    longint moved = s_last - s_first - longint'(real'(t_last - t_first) / 1000.0 * (1.0 + local_ppm * 1.0e-6)) -
                    dc_skew_ns;
    check(moved >= -200 && moved <= 40,
          $sformatf("S2 reference: S moved %0d ns against local time over %0.1f us, within -200 to +40 ns", moved,
                    real'(t_last - t_first) / 1.0e6));
  end
  dc_read_one(16'h092C, 4, value, "S2 reference: difference");
  check(dc_signed(value) - dc_skew_ns >= 440 && dc_signed(value) - dc_skew_ns <= 560,
        $sformatf("S2 reference: difference 0x%08x shows the master 500 +- 60 ns behind, modulo 2^32", value));
  dc_watch = 1'b0;
  dc_watch_result("S2 reference");
  expect_drained("S2 reference");
endtask

// ----------------------------------------------------------------------------
// SYNC edges and LATCH stamps against system time
// ----------------------------------------------------------------------------
task automatic test_dc_sync_latch();
  logic [63:0] system_now, start, stamp;
  longint      value;
  int          seen [2], pins [2];
  int          latch_wrong = 0;
  string       detail = "";

  power_up(4'b0001, 4'b0000);
  configure_station();
  wait_quiet();

  // SYNC0 every 20 us, SYNC1 6 us after each. Start cycles are checked
  // against system time, and each pin rising edge must fall on a start
  // cycle. The firmware loads the pulse length from the SII image, so a
  // pin may stay high in acknowledged mode until it has done so.
  for (int i = 0; i < 2; i++) seen[i] = dc_sync_starts[i].size();
  for (int i = 0; i < 2; i++) pins[i] = dc_sync_edges[i].size();
  system_now = dut.system_time;
  start = system_now + 64'd60_000 + 64'(rng_range(0, 9));
  dc_sync_start(start, 20_000, 6_000, 7, "SYNC");
  #(60_000_000 + 8 * 20_000_000);
  for (int which = 0; which < 2; which++) begin
    int wrong = 0, stray = 0;
    detail = "";
    for (int k = seen[which]; k < dc_sync_starts[which].size(); k++) begin
      logic [63:0] due = start + 64'(20_000 * (k - seen[which]) + (which ? 6_000 : 0)) + 64'(dc_skew_ns);
      if (dc_sync_starts[which][k].system < due || dc_sync_starts[which][k].system > due + 10) begin
        wrong++;
        if (detail == "") detail = $sformatf("start %0d at system time %0d, due %0d", k - seen[which],
                                             dc_sync_starts[which][k].system, due);
      end
    end
    for (int k = pins[which]; k < dc_sync_edges[which].size(); k++) begin
      bit found = 1'b0;
      for (int j = seen[which]; j < dc_sync_starts[which].size(); j++)
        found |= dc_sync_starts[which][j].at_ps == dc_sync_edges[which][k].at_ps;
      stray += !found;
    end
    check(dc_sync_starts[which].size() - seen[which] >= 8 && wrong == 0,
          $sformatf("SYNC%0d starts 0 to 10 ns after their time in system time (%0d starts, %0d wrong) %s", which,
                    dc_sync_starts[which].size() - seen[which], wrong, detail));
    check(dc_sync_edges[which].size() > pins[which] && stray == 0,
          $sformatf("SYNC%0d pin rises in start cycles only (%0d edges, %0d elsewhere)", which,
                    dc_sync_edges[which].size() - pins[which], stray));
  end
  dc_read_one(16'h0982, 2, value, "SYNC pulse length");
  note($sformatf("SYNC pulse length 0x0982 is %0d cycles", value));
  dc_write('{16'h0981}, '{dc_bytes(0, 1)}, "SYNC off");

  // LATCH edges at random instants, both pins, both polarities, continuous
  detail = "";
  for (int k = 0; k < 4; k++) begin
    int          which = k % 2;
    bit          level = (k / 2) % 2 == 0;
    int          address = 16'h09B0 + 16 * which + (level ? 0 : 8);
    dc_latch_drive(which, level, $time + longint'(rng_range(1_000_000, 3_000_000)), system_now);
    #(1_000_000);
    dc_read_one(address, 8, value, $sformatf("LATCH%0d %s edge", which, level ? "rising" : "falling"));
    stamp = 64'(value) + 64'(dc_skew_ns);
    if (stamp > system_now || stamp + 11 < system_now) begin
      latch_wrong++;
      if (detail == "")
        detail = $sformatf("LATCH%0d %s stamp %0d, system time at the pin %0d", which, level ? "rising" : "falling",
                           stamp, system_now);
    end
  end
  check(latch_wrong == 0, $sformatf("LATCH stamps within one core cycle before the pin edge (%0d of 4 wrong) %s",
                                    latch_wrong, detail));
  expect_drained("SYNC and LATCH");
endtask

// ----------------------------------------------------------------------------
// System time across a 2^32 ns wrap (R6)
// ----------------------------------------------------------------------------
task automatic test_dc_wrap();
  logic [63:0] system_now, wrap_time, stamp, due;
  longint      offset = 0, value;
  int          latch_wrong = 0, sync_wrong = 0, span = 1, runs;
  string       detail = "";

  void'($value$plusargs("wrap_span=%d", span));
  runs = 2 * span + 1;
  power_up(4'b0001, 4'b0000);
  configure_station();
  wait_quiet();
  dc_write('{16'h09A0}, '{dc_bytes(0, 4)}, "SYNC0 single shot");
  dc_time_last = dut.system_time;
  dc_watch = 1'b1;

  for (int k = -span; k <= span; k++) begin
    int seen = dc_sync_starts[0].size();

    // System time reaches 0x3_0000_0000 about 40 us after the write
    system_now = dut.system_time;
    offset += longint'(64'h3_0000_0000 - (system_now + 64'd40_000));
    dc_write_offset(offset, $sformatf("wrap %0d: offset", k));
    due = 64'h3_0000_0000 + 64'(10 * k) - 64'd4;
    dc_write('{16'h0990, 16'h0981}, '{dc_bytes(due, 8), dc_bytes(3, 1)}, $sformatf("wrap %0d: SYNC0", k));

    // LATCH0 rising in the middle of the cycle due - 4 + 10 k
    wait (dut.system_time >= 64'h3_0000_0000 + 64'(10 * k) - 64'd30);
    while (dut.system_time < 64'h3_0000_0000 + 64'(10 * k) - 64'd10) @(posedge dut.clk_core);
    #(4_000);
    dc_latch_drive(0, 1'b1, $time, system_now);
    #(2_000_000);
    dc_read_one(16'h09B0, 8, value, $sformatf("wrap %0d: LATCH0", k));
    stamp = 64'(value) + 64'(dc_skew_ns);
    if (stamp != system_now) begin
      latch_wrong++;
      if (detail == "") detail = $sformatf("k=%0d: stamp 0x%0h, system time at the pin 0x%0h", k, stamp, system_now);
    end
    if (dc_sync_starts[0].size() != seen + 1 || dc_sync_starts[0][seen].system < due + 64'(dc_skew_ns) ||
        dc_sync_starts[0][seen].system > due + 64'(dc_skew_ns) + 10) sync_wrong++;
    dc_latch_drive(0, 1'b0, $time, system_now);
    #(1_000_000);
  end
  check(latch_wrong == 0, $sformatf("wrap: LATCH0 stamps across 0x3_0000_0000 (%0d of %0d wrong) %s", latch_wrong, runs, detail));
  check(sync_wrong == 0, $sformatf("wrap: SYNC0 single shots across 0x3_0000_0000 (%0d of %0d wrong)", sync_wrong, runs));
  dc_watch = 1'b0;
  dc_watch_result("wrap");
  expect_drained("wrap");
endtask

// ----------------------------------------------------------------------------
// Tracking a drifting reference (C4, R9)
// ----------------------------------------------------------------------------
// The master sets delay and offset from latch telegrams, starts SYNC0 every
// 1 ms and sends a 4-byte FRMW compare every 1 ms. At each SYNC0 edge the
// system time of the DUT is held against the reference.
int dc_settle_ms = 70;
int dc_check_ms  = 20;

task automatic test_dc_tracking(real reference_ppm, real relative_ppm);
  longint delay, offset, ref_time;
  longint start, first_compare;
  int     seen, telegrams = 16;
  int     total_ms, over = 0, checked = 0;
  longint worst = 0, settled_at = -1;

  void'($value$plusargs("settle_ms=%d", dc_settle_ms));
  void'($value$plusargs("check_ms=%d", dc_check_ms));
  void'($value$plusargs("telegrams=%d", telegrams));
  total_ms = dc_settle_ms + dc_check_ms;

  fixed_ppm     = 1'b1;
  local_ppm     = reference_ppm - relative_ppm;
  remote_ppm[0] = reference_ppm;
  for (int p = 1; p < 4; p++) remote_ppm[p] = 0.0;
  power_up(4'b0001, 4'b0000);
  dc_ref_start(reference_ppm, 64'd5_000_000_000 + longint'(rng_range(0, 999_999)));
  configure_station();
  wait_quiet();
  dc_master_setup(telegrams, "tracking", delay, offset);

  // SYNC0 on whole milliseconds of system time
  start = (dc_ref_ns($time) / 1_000_000 + 2) * 1_000_000;
  seen  = dc_sync_starts[0].size();
  dc_sync_start(start, 1_000_000, 0, 3, "tracking");

  first_compare = $time;
  for (int n = 0; n < total_ms; n++) begin
    longint next = first_compare + longint'(n) * 1_000_000_000;
    if (next > $time) #(next - $time);
    dc_compare(4, DC_OTHER_STATION, $sformatf("compare %0d", n), ref_time);

    // Progress of a long run
    if (dc_sync_starts[0].size() > seen) begin
      dc_sync_edge_t last = dc_sync_starts[0][$];
      $display("DCPROGRESS %s t=%0d ms error=%0d ns", test_name, n,
               longint'(last.system) - dc_ref_ns(last.at_ps) - dc_skew_ns);
      $fflush();
    end
  end
  #(2_000_000_000);

  // Error at every SYNC0 edge: system time of the DUT less reference time
  for (int k = seen; k < dc_sync_starts[0].size(); k++) begin
    longint error = longint'(dc_sync_starts[0][k].system) - dc_ref_ns(dc_sync_starts[0][k].at_ps) - dc_skew_ns;
    longint after = (dc_sync_starts[0][k].at_ps - first_compare) / 1_000_000_000;
    longint size  = error < 0 ? -error : error;
    if (k == seen || (k - seen) % 5 == 0 || after >= dc_settle_ms)
      $display("DCTRACK %s t=%0d ms error=%0d ns", test_name, after, error);
    if (size > DC_LIMIT_NS) settled_at = -1;
    else if (settled_at < 0) settled_at = after;
    if (after >= dc_settle_ms) begin
      checked++;
      if (size > worst) worst = size;
      if (size > DC_LIMIT_NS) over++;
    end
  end
  $display("DCRESULT %s reference=%0.1f ppm relative=%0.1f ppm settled=%0d ms worst=%0d ns over=%0d of %0d",
           test_name, reference_ppm, relative_ppm, settled_at, worst, over, checked);
  check(checked >= dc_check_ms - 1, $sformatf("tracking: %0d SYNC0 edges checked after %0d ms", checked, dc_settle_ms));
  check(over == 0, $sformatf("tracking: system time within %0d ns of the reference at every SYNC0 after %0d ms (worst %0d ns)",
                             DC_LIMIT_NS, dc_settle_ms, worst));
  expect_drained("tracking");
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------
`TB_TEST("dc_receive_return", test_dc_receive_return())
`TB_TEST("dc_s2_follower",    test_dc_s2_follower())
`TB_TEST("dc_s2_reference",   test_dc_s2_reference())
`TB_TEST("dc_sync_latch",     test_dc_sync_latch())
`TB_TEST("dc_wrap",           test_dc_wrap())
`TB_TEST("dc_track_p100",     test_dc_tracking(100.0, 100.0))
`TB_TEST("dc_track_m100",     test_dc_tracking(-100.0, -100.0))
`TB_TEST("dc_track_r0",       test_dc_tracking(-40.0, 0.0))
`TB_TEST("dc_track_r40",      test_dc_tracking(0.0, 40.0))
`TB_TEST("dc_track_r80",      test_dc_tracking(40.0, 80.0))
