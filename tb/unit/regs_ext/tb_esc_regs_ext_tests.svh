// ============================================================================
// tb_esc_regs_ext_tests.svh
// Tests of the esc_regs bus masters, safe state and events
// ============================================================================

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [15:0] byte_address(logic [31:0] word_address);
    return {word_address[14:0], 1'b0};
  endfunction

  function automatic string expect_read_log(logic [31:0] word_address, bit recovery);
    logic [15:0] first;
    string       text;
    first = byte_address(word_address);
    text  = recovery ? "10c P 1c S" : "1c S";
    text  = {text, $sformatf(" A0+ %02X+ %02X+ S A1+", first[15:8], first[7:0])};
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" r%02X%s", eeprom.memory[16'(first + 16'(k))], (k < 7) ? "+" : "-")};
    text = {text, " P"};
    return text.tolower();
  endfunction

  function automatic string expect_write_log(logic [31:0] word_address, logic [15:0] data, int busy_polls,
                                             bit recovery);
    logic [15:0] first;
    string       text;
    first = byte_address(word_address);
    text  = recovery ? "10c P 1c S" : "1c S";
    text  = {text, $sformatf(" A0+ %02X+ %02X+ %02X+ %02X+ P", first[15:8], first[7:0], data[7:0], data[15:8])};
    repeat (busy_polls) text = {text, " 1c S A0- P"};
    text = {text, " 1c S A0+ P"};
    return text.tolower();
  endfunction

  // Commands through the frame side, committed by a good or bad frame end
  task automatic eeprom_frame_command(logic [2:0] command, bit enable, logic [31:0] word_address,
                                      logic [15:0] data = 16'h0, bit good = 1'b1);
    for (int b = 0; b < 4; b++) frame_write(12'h504 + 12'(b), word_address[8 * b +: 8]);
    if (command == 3'd2) frame_write16(12'h508, data);
    frame_write(12'h502, {7'b0, enable});
    frame_write(12'h503, {5'b0, command});
    frame_end(good);
  endtask

  task automatic eeprom_pdi_command(logic [2:0] command, bit enable, logic [31:0] word_address,
                                    logic [15:0] data = 16'h0);
    pdi_write(12'h504, 4, word_address);
    if (command == 3'd2) pdi_write(12'h508, 2, data);
    pdi_write(12'h502, 2, {5'b0, command, 7'b0, enable});
  endtask

  // Busy window of a command that takes effect in cycle started. The sampler
  // must run on the status byte from before that cycle.
  task automatic busy_window(logic [7:0] mask, longint started, longint limit,
                             output longint first, output longint count);
    longint ended;
    sample_wait(mask, 8'h00, started + 2, limit, ended);
    first = sample_first(mask, mask, started - 4);
    count = (ended < 0) ? -1 : sample_count(mask, mask, started - 4, ended);
    sample_stop();
  endtask

  task automatic eeprom_status(output logic [15:0] value);
    logic [7:0] low, high;
    frame_read(12'h502, low);
    frame_read(12'h503, high);
    value = {high, low};
  endtask

  task automatic eeprom_data(output logic [63:0] value);
    for (int b = 0; b < 8; b++) frame_read(12'h508 + 12'(b), value[8 * b +: 8]);
  endtask

  function automatic logic [63:0] memory_word(logic [31:0] word_address);
    logic [63:0] value;
    for (int k = 0; k < 8; k++) value[8 * k +: 8] = eeprom.memory[16'(byte_address(word_address) + 16'(k))];
    return value;
  endfunction

  // Frame command with the busy window measured
  task automatic eeprom_frame_run(logic [2:0] command, bit enable, logic [31:0] word_address,
                                  logic [15:0] data, longint limit, output longint first, output longint count);
    sample_start(12'h503);
    eeprom_frame_command(command, enable, word_address, data);
    busy_window(8'h80, commit_cycle, limit, first, count);
  endtask

  task automatic eeprom_pdi_run(logic [2:0] command, bit enable, logic [31:0] word_address,
                                logic [15:0] data, longint limit, output longint first, output longint count);
    sample_start(12'h503);
    eeprom_pdi_command(command, enable, word_address, data);
    busy_window(8'h80, pdi_cycle, limit, first, count);
  endtask

  task automatic check_eeprom_timing(string name);
    check({name, "_scl_low_1500ns"}, scl_low_wrong == 0, eeprom_timing_first);
    check({name, "_scl_high_1000ns"}, scl_high_wrong == 0 && scl_bit_highs > 0,
          $sformatf("%0d bit highs, %s", scl_bit_highs, eeprom_timing_first));
    check({name, "_sda_setup"}, sda_setup_wrong == 0, eeprom_timing_first);
    check({name, "_sda_stable_while_scl_high"}, sda_high_change_wrong == 0, eeprom_timing_first);
    check_eq({name, "_no_model_errors"}, eeprom.protocol_errors, 0);
    scl_low_wrong = 0; scl_high_wrong = 0; scl_bit_highs = 0; sda_setup_wrong = 0;
    sda_high_change_wrong = 0; eeprom_timing_first = "";
  endtask

  // ==========================================================================
  // Reset state
  // ==========================================================================
  task automatic test_reset_state();
    logic [15:0] status;
    logic [7:0]  value;
    longint      first;

    eeprom_status(status);
    check_eq("eeprom_control_reset_value", status, 16'h00C0);
    frame_read(12'h510, value);
    frame_read(12'h511, status[15:8]);
    check_eq("mdio_control_reset_value", {status[15:8], value}, 16'h0002);
    frame_read(12'h110, value);
    check_eq("dl_status_pdi_watchdog_expired_from_reset", value[1], 1'b0);
    frame_read(12'h440, value);
    check_eq("pd_watchdog_expired_from_reset", value[0], 1'b0);
    frame_read(12'h130, value);
    check_eq("al_status_init_after_reset", value, 8'h01);
    check_eq("outputs_disabled_after_reset", outputs_enable, 1'b0);

    // The nine clocks come with the first command, not with the reset
    eeprom_watch_start();
    first = cycle;
    cycles(1000);
    check("eeprom_no_clocks_before_first_command", scl_oe_last == 0 && scl_changed == first,
          $sformatf("SCL changed at cycle %0d", scl_changed));
  endtask

  // ==========================================================================
  // EEPROM from the frame side
  // ==========================================================================
  task automatic test_eeprom_frame_side();
    longint      first, count;
    logic [15:0] status;
    logic [63:0] data;
    logic [31:0] address;
    int          polls;

    // First command after reset: nine clocks and a STOP in front
    address = 32'h0000_0123;
    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, address, 16'h0, 40000, first, count);
    check_eq("eeprom_first_read_busy_cycles", count,
             segments(figure["eeprom_read_segments"] + figure["eeprom_recovery_segments"]));
    check_eq("eeprom_first_read_busy_from_commit", first, commit_cycle + 1);
    check("eeprom_first_read_bus_sequence", eeprom.bus_log.tolower() == expect_read_log(address, 1'b1),
          $sformatf("\n    got      %s\n    expected %s", eeprom.bus_log, expect_read_log(address, 1'b1)));
    eeprom_data(data);
    check_eq("eeprom_first_read_data", data, memory_word(address));
    eeprom_status(status);
    check_eq("eeprom_first_read_status", status, 16'h00C0);

    // Read with the ignored upper address bits set
    address = 32'hFFFF_9A5C;
    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, address, 16'h0, 40000, first, count);
    check_eq("eeprom_read_busy_cycles", count, segments(figure["eeprom_read_segments"]));
    check_eq("eeprom_read_busy_from_commit", first, commit_cycle + 1);
    check("eeprom_read_bus_sequence", eeprom.bus_log.tolower() == expect_read_log(address, 1'b0),
          $sformatf("\n    got      %s\n    expected %s", eeprom.bus_log, expect_read_log(address, 1'b0)));
    eeprom_data(data);
    check_eq("eeprom_read_data", data, memory_word(address));
    check_eeprom_timing("eeprom_read");

    // Write of two bytes with busy polls
    address = 32'h0000_0456;
    eeprom.clear_log();
    eeprom.nacked_polls   = 0;
    eeprom.write_cycle_ns = 100_000;
    eeprom_frame_run(3'd2, 1'b1, address, 16'hA55A, 80000, first, count);
    polls = eeprom.nacked_polls;
    check("eeprom_write_polls_refused", polls >= 1, $sformatf("%0d polls refused", polls));
    check_eq("eeprom_write_busy_cycles", count,
             segments(figure["eeprom_write_segments"] + polls * figure["eeprom_poll_segments"]));
    check("eeprom_write_bus_sequence", eeprom.bus_log.tolower() == expect_write_log(address, 16'hA55A, polls, 1'b0),
          $sformatf("\n    got      %s\n    expected %s", eeprom.bus_log,
                    expect_write_log(address, 16'hA55A, polls, 1'b0)));
    check_eq("eeprom_write_memory", {eeprom.memory[16'h08AD], eeprom.memory[16'h08AC]}, 16'hA55A);
    eeprom_status(status);
    check_eq("eeprom_write_status_after", status, 16'h00C0);
    check_eeprom_timing("eeprom_write");

    // Write with the first poll acknowledged
    eeprom.clear_log();
    eeprom.write_cycle_ns = 1_000;
    eeprom_frame_run(3'd2, 1'b1, 32'h0000_0010, 16'h1234, 80000, first, count);
    check_eq("eeprom_write_first_poll_busy_cycles", count, segments(figure["eeprom_write_segments"]));

    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, address, 16'h0, 40000, first, count);
    eeprom_data(data);
    check_eq("eeprom_write_read_back", data[15:0], 16'hA55A);

    // A bad frame starts nothing
    eeprom.clear_log();
    sample_start(12'h503);
    eeprom_frame_command(3'd1, 1'b0, 32'h0000_0200, 16'h0, 1'b0);
    cycles(300);
    count = sample_count(8'h80, 8'h80, commit_cycle - 4, sample_last);
    sample_stop();
    check_eq("eeprom_bad_frame_no_busy", count, 0);
    check_eq("eeprom_bad_frame_no_bus_activity", eeprom.bus_log.len(), 0);
    frame_read(12'h504, status[7:0]);
    check_eq("eeprom_bad_frame_address_dropped", status[7:0], 8'h56);
  endtask

  // ==========================================================================
  // EEPROM refusals and writes while busy
  // ==========================================================================
  task automatic test_eeprom_refusals();
    longint      first, count;
    logic [15:0] status;
    logic [63:0] data;
    logic [7:0]  value;

    eeprom.clear_log();
    sample_start(12'h503);
    eeprom_frame_command(3'd4, 1'b1, 32'h0, 16'h0);
    first = commit_cycle;
    cycles(200);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    eeprom_status(status);
    check_eq("eeprom_reload_refused_status", status, 16'h20C0);
    check_eq("eeprom_reload_never_busy", count, 0);

    eeprom_frame_command(3'd2, 1'b0, 32'h0, 16'h0);
    eeprom_status(status);
    check_eq("eeprom_write_without_enable_status", status, 16'h40C0);

    for (int command = 3; command <= 7; command++) begin
      if (command == 4) continue;
      eeprom_frame_command(3'(command), 1'b0, 32'h0, 16'h0);
      eeprom_status(status);
      check_eq($sformatf("eeprom_reserved_command_%0d_status", command), status, 16'h20C0);
    end
    check_eq("eeprom_refusals_no_bus_activity", eeprom.bus_log.len(), 0);

    // A started command clears both error bits, and writes while busy are ignored
    eeprom.clear_log();
    sample_start(12'h503);
    eeprom_frame_command(3'd1, 1'b0, 32'h0000_0040, 16'h0);
    first = commit_cycle;
    cycles(20);
    for (int b = 0; b < 4; b++) frame_write(12'h504 + 12'(b), 8'h77);
    frame_write(12'h503, 8'h02);
    frame_write(12'h502, 8'h01);
    frame_end(1'b1);
    frame_write(12'h503, 8'h01);
    frame_end(1'b1);
    busy_window(8'h80, first, 40000, first, count);
    value = sample_at(first + 10);
    check_eq("eeprom_busy_status_high_byte", value, 8'h81);
    check_eq("eeprom_writes_while_busy_ignored_busy", count, segments(figure["eeprom_read_segments"]));
    frame_read(12'h504, value);
    check_eq("eeprom_writes_while_busy_ignored_address", value, 8'h40);
    eeprom_data(data);
    check_eq("eeprom_writes_while_busy_ignored_data", data, memory_word(32'h40));
    eeprom_status(status);
    check_eq("eeprom_started_command_clears_errors", status, 16'h00C0);
    check("eeprom_one_command_while_busy", eeprom.bus_log.tolower() == expect_read_log(32'h40, 1'b0), eeprom.bus_log);
  endtask

  // ==========================================================================
  // EEPROM ownership and the PDI side
  // ==========================================================================
  task automatic test_eeprom_pdi_side();
    longint      first, count;
    logic [31:0] word, high;
    logic [15:0] status;
    logic [63:0] data;

    // PDI takes without an offer: the master still owns
    pdi_write(12'h501, 1, 32'h01);
    eeprom.clear_log();
    sample_start(12'h503);
    eeprom_pdi_command(3'd1, 1'b0, 32'h0000_0300);
    first = pdi_cycle;
    cycles(200);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    check_eq("eeprom_pdi_command_ignored_without_offer", count, 0);
    frame_read(12'h504, status[7:0]);
    check_eq("eeprom_pdi_address_write_ignored_without_offer", status[7:0], 8'h40);

    // Offer: the PDI owns
    frame_write(12'h500, 8'h01);
    frame_end(1'b1);
    sample_start(12'h503);
    eeprom_frame_command(3'd1, 1'b0, 32'h0000_0301);
    first = commit_cycle;
    cycles(200);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    check_eq("eeprom_frame_command_ignored_when_pdi_owns", count, 0);
    frame_read(12'h504, status[7:0]);
    check_eq("eeprom_frame_address_write_ignored_when_pdi_owns", status[7:0], 8'h40);
    check_eq("eeprom_non_owner_no_bus_activity", eeprom.bus_log.len(), 0);

    eeprom.clear_log();
    eeprom_pdi_run(3'd1, 1'b0, 32'h0000_0302, 16'h0, 40000, first, count);
    check_eq("eeprom_pdi_read_busy_cycles", count, segments(figure["eeprom_read_segments"]));
    check_eq("eeprom_pdi_read_busy_from_grant", first, pdi_cycle + 1);
    pdi_read(12'h508, word);
    pdi_read(12'h50C, high);
    check_eq("eeprom_pdi_read_data_pdi_side", {high, word}, memory_word(32'h302));
    eeprom_data(data);
    check_eq("eeprom_pdi_read_data_frame_side", data, memory_word(32'h302));

    eeprom.clear_log();
    eeprom.nacked_polls = 0;
    eeprom.write_cycle_ns = 60_000;
    eeprom_pdi_run(3'd2, 1'b1, 32'h0000_0303, 16'hC33C, 80000, first, count);
    check_eq("eeprom_pdi_write_busy_cycles", count,
             segments(figure["eeprom_write_segments"] + eeprom.nacked_polls * figure["eeprom_poll_segments"]));
    check_eq("eeprom_pdi_write_memory", {eeprom.memory[16'h0607], eeprom.memory[16'h0606]}, 16'hC33C);
    pdi_read(12'h500, word);
    check_eq("eeprom_pdi_write_status_after", word[31:16], 16'h00C0);

    // Forced master ownership
    frame_write(12'h500, 8'h03);
    frame_end(1'b1);
    eeprom.clear_log();
    sample_start(12'h503);
    eeprom_pdi_command(3'd1, 1'b0, 32'h0000_0304);
    first = pdi_cycle;
    cycles(200);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    check_eq("eeprom_pdi_command_ignored_when_forced", count, 0);

    // One frame gives the interface away and writes a command: the master
    // owned before the commit, so the command starts
    eeprom.clear_log();
    sample_start(12'h503);
    frame_write(12'h500, 8'h01);
    eeprom_frame_command(3'd1, 1'b0, 32'h0000_0305);
    busy_window(8'h80, commit_cycle, 40000, first, count);
    check_eq("eeprom_command_judged_by_owner_before_commit_starts", count, segments(figure["eeprom_read_segments"]));

    // One frame forces ownership and writes a command while the PDI owned
    sample_start(12'h503);
    frame_write(12'h500, 8'h03);
    eeprom_frame_command(3'd1, 1'b0, 32'h0000_0306);
    first = commit_cycle;
    cycles(200);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    check_eq("eeprom_force_and_command_in_one_frame_ignored", count, 0);

    // Ownership taken back while the PDI command runs
    frame_write(12'h500, 8'h01);
    frame_end(1'b1);
    eeprom.clear_log();
    sample_start(12'h503);
    eeprom_pdi_command(3'd1, 1'b0, 32'h0000_0307);
    first = pdi_cycle;
    frame_write(12'h500, 8'h03);
    frame_end(1'b1);
    busy_window(8'h80, first, 40000, first, count);
    check_eq("eeprom_owner_change_while_busy_runs_to_end", count, segments(figure["eeprom_read_segments"]));
    eeprom_data(data);
    check_eq("eeprom_owner_change_while_busy_data", data, memory_word(32'h307));

    pdi_write(12'h501, 1, 32'h00);
    frame_write(12'h500, 8'h00);
    frame_end(1'b1);
  endtask

  // ==========================================================================
  // EEPROM without acknowledge
  // ==========================================================================
  task automatic test_eeprom_no_acknowledge(bit quick);
    longint      first, count;
    logic [15:0] status;
    logic [63:0] data, kept;
    logic [15:0] address;

    eeprom_data(kept);

    eeprom.present = 1'b0;
    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, 32'h0000_0500, 16'h0, 40000, first, count);
    check_eq("eeprom_absent_busy_cycles", count, segments(figure["eeprom_device_nack_segments"]));
    check("eeprom_absent_bus_sequence", eeprom.bus_log.tolower() == "1c s a0- p", eeprom.bus_log);
    eeprom_status(status);
    check_eq("eeprom_absent_status", status, 16'h20C0);
    eeprom_data(data);
    check_eq("eeprom_absent_data_kept", data, kept);
    eeprom.present = 1'b1;

    // Address high byte refused: STOP after the acknowledge bit
    eeprom.nack_byte = 1;
    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, 32'h0000_0501, 16'h0, 40000, first, count);
    check_eq("eeprom_address_refused_busy_cycles", count, segments(7 + 2 * 45 + 8));
    address = byte_address(32'h501);
    check("eeprom_address_refused_bus_sequence",
          eeprom.bus_log.tolower() == $sformatf("1c s a0+ %02x- p", address[15:8]), eeprom.bus_log);
    eeprom_status(status);
    check_eq("eeprom_address_refused_status", status, 16'h20C0);
    eeprom.nack_byte = -1;

    // 0xA1 refused after the repeated START
    eeprom.nack_read_device = 1'b1;
    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, 32'h0000_0502, 16'h0, 40000, first, count);
    check_eq("eeprom_read_device_refused_busy_cycles", count, segments(7 + 3 * 45 + 7 + 45 + 8));
    eeprom_status(status);
    check_eq("eeprom_read_device_refused_status", status, 16'h20C0);
    eeprom_data(data);
    check_eq("eeprom_read_device_refused_data_kept", data, kept);
    eeprom.nack_read_device = 1'b0;

    // Write whose polls are never acknowledged
    if (!quick) begin
      eeprom.nacked_polls   = 0;
      eeprom.write_cycle_ns = 1e9;
      eeprom_frame_run(3'd2, 1'b1, 32'h0000_0503, 16'h0102, 2_000_000, first, count);
      check_eq("eeprom_poll_limit_busy_cycles", count,
               segments(figure["eeprom_write_segments"] - figure["eeprom_poll_segments"]
                        + figure["eeprom_poll_limit"] * figure["eeprom_poll_segments"]));
      check_eq("eeprom_poll_limit_polls", eeprom.nacked_polls, figure["eeprom_poll_limit"]);
      eeprom_status(status);
      check_eq("eeprom_poll_limit_status", status, 16'h20C0);
      eeprom.write_busy_until = 0;
    end

    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, 32'h0000_0504, 16'h0, 40000, first, count);
    eeprom_status(status);
    check_eq("eeprom_good_read_after_errors_status", status, 16'h00C0);
    check_eeprom_timing("eeprom_no_acknowledge");
  endtask

  // ==========================================================================
  // EEPROM and a core reset in the middle of a read
  // ==========================================================================
  task automatic test_eeprom_core_reset();
    longint      first, count, released;
    logic [63:0] data;
    logic [31:0] address;
    int          wait_cycles;

    // Find a read whose data holds a 0 bit, so the EEPROM pulls SDA low
    eeprom.clear_log();
    eeprom_watch = 1'b0;
    eeprom_frame_command(3'd1, 1'b0, 32'h0000_0600);
    wait_cycles = 0;
    while (!(eeprom.reading() && eeprom.sda_pull_low && eeprom.byte_index >= 3)
           && wait_cycles < 40000) begin
      @(negedge clk);
      wait_cycles++;
    end
    check("eeprom_reset_point_reached", wait_cycles < 40000, "the EEPROM never drove a 0 data bit");
    reset_dut();
    released = cycle;
    check("eeprom_reset_left_eeprom_holding_sda", eeprom.sda_pull_low === 1'b1, "SDA not held");

    eeprom_watch_start();
    released = scl_changed;
    cycles(500);
    check("eeprom_no_clocks_after_reset_before_command", scl_changed == released,
          $sformatf("SCL changed at cycle %0d", scl_changed));

    address = 32'h0000_0601;
    eeprom.clear_log();
    eeprom_frame_run(3'd1, 1'b0, address, 16'h0, 40000, first, count);
    check_eq("eeprom_recovery_busy_cycles", count,
             segments(figure["eeprom_read_segments"] + figure["eeprom_recovery_segments"]));
    eeprom_data(data);
    check_eq("eeprom_recovery_data", data, memory_word(address));
    check("eeprom_recovery_model_idle", eeprom.idle(), "the EEPROM model is not idle after the read");
  endtask

  // ==========================================================================
  // MDIO
  // ==========================================================================
  task automatic mdio_frame_command(logic [1:0] command, bit enable, logic [4:0] phy_address,
                                    logic [4:0] register, logic [15:0] data = 16'h0);
    frame_write(12'h512, {3'b0, phy_address});
    frame_write(12'h513, {3'b0, register});
    if (command == 2'd2) frame_write16(12'h514, data);
    frame_write(12'h510, {7'b0, enable});
    frame_write(12'h511, {6'b0, command});
    frame_end(1'b1);
  endtask

  task automatic mdio_status(output logic [15:0] value);
    frame_read(12'h510, value[7:0]);
    frame_read(12'h511, value[15:8]);
  endtask

  task automatic mdio_data(output logic [15:0] value);
    frame_read(12'h514, value[7:0]);
    frame_read(12'h515, value[15:8]);
  endtask

  task automatic mdio_frame_run(logic [1:0] command, bit enable, logic [4:0] phy_address, logic [4:0] register,
                                logic [15:0] data, output longint first, output longint count);
    int rises;
    rises = mdc_rises;
    sample_start(12'h511);
    mdio_frame_command(command, enable, phy_address, register, data);
    busy_window(8'h80, commit_cycle, 5000, first, count);
    mdc_rises = mdc_rises - rises;
  endtask

  task automatic test_mdio();
    longint      first, count;
    logic [15:0] status, data;
    logic [31:0] word;
    logic [7:0]  value;

    @(negedge clk);
    mdc_last = mdc; drive_last = {mdio_oe, mdio_out}; mdc_changed = cycle; drive_changed = cycle;
    mdio_watch = 1'b1;

    // Master read
    mdio_frame_run(2'd1, 1'b0, 5'd1, 5'd2, 16'h0, first, count);
    check_eq("mdio_read_busy_cycles", count, figure["mdio_busy_cycles"]);
    check_eq("mdio_read_busy_from_commit", first, commit_cycle + 1);
    check_eq("mdio_read_mdc_cycles", mdc_rises, 64);
    check_eq("mdio_read_preamble", phy.preamble_ones, 32);
    check_eq("mdio_read_frame_fields", {phy.last_start, phy.last_opcode, phy.last_phy, phy.last_register},
             {2'b01, 2'b10, 5'd1, 5'd2});
    mdio_data(data);
    check_eq("mdio_read_data", data, phy.registers[2]);
    mdio_status(status);
    check_eq("mdio_read_status_after", status, 16'h0002);
    check("mdio_idle_between_commands", mdc === 1'b0 && mdio_oe === 1'b0, "MDC high or MDIO driven");

    // Master write
    mdio_frame_run(2'd2, 1'b1, 5'd1, 5'd5, 16'h1234, first, count);
    check_eq("mdio_write_busy_cycles", count, figure["mdio_busy_cycles"]);
    check_eq("mdio_write_frame_fields", {phy.last_start, phy.last_opcode, phy.last_phy, phy.last_register,
             phy.last_turnaround}, {2'b01, 2'b01, 5'd1, 5'd5, 2'b10});
    check_eq("mdio_write_phy_register", phy.registers[5], 16'h1234);
    check_eq("mdio_write_frame_errors", phy.frame_errors, 0);
    mdio_status(status);
    check_eq("mdio_write_status_after", status, 16'h0002);
    mdio_frame_run(2'd1, 1'b0, 5'd1, 5'd5, 16'h0, first, count);
    mdio_data(data);
    check_eq("mdio_write_read_back", data, 16'h1234);

    // Missing PHY
    mdio_frame_run(2'd1, 1'b0, 5'd7, 5'd2, 16'h0, first, count);
    check_eq("mdio_missing_phy_busy_cycles", count, figure["mdio_busy_cycles"]);
    mdio_status(status);
    check_eq("mdio_missing_phy_read_error", status, 16'h2002);
    mdio_data(data);
    check_eq("mdio_missing_phy_data_kept", data, 16'h1234);

    // Refusals clear the read error first
    sample_start(12'h511);
    mdio_frame_command(2'd2, 1'b0, 5'd1, 5'd6, 16'h5555);
    first = commit_cycle;
    cycles(100);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    mdio_status(status);
    check_eq("mdio_write_without_enable_status", status, 16'h4002);
    check_eq("mdio_write_without_enable_never_busy", count, 0);
    mdio_frame_command(2'd3, 1'b1, 5'd1, 5'd6, 16'h5555);
    mdio_status(status);
    check_eq("mdio_reserved_command_status", status, 16'h4002);
    check("mdio_refused_register_unchanged", phy.registers[6] !== 16'h5555, "written");

    // Writes while busy are ignored
    sample_start(12'h511);
    mdio_frame_command(2'd1, 1'b0, 5'd1, 5'd2);
    first = commit_cycle;
    cycles(10);
    frame_write(12'h513, 8'h09);
    frame_write(12'h511, 8'h02);
    frame_write(12'h510, 8'h01);
    frame_end(1'b1);
    busy_window(8'h80, first, 5000, first, count);
    check_eq("mdio_writes_while_busy_ignored_busy", count, figure["mdio_busy_cycles"]);
    frame_read(12'h513, value);
    check_eq("mdio_writes_while_busy_ignored_register", value, 8'h02);
    mdio_status(status);
    check_eq("mdio_started_command_clears_errors", status, 16'h0002);

    // The PDI takes the interface and starts a read with one word write
    pdi_write(12'h517, 1, 32'h01);
    sample_start(12'h511);
    mdio_frame_command(2'd1, 1'b0, 5'd1, 5'd3);
    first = commit_cycle;
    cycles(100);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    check_eq("mdio_frame_command_ignored_when_pdi_owns", count, 0);

    sample_start(12'h511);
    pdi_write(12'h510, 4, {8'd3, 8'd1, 16'h0100});
    busy_window(8'h80, pdi_cycle, 5000, first, count);
    check_eq("mdio_pdi_word_command_busy_cycles", count, figure["mdio_busy_cycles"]);
    check_eq("mdio_pdi_word_command_busy_from_grant", first, pdi_cycle + 1);
    pdi_read(12'h514, word);
    check_eq("mdio_pdi_read_data", word[15:0], phy.registers[3]);
    check_eq("mdio_pdi_frame_fields", {phy.last_phy, phy.last_register}, {5'd1, 5'd3});

    // The master claims the interface back
    frame_write(12'h516, 8'h01);
    frame_end(1'b1);
    sample_start(12'h511);
    pdi_write(12'h510, 4, {8'd4, 8'd1, 16'h0100});
    first = pdi_cycle;
    cycles(100);
    count = sample_count(8'h80, 8'h80, first - 4, sample_last);
    sample_stop();
    check_eq("mdio_pdi_command_ignored_when_master_claims", count, 0);
    mdio_frame_run(2'd1, 1'b0, 5'd1, 5'd4, 16'h0, first, count);
    check_eq("mdio_master_command_after_claim", count, figure["mdio_busy_cycles"]);
    mdio_data(data);
    check_eq("mdio_master_read_after_claim", data, phy.registers[4]);

    pdi_write(12'h517, 1, 32'h00);
    frame_write(12'h516, 8'h00);
    frame_end(1'b1);
    check("mdio_mdc_high_half_bit", mdc_high_wrong == 0, mdio_timing_first);
    check("mdio_mdc_low_20_cycles", mdc_low_wrong == 0, mdio_timing_first);
    check("mdio_setup_200ns", mdio_setup_wrong == 0, mdio_timing_first);
    check("mdio_stable_while_mdc_high", mdio_high_change_wrong == 0, mdio_timing_first);
    check("mdio_no_contention", mdio_contention == 0, mdio_timing_first);
    mdio_watch = 1'b0;

    // Core reset in the middle of a frame: MDC low, MDIO released and every
    // ownership bit back to 0
    pdi_write(12'h517, 1, 32'h01);
    pdi_write(12'h501, 1, 32'h01);
    frame_write(12'h500, 8'h01);
    frame_end(1'b1);
    pdi_write(12'h510, 4, {8'd2, 8'd1, 16'h0100});
    while (!(mdc && mdio_oe)) @(negedge clk);
    reset_dut();
    check_eq("mdio_lines_released_by_core_reset", reset_line_errors, 0);
    pdi_read(12'h500, word);
    check_eq("eeprom_ownership_cleared_by_core_reset", word[15:0], 16'h0000);
    pdi_read(12'h514, word);
    check_eq("mdio_ownership_cleared_by_core_reset", word[31:16], 16'h0000);
  endtask

  // ==========================================================================
  // outputs_enable and the safe state
  // ==========================================================================
  // AL status leaves OP
  task automatic test_outputs_al_status();
    longint left, fell, again;

    reset_dut();
    bring_up_op();
    check_eq("outputs_enabled_in_op", outputs_enable, 1'b1);

    sample_start(12'h130);
    cycles(4);
    pdi_write(12'h130, 2, 32'h0004);
    left = pdi_cycle;
    cycles(8);
    sample_stop();
    check_eq("al_status_leaves_op_cycle", sample_first(8'h0F, 8'h04, left - 3), left + 1);
    check_eq("outputs_fall_when_al_status_leaves_op", oe_first(1'b0, left - 3), left + 1);

    pdi_write(12'h130, 2, 32'h0008);
    again = pdi_cycle;
    cycles(3);
    check_eq("outputs_return_after_op_write", oe_first(1'b1, again - 1), again + 1);
    fell = oe_first(1'b0, again + 1);
    check_eq("outputs_stay_after_op_write", fell, -1);
  endtask

  // Process data watchdog expires
  task automatic test_outputs_pd_watchdog();
    longint expired, again;
    logic [7:0]  value;
    logic [31:0] word;

    frame_write16(12'h420, 16'd4);
    frame_end(1'b1);
    sample_start(12'h440);
    pd_restart();
    cycles(200);
    sample_stop();
    expired = sample_first(8'h01, 8'h00, restart_cycle);
    check("pd_watchdog_expired", expired > 0, "0x0440 bit 0 never read 0");
    $display("  process data watchdog of 4 ticks expired %0d cycles after its restart", expired - restart_cycle);
    check_eq("outputs_fall_when_pd_watchdog_expires", oe_first(1'b0, restart_cycle), expired);
    frame_read(12'h442, value);
    check_eq("pd_watchdog_counter_counts_expiry", value, 8'd1);
    frame_read(12'h220, value);
    check_eq("pd_watchdog_expiry_sets_al_event_6", value[6], 1'b1);
    pdi_read(12'h440, word);
    frame_read(12'h220, value);
    check_eq("pd_watchdog_al_event_cleared_by_pdi_read", value[6], 1'b0);

    // Restarted and running again, AL status still OP: the safe state holds
    frame_write16(12'h420, 16'hFFFF);
    frame_end(1'b1);
    pd_restart();
    cycles(100);
    frame_read(12'h440, value);
    check_eq("pd_watchdog_running_again", value[0], 1'b1);
    check_eq("safe_state_holds_after_pd_expiry", oe_first(1'b1, expired), -1);
    pdi_write(12'h130, 2, 32'h0008);
    again = pdi_cycle;
    cycles(3);
    check_eq("safe_state_cleared_by_op_write_after_pd_expiry", oe_first(1'b1, again - 1), again + 1);
  endtask

  // Process data watchdog restarted with time 0
  task automatic test_outputs_pd_time_zero();
    longint again;
    logic [7:0] value;

    frame_write16(12'h420, 16'd0);
    frame_end(1'b1);
    cycles(20);
    check_eq("pd_time_change_waits_for_restart", outputs_enable, 1'b1);
    pd_restart();
    cycles(10);
    check_eq("outputs_fall_when_restart_disables_pd_watchdog", oe_first(1'b0, restart_cycle - 2), restart_cycle + 1);
    frame_read(12'h440, value);
    check_eq("pd_watchdog_disabled_reads_1", value[0], 1'b1);

    frame_write16(12'h420, 16'hFFFF);
    frame_end(1'b1);
    pd_restart();
    cycles(50);
    check_eq("safe_state_holds_after_pd_disable", oe_first(1'b1, restart_cycle - 20), -1);
    pdi_write(12'h130, 2, 32'h0008);
    again = pdi_cycle;
    cycles(3);
    check_eq("safe_state_cleared_by_op_write_after_pd_disable", oe_first(1'b1, again - 1), again + 1);
  endtask

  // PDI watchdog expires
  task automatic test_outputs_pdi_watchdog();
    longint expired, again;
    logic [7:0] value;

    frame_write16(12'h410, 16'd6);
    frame_end(1'b1);
    sample_start(12'h110);
    access_pulse();
    cycles(200);
    sample_stop();
    expired = sample_first(8'h02, 8'h00, access_cycle);
    check("pdi_watchdog_expired", expired > 0, "DL status bit 1 never read 0");
    $display("  PDI watchdog of 6 ticks expired %0d cycles after its restart", expired - access_cycle);
    check_eq("outputs_fall_when_pdi_watchdog_expires", oe_first(1'b0, access_cycle), expired);
    frame_read(12'h443, value);
    check_eq("pdi_watchdog_counter_counts_expiry", value, 8'd1);

    frame_write16(12'h410, 16'd0);
    frame_end(1'b1);
    access_pulse();
    cycles(20);
    frame_read(12'h110, value);
    check_eq("pdi_watchdog_disabled_reads_1", value[1], 1'b1);
    check_eq("safe_state_holds_after_pdi_expiry", oe_first(1'b1, expired), -1);
    pdi_write(12'h130, 2, 32'h0008);
    again = pdi_cycle;
    cycles(3);
    check_eq("safe_state_cleared_by_op_write_after_pdi_expiry", oe_first(1'b1, again - 1), again + 1);
  endtask

  // Only pdi_access restarts the PDI watchdog
  task automatic test_pdi_watchdog_restart();
    longint      restarted, expired;
    logic [31:0] word;

    frame_write16(12'h410, 16'd20);
    frame_end(1'b1);
    sample_start(12'h110);
    access_pulse();
    restarted = access_cycle;
    repeat (60) begin
      pdi_read(12'h130, word);
      pdi_write(12'hE00, 2, 32'd1000);
      cycles(2);
    end
    sample_stop();
    expired = sample_first(8'h02, 8'h00, restarted);
    check("pdi_watchdog_not_restarted_by_other_accesses", expired > 0, "DL status bit 1 stayed 1");

    sample_start(12'h110);
    access_pulse();
    restarted = access_cycle;
    repeat (20) begin
      cycles(100);
      access_pulse();
    end
    cycles(10);
    sample_stop();
    check("pdi_watchdog_restarted_by_pdi_access",
          sample_last > restarted + 2000 && sample_first(8'h02, 8'h00, restarted + 4) < 0,
          $sformatf("DL status bit 1 read 0 at cycle %0d", sample_first(8'h02, 8'h00, restarted + 4)));

    frame_write16(12'h410, 16'd0);
    frame_end(1'b1);
    access_pulse();
    pdi_write(12'h130, 2, 32'h0008);
    cycles(3);
    check_eq("outputs_enabled_after_pdi_watchdog_tests", outputs_enable, 1'b1);
  endtask

  // An OP write in the cycle before the expiry takes effect keeps the safe
  // state, one after it clears it. The restarts are 64 cycles apart in phase,
  // so a free-running tick would give the same expiry offset.
  task automatic pd_expiry_run(int write_offset, output longint offset, output longint expired_at);
    longint restart;
    frame_write16(12'h420, 16'hFFFF);
    frame_end(1'b1);
    pd_restart();
    pdi_write(12'h130, 2, 32'h0008);
    frame_write16(12'h420, 16'd4);
    frame_end(1'b1);
    sample_start(12'h440);
    while (cycle % 64 != 63) @(negedge clk);
    pd_restart();
    restart = restart_cycle;
    if (write_offset > 0) begin
      wait_until_cycle(restart + write_offset - 1);
      pdi_write(12'h130, 2, 32'h0008);
    end
    cycles(120);
    sample_stop();
    expired_at = sample_first(8'h01, 8'h00, restart);
    offset = expired_at - restart;
  endtask

  task automatic test_safe_state_write_cycle();
    longint offset, expired, offset_check, again;

    pd_expiry_run(0, offset, expired);
    check("pd_expiry_offset_measured", expired > 0, "no expiry");

    pd_expiry_run(int'(offset) - 1, offset_check, expired);
    check_eq("pd_expiry_offset_repeats_before", offset_check, offset);
    check_eq("op_write_before_expiry_edge_granted_cycle", pdi_cycle, expired - 1);
    frame_write16(12'h420, 16'hFFFF);
    frame_end(1'b1);
    pd_restart();
    cycles(30);
    check_eq("op_write_in_expiry_cycle_keeps_safe_state", oe_first(1'b1, expired), -1);

    pd_expiry_run(int'(offset) + 1, offset_check, expired);
    check_eq("pd_expiry_offset_repeats_after", offset_check, offset);
    check_eq("op_write_after_expiry_edge_granted_cycle", pdi_cycle, expired + 1);
    cycles(20);
    check_eq("op_write_with_pd_expired_outputs_stay_off", oe_first(1'b1, expired), -1);
    frame_write16(12'h420, 16'hFFFF);
    frame_end(1'b1);
    pd_restart();
    again = restart_cycle;
    cycles(5);
    check_eq("op_write_with_pd_expired_outputs_follow_restart", oe_first(1'b1, expired), again + 1);
  endtask

  // ==========================================================================
  // CPU domain in reset
  // ==========================================================================
  task automatic test_cpu_in_reset();
    longint     entered, released;
    logic [7:0] value;
    logic [15:0] code;

    reset_dut();
    bring_up_op();
    pdi_write(12'h134, 2, 32'h001B);
    sample_start(12'h130);
    cycles(4);
    @(negedge clk);
    cpu_in_reset = 1'b1;
    entered = cycle;
    cycles(10);
    sample_stop();
    check_eq("cpu_reset_al_status_before", sample_at(entered), 8'h08);
    check_eq("cpu_reset_al_status_init_cycle", sample_first(8'hFF, 8'h01, entered - 3), entered + 1);
    check_eq("cpu_reset_outputs_fall_cycle", oe_first(1'b0, entered - 3), entered + 1);
    frame_read(12'h134, code[7:0]);
    frame_read(12'h135, code[15:8]);
    check_eq("cpu_reset_al_status_code_reads_0", code, 16'h0000);

    // PDI writes are ignored up to the last cycle of the reset
    pdi_write(12'h130, 2, 32'h0008);
    pdi_write(12'h134, 2, 32'h0022);
    frame_read(12'h130, value);
    check_eq("cpu_reset_al_status_write_ignored", value, 8'h01);
    frame_read(12'h134, value);
    check_eq("cpu_reset_al_status_code_write_ignored", value, 8'h00);
    @(negedge clk);
    pdi_req = 1'b1; pdi_we = 1'b1; pdi_addr = 10'(12'h130 >> 2); pdi_be = 4'b0011; pdi_wdata = 32'h0002;
    @(negedge clk);
    pdi_req = 1'b0; pdi_we = 1'b0;
    @(negedge clk);
    cpu_in_reset = 1'b0;
    released = cycle;
    cycles(3);
    frame_read(12'h130, value);
    check_eq("cpu_reset_write_in_last_cycle_ignored", value, 8'h01);
    cycles(20);
    frame_read(12'h130, value);
    check_eq("cpu_reset_al_status_stays_init_after", value, 8'h01);
    check_eq("cpu_reset_outputs_stay_off_after", oe_first(1'b1, entered + 1), -1);

    // A write in the first cycle out of reset is taken
    @(negedge clk);
    cpu_in_reset = 1'b1;
    cycles(5);
    pdi_req = 1'b1; pdi_we = 1'b1; pdi_addr = 10'(12'h130 >> 2); pdi_be = 4'b0011; pdi_wdata = 32'h0008;
    @(negedge clk);
    cpu_in_reset = 1'b0;
    pdi_req = 1'b0; pdi_we = 1'b0;
    released = cycle;
    cycles(3);
    frame_read(12'h130, value);
    check_eq("cpu_reset_write_in_first_cycle_after_taken", value, 8'h08);
    check_eq("cpu_reset_op_write_enables_outputs", oe_first(1'b1, released - 1), released + 1);
  endtask

  // ESC reset PDI: the hold covers the cycle after the third step and 100 more
  task automatic esc_reset_sequence(output longint third);
    pdi_write(12'h041, 1, 32'h52);
    pdi_write(12'h041, 1, 32'h45);
    pdi_write(12'h041, 1, 32'h53);
    third = pdi_cycle;
  endtask

  task automatic test_esc_reset_hold();
    longint     third, hold;
    logic [7:0] value;

    hold = figure["cpu_reset_hold_cycles"];
    reset_dut();
    bring_up_op();
    sample_start(12'h130);
    cycles(4);
    esc_reset_sequence(third);
    cycles(8);
    sample_stop();
    check_eq("esc_reset_al_status_init_cycle", sample_first(8'hFF, 8'h01, third - 3), third + 2);
    check_eq("esc_reset_outputs_fall_cycle", oe_first(1'b0, third - 3), third + 2);

    wait_until_cycle(third + 1 + hold - 1);
    pdi_write(12'h130, 2, 32'h0008);
    check_eq("esc_reset_write_granted_in_last_hold_cycle", pdi_cycle, third + 1 + hold);
    cycles(3);
    frame_read(12'h130, value);
    check_eq("esc_reset_write_in_last_hold_cycle_ignored", value, 8'h01);

    cycles(200);
    esc_reset_sequence(third);
    wait_until_cycle(third + 1 + hold);
    pdi_write(12'h130, 2, 32'h0008);
    check_eq("esc_reset_write_granted_after_hold", pdi_cycle, third + 2 + hold);
    cycles(3);
    frame_read(12'h130, value);
    check_eq("esc_reset_write_after_hold_taken", value, 8'h08);
    check_eq("esc_reset_op_write_enables_outputs", oe_first(1'b1, pdi_cycle - 1), pdi_cycle + 1);
  endtask

  // ==========================================================================
  // Distributed clock event bits and al_irq
  // ==========================================================================
  task automatic set_dc(logic latch, logic sync0, logic sync1, output longint at);
    @(negedge clk);
    latch_event = latch;
    sync0_event = sync0;
    sync1_event = sync1;
    at = cycle;
  endtask

  task automatic test_dc_events();
    longint t [6];

    reset_dut();
    sample_start(12'h220);
    cycles(4);
    set_dc(1, 0, 0, t[0]);
    cycles(4);
    set_dc(1, 1, 0, t[1]);
    cycles(4);
    set_dc(1, 1, 1, t[2]);
    cycles(4);
    set_dc(0, 1, 1, t[3]);
    cycles(4);
    set_dc(0, 0, 1, t[4]);
    cycles(4);
    set_dc(0, 0, 0, t[5]);
    cycles(6);
    sample_stop();
    check_eq("al_event_latch_rises_same_cycle", sample_first(8'h02, 8'h02, t[0] - 3), t[0]);
    check_eq("al_event_sync0_rises_same_cycle", sample_first(8'h04, 8'h04, t[0] - 3), t[1]);
    check_eq("al_event_sync1_rises_same_cycle", sample_first(8'h08, 8'h08, t[0] - 3), t[2]);
    check_eq("al_event_latch_falls_same_cycle", sample_first(8'h02, 8'h00, t[0]), t[3]);
    check_eq("al_event_sync0_falls_same_cycle", sample_first(8'h04, 8'h00, t[1]), t[4]);
    check_eq("al_event_sync1_falls_same_cycle", sample_first(8'h08, 8'h00, t[2]), t[5]);

    sample_start(12'h210);
    cycles(4);
    set_dc(0, 1, 1, t[0]);
    cycles(4);
    set_dc(1, 1, 1, t[1]);
    cycles(4);
    set_dc(0, 0, 0, t[2]);
    cycles(6);
    sample_stop();
    check_eq("ecat_event_bit0_ignores_sync", sample_first(8'h01, 8'h01, t[0] - 3), t[1]);
    check_eq("ecat_event_bit0_falls_same_cycle", sample_first(8'h01, 8'h00, t[1]), t[2]);

    frame_write(12'h200, 8'h01);
    frame_end(1'b1);
    set_dc(1, 0, 0, t[0]);
    cycles(3);
    check_eq("irq_word_latch_with_mask", irq_word[0], 1'b1);
    set_dc(0, 0, 0, t[0]);
    cycles(3);
    check_eq("irq_word_latch_cleared", irq_word[0], 1'b0);
  endtask

  task automatic test_al_irq();
    longint     at, written;
    logic [31:0] word, mask;
    logic [3:0]  dc [longint];
    logic [31:0] mask_at [longint];
    int          wrong;
    string       first_wrong;

    // Clear the events that reset may leave, then watch only the DC bits
    pdi_read(12'h440, word);
    pdi_read(12'h120, word);
    pdi_write(12'h204, 4, 32'h0000_0004);
    cycles(3);
    check_eq("al_irq_low_without_events", al_irq, 1'b0);
    set_dc(0, 1, 0, at);
    cycles(3);
    set_dc(0, 0, 0, written);
    cycles(3);
    check_eq("al_irq_rises_cycle_after_request", irq_first(1'b1, at - 2), at + 1);
    check_eq("al_irq_falls_cycle_after_request", irq_first(1'b0, at + 1), written + 1);

    set_dc(0, 0, 1, at);
    cycles(5);
    check_eq("al_irq_masked_request", irq_first(1'b1, at), -1);
    pdi_write(12'h204, 4, 32'h0000_0008);
    written = pdi_cycle;
    cycles(3);
    check_eq("al_irq_follows_mask_write", irq_first(1'b1, at), written + 2);
    set_dc(0, 0, 0, at);

    // AL control event through the mask
    pdi_write(12'h204, 4, 32'h0000_0001);
    frame_write(12'h120, 8'h02);
    frame_end(1'b1);
    cycles(3);
    check_eq("al_irq_al_control_event", al_irq, 1'b1);
    pdi_read(12'h120, word);
    cycles(3);
    check_eq("al_irq_al_control_event_cleared", al_irq, 1'b0);

    // Random DC levels and masks, checked in every cycle
    wrong = 0;
    first_wrong = "";
    mask = 32'h0;
    pdi_write(12'h204, 4, mask);
    for (int step = 0; step < 400; step++) begin
      @(negedge clk);
      if (!pdi_req && $urandom_range(0, 5) == 0) begin
        mask = {$urandom} & 32'h0000_000E;
        pdi_req = 1'b1; pdi_we = 1'b1; pdi_addr = 10'(12'h204 >> 2); pdi_be = 4'hF; pdi_wdata = mask;
        mask_at[cycle + 2] = mask;
      end else begin
        pdi_req = 1'b0; pdi_we = 1'b0;
      end
      {sync1_event, sync0_event, latch_event} = 3'($urandom);
      dc[cycle] = {sync1_event, sync0_event, latch_event, 1'b0};
    end
    @(negedge clk);
    pdi_req = 1'b0; pdi_we = 1'b0;
    {sync1_event, sync0_event, latch_event} = 3'b000;
    cycles(3);
    mask = 32'h0;
    foreach (dc[c]) begin
      logic want, got;
      if (mask_at.exists(c)) mask = mask_at[c];
      want = |(dc[c] & mask[3:0]);
      got  = irq_values[0];
      for (int i = 0; i < irq_values.size(); i++) if (irq_cycles[i] <= c + 1) got = irq_values[i];
      if (got !== want) begin
        wrong++;
        if (first_wrong == "") first_wrong = $sformatf("cycle %0d request %b mask %b al_irq %b", c, dc[c], mask[3:0], got);
      end
    end
    check("al_irq_random_requests_and_masks", wrong == 0, $sformatf("%0d cycles wrong, first %s", wrong, first_wrong));
  endtask

  // ==========================================================================
  // L4: a change after the read survives the commit
  // ==========================================================================
  // One frame reads addr in cycle r and ends good in cycle r + length. The
  // change arrives through stimulus in cycle r + offset.
  task automatic l4_round(logic [11:0] addr, int length, int offset, int stimulus_lead,
                          output logic [7:0] read_value, input logic [15:0] new_value, input bit dl);
    longint r;
    @(negedge clk);
    r = cycle + 8;
    while (cycle <= r + length + 2) begin
      task_rd_req    = (cycle == r);
      task_rd_addr   = addr;
      frame_end_good = (cycle == r + length);
      pdi_req = 1'b0;
      pdi_we  = 1'b0;
      if (cycle == r + offset - stimulus_lead) begin
        if (dl) link_up = new_value[3:0];
        else begin
          pdi_req = 1'b1; pdi_we = 1'b1; pdi_addr = 10'(12'h130 >> 2); pdi_be = 4'b0011; pdi_wdata = 32'(new_value);
        end
      end
      if (cycle == r + PORTA_LATENCY + 1) read_value = read_history[(r + PORTA_LATENCY) % 16];
      @(negedge clk);
    end
    task_rd_req = 1'b0; frame_end_good = 1'b0; pdi_req = 1'b0; pdi_we = 1'b0;
  endtask

  task automatic l4_event(output logic [7:0] value);
    cycles(3);
    frame_read(12'h210, value);
  endtask

  // Clear the event with a frame that reads the register alone
  task automatic l4_clear(logic [11:0] addr);
    logic [7:0] unused;
    frame_read(addr, unused);
    cycles(2);
    frame_end(1'b1);
  endtask

  task automatic test_l4_al_status(bit quick);
    int          lengths [$];
    logic [7:0]  read_value, events;
    logic [15:0] value;

    reset_dut();
    bring_up_op();
    lengths = quick ? '{12} : '{6, 12, 48};
    value = 16'h0002;
    foreach (lengths[n]) begin
      for (int offset = -4; offset <= lengths[n] + 2; offset++) begin
        string name;
        name = $sformatf("l4_al_status_length%0d_offset%0d", lengths[n], offset);
        pdi_write(12'h130, 2, 32'(value));
        value = (value == 16'h0002) ? 16'h0004 : 16'h0002;
        l4_round(12'h130, lengths[n], offset, 1, read_value, value, 1'b0);
        l4_event(events);
        check_eq({name, "_event"}, events[3], offset >= 2);
        check_eq({name, "_read"}, read_value, (offset <= 1) ? value[7:0] : ((value == 16'h0002) ? 8'h04 : 8'h02));
        l4_clear(12'h130);
      end
    end

    // Two reads of one byte in one frame: the later one decides
    pdi_write(12'h130, 2, 32'h0002);
    frame_read(12'h130, read_value);
    pdi_write(12'h130, 1, 32'h0004);
    cycles(4);
    frame_read(12'h130, read_value);
    cycles(4);
    frame_end(1'b1);
    l4_event(events);
    check_eq("l4_al_status_second_read_sees_write_clears", events[3], 1'b0);

    // A write of the byte that the frame did not read again is kept
    frame_read(12'h130, read_value);
    pdi_write(12'h130, 2, 32'h0002);
    cycles(4);
    frame_read(12'h130, read_value);
    cycles(4);
    frame_end(1'b1);
    l4_event(events);
    check_eq("l4_al_status_unread_byte_written_kept", events[3], 1'b1);
    l4_clear(12'h130);
    frame_read(12'h130, read_value);
    frame_read(12'h130, read_value);
    pdi_write(12'h130, 2, 32'h0002);
    cycles(4);
    frame_end(1'b1);
    l4_event(events);
    check_eq("l4_al_status_write_after_second_read_kept", events[3], 1'b1);
    l4_clear(12'h130);

    // A bad end clears nothing and drops the staged clear
    pdi_write(12'h130, 2, 32'h0004);
    frame_read(12'h130, read_value);
    cycles(4);
    frame_end(1'b0);
    l4_event(events);
    check_eq("l4_al_status_bad_frame_clears_nothing", events[3], 1'b1);
    frame_end(1'b1);
    l4_event(events);
    check_eq("l4_al_status_staged_clear_dropped_at_bad_end", events[3], 1'b1);
    l4_clear(12'h130);
    l4_event(events);
    check_eq("l4_al_status_clear_alone", events[3], 1'b0);
  endtask

  task automatic test_l4_dl_status(bit quick);
    int         lengths [$];
    longint     changed, seen;
    int         lead;
    logic [7:0] read_value, events;
    logic [3:0] links;

    // Latency from link_up to DL status
    l4_clear(12'h110);
    sample_start(12'h110);
    cycles(4);
    @(negedge clk);
    link_up = 4'b0001;
    changed = cycle;
    cycles(10);
    sample_stop();
    seen = sample_first(8'h10, 8'h10, changed - 3);
    lead = int'(seen - changed);
    check("l4_dl_status_link_visible", seen >= changed && lead <= 3, $sformatf("seen at +%0d", lead));
    $display("  link_up reaches DL status %0d cycles after it changes", lead);
    if (!(seen >= changed && lead <= 3)) lead = 0;
    l4_clear(12'h110);

    lengths = quick ? '{12} : '{6, 12, 48};
    links = 4'b0001;
    foreach (lengths[n]) begin
      for (int offset = -4; offset <= lengths[n] + 2; offset++) begin
        string name;
        logic [3:0] next;
        name = $sformatf("l4_dl_status_length%0d_offset%0d", lengths[n], offset);
        next = {links[2:0], links[3]};
        l4_round(12'h110, lengths[n], offset, lead, read_value, {12'h0, next}, 1'b1);
        links = next;
        l4_event(events);
        check_eq({name, "_event"}, events[2], offset >= 2);
        check_eq({name, "_read"}, read_value[7:4], (offset <= 2) ? next : {next[0], next[3:1]});
        l4_clear(12'h110);
      end
    end
    link_up = 4'b0000;
  endtask
