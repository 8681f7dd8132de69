// ============================================================================
// tb_esc_regs.sv
// Unit testbench of the ESC register block
// ============================================================================

`timescale 1ns/1ps

module tb_esc_regs;
  import floe_esc_pkg::*;
  import unit_report_pkg::*;

  // ==========================================================================
  // Clock, DUT and drivers
  // ==========================================================================
  // Inputs change at the falling edge and are sampled at the rising edge.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        reg_rd_req = 0, reg_wr_en = 0, frame_end_good = 0, frame_end_bad = 0;
  logic [11:0] reg_rd_addr = 0, reg_wr_addr = 0;
  logic [7:0]  reg_wr_data = 0;
  logic        reg_rd_hit;
  logic [7:0]  reg_rdata;
  logic        pdi_req = 0, pdi_we = 0;
  logic [11:2] pdi_addr = 0;
  logic [3:0]  pdi_be = 0;
  logic [31:0] pdi_wdata = 0;
  logic        pdi_ack, pdi_hit;
  logic [31:0] pdi_rdata;

  logic [15:0] station_addr, al_control, quiet_time, irq_word;
  logic [31:0] dl_control;
  fmmu_cfg_t   fmmu_cfg [NUM_FMMU];
  sm_cfg_t     sm_cfg [NUM_SM];
  logic        cpu_reset_req;

  logic [NUM_PORTS-1:0] link_up = '0, port_up = '0, port_open = '0;
  logic [7:0]           sm_status [NUM_SM];
  logic [NUM_SM-1:0]    sm_pdi_events = '0, sm_ecat_events = '0;
  logic [NUM_PORTS-1:0] ev_crc_err = '0, ev_rx_err = '0, ev_fwd_err = '0, ev_lost_link = '0;
  logic                 ev_epu_err = 0, ev_pdi_err = 0, pd_write_done = 0;
  logic                 wdog_pd_expired, led_run, led_err;
  logic                 outputs_enable, al_irq;
  logic                 eeprom_scl_oe, eeprom_sda_oe, mdc, mdio_oe, mdio_out;

  initial foreach (sm_status[n]) sm_status[n] = 8'(8'h30 + n);

  esc_regs dut (
    .clk_core(clk), .rst_core_n(rst_n),
    .reg_rd_req, .reg_rd_addr, .reg_rd_hit, .reg_rdata,
    .reg_wr_en, .reg_wr_addr, .reg_wr_data, .frame_end_good, .frame_end_bad,
    .pdi_req, .pdi_we, .pdi_addr, .pdi_be, .pdi_wdata, .pdi_ack, .pdi_hit, .pdi_rdata,
    .station_addr, .dl_control, .al_control, .quiet_time, .fmmu_cfg, .sm_cfg, .irq_word, .cpu_reset_req,
    .link_up, .port_up, .port_open, .sm_status, .sm_pdi_events, .sm_ecat_events,
    .ev_crc_err, .ev_rx_err, .ev_fwd_err, .ev_lost_link, .ev_epu_err, .ev_pdi_err,
    .pd_write_done, .wdog_pd_expired, .led_run, .led_err,
    .latch_event(1'b0), .sync0_event(1'b0), .sync1_event(1'b0), .cpu_in_reset(1'b0), .pdi_access(pdi_req),
    .outputs_enable, .al_irq,
    .eeprom_scl_oe, .eeprom_sda_oe, .eeprom_sda_in(1'b1),
    .mdc, .mdio_oe, .mdio_out, .mdio_in(1'b1)
  );

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Frame read monitor
  // ==========================================================================
  int read_latency = PORTA_LATENCY;
  bit     read_issued [longint];
  logic   hit_log     [longint];
  logic [7:0] data_log [longint];
  int     stray_hits;
  longint reset_release = 0;

  always @(posedge clk) begin
    read_issued[cycle] = reg_rd_req && rst_n;
    hit_log[cycle]     = reg_rd_hit;
    data_log[cycle]    = reg_rdata;
    if (reg_rd_hit && !(read_issued.exists(cycle - read_latency) && read_issued[cycle - read_latency]))
      stray_hits++;
  end

  task automatic frame_read(logic [11:0] addr, output logic hit, output logic [7:0] data);
    longint issued;
    @(negedge clk);
    reg_rd_req  = 1'b1;
    reg_rd_addr = addr;
    issued = cycle;
    @(negedge clk);
    reg_rd_req = 1'b0;
    while (cycle <= issued + read_latency) @(negedge clk);
    hit  = hit_log[issued + read_latency];
    data = data_log[issued + read_latency];
  endtask

  task automatic frame_write(logic [11:0] addr, logic [7:0] data);
    @(negedge clk);
    reg_wr_en   = 1'b1;
    reg_wr_addr = addr;
    reg_wr_data = data;
    @(negedge clk);
    reg_wr_en = 1'b0;
  endtask

  task automatic frame_end(bit good);
    @(negedge clk);
    frame_end_good = good;
    frame_end_bad  = !good;
    @(negedge clk);
    frame_end_good = 1'b0;
    frame_end_bad  = 1'b0;
  endtask

  // PDI access. It acts in the cycle after its request and is acknowledged
  // one cycle later, so the request is raised at once.
  int pdi_ack_errors;
  task automatic pdi_access(bit we, logic [11:0] addr, logic [3:0] be, logic [31:0] data,
                            output logic [31:0] rdata);
    pdi_req   = 1'b1;
    pdi_we    = we;
    pdi_addr  = addr[11:2];
    pdi_be    = be;
    pdi_wdata = data;
    @(negedge clk);
    pdi_req = 1'b0;
    pdi_we  = 1'b0;
    @(negedge clk);
    if (!pdi_ack) pdi_ack_errors++;
    rdata = pdi_rdata;
  endtask

  task automatic pdi_write8(logic [11:0] addr, logic [7:0] data);
    logic [31:0] unused;
    pdi_access(1, addr, 4'b0001 << addr[1:0], {4{data}}, unused);
  endtask

  task automatic pdi_read8(logic [11:0] addr, output logic [7:0] data);
    logic [31:0] word;
    pdi_access(0, addr, 4'hF, 0, word);
    data = word[8 * addr[1:0] +: 8];
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Register table
  // ==========================================================================
  typedef struct {
    logic [11:0] addr;
    int          size;
    logic [63:0] reset_value;
    bit          check_reset;
  } reg_entry_t;

  reg_entry_t table_entries [$];

  task automatic add_reg(logic [11:0] addr, int size, logic [63:0] reset_value, bit check_reset = 1);
    reg_entry_t entry;
    entry.addr = addr;
    entry.size = size;
    entry.reset_value = reset_value;
    entry.check_reset = check_reset;
    table_entries.push_back(entry);
  endtask

  // Values marked live, the SII and MII words with fixed bits and the
  // SyncManager status bytes are left out of the reset value check.
  task automatic build_table();
    add_reg(12'h000, 1, 64'hF5);
    add_reg(12'h001, 1, 64'h01);
    add_reg(12'h002, 2, 64'h0001);
    add_reg(12'h004, 1, 64'd16);
    add_reg(12'h005, 1, 64'd16);
    add_reg(12'h006, 1, 64'd60);
    add_reg(12'h007, 1, 64'hFF);
    add_reg(12'h008, 2, 64'h000C);
    add_reg(12'h010, 2, 64'h0);
    add_reg(12'h012, 2, 64'h0);
    add_reg(12'h041, 1, 64'h0);
    add_reg(12'h100, 4, 64'h0000_0001);
    add_reg(12'h110, 2, 64'h0, 0);
    add_reg(12'h120, 2, 64'h0);
    add_reg(12'h130, 2, 64'h0001);
    add_reg(12'h134, 2, 64'h0);
    add_reg(12'h200, 2, 64'h0);
    add_reg(12'h204, 4, 64'h00FF_FF0F);
    add_reg(12'h210, 2, 64'h0, 0);
    add_reg(12'h220, 4, 64'h0, 0);
    add_reg(12'h300, 8, 64'h0);
    add_reg(12'h308, 4, 64'h0);
    add_reg(12'h30C, 1, 64'h0);
    add_reg(12'h30D, 1, 64'h0);
    add_reg(12'h310, 4, 64'h0);
    add_reg(12'h400, 2, 64'h09C2);
    add_reg(12'h410, 2, 64'h03E8);
    add_reg(12'h420, 2, 64'h03E8);
    add_reg(12'h440, 2, 64'h0, 0);
    add_reg(12'h442, 1, 64'h0);
    add_reg(12'h443, 1, 64'h0);
    add_reg(12'h500, 16, 64'h0, 0);
    add_reg(12'h510, 8, 64'h0, 0);
    for (int n = 0; n < 16; n++) add_reg(12'h600 + 12'(16 * n), 16, 64'h0);
    for (int n = 0; n < 16; n++) begin
      add_reg(12'h800 + 12'(8 * n), 5, 64'h0);
      add_reg(12'h805 + 12'(8 * n), 1, 64'h0, 0);
      add_reg(12'h806 + 12'(8 * n), 2, 64'h0);
    end
    add_reg(12'hE00, 2, 64'd1000);
  endtask

  function automatic bit has_logic(int addr);
    foreach (table_entries[i])
      if (addr >= table_entries[i].addr && addr < table_entries[i].addr + table_entries[i].size) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset values and hit map, frame side and PDI side
  // --------------------------------------------------------------------------
  task automatic test_reset_values();
    int wrong_frame, wrong_pdi, wrong_hit, wrong_pdi_hit, checked;
    string first_wrong;
    logic hit;
    logic [7:0] data, pdi_data;
    logic [31:0] word;
    wrong_frame = 0; wrong_pdi = 0; wrong_hit = 0; wrong_pdi_hit = 0; checked = 0;
    first_wrong = "";

    foreach (table_entries[i]) begin
      if (!table_entries[i].check_reset) continue;
      for (int b = 0; b < table_entries[i].size; b++) begin
        logic [11:0] addr;
        logic [7:0]  want;
        addr = table_entries[i].addr + 12'(b);
        want = table_entries[i].reset_value[8 * b +: 8];
        if (addr == 12'h0E00 && perturbed("reset_quiet_time")) want = want ^ 8'h01;
        frame_read(addr, hit, data);
        pdi_read8(addr, pdi_data);
        checked++;
        if (data !== want) begin
          wrong_frame++;
          if (first_wrong == "") first_wrong = $sformatf("0x%03h frame 0x%02h expected 0x%02h", addr, data, want);
        end
        if (pdi_data !== want) begin
          wrong_pdi++;
          if (first_wrong == "") first_wrong = $sformatf("0x%03h PDI 0x%02h expected 0x%02h", addr, pdi_data, want);
        end
      end
    end
    check("reset_values_frame_side", wrong_frame == 0, $sformatf("%0d of %0d bytes wrong, %s", wrong_frame, checked, first_wrong));
    check("reset_values_pdi_side", wrong_pdi == 0, $sformatf("%0d of %0d bytes wrong, %s", wrong_pdi, checked, first_wrong));

    // every byte of the window
    first_wrong = "";
    for (int addr = 0; addr < 4096; addr++) begin
      frame_read(12'(addr), hit, data);
      if (hit !== has_logic(addr)) begin
        wrong_hit++;
        if (wrong_hit <= 8) $display("  reg_rd_hit %b at 0x%03h", hit, addr);
      end
    end
    check("reg_rd_hit_only_for_register_bytes", wrong_hit == 0, $sformatf("%0d bytes wrong", wrong_hit));
    check_eq("reg_rd_hit_only_at_latency5", stray_hits, 0);

    for (int addr = 0; addr < 4096; addr += 4) begin
      bit want;
      want = has_logic(addr) || has_logic(addr + 1) || has_logic(addr + 2) || has_logic(addr + 3);
      pdi_access(0, 12'(addr), 4'hF, 0, word);
      if (pdi_hit !== want) begin
        wrong_pdi_hit++;
        if (wrong_pdi_hit <= 4) $display("  pdi_hit %b at 0x%03h", pdi_hit, addr);
      end
    end
    check("pdi_hit_only_for_register_words", wrong_pdi_hit == 0, $sformatf("%0d words wrong", wrong_pdi_hit));
    check_eq("pdi_ack_two_cycles_after_request", pdi_ack_errors, 0);
  endtask

  // --------------------------------------------------------------------------
  // Frame writes staged until the frame end
  // --------------------------------------------------------------------------
  task automatic test_commit();
    logic hit;
    logic [7:0] data;

    frame_write(12'h010, 8'h34);
    frame_write(12'h011, 8'h12);
    cycles(3);
    check_eq("commit_station_addr_staged", station_addr, 16'h0000);
    frame_read(12'h010, hit, data);
    check_eq("commit_frame_read_returns_committed", data, 8'h00);

    // the commit takes effect in the cycle after frame_end_good
    @(negedge clk);
    frame_end_good = 1'b1;
    check_eq("commit_not_before_frame_end", station_addr, 16'h0000);
    @(negedge clk);
    frame_end_good = 1'b0;
    check_eq("commit_in_cycle_after_frame_end", station_addr, 16'h1234);

    frame_write(12'h010, 8'h77);
    frame_write(12'h011, 8'h66);
    frame_end(0);
    cycles(2);
    check_eq("commit_dropped_on_bad", station_addr, 16'h1234);
    frame_end(1);
    cycles(2);
    check_eq("commit_bad_frame_leaves_nothing_staged", station_addr, 16'h1234);

    // the later write of one byte wins
    frame_write(12'h010, 8'h01);
    frame_write(12'h010, 8'h02);
    frame_end(1);
    cycles(2);
    check_eq("commit_later_write_wins", station_addr, 16'h1202);

    // read-only bytes for the frame side
    frame_write(12'h012, 8'hAA);
    frame_write(12'h000, 8'h00);
    frame_end(1);
    frame_read(12'h012, hit, data);
    check_eq("frame_write_to_alias_ignored", data, 8'h00);
    frame_read(12'h000, hit, data);
    check_eq("frame_write_to_type_ignored", data, 8'hF5);

    // configuration outputs
    frame_write(12'h100, 8'h01);
    frame_write(12'h101, 8'hE4);
    frame_write(12'h120, 8'h02);
    frame_write(12'hE00, 8'h10);
    frame_write(12'hE01, 8'h00);
    frame_write(12'h200, 8'h0C);
    frame_end(1);
    cycles(2);
    check_eq("commit_dl_control", dl_control, 32'h0000_E401);
    check_eq("commit_al_control", al_control, 16'h0002);
    check_eq("commit_quiet_time", quiet_time, 16'h0010);

    // FMMU 3 and SyncManager 5 fields land in their structures
    for (int b = 0; b < 13; b++) frame_write(12'h630 + 12'(b), 8'(8'h11 * (b + 1)));
    for (int b = 0; b < 7; b++) if (b != 5) frame_write(12'h828 + 12'(b), 8'(8'h21 + b));
    frame_end(1);
    cycles(2);
    check_eq("fmmu_cfg_log_start", fmmu_cfg[3].log_start, 32'h4433_2211);
    check_eq("fmmu_cfg_length", fmmu_cfg[3].length, 16'h6655);
    check_eq("fmmu_cfg_bits", {fmmu_cfg[3].log_start_bit, fmmu_cfg[3].log_stop_bit, fmmu_cfg[3].phys_start_bit},
             {3'(8'h77), 3'(8'h88), 3'(8'hBB)});
    check_eq("fmmu_cfg_phys_start", fmmu_cfg[3].phys_start, 16'hAA99);
    check_eq("fmmu_cfg_type_active", {fmmu_cfg[3].type_read, fmmu_cfg[3].type_write, fmmu_cfg[3].active},
             {1'b0, 1'b0, 1'b1});
    check_eq("sm_cfg_start_length", {sm_cfg[5].phys_start, sm_cfg[5].length}, 32'h2221_2423);
    check_eq("sm_cfg_control", {sm_cfg[5].irq_ecat, sm_cfg[5].irq_pdi, sm_cfg[5].wdog_enable,
                                sm_cfg[5].direction, sm_cfg[5].mode}, {3'b010, 2'b01, 2'b01});
    check_eq("sm_cfg_enable", {sm_cfg[5].enable, sm_cfg[5].repeat_req}, 2'b11);
    frame_read(12'h82D, hit, data);
    check_eq("sm_status_byte_from_sm_bank", data, sm_status[5]);
  endtask

  // --------------------------------------------------------------------------
  // PDI side writes
  // --------------------------------------------------------------------------
  task automatic test_pdi();
    logic hit;
    logic [7:0] data;
    logic [31:0] word;

    pdi_access(1, 12'h130, 4'b0011, 32'h0000_0004, word);
    frame_read(12'h130, hit, data);
    check_eq("pdi_write_al_status_at_once", data, 8'h04);
    pdi_write8(12'h012, 8'h5A);
    frame_read(12'h012, hit, data);
    check_eq("pdi_write_alias_at_once", data, 8'h5A);
    pdi_write8(12'h010, 8'hEE);
    frame_read(12'h010, hit, data);
    check_eq("pdi_write_to_station_addr_ignored", data, 8'h02);
    pdi_access(1, 12'hE00, 4'b0011, 32'h0000_0123, word);
    check_eq("pdi_write_quiet_time_at_once", quiet_time, 16'h0123);

    // frame write in flight, then a PDI write: the commit overwrites it
    frame_write(12'hE00, 8'h44);
    pdi_write8(12'hE00, 8'h55);
    frame_end(1);
    cycles(2);
    check_eq("pdi_write_during_frame_overwritten_by_commit", quiet_time[7:0], 8'h44);
    check_eq("pdi_byte_not_written_by_frame_kept", quiet_time[15:8], 8'h01);

    // PDI write and commit in the same cycle: the commit is applied last.
    // The write acts one cycle after its request.
    frame_write(12'hE00, 8'h66);
    @(negedge clk);
    pdi_req = 1'b1; pdi_we = 1'b1; pdi_addr = 10'(12'hE00 >> 2); pdi_be = 4'b0001; pdi_wdata = 32'h77;
    @(negedge clk);
    pdi_req = 1'b0; pdi_we = 1'b0;
    frame_end_good = 1'b1;
    @(negedge clk);
    frame_end_good = 1'b0;
    cycles(2);
    check_eq("pdi_write_same_cycle_as_commit", quiet_time[7:0], 8'h66);
  endtask

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  task automatic pulse_errors(int port, int count, int kind);
    repeat (count) begin
      @(negedge clk);
      case (kind)
        0: ev_crc_err[port]   = 1'b1;
        1: ev_rx_err[port]    = 1'b1;
        2: ev_fwd_err[port]   = 1'b1;
        3: ev_lost_link[port] = 1'b1;
        4: ev_epu_err         = 1'b1;
        default: ev_pdi_err   = 1'b1;
      endcase
      @(negedge clk);
      ev_crc_err = '0; ev_rx_err = '0; ev_fwd_err = '0; ev_lost_link = '0; ev_epu_err = 0; ev_pdi_err = 0;
    end
  endtask

  task automatic test_counters();
    logic hit;
    logic [7:0] data;
    logic [7:0] got [12];
    int wrong;

    pulse_errors(0, 3, 0);
    pulse_errors(1, 2, 1);
    pulse_errors(2, 5, 2);
    pulse_errors(3, 1, 3);
    pulse_errors(0, 4, 4);
    pulse_errors(0, 6, 5);

    // Good frames without a counter write leave every group alone
    frame_end(1'b1);
    frame_end(1'b1);

    frame_read(12'h300, hit, data); check_eq("counter_invalid_frame_port0", data, 3);
    frame_read(12'h303, hit, data); check_eq("counter_rx_error_port1", data, 2);
    frame_read(12'h30A, hit, data); check_eq("counter_forwarded_port2", data, 5);
    frame_read(12'h313, hit, data); check_eq("counter_lost_link_port3", data, 1);
    frame_read(12'h30C, hit, data); check_eq("counter_processing_unit", data, 4);
    frame_read(12'h30D, hit, data); check_eq("counter_pdi", data, 6);

    // a write to one byte of a group clears the whole group at the commit
    frame_write(12'h305, 8'h99);
    cycles(2);
    frame_read(12'h300, hit, data); check_eq("counter_clear_waits_for_commit", data, 3);
    frame_end(1);
    cycles(2);
    wrong = 0;
    for (int a = 0; a < 12; a++) begin
      frame_read(12'h300 + 12'(a), hit, data);
      if (data != 0) wrong++;
    end
    check_eq("counter_clear_whole_group", wrong, 0);
    frame_read(12'h313, hit, data); check_eq("counter_clear_leaves_other_group", data, 1);
    frame_read(12'h30C, hit, data); check_eq("counter_clear_leaves_epu_counter", data, 4);

    frame_write(12'h30C, 8'h00);
    frame_end(0);
    frame_read(12'h30C, hit, data); check_eq("counter_clear_dropped_on_bad", data, 4);

    // an error in the commit cycle counts after the clear
    frame_write(12'h30C, 8'h00);
    @(negedge clk);
    frame_end_good = 1'b1;
    @(negedge clk);
    frame_end_good = 1'b0;
    ev_epu_err = 1'b1;
    @(negedge clk);
    ev_epu_err = 1'b0;
    frame_read(12'h30C, hit, data);
    check_eq("counter_error_in_commit_cycle_counted", data, 1);

    // saturation
    pulse_errors(1, 300, 0);
    frame_read(12'h302, hit, data); check_eq("counter_saturates_at_ff", data, 8'hFF);
    pulse_errors(1, 2, 0);
    frame_read(12'h302, hit, data); check_eq("counter_stays_at_ff", data, 8'hFF);
    frame_write(12'h302, 8'h00);
    frame_end(1);
    frame_read(12'h302, hit, data); check_eq("counter_clears_from_ff", data, 8'h00);

    // PDI writes do not clear
    pulse_errors(2, 2, 3);
    pdi_write8(12'h312, 8'h00);
    frame_read(12'h312, hit, data); check_eq("counter_pdi_write_ignored", data, 2);
  endtask

  // --------------------------------------------------------------------------
  // ESC reset PDI sequence
  // --------------------------------------------------------------------------
  int     reset_pulses;
  longint reset_high_cycles;
  always @(posedge clk) begin
    if (cpu_reset_req) reset_high_cycles++;
  end
  logic cpu_reset_last = 0;
  always @(posedge clk) begin
    if (cpu_reset_req && !cpu_reset_last) reset_pulses++;
    cpu_reset_last <= cpu_reset_req;
  end

  task automatic frame_step(logic [7:0] value);
    frame_write(12'h041, value);
    frame_end(1);
  endtask

  task automatic test_pdi_reset();
    logic hit;
    logic [7:0] data;
    reset_pulses = 0;
    reset_high_cycles = 0;

    frame_step(8'h52);
    frame_read(12'h041, hit, data); check_eq("esc_reset_step_count_1", data[1:0], 1);
    frame_step(8'h45);
    frame_read(12'h041, hit, data); check_eq("esc_reset_step_count_2", data[1:0], 2);
    check_eq("esc_reset_not_before_third", reset_pulses, 0);
    frame_step(8'h53);
    cycles(150);
    check_eq("esc_reset_frame_sequence", reset_pulses, 1);
    // the 100-cycle hold is made by the clock and reset block
    check("esc_reset_request_raised", reset_high_cycles >= 1, $sformatf("%0d cycles", reset_high_cycles));
    $display("  cpu_reset_req high for %0d cycles", reset_high_cycles);
    frame_read(12'h041, hit, data); check_eq("esc_reset_sequence_restarts", data[1:0], 0);

    // PDI writes and mixed sides feed one sequence
    pdi_write8(12'h041, 8'h52);
    frame_step(8'h45);
    pdi_write8(12'h041, 8'h53);
    cycles(150);
    check_eq("esc_reset_mixed_sides", reset_pulses, 2);

    // a wrong byte restarts, 0x52 always counts as the first step
    frame_step(8'h52);
    frame_step(8'h00);
    frame_step(8'h45);
    frame_step(8'h53);
    cycles(150);
    check_eq("esc_reset_broken_sequence", reset_pulses, 2);
    pdi_write8(12'h041, 8'h52);
    pdi_write8(12'h041, 8'h52);
    pdi_write8(12'h041, 8'h45);
    pdi_write8(12'h041, 8'h53);
    cycles(150);
    check_eq("esc_reset_repeated_first_byte", reset_pulses, 3);

    // a bad frame does not count
    frame_step(8'h52);
    frame_write(12'h041, 8'h45);
    frame_end(0);
    frame_step(8'h53);
    cycles(150);
    check_eq("esc_reset_bad_frame_not_counted", reset_pulses, 3);
  endtask

  // --------------------------------------------------------------------------
  // Events, IRQ word and DL status
  // --------------------------------------------------------------------------
  task automatic test_events();
    logic hit;
    logic [7:0] data;
    logic [31:0] word;

    // AL control event, cleared by a PDI read of AL control
    frame_write(12'h120, 8'h02);
    frame_end(1);
    frame_read(12'h220, hit, data);
    check_eq("al_control_event_set_at_commit", data[0], 1);
    pdi_access(0, 12'h120, 4'h3, 0, word);
    frame_read(12'h220, hit, data);
    check_eq("al_control_event_cleared_by_pdi_read", data[0], 0);
    frame_write(12'h120, 8'h02);
    frame_end(1);
    frame_read(12'h220, hit, data);
    check_eq("al_control_event_on_unchanged_value", data[0], 1);
    pdi_access(0, 12'h120, 4'h3, 0, word);

    // AL status event, cleared at the commit of a frame that read AL status
    pdi_access(1, 12'h130, 4'h1, 32'h02, word);
    frame_read(12'h210, hit, data);
    check_eq("al_status_event_set_by_pdi_write", data[3], 1);
    frame_write(12'h200, 8'h08);
    frame_end(1);
    check_eq("irq_word_is_request_and_mask", irq_word[3], 1);
    frame_read(12'h130, hit, data);
    frame_end(0);
    frame_read(12'h210, hit, data);
    check_eq("al_status_event_kept_after_bad_frame", data[3], 1);
    frame_read(12'h130, hit, data);
    frame_end(1);
    frame_read(12'h210, hit, data);
    check_eq("al_status_event_cleared_at_commit", data[3], 0);
    check_eq("irq_word_follows_request", irq_word[3], 0);

    // DL status link and loop bits
    link_up   = 4'b1010;
    port_up   = 4'b0010;
    port_open = 4'b0011;
    repeat (4) @(negedge clk);
    frame_read(12'h110, hit, data);
    check_eq("dl_status_link_bits", data[7:4], 4'b1010);
    frame_read(12'h111, hit, data);
    check_eq("dl_status_loop_bits", {data[6], data[4], data[2], data[0]}, 4'b1100);
    check_eq("dl_status_communication_bits", {data[7], data[5], data[3], data[1]}, 4'b0010);
    frame_read(12'h210, hit, data);
    check_eq("dl_status_event_on_change", data[2], 1);
    link_up   = '0;
    port_up   = '0;
    port_open = '0;
  endtask

  // --------------------------------------------------------------------------
  // Reset of clk_core in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    logic hit;
    logic [7:0] data;
    logic [31:0] word;
    frame_write(12'h010, 8'hAB);
    frame_end(1);
    frame_write(12'h011, 8'hCD);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(5);

    // PDI write in the first cycle after the release
    rst_n = 1'b1;
    pdi_req = 1'b1; pdi_we = 1'b1; pdi_addr = 10'(12'h130 >> 2); pdi_be = 4'b0001; pdi_wdata = 32'h02;
    @(negedge clk);
    pdi_req = 1'b0; pdi_we = 1'b0;
    frame_read(12'h130, hit, data);
    check_eq("core_reset_first_cycle_pdi_write", data, 8'h02);

    // a staged write does not survive the reset
    frame_end(1);
    cycles(2);
    check_eq("core_reset_station_addr", station_addr, 16'h0000);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    start("esc_regs");
    if (perturbed("read_latency")) read_latency = PORTA_LATENCY + 1;
    build_table();
    cycles(4);
    rst_n = 1'b1;
    @(negedge clk);

    test_reset_values();
    test_commit();
    test_pdi();
    test_counters();
    test_pdi_reset();
    test_events();
    test_core_reset();
    finish();
  end

endmodule
