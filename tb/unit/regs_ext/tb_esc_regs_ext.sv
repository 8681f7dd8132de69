// ============================================================================
// tb_esc_regs_ext.sv
// Bus masters, safe state and event rules of esc_regs
// ============================================================================

`timescale 1ns/1ps

module tb_esc_regs_ext;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;

  // ==========================================================================
  // Clock, DUT and lines
  // ==========================================================================
  // Inputs change at the falling edge and are sampled at the rising edge.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        task_rd_req = 0, sample_on = 0;
  logic [11:0] task_rd_addr = 0, sample_addr = 0;
  logic        reg_rd_req, reg_wr_en = 0, frame_end_good = 0, frame_end_bad = 0;
  logic [11:0] reg_rd_addr, reg_wr_addr = 0;
  logic [7:0]  reg_wr_data = 0;
  logic        reg_rd_hit;
  logic [7:0]  reg_rdata;
  logic        pdi_req = 0, pdi_we = 0;
  logic [11:2] pdi_addr = 0;
  logic [3:0]  pdi_be = 0;
  logic [31:0] pdi_wdata = 0;
  logic        pdi_ack, pdi_hit;
  logic [31:0] pdi_rdata;

  assign reg_rd_req  = task_rd_req | sample_on;
  assign reg_rd_addr = sample_on ? sample_addr : task_rd_addr;

  logic [15:0] station_addr, al_control, quiet_time, irq_word;
  logic [31:0] dl_control;
  fmmu_cfg_t   fmmu_cfg [NUM_FMMU];
  sm_cfg_t     sm_cfg [NUM_SM];
  logic        cpu_reset_req;

  logic [NUM_PORTS-1:0] link_up = '0, port_up = '0, port_open = '0;
  logic [7:0]           sm_status [NUM_SM];
  logic [NUM_SM-1:0]    sm_pdi_events = '0, sm_ecat_events = '0;
  logic [NUM_PORTS-1:0] no_port_events = '0;
  logic                 pd_write_done = 0, pdi_access = 0;
  logic                 latch_event = 0, sync0_event = 0, sync1_event = 0, cpu_in_reset = 0;
  logic                 wdog_pd_expired, led_run, led_err;
  logic                 outputs_enable, al_irq;
  logic                 eeprom_scl_oe, eeprom_sda_oe, mdc, mdio_oe, mdio_out;

  initial foreach (sm_status[n]) sm_status[n] = 8'h00;

  // Open-drain SCL and SDA with pull-ups, MDIO with a pull-up
  logic eeprom_pull_low, phy_oe, phy_out;
  logic scl_line, sda_line, mdio_line;
  assign scl_line  = !eeprom_scl_oe;
  assign sda_line  = !(eeprom_sda_oe || eeprom_pull_low);
  assign mdio_line = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;

  esc_regs dut (
    .clk_core(clk), .rst_core_n(rst_n),
    .reg_rd_req, .reg_rd_addr, .reg_rd_hit, .reg_rdata,
    .reg_wr_en, .reg_wr_addr, .reg_wr_data, .frame_end_good, .frame_end_bad,
    .pdi_req, .pdi_we, .pdi_addr, .pdi_be, .pdi_wdata, .pdi_ack, .pdi_hit, .pdi_rdata,
    .station_addr, .dl_control, .al_control, .quiet_time, .fmmu_cfg, .sm_cfg, .irq_word, .cpu_reset_req,
    .link_up, .port_up, .port_open, .sm_status, .sm_pdi_events, .sm_ecat_events,
    .ev_crc_err(no_port_events), .ev_rx_err(no_port_events), .ev_fwd_err(no_port_events),
    .ev_lost_link(no_port_events), .ev_epu_err(1'b0), .ev_pdi_err(1'b0),
    .latch_event, .sync0_event, .sync1_event, .cpu_in_reset, .pdi_access,
    .outputs_enable, .al_irq,
    .pd_write_done, .wdog_pd_expired, .led_run, .led_err,
    .eeprom_scl_oe, .eeprom_sda_oe, .eeprom_sda_in(sda_line),
    .mdc, .mdio_oe, .mdio_out, .mdio_in(mdio_line)
  );

  eeprom_24cxx_model eeprom (.scl(scl_line), .sda(sda_line), .sda_pull_low(eeprom_pull_low));
  mdio_phy_model     phy (.mdc, .mdio(mdio_line), .phy_oe, .phy_out);

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Figures from the case file
  // ==========================================================================
  int    figure [string];
  string figure_names [$] = '{
    "eeprom_segment_cycles", "eeprom_read_segments", "eeprom_write_segments", "eeprom_poll_segments",
    "eeprom_device_nack_segments", "eeprom_recovery_segments", "eeprom_poll_limit",
    "eeprom_scl_low_cycles", "eeprom_scl_high_cycles", "mdio_busy_cycles", "mdio_half_bit_cycles",
    "cpu_reset_hold_cycles"
  };

  task automatic load_figures();
    string path, line, name;
    int    file, value, fields, bad_lines;
    if (!$value$plusargs("figures=%s", path)) path = "tests/cases/unit/regs_ext/figures.txt";
    file = $fopen(path, "r");
    check("figures_file_opened", file != 0, path);
    if (file == 0) return;
    bad_lines = 0;
    while ($fgets(line, file)) begin
      int first;
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) first++;
      if (first >= line.len() || line[first] == "#" || line[first] == "\n") continue;
      fields = $sscanf(line, "%s %d", name, value);
      if (fields != 2 || value <= 0) begin
        bad_lines++;
        $display("  unparsed figure line: %s", line);
        continue;
      end
      figure[name] = value;
    end
    $fclose(file);
    check("figures_all_lines_parsed", bad_lines == 0, $sformatf("%0d bad lines", bad_lines));
    foreach (figure_names[i]) begin
      if (!figure.exists(figure_names[i])) begin
        check({"figures_has_", figure_names[i]}, 1'b0, path);
        figure[figure_names[i]] = 1;
      end
    end
  endtask

  function automatic int segments(int count);
    return count * figure["eeprom_segment_cycles"];
  endfunction

  // ==========================================================================
  // Frame side and PDI drivers
  // ==========================================================================
  logic [7:0] read_history [16];
  always @(posedge clk) read_history[cycle % 16] = reg_rdata;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic frame_read(logic [11:0] addr, output logic [7:0] data);
    longint issued;
    @(negedge clk);
    task_rd_req  = 1'b1;
    task_rd_addr = addr;
    issued = cycle;
    @(negedge clk);
    task_rd_req = 1'b0;
    while (cycle <= issued + PORTA_LATENCY) @(negedge clk);
    data = read_history[(issued + PORTA_LATENCY) % 16];
  endtask

  task automatic frame_write(logic [11:0] addr, logic [7:0] data);
    @(negedge clk);
    reg_wr_en   = 1'b1;
    reg_wr_addr = addr;
    reg_wr_data = data;
    @(negedge clk);
    reg_wr_en = 1'b0;
  endtask

  task automatic frame_write16(logic [11:0] addr, logic [15:0] data);
    frame_write(addr, data[7:0]);
    frame_write(addr + 12'd1, data[15:8]);
  endtask

  longint commit_cycle;
  task automatic frame_end(bit good);
    @(negedge clk);
    frame_end_good = good;
    frame_end_bad  = !good;
    commit_cycle   = cycle;
    @(negedge clk);
    frame_end_good = 1'b0;
    frame_end_bad  = 1'b0;
  endtask

  // The access acts in the cycle after its request and is answered one
  // cycle later, so the request is raised at once and pdi_cycle is the
  // cycle in which the access acts.
  longint pdi_cycle;
  task automatic pdi_access_word(bit we, logic [11:0] addr, logic [3:0] be, logic [31:0] data,
                                 output logic [31:0] rdata);
    pdi_req   = 1'b1;
    pdi_we    = we;
    pdi_addr  = addr[11:2];
    pdi_be    = be;
    pdi_wdata = data;
    pdi_cycle = cycle + 1;
    @(negedge clk);
    pdi_req = 1'b0;
    pdi_we  = 1'b0;
    @(negedge clk);
    rdata = pdi_rdata;
  endtask

  task automatic pdi_write(logic [11:0] addr, int size, logic [31:0] value);
    logic [31:0] unused;
    logic [3:0]  be;
    be = (size == 1) ? 4'b0001 : (size == 2) ? 4'b0011 : 4'b1111;
    pdi_access_word(1'b1, addr, be << addr[1:0], value << (8 * addr[1:0]), unused);
  endtask

  task automatic pdi_read(logic [11:0] addr, output logic [31:0] word);
    pdi_access_word(1'b0, addr, 4'hF, 32'h0, word);
  endtask

  task automatic pdi_read16(logic [11:0] addr, output logic [15:0] value);
    logic [31:0] word;
    pdi_read(addr, word);
    value = word >> (8 * addr[1:0]);
  endtask

  // PDI bridge access pulse and process data restart, each one cycle
  longint access_cycle, restart_cycle;
  task automatic access_pulse();
    @(negedge clk);
    pdi_access   = 1'b1;
    access_cycle = cycle;
    @(negedge clk);
    pdi_access = 1'b0;
  endtask

  task automatic pd_restart();
    @(negedge clk);
    pd_write_done = 1'b1;
    restart_cycle = cycle;
    @(negedge clk);
    pd_write_done = 1'b0;
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // ==========================================================================
  // Register sampler
  // ==========================================================================
  // A frame read in every cycle, logged as changes. A read takes the register
  // value two cycles after its request, so the data of cycle c describes the
  // register in cycle c - PORTA_LATENCY + 2.
  localparam int TAKE_STAGE = 2;
  bit          sample_issued [16];
  longint      sample_cycles [$];
  logic [7:0]  sample_values [$];
  longint      sample_last = -1;

  always @(posedge clk) begin
    sample_issued[cycle % 16] = sample_on;
    if (cycle >= PORTA_LATENCY && sample_issued[(cycle - PORTA_LATENCY) % 16]) begin
      longint taken;
      taken = cycle - PORTA_LATENCY + TAKE_STAGE;
      if (sample_values.size() == 0 || sample_values[$] !== reg_rdata) begin
        sample_cycles.push_back(taken);
        sample_values.push_back(reg_rdata);
      end
      sample_last = taken;
    end
  end

  task automatic sample_start(logic [11:0] addr);
    @(negedge clk);
    sample_cycles.delete();
    sample_values.delete();
    sample_last = -1;
    sample_addr = addr;
    sample_on   = 1'b1;
  endtask

  task automatic sample_stop();
    @(negedge clk);
    sample_on = 1'b0;
    cycles(PORTA_LATENCY + 1);
  endtask

  // First sampled cycle at or after from in which (value & mask) == want, -1 if none
  function automatic longint sample_first(logic [7:0] mask, logic [7:0] want, longint from);
    for (int i = 0; i < sample_values.size(); i++) begin
      longint last;
      last = (i + 1 < sample_values.size()) ? sample_cycles[i + 1] - 1 : sample_last;
      if ((sample_values[i] & mask) === want && last >= from)
        return (sample_cycles[i] > from) ? sample_cycles[i] : from;
    end
    return -1;
  endfunction

  function automatic longint sample_count(logic [7:0] mask, logic [7:0] want, longint from, longint to);
    longint count;
    count = 0;
    for (int i = 0; i < sample_values.size(); i++) begin
      longint first, last;
      first = sample_cycles[i];
      last  = (i + 1 < sample_values.size()) ? sample_cycles[i + 1] - 1 : sample_last;
      if (first < from) first = from;
      if (last > to) last = to;
      if ((sample_values[i] & mask) === want && last >= first) count += last - first + 1;
    end
    return count;
  endfunction

  function automatic logic [7:0] sample_at(longint at);
    logic [7:0] value;
    value = 'x;
    for (int i = 0; i < sample_values.size(); i++) if (sample_cycles[i] <= at) value = sample_values[i];
    return value;
  endfunction

  // Wait until the sampler has seen (value & mask) == want at or after from
  task automatic sample_wait(logic [7:0] mask, logic [7:0] want, longint from, longint limit,
                             output longint found);
    found = -1;
    while (found < 0 && cycle < from + limit) begin
      @(negedge clk);
      found = sample_first(mask, want, from);
    end
  endtask

  // ==========================================================================
  // Output logs
  // ==========================================================================
  longint oe_cycles [$];
  logic   oe_values [$];
  longint irq_cycles [$];
  logic   irq_values [$];

  always @(posedge clk) begin
    if (oe_values.size() == 0 || oe_values[$] !== outputs_enable) begin
      oe_cycles.push_back(cycle);
      oe_values.push_back(outputs_enable);
    end
    if (irq_values.size() == 0 || irq_values[$] !== al_irq) begin
      irq_cycles.push_back(cycle);
      irq_values.push_back(al_irq);
    end
  end

  // First cycle at or after from in which the logged output equals want
  function automatic longint oe_first(logic want, longint from);
    for (int i = 0; i < oe_values.size(); i++) begin
      longint last;
      last = (i + 1 < oe_values.size()) ? oe_cycles[i + 1] - 1 : cycle - 1;
      if (oe_values[i] === want && last >= from) return (oe_cycles[i] > from) ? oe_cycles[i] : from;
    end
    return -1;
  endfunction

  function automatic longint irq_first(logic want, longint from);
    for (int i = 0; i < irq_values.size(); i++) begin
      longint last;
      last = (i + 1 < irq_values.size()) ? irq_cycles[i + 1] - 1 : cycle - 1;
      if (irq_values[i] === want && last >= from) return (irq_cycles[i] > from) ? irq_cycles[i] : from;
    end
    return -1;
  endfunction

  // ==========================================================================
  // EEPROM line timing
  // ==========================================================================
  bit     eeprom_watch;
  logic   scl_oe_last, sda_oe_last;
  longint scl_changed, sda_changed;
  int     scl_low_wrong, scl_high_wrong, scl_bit_highs, sda_setup_wrong, sda_high_change_wrong;
  string  eeprom_timing_first = "";

  function automatic void eeprom_timing_error(ref int counter, input string text);
    counter++;
    if (eeprom_timing_first == "") eeprom_timing_first = $sformatf("%s at cycle %0d", text, cycle);
  endfunction

  task automatic eeprom_watch_start();
    @(negedge clk);
    scl_oe_last = eeprom_scl_oe;
    sda_oe_last = eeprom_sda_oe;
    scl_changed = cycle;
    sda_changed = cycle;
    eeprom_watch = 1'b1;
  endtask

  always @(posedge clk) begin
    if (eeprom_watch && rst_n) begin
      if (eeprom_scl_oe !== scl_oe_last) begin
        longint length;
        length = cycle - scl_changed;
        if (scl_oe_last && length != figure["eeprom_scl_low_cycles"])
          eeprom_timing_error(scl_low_wrong, $sformatf("SCL low for %0d cycles", length));
        if (!scl_oe_last) begin
          if (length == figure["eeprom_scl_high_cycles"]) scl_bit_highs++;
          else if (length != 2 * figure["eeprom_scl_high_cycles"] && length < segments(5))
            eeprom_timing_error(scl_high_wrong, $sformatf("SCL high for %0d cycles", length));
        end
        if (!eeprom_scl_oe && cycle - sda_changed < figure["eeprom_scl_high_cycles"])
          eeprom_timing_error(sda_setup_wrong, $sformatf("SDA set %0d cycles before SCL rose", cycle - sda_changed));
        scl_changed = cycle;
      end
      if (eeprom_sda_oe !== sda_oe_last) begin
        if (!eeprom_scl_oe && cycle - scl_changed != segments(2))
          eeprom_timing_error(sda_high_change_wrong,
                              $sformatf("SDA changed %0d cycles into SCL high", cycle - scl_changed));
        sda_changed = cycle;
      end
    end
    scl_oe_last = eeprom_scl_oe;
    sda_oe_last = eeprom_sda_oe;
  end

  // ==========================================================================
  // MDIO line timing
  // ==========================================================================
  bit     mdio_watch;
  logic   mdc_last;
  logic [1:0] drive_last;
  longint mdc_changed, drive_changed;
  int     mdc_high_wrong, mdc_low_wrong, mdio_setup_wrong, mdio_high_change_wrong, mdio_contention;
  int     mdc_rises;
  string  mdio_timing_first = "";

  function automatic void mdio_timing_error(ref int counter, input string text);
    counter++;
    if (mdio_timing_first == "") mdio_timing_first = $sformatf("%s at cycle %0d", text, cycle);
  endfunction

  always @(posedge clk) begin
    if (mdio_watch && rst_n) begin
      if (mdio_oe && phy_oe) mdio_timing_error(mdio_contention, "MDIO driven by both");
      if ({mdio_oe, mdio_out} !== drive_last && (mdio_oe || drive_last[1])) begin
        if (mdc && mdc_last) mdio_timing_error(mdio_high_change_wrong, "MDIO changed while MDC high");
        drive_changed = cycle;
      end
      if (mdc !== mdc_last) begin
        longint length;
        length = cycle - mdc_changed;
        if (mdc_last && length != figure["mdio_half_bit_cycles"])
          mdio_timing_error(mdc_high_wrong, $sformatf("MDC high for %0d cycles", length));
        if (!mdc_last && length < figure["mdio_half_bit_cycles"])
          mdio_timing_error(mdc_low_wrong, $sformatf("MDC low for %0d cycles", length));
        if (mdc && mdio_oe && cycle - drive_changed < figure["mdio_half_bit_cycles"])
          mdio_timing_error(mdio_setup_wrong, $sformatf("MDIO set %0d cycles before MDC rose", cycle - drive_changed));
        if (mdc) mdc_rises++;
        mdc_changed = cycle;
      end
    end
    mdc_last   = mdc;
    drive_last = {mdio_oe, mdio_out};
  end

  // ==========================================================================
  // Reset and set-up
  // ==========================================================================
  int     reset_line_errors;

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    task_rd_req = 0; sample_on = 0; reg_wr_en = 0; frame_end_good = 0; frame_end_bad = 0;
    pdi_req = 0; pdi_we = 0; pdi_access = 0; pd_write_done = 0;
    repeat (4) begin
      @(negedge clk);
      if (eeprom_scl_oe !== 1'b0 || eeprom_sda_oe !== 1'b0 || mdc !== 1'b0 || mdio_oe !== 1'b0)
        reset_line_errors++;
    end
    rst_n = 1'b1;
  endtask

  // Watchdog divider 0 gives 8 cycles per tick. A PDI watchdog time of 0
  // disables it, so PDI accesses in the tests need no restarts.
  task automatic bring_up_op(logic [15:0] pd_time = 16'hFFFF, logic [15:0] pdi_time = 16'h0000);
    frame_write16(12'h400, 16'h0000);
    frame_write16(12'h410, pdi_time);
    frame_write16(12'h420, pd_time);
    frame_end(1'b1);
    access_pulse();
    pd_restart();
    pdi_write(12'h130, 2, 32'h0008);
    cycles(2);
  endtask

  `include "tb_esc_regs_ext_tests.svh"

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +group=NAME runs one group of tests, so a selftest need not run them all
  string group = "";
  int    groups_run;

  function automatic bit run_group(string name);
    if (group != "" && group != name) return 1'b0;
    groups_run++;
    return 1'b1;
  endfunction

  initial begin
    bit quick;
    quick = $test$plusargs("quick");
    void'($value$plusargs("group=%s", group));
    start("esc_regs_ext");
    load_figures();
    foreach (eeprom.memory[i]) eeprom.memory[i] = 8'(i * 7 + (i >> 8) * 13 + 8'h3C);
    foreach (phy.registers[i]) phy.registers[i] = 16'hA500 + 16'(i);

    reset_dut();
    if (run_group("eeprom")) begin
      test_reset_state();
      test_eeprom_frame_side();
      test_eeprom_refusals();
      test_eeprom_pdi_side();
      test_eeprom_no_acknowledge(quick);
      test_eeprom_core_reset();
    end
    if (run_group("mdio")) test_mdio();
    if (run_group("outputs")) begin
      test_outputs_al_status();
      test_outputs_pd_watchdog();
      test_outputs_pd_time_zero();
      test_outputs_pdi_watchdog();
      test_pdi_watchdog_restart();
      test_safe_state_write_cycle();
      test_cpu_in_reset();
      test_esc_reset_hold();
    end
    if (run_group("events")) begin
      test_dc_events();
      test_al_irq();
    end
    if (run_group("l4")) begin
      test_l4_al_status(quick);
      test_l4_dl_status(quick);
    end

    check("group_known", groups_run != 0, group);
    check_eq("reset_releases_bus_lines", reset_line_errors, 0);
    finish();
  end

  initial begin
    #200ms;
    check("time_limit", 1'b0, "the testbench did not finish in 200 ms of simulated time");
    finish();
  end

endmodule
