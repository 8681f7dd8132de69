// ============================================================================
// tb_tests_delay.svh
// Directed delay and repeatability tests
// ============================================================================

// ----------------------------------------------------------------------------
// Clock grids
// ----------------------------------------------------------------------------
real delay_core_ps = 10000.0;

task automatic delay_measure_core();
  longint first;
  @(posedge dut.clk_core);
  first = $time;
  repeat (400) @(posedge dut.clk_core);
  delay_core_ps = real'($time - first) / 400.0;
endtask

// Next core edge after which core_phase holds the given value
task automatic delay_phase_edge(logic [1:0] phase, output longint at);
  bit found = 1'b0;
  while (!found) begin
    @(posedge dut.clk_core);
    #1;
    found = dut.core_phase == phase;
  end
  at = $time - 1;
endtask

function automatic real delay_rx_period(int p);
  return 40000.0 / (1.0 + remote_ppm[p] * 1.0e-6);
endfunction

task automatic delay_restart_rx(int p, real origin);
  case (p)
    0: phy0.rx_osc.start(remote_ppm[0], origin);
    1: phy1.rx_osc.start(remote_ppm[1], origin);
    2: phy2.rx_osc.start(remote_ppm[2], origin);
    default: phy3.rx_osc.start(remote_ppm[3], origin);
  endcase
endtask

// The RX edge that samples the first preamble nibble of the next frame is
// placed offset_ps after an edge of the port's rounding grid, which lies
// the synchronizer and start cycles before the read grid. The clock is
// restarted while low, so its first edge rises and drives that nibble.
task automatic delay_aim_rx(int p, real offset_ps, int lag, output real aimed);
  longint grid;
  real    slot   = 4.0 * delay_core_ps;
  real    period = delay_rx_period(p);
  real    origin;
  delay_phase_edge(dut.rx_read_phase[p], grid);
  while (rx_clk[p]) #(100);
  origin = real'(grid) - real'(lag) * delay_core_ps + offset_ps - period;
  while (origin < $realtime + 50000.0) origin += slot;
  delay_restart_rx(p, origin);
  aimed = origin + period;
endtask

// Holding register update after the TX edge that it waits for
task automatic delay_tx_lead(int p, output real lead);
  longint edge_at;
  longint hold_at;
  @(posedge tx_clk[p]);
  edge_at = $time;
  delay_phase_edge(dut.tx_load_phase[p] + 2'd1, hold_at);
  lead = real'(hold_at - edge_at);
endtask

// Link down and up with chosen TX phases, new random RX phases
task automatic delay_relink(real phase [4]);
  for (int p = 0; p < 4; p++) set_link(p, 1'b0);
  #(3_000_000);
  pick_phases();
  for (int p = 0; p < 4; p++) begin
    if (phase[p] >= 0.0) tx_phase[p] = phase[p];
    start_port_clocks(p);
  end
  #(2_000_000);
  for (int p = 0; p < 4; p++) set_link(p, 1'b1);
  wait_ports(4'b1111, 200_000_000, "link-up with chosen TX phases");
endtask

// ----------------------------------------------------------------------------
// Stage times of one frame
// ----------------------------------------------------------------------------
function automatic bit delay_hold_en(int p);
  case (p)
    0: return dut.ports[0].port.tx.hold_en;
    1: return dut.ports[1].port.tx.hold_en;
    2: return dut.ports[2].port.tx.hold_en;
    default: return dut.ports[3].port.tx.hold_en;
  endcase
endfunction

function automatic longint delay_rx_start(int p);
  case (p)
    0: return phy0.rx_current.start_time;
    1: return phy1.rx_current.start_time;
    2: return phy2.rx_current.start_time;
    default: return phy3.rx_current.start_time;
  endcase
endfunction

// Stage edges: 0 capture, 1 elastic buffer output, 2 processing unit input,
// 3 processing unit output, 4 TX input, 5 holding register, 6 TX output
// register, and the first preamble sample at the RX pins.
longint delay_stage [7];
longint delay_first_rx;

function automatic int delay_cycles(longint span);
  return int'(real'(span) / delay_core_ps);
endfunction

function automatic bit delay_stage_seen(int step, int rx_port, int tx_port);
  case (step)
    0: return dut.rx_sof[rx_port];
    1: return dut.rx_stream[rx_port].stb && dut.rx_stream[rx_port].dv;
    2: return dut.epu_in.stb && dut.epu_in.dv;
    3: return dut.epu_out.stb && dut.epu_out.dv;
    4: return dut.tx_stream[tx_port].stb && dut.tx_stream[tx_port].dv;
    default: return delay_hold_en(tx_port);
  endcase
endfunction

task automatic delay_watch(int rx_port, int tx_port, bit through_epu);
  int     step  = 0;
  longint limit = $time + 20_000_000;
  for (int k = 0; k < 7; k++) delay_stage[k] = -1;
  fork
    begin
      while (step < 6 && $time < limit) begin
        @(posedge dut.clk_core);
        #1;
        if (!through_epu && (step == 2 || step == 3)) step++;
        if (delay_stage_seen(step, rx_port, tx_port)) begin
          // rx_sof is registered one cycle after the capture
          delay_stage[step] = step == 0 ? $time - 1 - longint'(delay_core_ps) : $time - 1;
          if (step == 0) delay_first_rx = delay_rx_start(rx_port);
          step++;
        end
      end
    end
    begin
      // TX_EN read at a TX edge still holds the value of the edge before
      longint previous = $time;
      while (delay_stage[6] < 0 && $time < limit) begin
        @(posedge tx_clk[tx_port]);
        if (tx_en[tx_port]) delay_stage[6] = previous;
        previous = $time;
      end
    end
  join
endtask

// ----------------------------------------------------------------------------
// Extremes by construction (L1)
// ----------------------------------------------------------------------------
// For the longest delay the remote clock runs 200 ppm faster than the slot
// grid, so every nibble of a frame waits longer than the one before it. The
// first preamble nibble is sampled just after an edge of the rounding grid,
// so the start is rounded up by almost a whole slot, and the TX edge falls
// just before a core edge, so the holding register waits almost three
// cycles for it. The last FCS nibble of a 1522-byte frame then reaches the
// zero-delay bound. The shortest delay and the least elastic margin are
// built the other way round: remote clock 200 ppm slow, no rounding and the
// TX edge just after a core edge.
int delay_bound_cycles = 0;
int delay_underruns    = 0;
int delay_least_margin = 0;

function automatic void delay_buffer_state(int p, output bit write, output bit read,
                                           output logic [3:0] write_index,
                                           output logic [3:0] read_index);
  case (p)
    0: begin
      write = dut.ports[0].port.rx.wr_en;  write_index = dut.ports[0].port.rx.wptr[3:0];
      read  = dut.ports[0].port.rx.read_slot && !dut.ports[0].port.rx.empty;
      read_index = dut.ports[0].port.rx.rptr[3:0];
    end
    1: begin
      write = dut.ports[1].port.rx.wr_en;  write_index = dut.ports[1].port.rx.wptr[3:0];
      read  = dut.ports[1].port.rx.read_slot && !dut.ports[1].port.rx.empty;
      read_index = dut.ports[1].port.rx.rptr[3:0];
    end
    2: begin
      write = dut.ports[2].port.rx.wr_en;  write_index = dut.ports[2].port.rx.wptr[3:0];
      read  = dut.ports[2].port.rx.read_slot && !dut.ports[2].port.rx.empty;
      read_index = dut.ports[2].port.rx.rptr[3:0];
    end
    default: begin
      write = dut.ports[3].port.rx.wr_en;  write_index = dut.ports[3].port.rx.wptr[3:0];
      read  = dut.ports[3].port.rx.read_slot && !dut.ports[3].port.rx.empty;
      read_index = dut.ports[3].port.rx.rptr[3:0];
    end
  endcase
endfunction

// Cycles between the first cycle in which a buffer entry can be read and
// the cycle that reads it, least over the reads of the port
task automatic delay_watch_margin(int rx_port, longint span_ps);
  longint     limit = $time + span_ps;
  longint     cycle = 0;
  longint     readable [16];
  bit         write;
  bit         read;
  logic [3:0] write_index;
  logic [3:0] read_index;
  delay_least_margin = 99;
  delay_underruns    = 0;
  while ($time < limit) begin
    @(posedge dut.clk_core);
    #1;
    cycle++;
    if (dut.ev_underrun[rx_port]) delay_underruns++;
    delay_buffer_state(rx_port, write, read, write_index, read_index);
    if (read && cycle - readable[read_index] < delay_least_margin)
      delay_least_margin = int'(cycle - readable[read_index]);
    if (write) readable[write_index] = cycle + 1;
  end
endtask

task automatic delay_extreme_case(int rx_port, int tx_port, bit through_epu, bit late,
                                  bytes_t frame, string label);
  int     kind    = through_epu ? 1 : 0;
  int     route   = through_epu ? RING_LATENCY + EPU_LATENCY : RING_LATENCY;
  int     start   = dut.ports[0].port.rx.RX_START_CYCLES;
  int     nibbles = 16 + 2 * frame.size();
  real    slot    = 4.0 * delay_core_ps;
  int     aim_ps;
  real    lead;
  real    aimed;
  real    drift;
  real    bound;
  real    predicted;
  real    measured;
  int     fixed;

  // Just after a rounding grid edge for the longest delay, just before one
  // for the shortest
  aim_ps = late ? 500 : int'(slot) - 500;
  void'($value$plusargs("worst_aim_ps=%d", aim_ps));
  delay_tx_lead(tx_port, lead);
  check(lead > delay_core_ps && lead <= 2.0 * delay_core_ps + 1.0,
        $sformatf("%s: holding register updated %0.2f ns after the TX edge, one to two cycles",
                  label, lead / 1000.0));

  // Cycles from the first core edge after the RX edge to the holding
  // register: synchronizer and capture 2, start, route, holding register 1.
  // Rounding and capture add up to one slot, the wait for the TX edge two
  // to three cycles, and the PHY samples one slot after the TX edge.
  fixed = 2 + start + route + 1;
  if (delay_bound_cycles == 0) void'($value$plusargs("bound_cycles=%d", delay_bound_cycles));
  drift = real'(nibbles - 1) * (slot - delay_rx_period(rx_port));
  if (delay_bound_cycles != 0)
    bound = real'(delay_bound_cycles) * delay_core_ps + drift;
  else
    bound = real'(late ? fixed + 11 : fixed + 6) * delay_core_ps + drift;
  predicted = real'(fixed) * delay_core_ps + 2.0 * slot + (slot - real'(aim_ps)) - lead + drift;

  delay_clear();
  delay_aim_rx(rx_port, real'(aim_ps), 2 + start, aimed);
  send_at(rx_port, frame, label, 24);
  fork
    delay_watch(rx_port, tx_port, through_epu);
    delay_watch_margin(rx_port, longint'(nibbles + 100) * 40_000);
  join
  wait_quiet();
  expect_drained(label);
  delay_report(label);

  measured = late ? real'(delay_max[kind]) : real'(delay_min[kind]);
  $display("DELAYSTAGES %s %s first-rx=%0.3f ns after the rounding grid, capture=%0.2f ns, start=%0d, route=%0d, hold=%0d cycles, hold-to-tx-edge=%0.2f ns, lead=%0.2f ns",
           test_name, label, (real'(delay_first_rx) - aimed + real'(aim_ps)) / 1000.0,
           real'(delay_stage[0] - delay_first_rx) / 1000.0,
           delay_cycles(delay_stage[1] - delay_stage[0]),
           delay_cycles(delay_stage[4] - delay_stage[1]),
           delay_cycles(delay_stage[5] - delay_stage[4]),
           real'(delay_stage[6] - delay_stage[5]) / 1000.0, lead / 1000.0);
  if (through_epu)
    $display("DELAYSTAGES %s %s ring-in=%0d, processing-unit=%0d, ring-out=%0d cycles", test_name,
             label, delay_cycles(delay_stage[2] - delay_stage[1]),
             delay_cycles(delay_stage[3] - delay_stage[2]),
             delay_cycles(delay_stage[4] - delay_stage[3]));
  $display("DELAYBOUND %s %s %s=%0.3f predicted=%0.3f measured=%0.3f drift=%0.3f ns, %0d fixed cycles, elastic margin %0d cycles",
           test_name, label, late ? "upper" : "lower", bound / 1000.0, predicted / 1000.0,
           measured / 1000.0, drift / 1000.0, fixed, delay_least_margin);

  check(real'(delay_first_rx) - aimed < 2.0 && aimed - real'(delay_first_rx) < 2.0,
        $sformatf("%s: first preamble nibble sampled where aimed", label));
  check(delay_cycles(delay_stage[4] - delay_stage[1]) == route,
        $sformatf("%s: route of %0d cycles from the elastic buffer to the TX input", label, route));
  check(delay_underruns == 0 && delay_least_margin >= 0 && delay_least_margin < 99,
        $sformatf("%s: elastic buffer never empty at a read, least margin %0d cycles", label,
                  delay_least_margin));
  if (late) begin
    check(measured <= bound + 5.0,
          $sformatf("%s: measured maximum %0.3f ns within the analytic bound %0.3f ns", label,
                    measured / 1000.0, bound / 1000.0));
    check(measured >= bound - delay_core_ps,
          $sformatf("%s: measured maximum %0.3f ns reaches the analytic bound %0.3f ns within one cycle",
                    label, measured / 1000.0, bound / 1000.0));
  end else begin
    check(measured >= bound - 5.0,
          $sformatf("%s: measured minimum %0.3f ns within the analytic bound %0.3f ns", label,
                    measured / 1000.0, bound / 1000.0));
    check(measured <= bound + delay_core_ps,
          $sformatf("%s: measured minimum %0.3f ns reaches the analytic bound %0.3f ns within one cycle",
                    label, measured / 1000.0, bound / 1000.0));
  end
endtask

task automatic test_delay_extreme(bit late);
  bytes_t images;
  bytes_t frame;
  real    phase [4];
  real    tx_offset;

  fixed_ppm = 1'b1;
  local_ppm = late ? -100.0 : 100.0;
  for (int p = 0; p < 4; p++) remote_ppm[p] = late ? 100.0 : -100.0;
  power_up(4'b1111, 4'b0000);
  delay_measure_core();

  // TX edges of ports 2 and 3 0.3 ns before or after a core edge
  tx_offset = late ? delay_core_ps - 300.0 : 300.0;
  phase     = '{-1.0, -1.0, tx_offset, tx_offset};
  delay_relink(phase);

  configure_station();
  images = fmmu_image(32'h0010_0000, 1486, 0, 7, 16'h2000, 3, 3);
  images = {images, fmmu_image(32'h0010_0000, 1486, 0, 7, 16'h8000, 5, 3)};
  one(CMD_FPWR, phys(STATION, 16'h0600), images, "two straddling FMMUs");
  wait_quiet();
  expect_drained("setup");

  // Longest frame: VLAN tag and one 1486-byte LRW, 1522 bytes with the FCS
  tb_frame_clear();
  dg(CMD_LRW, 32'h0010_0000, pattern(1486, 90));
  frame = frame_now(1'b0, 1'b1);
  check(frame.size() == 1522, $sformatf("longest frame is %0d bytes", frame.size()));

  delay_extreme_case(0, 3, 1'b1, late, frame, "processing, port 0 to port 3");
  delay_extreme_case(1, 2, 1'b0, late, frame, "forwarding, port 1 to port 2");
endtask

// ----------------------------------------------------------------------------
// Mean delay over link-ups (L5)
// ----------------------------------------------------------------------------
// Each link-up runs frames of one size for one full sweep of the remote
// phase across the slot grid, so every rounding is weighted alike and only
// what is fixed at link-up can move the mean.
real delay_link_means [2][$];

task automatic delay_sweep(string label, int extra_ps);
  int  size    = 40;
  int  gap     = 24;
  real slot    = 4.0 * delay_core_ps;
  real period  = delay_rx_period(0);
  real step;
  int  count;
  int  nibbles;
  real mean;
  int  start = dut.ports[0].port.rx.RX_START_CYCLES;
  real lead [4];
  real predicted [2];
  int  hops [3][2] = '{'{3, 1}, '{1, 2}, '{2, 0}};
  real middle = (31.0 + 2.0 * real'(size + 32)) / 2.0;

  nibbles = 16 + 2 * (size + 32) + gap;
  step    = real'(nibbles) * (period > slot ? period - slot : slot - period);
  count   = int'(slot / step + 0.5);
  note($sformatf("%s: remote %0.1f ppm, local %0.1f ppm, phase step %0.3f ns per frame, %0d frames sweep %0.2f ns",
                 label, remote_ppm[0], local_ppm, step / 1000.0, count, count * step / 1000.0));

  // Means expected from the TX phases alone: half a slot of rounding, the
  // wait for the TX edge and the drift of the middle nibble. Echoed
  // frames pass 3 to 1, 1 to 2 and 2 to 0.
  for (int p = 0; p < 4; p++) delay_tx_lead(p, lead[p]);
  predicted[1] = real'(2 + start + RING_LATENCY + EPU_LATENCY + 1) * delay_core_ps + 2.5 * slot
                 - lead[3] + middle * (slot - delay_rx_period(0));
  predicted[0] = 0.0;
  foreach (hops[h])
    predicted[0] += (real'(2 + start + RING_LATENCY + 1) * delay_core_ps + 2.5 * slot
                     - lead[hops[h][1]] + middle * (slot - delay_rx_period(hops[h][0]))) / 3.0;

  delay_clear();
  for (int k = 0; k < count; k++) begin
    tb_frame_clear();
    dg_zero(CMD_BRD, phys(0, 16'h1000), size);
    send0(frame_now(), $sformatf("%s frame %0d", label, k), gap);
  end
  wait_quiet();
  expect_drained(label);
  delay_report(label);
  for (int kind = 0; kind < 2; kind++) begin
    check(delay_count[kind] > 0, $sformatf("%s: %s delay measured", label,
                                           kind ? "processing" : "forwarding"));
    if (delay_count[kind] == 0) continue;
    mean = delay_sum[kind] / delay_count[kind] / 1000.0;
    if (kind == 1) mean += real'(extra_ps) / 1000.0;
    delay_link_means[kind].push_back(mean);
    $display("DELAYMEAN %s %s %s %0.3f", test_name, label, kind ? "processing" : "forwarding", mean);
    $display("DELAYLEAD %s %s %s leads %0.2f %0.2f %0.2f %0.2f ns, predicted %0.3f, residual %0.3f ns",
             test_name, label, kind ? "processing" : "forwarding", lead[0] / 1000.0,
             lead[1] / 1000.0, lead[2] / 1000.0, lead[3] / 1000.0, predicted[kind] / 1000.0,
             mean - predicted[kind] / 1000.0);
  end
endtask

task automatic test_delay_repeat();
  int  linkups   = 4;
  int  offset_ps = 0;
  real sign;
  real low;
  real high;
  real spread;
  string verdict;

  // A self-test input moves the processing mean of the second link-up
  void'($value$plusargs("linkups=%d", linkups));
  void'($value$plusargs("repeat_offset_ps=%d", offset_ps));

  // Opposite offsets of 75 to 100 ppm, so the phase sweeps 40 ns in at
  // most 267 us of traffic
  fixed_ppm = 1'b1;
  sign      = rng_range(0, 1) ? 1.0 : -1.0;
  local_ppm = sign * rng_real(75.0, 100.0);
  for (int p = 0; p < 4; p++) remote_ppm[p] = -sign * rng_real(75.0, 100.0);
  power_up(4'b1111);
  delay_measure_core();
  delay_sweep("power-up", 0);

  for (int k = 1; k < linkups; k++) begin
    for (int p = 0; p < 4; p++) remote_ppm[p] = -sign * rng_real(75.0, 100.0);
    relink(4'b1111, 4'b1111);
    delay_sweep($sformatf("link-up %0d", k), k == 1 ? offset_ps : 0);
  end

  for (int kind = 0; kind < 2; kind++) begin
    if (delay_link_means[kind].size() == 0) continue;
    low  = delay_link_means[kind][0];
    high = low;
    foreach (delay_link_means[kind][k]) begin
      if (delay_link_means[kind][k] < low)  low  = delay_link_means[kind][k];
      if (delay_link_means[kind][k] > high) high = delay_link_means[kind][k];
    end
    spread = high - low;
    $display("DELAYSPREAD %s %s link-ups=%0d min=%0.3f max=%0.3f spread=%0.3f ns", test_name,
             kind ? "processing" : "forwarding", delay_link_means[kind].size(), low, high, spread);
    check(spread <= 40.0, $sformatf("%s mean delay spread %0.3f ns over %0d link-ups, limit 40 ns",
                                    kind ? "processing" : "forwarding", spread,
                                    delay_link_means[kind].size()));
    verdict = spread <= 10.0 ? "meets" : "exceeds";
    note($sformatf("%s mean delay spread %0.3f ns %s the 10 ns of specification 10.3",
                   kind ? "processing" : "forwarding", spread, verdict));
  end
endtask

`TB_TEST("delay_worst",  test_delay_extreme(1'b1))
`TB_TEST("delay_margin", test_delay_extreme(1'b0))
`TB_TEST("delay_repeat", test_delay_repeat())
