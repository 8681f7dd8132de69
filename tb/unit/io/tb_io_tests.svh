// ============================================================================
// tb_io_tests.svh
// Directed and random tests of the io_engine unit testbench
// ============================================================================

int long_cycles = 0;

// ----------------------------------------------------------------------------
// Reset and idle
// ----------------------------------------------------------------------------
task automatic test_reset();
  int requests = 0;

  // Levels already high at reset release are not edges
  ch_z[0] = 1'b1;
  ch_a[1] = 1'b1;
  ch_b[1] = 1'b1;
  reset_pulse();
  master_reset();
  for (int k = 0; k < 200; k++) begin
    step();
    if (pb_req) requests++;
  end
  check("reset_idle", requests == 0 && ch_out == '0,
        $sformatf("%0d request cycles without a trigger, ch_out %04h", requests, ch_out));
  expect_exact = 1'b1;
  io_cycle();
  expect_exact = 1'b0;
  check("reset_first_record", last_record[0][111:104] == 8'd0 && last_record[0][117] == 1'b1 &&
        last_record[0][31:0] == 0 && last_record[1][31:0] == 0 && last_record[1][116:115] == 2'b11,
        $sformatf("channel 0 %s, channel 1 %s", record_text(last_record[0]), record_text(last_record[1])));
  check_records("reset_records");
  check("record_time_exact", exact_sets > 0 && exact_errors == 0,
        $sformatf("%0d of %0d idle input sets differ at the cycle after the trigger", exact_errors, exact_sets));
  ch_z[0] = 1'b0;
  ch_a[1] = 1'b0;
  step(10);
  ch_b[1] = 1'b0;
  step(20);
  drain();
  check_port_b("reset_port_b");
endtask

// ----------------------------------------------------------------------------
// Filter points read from a case file
// ----------------------------------------------------------------------------
// Each line gives a pulse width, the phase of its rising edge after a rising
// clock edge, and whether the specification lets it pass, block it or leave
// it to the sampled model.
task automatic test_filter(string path);
  int     file, status, line_number = 0;
  string  line, verdict;
  real    width, phase;
  int     wrong = 0, points = 0, want_events = 0;
  string  first = "";
  int     c = 2;
  logic [7:0] level_before;

  file = $fopen(path, "r");
  if (file == 0) begin
    check("filter_points", 1'b0, $sformatf("cannot open %s", path));
    return;
  end
  clear_counts();
  io_cycle();
  level_before = last_record[c][127:120];
  while (!$feof(file)) begin
    int earlier = latches[c].size();
    longint at;
    bit passed;
    void'($fgets(line, file));
    line_number++;
    if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
    status = $sscanf(line, "%f %f %s", width, phase, verdict);
    if (status != 3 || !(verdict == "pass" || verdict == "block" || verdict == "model") ||
        phase <= 0.0 || phase >= 10.0 || width <= 0.0) begin
      check("filter_points", 1'b0, $sformatf("%s line %0d not understood: %s", path, line_number, line));
      $fclose(file);
      return;
    end
    at = cycle + 3;
    pulse_pin(2, c, cycle_start(at) + phase, width);
    step(16);
    passed = latches[c].size() != earlier;
    points++;
    if ((verdict == "pass" && !passed) || (verdict == "block" && passed)) begin
      wrong++;
      if (first == "") first = $sformatf("line %0d: %0.2f ns at phase %0.2f ns %s, expected %s",
                                        line_number, width, phase, passed ? "passed" : "blocked", verdict);
    end
    if (passed) want_events++;
  end
  $fclose(file);
  check("filter_points", points > 0 && wrong == 0, $sformatf("%0d of %0d points wrong: %s", wrong, points, first));
  io_cycle();
  check_eq("filter_events", last_record[c][127:120] - level_before, want_events);
  drain();
  check_records("filter_records");
  check_accounting("filter_accounting");
endtask

// ----------------------------------------------------------------------------
// Counting at the maximum rate, both directions and reversal
// ----------------------------------------------------------------------------
task automatic test_rate();
  logic [31:0] want [CHANNELS];
  clear_counts();
  io_cycle();
  for (int c = 0; c < CHANNELS; c++) want[c] = last_record[c][31:0];
  fork
    quad_steps(1, 400, 1, 40.0);
    quad_steps(2, 400, -1, 40.0);
    begin
      quad_steps(3, 150, 1, 40.0);
      quad_steps(3, 90, -1, 40.0);
      quad_steps(3, 33, 1, 40.0);
    end
    z_pulses(3, 120, 40.0, 40.0);
    z_pulses(1, 60, 45.0, 150.0);
    begin
      for (int k = 0; k < 6; k++) begin
        pulse_frame_start();
        step(900 + $urandom % 300);
      end
    end
  join
  wait_idle();
  while (input_sets.size() != 0) begin
    input_set_t set = input_sets.pop_front();
    check_input_set(set);
    master_observe(set);
  end
  io_cycle();
  check_eq("rate_count_up", last_record[1][31:0], 32'(want[1] + 32'd400));
  check_eq("rate_count_down", last_record[2][31:0], 32'(want[2] - 32'd400));
  check_eq("rate_count_reversal", last_record[3][31:0], 32'(want[3] + 32'd93));
  check("rate_no_error", last_record[1][114] == 1'b0 && last_record[2][114] == 1'b0 &&
        last_record[3][114] == 1'b0, "quadrature error flag set at the maximum rate");
  drain();
  check_records("rate_records");
  check_accounting("rate_accounting");
endtask

// ----------------------------------------------------------------------------
// Quadrature error and its clear bit
// ----------------------------------------------------------------------------
task automatic test_quadrature_error();
  int c = 4;
  logic [31:0] count_before;
  clear_counts();
  io_cycle();
  count_before = last_record[c][31:0];

  // A and B in the same latch cycle
  wait_until(cycle_start(cycle + 2) + 3.0);
  ch_a[c] = 1'b1;
  ch_b[c] = 1'b1;
  step(20);
  io_cycle();
  check("quad_error_set", last_record[c][114] == 1'b1 && last_record[c][31:0] == count_before,
        record_text(last_record[c]));

  // 0 to 1 clears, a held 1 does not clear a later error
  master_clear_error[c] = 1'b1;
  io_cycle();
  io_cycle();
  check("quad_error_cleared", last_record[c][114] == 1'b0, record_text(last_record[c]));
  wait_until(cycle_start(cycle + 2) + 6.5);
  ch_a[c] = 1'b0;
  #2.0;
  ch_b[c] = 1'b0;
  step(20);
  io_cycle();
  io_cycle();
  check("quad_error_held_clear", last_record[c][114] == 1'b1, record_text(last_record[c]));
  master_clear_error[c] = 1'b0;
  io_cycle();
  check("quad_error_after_zero", last_record[c][114] == 1'b1, record_text(last_record[c]));
  master_clear_error[c] = 1'b1;
  io_cycle();
  io_cycle();
  check("quad_error_second_clear", last_record[c][114] == 1'b0, record_text(last_record[c]));
  master_clear_error[c] = 1'b0;
  io_cycle();
  check_records("quad_error_records");
endtask

// ----------------------------------------------------------------------------
// Latch time against the pin edge
// ----------------------------------------------------------------------------
task automatic test_latch_time();
  int   c = 5;
  real  edges [$];
  int   wrong = 0;
  string first = "";
  clear_counts();
  for (int k = 0; k < 40; k++) begin
    real at = $realtime + 80.0 + 0.25 * k + 0.37;
    edges.push_back(off_edge(at));
    pulse_pin(2, c, at, 45.0);
    step(3);
  end
  step(20);
  drain();
  for (int k = 0; k < edges.size() && k < observed[c].size(); k++) begin
    longint cycle_number = longint'((observed[c][k][103:64] - 40'(time_base)) / 10);
    real    offset = edges[k] - cycle_start(cycle_number);
    if (!(offset > 0.0 && offset <= 10.0)) begin
      wrong++;
      if (first == "") first = $sformatf("edge %0d at %0.2f ns is %0.2f ns after its latch time", k, edges[k], offset);
    end
  end
  check("latch_time_edge", observed[c].size() == edges.size() && wrong == 0,
        $sformatf("%0d events for %0d edges, %0d wrong: %s", observed[c].size(), edges.size(), wrong, first));
  check_records("latch_time_records");
  check_accounting("latch_time_accounting");
endtask

// ----------------------------------------------------------------------------
// FIFO overflow with lost and repeated acknowledges
// ----------------------------------------------------------------------------
task automatic test_overflow();
  int c = 6;
  int rounds = 0;
  bit busy;
  clear_counts();
  z_pulses(c, FIFO_DEPTH + 40, 40.0, 40.0);
  fork
    z_pulses(c + 1, 300, 40.0, 50.0);
  join_none
  step(40);
  io_cycle(1'b0, 1'b0, 1'b0);
  check("overflow_flag", last_record[c][113] == 1'b1 && last_record[c][127:120] == 8'd255 &&
        dropped[c] == 40, $sformatf("%s, model dropped %0d", record_text(last_record[c]), dropped[c]));
  check_eq("overflow_first_sequence", last_record[c][111:104], 8'd1);
  do begin
    bit lose_input  = ($urandom % 8) == 0;
    bit lose_output = ($urandom % 8) == 0;
    latency_low = 1;
    latency_high = 1 + $urandom % 4;
    io_cycle(lose_input, lose_output);
    busy = 1'b0;
    for (int k = 0; k < CHANNELS; k++) busy |= last_record[k][112];
    rounds++;
  end while (busy && rounds < 2000);
  latency_low = 2;
  latency_high = 10;
  check("overflow_drained", !busy, $sformatf("FIFOs still hold events after %0d rounds", rounds));
  check_eq("overflow_events_seen", seen_index[c], FIFO_DEPTH);
  check_records("overflow_records");
  check_accounting("overflow_accounting");
  check_port_b("overflow_port_b");
endtask

// ----------------------------------------------------------------------------
// Overflow clear window (design review S4)
// ----------------------------------------------------------------------------
task automatic test_clear_window();
  int c = 8;
  clear_counts();
  z_pulses(c, FIFO_DEPTH + 1, 40.0, 40.0);
  step(20);
  for (int k = 0; k < CHANNELS; k++) master_ack[k] = 8'd0;
  io_cycle(1'b0, 1'b0, 1'b0);
  check("clear_window_flag", last_record[c][113] == 1'b1, record_text(last_record[c]));

  // Flag seen in input k, clear set in output k+1
  master_clear_overflow[c] = 1'b1;
  io_cycle(1'b0, 1'b0, 1'b0);
  io_cycle(1'b0, 1'b1, 1'b0);
  check("clear_window_cleared", last_record[c][113] == 1'b0, record_text(last_record[c]));

  // An overflow inside the window while the clear bit stays 1
  z_pulses(c, 1, 40.0, 40.0);
  step(20);
  io_cycle(1'b0, 1'b0, 1'b0);
  io_cycle(1'b0, 1'b0, 1'b0);
  check("clear_window_kept", last_record[c][113] == 1'b1, record_text(last_record[c]));
  master_clear_overflow[c] = 1'b0;
  io_cycle(1'b0, 1'b0, 1'b0);
  check("clear_window_zero", last_record[c][113] == 1'b1, record_text(last_record[c]));
  master_clear_overflow[c] = 1'b1;
  io_cycle(1'b0, 1'b0, 1'b0);
  io_cycle(1'b0, 1'b1, 1'b0);
  check("clear_window_second", last_record[c][113] == 1'b0, record_text(last_record[c]));
  master_clear_overflow[c] = 1'b0;
  check_records("clear_window_records");
  check_accounting("clear_window_accounting", 1'b0);

  // A core reset empties the full FIFO faster than 512 acknowledges
  reset_pulse();
  master_reset();
endtask

// ----------------------------------------------------------------------------
// Latch against the pop that frees the last entry
// ----------------------------------------------------------------------------
// The last read of the output job is held so that the apply cycle falls at a
// chosen cycle, and the Z edge is placed so that its latch cycle lies from
// three cycles before to three after it. The same record sets the clear bit,
// so a drop in the apply cycle shows the flag that stays set.
task automatic test_pop_collision();
  int c = 9;
  clear_counts();
  z_pulses(c, FIFO_DEPTH, 40.0, 40.0);
  step(20);
  for (int offset = -3; offset <= 3; offset++) begin
    longint apply_cycle;
    input_set_t set;
    while (m_fifo[c].size() < FIFO_DEPTH) begin
      z_pulses(c, 1, 40.0, 40.0);
      step(20);
    end
    master_clear_overflow[c] = 1'b0;
    io_cycle(1'b0, 1'b0, 1'b0);
    pulse_frame_start();
    wait_input_set(set);
    wait_idle();
    master_observe(set);
    master_ack[c] = seen_sequence[c];
    master_clear_overflow[c] = 1'b1;
    apply_cycle = cycle + 400;
    hold_last_read = apply_cycle - 1;
    fork
      master_complete();
      begin
        while (cycle < apply_cycle + offset - 5) step();
        wait_until(cycle_start(apply_cycle + offset - 5) + 2.0);
        ch_z[c] = 1'b1;
        #45.0;
        ch_z[c] = 1'b0;
      end
    join
    wait_idle();
    hold_last_read = 0;
    io_cycle(1'b0, 1'b1, 1'b0);
  end
  master_clear_overflow[c] = 1'b0;
  io_cycle(1'b0, 1'b1, 1'b0);
  check_records("pop_collision_records");
  check_accounting("pop_collision_accounting", 1'b0);
  reset_pulse();
  master_reset();
endtask

// ----------------------------------------------------------------------------
// Latch times across the 2^40 and 2^32 wraps (R3, R6)
// ----------------------------------------------------------------------------
task automatic wrap_at(logic [63:0] wrap, string name);
  int wrong = 0;
  string first = "";
  int from [CHANNELS];
  clear_counts();
  for (int k = 0; k < CHANNELS; k++) from[k] = observed[k].size();
  wait_idle();
  step(20);
  time_base = wrap - 64'd1500 - 64'(10 * (cycle + 1));
  step(2);

  // Eight channels latch in eight successive cycles, so every cycle across
  // the wrap holds a latch
  fork
    for (int k = 0; k < 8; k++) begin
      automatic int channel = 8 + k;
      automatic real at = cycle_start(cycle + 2 + k) + 2.5;
      fork
        for (int p = 0; p < 40; p++) pulse_pin(2, channel, at + 80.0 * p, 40.0);
      join_none
    end
  join
  step(400);
  drain();
  for (int k = 8; k < 16; k++) begin
    for (int i = from[k]; i < observed[k].size(); i++) begin
      logic [63:0] t64 = system_time - ((system_time - 64'(observed[k][i][103:64])) & 64'hFF_FFFF_FFFF);
      if (i < accepted[k].size() && t64 !== accepted[k][i].time64) begin
        wrong++;
        if (first == "") first = $sformatf("channel %0d event %0d: extended %016h, latch time %016h", k, i,
                                          t64, accepted[k][i].time64);
      end
    end
  end
  check({name, "_extension"}, wrong == 0 && observed[15].size() - from[15] == 40,
        $sformatf("%0d wrong, %0d events on channel 15: %s", wrong, observed[15].size() - from[15], first));
  check_records({name, "_records"});
  check_accounting({name, "_accounting"});
endtask

// ----------------------------------------------------------------------------
// Outputs without DC
// ----------------------------------------------------------------------------
task automatic test_outputs_free_run();
  clear_counts();
  for (int k = 0; k < 24; k++) begin
    for (int c = 0; c < CHANNELS; c++) master_out[c] = $urandom % 2;
    latency_high = 2 + $urandom % 20;
    io_cycle();
  end
  latency_high = 10;
  check_outputs("outputs_free_run_pins");
  check("outputs_free_run_edges", edges_seen > 10 && edge_errors == 0,
        $sformatf("%0d edges, %0d not two cycles after the last word: %s", edges_seen, edge_errors, edge_first));
  check_records("outputs_free_run_records");
  check_port_b("outputs_free_run_port_b");
endtask

// ----------------------------------------------------------------------------
// Outputs with DC
// ----------------------------------------------------------------------------
longint sync0_period = 3000;
longint sync0_next = 0;
bit     sync0_run = 1'b0;

task automatic sync0_driver();
  while (sync0_run) begin
    step();
    if (cycle == sync0_next) begin
      sync0_pulse = 1'b1;
      step();
      sync0_pulse = 1'b0;
      sync0_next += sync0_period;
    end
  end
endtask

task automatic dc_cycle(int apply_offset = 1000, bit random_outputs = 1'b1);
  input_set_t set;
  int earlier = out_jobs;
  int waited = 0;
  wait_input_set(set, 3 * int'(sync0_period));
  if (set.low >= 0) begin
    master_observe(set);
    for (int c = 0; c < CHANNELS; c++) master_ack[c] = seen_sequence[c];
  end
  if (random_outputs) for (int c = 0; c < CHANNELS; c++) master_out[c] = $urandom % 2;
  if (apply_offset != 1000) hold_last_read = sync0_next + apply_offset - 1;
  master_complete();
  while ((out_jobs == earlier || job_kind == 2) && waited < 3 * sync0_period) begin
    step();
    waited++;
  end
  if (waited >= 3 * sync0_period) protocol_error("output job did not end");
  hold_last_read = 0;
endtask

task automatic test_outputs_dc();
  clear_counts();
  wait_idle();
  sync0_next = cycle + 200;
  sync0_run = 1'b1;
  @(negedge clk_core);
  sync0_active = 1'b1;
  fork
    sync0_driver();
  join_none
  for (int k = 0; k < 10; k++) dc_cycle();

  // Apply in the cycle before, of and after a SYNC0, and frame starts that
  // must not trigger an input job
  dc_cycle(-1);
  dc_cycle(0);
  dc_cycle(1);
  for (int k = 0; k < 3; k++) begin
    pulse_frame_start();
    step(500);
  end
  for (int k = 0; k < 4; k++) dc_cycle();
  check_outputs("outputs_dc_pins");
  check("outputs_dc_edges", edges_seen > 5 && edge_errors == 0,
        $sformatf("%0d edges, %0d not one cycle after SYNC0: %s", edges_seen, edge_errors, edge_first));
  check_records("outputs_dc_records");
  check_port_b("outputs_dc_port_b");

  // Back to free run
  sync0_run = 1'b0;
  step(5);
  @(negedge clk_core);
  sync0_active = 1'b0;
  wait_idle();
  trigger_pending = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Records with a parity error or a refused byte are skipped
// ----------------------------------------------------------------------------
task automatic test_skipped();
  logic [31:0] copy3, copy7;
  int c3 = 3, c7 = 7;
  clear_counts();
  for (int c = 0; c < CHANNELS; c++) master_out[c] = 1'b0;
  io_cycle();
  z_pulses(c3, 2, 40.0, 40.0);
  z_pulses(c7, 2, 40.0, 40.0);
  step(20);
  io_cycle(1'b0, 1'b0, 1'b0);
  copy3 = {mem[OUT_COPY + 15], mem[OUT_COPY + 14], mem[OUT_COPY + 13], mem[OUT_COPY + 12]};
  copy7 = {mem[OUT_COPY + 31], mem[OUT_COPY + 30], mem[OUT_COPY + 29], mem[OUT_COPY + 28]};

  // Parity error in record 3, refused byte in record 7
  inject_perr[c3] = 4'b0010;
  inject_refuse[c7] = 4'b1000;
  master_ack[c3] = seen_sequence[c3];
  master_ack[c7] = seen_sequence[c7];
  master_out[c3] = 1'b1;
  master_out[c7] = 1'b1;
  io_cycle(1'b0, 1'b0, 1'b0);
  inject_perr[c3] = '0;
  inject_refuse[c7] = '0;
  check("skipped_not_applied", ch_out[c3] == 1'b0 && ch_out[c7] == 1'b0,
        $sformatf("ch_out %04h", ch_out));
  check("skipped_copy_kept",
        {mem[OUT_COPY + 15], mem[OUT_COPY + 14], mem[OUT_COPY + 13], mem[OUT_COPY + 12]} === copy3 &&
        {mem[OUT_COPY + 31], mem[OUT_COPY + 30], mem[OUT_COPY + 29], mem[OUT_COPY + 28]} === copy7,
        "copy of a skipped record changed");

  // The same records again, now applied
  io_cycle(1'b0, 1'b0, 1'b0);
  check("skipped_ack_ignored", last_record[c3][127:120] == 8'd2 && last_record[c7][127:120] == 8'd2,
        $sformatf("levels %0d %0d", last_record[c3][127:120], last_record[c7][127:120]));
  check("skipped_next_applied", ch_out[c3] == 1'b1 && ch_out[c7] == 1'b1, $sformatf("ch_out %04h", ch_out));
  io_cycle(1'b0, 1'b1, 1'b0);
  check("skipped_next_popped", last_record[c3][127:120] == 8'd1 && last_record[c7][127:120] == 8'd1,
        $sformatf("levels %0d %0d", last_record[c3][127:120], last_record[c7][127:120]));
  for (int c = 0; c < CHANNELS; c++) master_out[c] = 1'b0;
  drain();
  check_outputs("skipped_pins");
  check_records("skipped_records");
  check_accounting("skipped_accounting");
  check_port_b("skipped_port_b");
endtask

// ----------------------------------------------------------------------------
// First word refused
// ----------------------------------------------------------------------------
task automatic test_first_refused();
  int reads = 0, jobs_before = out_jobs;
  int log_start;
  clear_counts();
  wait_idle();
  log_start = access_log.size();
  refuse_first = 1'b1;
  for (int c = 0; c < CHANNELS; c++) master_out[c] = 1'b1;
  master_complete();
  step(3000);
  for (int k = log_start; k < access_log.size(); k++) if (access_log[k].addr == OUT_START) reads++;
  check("first_refused_once", reads == 1 && out_jobs == jobs_before && ch_out == '0,
        $sformatf("%0d reads of the first word, %0d jobs applied, ch_out %04h", reads, out_jobs - jobs_before, ch_out));
  @(negedge clk_core);
  sm_pdi_events[2] = 1'b0;
  refuse_first = 1'b0;
  step(20);
  master_complete();
  wait_idle();
  check("first_refused_recovers", out_jobs == jobs_before + 1 && ch_out == '1,
        $sformatf("%0d jobs applied, ch_out %04h", out_jobs - jobs_before, ch_out));
  for (int c = 0; c < CHANNELS; c++) master_out[c] = 1'b0;
  io_cycle();
  check_outputs("first_refused_pins");
  check_port_b("first_refused_port_b");
endtask

// ----------------------------------------------------------------------------
// outputs_enable
// ----------------------------------------------------------------------------
task automatic drop_enable(int cycles);
  @(negedge clk_core);
  outputs_enable = 1'b0;
  step(cycles);
  outputs_enable = 1'b1;
endtask

task automatic test_outputs_enable();
  int c = 10;
  longint apply_cycle, target;
  clear_counts();
  for (int k = 0; k < CHANNELS; k++) master_out[k] = 1'b1;
  io_cycle();
  check("enable_outputs_on", ch_out == '1, $sformatf("ch_out %04h", ch_out));

  // Held low: records still pop heads but drive nothing
  z_pulses(c, 3, 40.0, 40.0);
  step(20);
  @(negedge clk_core);
  outputs_enable = 1'b0;
  io_cycle();
  io_cycle();
  check("enable_low_outputs", ch_out == '0 && last_record[c][127:120] == 8'd2,
        $sformatf("ch_out %04h, level %0d", ch_out, last_record[c][127:120]));
  @(negedge clk_core);
  outputs_enable = 1'b1;
  step(50);
  check("enable_return_waits", ch_out == '0, $sformatf("ch_out %04h", ch_out));
  io_cycle();
  check("enable_return_record", ch_out == '1, $sformatf("ch_out %04h", ch_out));

  // One low cycle at, before and after the apply cycle
  for (int offset = -1; offset <= 1; offset++) begin
    input_set_t set;
    for (int k = 0; k < CHANNELS; k++) master_out[k] = 1'b0;
    io_cycle();
    for (int k = 0; k < CHANNELS; k++) master_out[k] = 1'b1;
    pulse_frame_start();
    wait_input_set(set);
    wait_idle();
    master_observe(set);
    apply_cycle = cycle + 300;
    hold_last_read = apply_cycle - 1;
    fork
      master_complete();
      begin
        while (cycle < apply_cycle + offset - 1) step();
        drop_enable(1);
      end
    join
    wait_idle();
    hold_last_read = 0;
  end

  // With DC the staging register is cleared too
  sync0_next = cycle + 200;
  sync0_run = 1'b1;
  @(negedge clk_core);
  sync0_active = 1'b1;
  fork
    sync0_driver();
  join_none
  for (int k = 0; k < CHANNELS; k++) master_out[k] = 1'b1;
  dc_cycle(1000, 1'b0);
  target = sync0_next + 10;
  while (cycle < target) step();
  check("enable_dc_on", ch_out == '1, $sformatf("ch_out %04h", ch_out));
  dc_cycle(1000, 1'b0);
  drop_enable(3);
  target = sync0_next + 10;
  while (cycle < target) step();
  check("enable_dc_staging_cleared", ch_out == '0, $sformatf("ch_out %04h", ch_out));
  sync0_run = 1'b0;
  step(5);
  @(negedge clk_core);
  sync0_active = 1'b0;
  wait_idle();
  trigger_pending = 1'b0;
  for (int k = 0; k < CHANNELS; k++) master_out[k] = 1'b0;
  drain();
  check_outputs("enable_pins");
  check("enable_edges", edge_errors == 0, $sformatf("%0d edges without their cause: %s", edge_errors, edge_first));
  check_records("enable_records");
  check_accounting("enable_accounting");
endtask

// ----------------------------------------------------------------------------
// SyncManager configurations that do not fit
// ----------------------------------------------------------------------------
task automatic test_configuration();
  sm_cfg_t saved2 = sm_cfg[2], saved3 = sm_cfg[3];
  int      active = 0;
  string   names [9] = '{"SM3 length 257", "SM3 length 255", "SM2 length 65", "SM2 start not a multiple of 4",
                         "SM3 mailbox", "SM2 master reads", "SM2 without PDI event", "SM3 deactivated by the PDI",
                         "SM2 disabled"};
  string   first = "";
  clear_counts();
  wait_idle();
  for (int k = 0; k < 9; k++) begin
    int log_start = access_log.size();
    @(negedge clk_core);
    sm_cfg[2] = saved2;
    sm_cfg[3] = saved3;
    if (k == 0) sm_cfg[3].length = 16'd257;
    else if (k == 1) sm_cfg[3].length = 16'd255;
    else if (k == 2) sm_cfg[2].length = 16'd65;
    else if (k == 3) sm_cfg[2].phys_start = 16'(OUT_START + 2);
    else if (k == 4) sm_cfg[3].mode = SM_MODE_MAILBOX;
    else if (k == 5) sm_cfg[2].direction = SM_DIR_READ;
    else if (k == 6) sm_cfg[2].irq_pdi = 1'b0;
    else if (k == 7) sm_cfg[3].pdi_deactivate = 1'b1;
    else sm_cfg[2].enable = 1'b0;
    step(2);
    pulse_frame_start();
    master_buffer();
    @(negedge clk_core);
    sm_pdi_events[2] = 1'b1;
    step(2000);
    @(negedge clk_core);
    sm_pdi_events[2] = 1'b0;
    trigger_pending = 1'b0;
    if (access_log.size() != log_start || pb_req) begin
      active++;
      if (first == "") first = names[k];
    end
  end
  @(negedge clk_core);
  sm_cfg[2] = saved2;
  sm_cfg[3] = saved3;
  step(5);
  check("configuration_ignored", active == 0, $sformatf("%0d configurations ran a job, first: %s", active, first));
  io_cycle();
  check_records("configuration_records");
endtask

// ----------------------------------------------------------------------------
// Core reset in mid-run
// ----------------------------------------------------------------------------
task automatic test_core_reset();
  int c = 11;
  clear_counts();
  z_pulses(c, 5, 40.0, 40.0);
  quad_steps(c, 7, 1, 60.0);
  master_clear_error[c] = 1'b1;
  io_cycle();
  io_cycle();
  reset_pulse();
  master_reset();
  io_cycle(1'b0, 1'b1);
  check("core_reset_cleared", last_record[c][31:0] == 0 && last_record[c][127:120] == 0 &&
        last_record[c][111:104] == 0 && last_record[c][114:112] == 3'b000, record_text(last_record[c]));

  // The clear bit applied before the reset counts as 0, so the first record
  // after it with the bit at 1 clears a new error
  z_pulses(c, 1, 40.0, 40.0);
  wait_until(cycle_start(cycle + 2) + 3.0);
  ch_a[c] = !ch_a[c];
  ch_b[c] = !ch_b[c];
  step(20);
  io_cycle(1'b0, 1'b1);
  check("core_reset_first_sequence", last_record[c][111:104] == 8'd1 && last_record[c][114] == 1'b1,
        record_text(last_record[c]));
  master_clear_error[c] = 1'b1;
  io_cycle();
  io_cycle(1'b0, 1'b1);
  check("core_reset_clear", last_record[c][114] == 1'b0, record_text(last_record[c]));
  master_clear_error[c] = 1'b0;
  drain();
  check_records("core_reset_records");
  check_accounting("core_reset_accounting");
endtask

// ----------------------------------------------------------------------------
// Random traffic
// ----------------------------------------------------------------------------
int stimulus_running = 0;

task automatic random_stimulus(int duration_cycles);
  for (int c = 0; c < CHANNELS; c++) begin
    automatic int channel = c;
    automatic int kind = $urandom % 4;
    stimulus_running++;
    fork
      begin
      case (kind)
        0: quad_steps(channel, duration_cycles / 8, ($urandom % 2) ? 1 : -1, 40.0 + ($urandom % 40));
        1: z_pulses(channel, duration_cycles / 12, 40.0 + ($urandom % 20), 40.0 + ($urandom % 30));
        2: begin
          quad_steps(channel, duration_cycles / 20, 1, 55.0);
          quad_steps(channel, duration_cycles / 20, -1, 45.0);
        end
        default: for (int k = 0; k < 10; k++) pulse_pin($urandom % 3, channel, $realtime + 1.0 + ($urandom % 300),
                                                        10.0 + ($urandom % 40));
      endcase
      stimulus_running--;
      end
    join_none
  end
endtask

task automatic test_random(int rounds);
  clear_counts();
  for (int r = 0; r < rounds; r++) begin
    if (r % 8 == 0) random_stimulus(6000);
    for (int c = 0; c < CHANNELS; c++) begin
      master_out[c] = $urandom % 2;
      master_clear_overflow[c] = ($urandom % 5) == 0;
      master_clear_error[c] = ($urandom % 3) == 0;
    end
    latency_low = 1 + $urandom % 3;
    latency_high = latency_low + $urandom % 20;
    io_cycle(($urandom % 10) == 0, ($urandom % 10) == 0);
  end
  latency_low = 2;
  latency_high = 10;
  while (stimulus_running != 0) step();
  step(50);
  for (int c = 0; c < CHANNELS; c++) begin
    master_clear_overflow[c] = 1'b0;
    master_clear_error[c] = 1'b0;
  end
  drain();
  check_outputs("random_pins");
  check_records("random_records");
  check_accounting("random_accounting");
  check_port_b("random_port_b");
endtask

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
initial begin
  string filter_path = "tests/cases/unit/io/filter_points.txt";
  int    seed = 1;
  start("io_engine");
  void'($value$plusargs("filter=%s", filter_path));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("long=%d", long_cycles));
  void'($urandom(seed));
  foreach (mem[a]) mem[a] = 8'h00;
  foreach (inject_perr[w]) begin
    inject_perr[w] = '0;
    inject_refuse[w] = '0;
  end
  sm_fitting();
  master_reset();
  test_reset();
  test_filter(filter_path);

  // The selftest needs only the first tests
  if ($test$plusargs("quick")) finish();
  test_rate();
  test_quadrature_error();
  test_latch_time();
  test_overflow();
  test_clear_window();
  test_pop_collision();
  wrap_at(64'h0000_0100_0000_0000, "wrap_2p40");
  wrap_at(64'h0000_0001_0000_0000, "wrap_2p32");
  test_outputs_free_run();
  test_outputs_dc();
  test_skipped();
  test_first_refused();
  test_outputs_enable();
  test_configuration();
  test_core_reset();
  test_random(long_cycles > 0 ? long_cycles : 8);
  finish();
end
