// ============================================================================
// tb_top.sv
// Self-checking top-level testbench of floe_esc_top
// ============================================================================

`timescale 1ps / 1ps

module tb_top #(
  parameter string FW_HEX         = "",
  parameter int    FW_PROTECT_END = 0,
  parameter string SII_HEX        = ""
);
  import tb_pkg::*;
  import floe_esc_pkg::*;

  localparam int POR_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic       clk25;
  logic       reset_n = 1'b0;
  logic [3:0] rx_clk, rx_dv, rx_er, tx_clk, tx_en, link, phy_reset_n;
  logic [3:0] rxd [4];
  logic [3:0] txd [4];
  wire        mdio, eeprom_sda;
  logic       mdc, eeprom_scl, sync0, sync1, led_run, led_err;
  logic [3:0] led_link_act;
  logic [15:0] ch_out;
  logic [15:0] ch_a = '0, ch_b = '0, ch_z = '0;
  logic        latch0 = 1'b0, latch1 = 1'b0;

  pullup (mdio);
  pullup (eeprom_sda);

  tb_clock osc (.clk(clk25));

  tb_mii_phy #(.PORT(0)) phy0 (.rx_clk(rx_clk[0]), .rx_dv(rx_dv[0]), .rx_er(rx_er[0]), .rxd(rxd[0]),
                               .tx_clk(tx_clk[0]), .tx_en(tx_en[0]), .txd(txd[0]), .link(link[0]));
  tb_mii_phy #(.PORT(1)) phy1 (.rx_clk(rx_clk[1]), .rx_dv(rx_dv[1]), .rx_er(rx_er[1]), .rxd(rxd[1]),
                               .tx_clk(tx_clk[1]), .tx_en(tx_en[1]), .txd(txd[1]), .link(link[1]));
  tb_mii_phy #(.PORT(2)) phy2 (.rx_clk(rx_clk[2]), .rx_dv(rx_dv[2]), .rx_er(rx_er[2]), .rxd(rxd[2]),
                               .tx_clk(tx_clk[2]), .tx_en(tx_en[2]), .txd(txd[2]), .link(link[2]));
  tb_mii_phy #(.PORT(3)) phy3 (.rx_clk(rx_clk[3]), .rx_dv(rx_dv[3]), .rx_er(rx_er[3]), .rxd(rxd[3]),
                               .tx_clk(tx_clk[3]), .tx_en(tx_en[3]), .txd(txd[3]), .link(link[3]));

  floe_esc_top #(
    .POR_CYCLES     (POR_CYCLES),
    .FW_HEX         (FW_HEX),
    .FW_PROTECT_END (FW_PROTECT_END)
  ) dut (
    .clk25          (clk25),
    .reset_n        (reset_n),
    .p0_rx_clk      (rx_clk[0]), .p0_rx_dv (rx_dv[0]), .p0_rx_er (rx_er[0]), .p0_rxd (rxd[0]),
    .p0_tx_clk      (tx_clk[0]), .p0_tx_en (tx_en[0]), .p0_txd   (txd[0]),
    .p0_link        (link[0]),   .p0_phy_reset_n (phy_reset_n[0]),
    .p1_rx_clk      (rx_clk[1]), .p1_rx_dv (rx_dv[1]), .p1_rx_er (rx_er[1]), .p1_rxd (rxd[1]),
    .p1_tx_clk      (tx_clk[1]), .p1_tx_en (tx_en[1]), .p1_txd   (txd[1]),
    .p1_link        (link[1]),   .p1_phy_reset_n (phy_reset_n[1]),
    .p2_rx_clk      (rx_clk[2]), .p2_rx_dv (rx_dv[2]), .p2_rx_er (rx_er[2]), .p2_rxd (rxd[2]),
    .p2_tx_clk      (tx_clk[2]), .p2_tx_en (tx_en[2]), .p2_txd   (txd[2]),
    .p2_link        (link[2]),   .p2_phy_reset_n (phy_reset_n[2]),
    .p3_rx_clk      (rx_clk[3]), .p3_rx_dv (rx_dv[3]), .p3_rx_er (rx_er[3]), .p3_rxd (rxd[3]),
    .p3_tx_clk      (tx_clk[3]), .p3_tx_en (tx_en[3]), .p3_txd   (txd[3]),
    .p3_link        (link[3]),   .p3_phy_reset_n (phy_reset_n[3]),
    .mdc            (mdc),
    .mdio           (mdio),
    .eeprom_scl     (eeprom_scl),
    .eeprom_sda     (eeprom_sda),
    .sync0          (sync0),
    .sync1          (sync1),
    .latch0         (latch0),
    .latch1         (latch1),
    .led_run        (led_run),
    .led_err        (led_err),
    .led_link_act   (led_link_act),
    .ch_a           (ch_a),
    .ch_b           (ch_b),
    .ch_z           (ch_z),
    .ch_out         (ch_out)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A private generator keeps runs repeatable for one +seed across
  // simulator versions.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng_next() % longint'(high - low + 1));
  endfunction

  function automatic real rng_real(real low, real high);
    return low + (high - low) * real'(rng_next() % 1000001) / 1.0e6;
  endfunction

  // --------------------------------------------------------------------------
  // Clocking and power-up
  // --------------------------------------------------------------------------
  real local_ppm;
  real remote_ppm [4];
  real tx_phase   [4];
  real rx_phase   [4];
  bit  fixed_ppm = 1'b0;

  function automatic void pick_phases();
    if (!fixed_ppm) begin
      local_ppm = rng_real(-100.0, 100.0);
      for (int p = 0; p < 4; p++) remote_ppm[p] = rng_real(-100.0, 100.0);
    end
    for (int p = 0; p < 4; p++) begin
      tx_phase[p] = rng_real(0.0, 39999.0);
      rx_phase[p] = rng_real(0.0, 39999.0);
    end
  endfunction

  task automatic start_port_clocks(int p);
    real origin = $realtime + 1000.0 + rx_phase[p];
    case (p)
      0: begin
        phy0.rx_osc.start(remote_ppm[0], origin);
        phy0.tx_osc.start_locked(osc.period_ps, osc.origin_ps, tx_phase[0]);
        phy0.rx_skew_ps = longint'(rng_range(2000, 8000));
      end
      1: begin
        phy1.rx_osc.start(remote_ppm[1], origin);
        phy1.tx_osc.start_locked(osc.period_ps, osc.origin_ps, tx_phase[1]);
        phy1.rx_skew_ps = longint'(rng_range(2000, 8000));
      end
      2: begin
        phy2.rx_osc.start(remote_ppm[2], origin);
        phy2.tx_osc.start_locked(osc.period_ps, osc.origin_ps, tx_phase[2]);
        phy2.rx_skew_ps = longint'(rng_range(2000, 8000));
      end
      default: begin
        phy3.rx_osc.start(remote_ppm[3], origin);
        phy3.tx_osc.start_locked(osc.period_ps, osc.origin_ps, tx_phase[3]);
        phy3.rx_skew_ps = longint'(rng_range(2000, 8000));
      end
    endcase
  endtask

  task automatic set_link(int p, bit up);
    case (p)
      0: phy0.link = up;
      1: phy1.link = up;
      2: phy2.link = up;
      default: phy3.link = up;
    endcase
  endtask

  task automatic set_echo(int p, bit on, longint delay_ps);
    case (p)
      1: begin phy1.echo_enable = on; phy1.echo_delay_ps = delay_ps; end
      2: begin phy2.echo_enable = on; phy2.echo_delay_ps = delay_ps; end
      3: begin phy3.echo_enable = on; phy3.echo_delay_ps = delay_ps; end
      default: ;
    endcase
  endtask

  // Wait for port_up to match the wanted set, then hand the state to the model
  task automatic wait_ports(bit [3:0] want, longint timeout_ps, string what);
    longint limit = $time + timeout_ps;
    while (dut.port_up != want && $time < limit) #(100_000);
    check(dut.port_up == want, $sformatf("%s: port_up %04b, expected %04b", what, dut.port_up, want));
    for (int p = 0; p < 4; p++) begin
      model_port(p, dut.port_up[p]);
      esc_model_set_link(model, p, int'(link[p]));
    end
  endtask

  task automatic power_up(bit [3:0] links, bit [3:0] echo = 4'b1110, longint echo_ps = 400_000,
                          bit wait_up = 1'b1);
    pick_phases();
    $display("CLOCKS %s local=%0.1f ppm remote=%0.1f %0.1f %0.1f %0.1f ppm", test_name, local_ppm,
             remote_ppm[0], remote_ppm[1], remote_ppm[2], remote_ppm[3]);
    osc.start(local_ppm, rng_real(1000.0, 41000.0));
    for (int p = 0; p < 4; p++) start_port_clocks(p);
    for (int p = 1; p < 4; p++)
      set_echo(p, links[p] && echo[p], echo_ps + longint'(rng_range(0, 40000)));
    #(2_000_000);
    reset_n = 1'b1;
    for (int p = 0; p < 4; p++) set_link(p, links[p]);
    if (wait_up) wait_ports(links, 200_000_000, "power-up");
  endtask

  // Link down, new PHY phases, link up
  task automatic relink(bit [3:0] ports, bit [3:0] final_up);
    for (int p = 0; p < 4; p++) if (ports[p]) set_link(p, 1'b0);
    #(3_000_000);
    pick_phases();
    for (int p = 0; p < 4; p++) if (ports[p]) start_port_clocks(p);
    #(2_000_000);
    for (int p = 0; p < 4; p++) if (ports[p]) set_link(p, 1'b1);
    wait_ports(final_up, 200_000_000, "link-up");
  endtask

  function automatic bit any_busy();
    return phy0.busy() || phy1.busy() || phy2.busy() || phy3.busy();
  endfunction

  // Quiet once no PHY has had anything to do for 4 us
  task automatic wait_quiet(longint timeout_ps = 2_000_000_000);
    longint limit = $time + timeout_ps;
    int     idle  = 0;
    while (idle < 4 && $time < limit) begin
      #(1_000_000);
      idle = any_busy() ? 0 : idle + 1;
    end
    if (idle < 4) fail("traffic did not stop before the time-out");
  endtask

  // --------------------------------------------------------------------------
  // Frame building
  // --------------------------------------------------------------------------
  bytes_t no_data;

  // Every datagram gets its own index, so frames of equal content stay
  // distinct when a disruption drops some of them.
  int next_index = 1;

  function automatic int pick_index(int index);
    if (index != 0) return index;
    next_index = next_index == 255 ? 1 : next_index + 1;
    return next_index;
  endfunction

  function automatic void dg(int cmd, int address, bytes_t data, int length = -1,
                             int index = 0, bit circulating = 1'b0);
    tb_frame_datagram(cmd, pick_index(index), address, length < 0 ? data.size() : length, 0, 0,
                      circulating);
    foreach (data[i]) tb_frame_data(int'(data[i]));
  endfunction

  function automatic void dg_zero(int cmd, int address, int length, int index = 0);
    tb_frame_datagram(cmd, pick_index(index), address, length, 0, 0, 0);
    for (int i = 0; i < length; i++) tb_frame_data(0);
  endfunction

  function automatic bytes_t built(int length);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(8'(tb_frame_byte(i)));
    return frame;
  endfunction

  function automatic bytes_t frame_now(bit bad_fcs = 1'b0, bit vlan = 1'b0);
    return built(tb_frame_build(vlan, 16'h88A4, 1, -1, 1, bad_fcs));
  endfunction

  function automatic int phys(int adp, int ado);
    return (ado << 16) | (adp & 16'hFFFF);
  endfunction

  function automatic bytes_t le16(int value);
    bytes_t data;
    data.push_back(8'(value));
    data.push_back(8'(value >> 8));
    return data;
  endfunction

  function automatic bytes_t pattern(int count, int seed);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'(seed + 37 * i + (i >> 3)));
    return data;
  endfunction

  // FMMU register image, 16 bytes
  function automatic bytes_t fmmu_image(int log_start, int length, int log_bit, int stop_bit,
                                        int phys_start, int phys_bit, int kind, bit active = 1);
    bytes_t data;
    for (int i = 0; i < 4; i++) data.push_back(8'(log_start >> (8 * i)));
    data.push_back(8'(length));
    data.push_back(8'(length >> 8));
    data.push_back(8'(log_bit));
    data.push_back(8'(stop_bit));
    data.push_back(8'(phys_start));
    data.push_back(8'(phys_start >> 8));
    data.push_back(8'(phys_bit));
    data.push_back(8'(kind));
    data.push_back(8'(active));
    data.push_back(0);
    data.push_back(0);
    data.push_back(0);
    return data;
  endfunction

  // SyncManager register image, 8 bytes
  function automatic bytes_t sm_image(int start, int length, int control, int activate);
    bytes_t data;
    data.push_back(8'(start));
    data.push_back(8'(start >> 8));
    data.push_back(8'(length));
    data.push_back(8'(length >> 8));
    data.push_back(8'(control));
    data.push_back(0);
    data.push_back(8'(activate));
    data.push_back(0);
    return data;
  endfunction

  task automatic send0(bytes_t frame, string tag, int gap = 24);
    phy0.send(frame, tag, gap);
  endtask

  task automatic send_at(int p, bytes_t frame, string tag, int gap = 24, int er_nibble = -1,
                         int nibbles = -1, int action = 0, int action_nibble = -1,
                         longint action_ps = 0, int preamble = 16, bit model_skip = 1'b0,
                         bit strict = 1'b0);
    case (p)
      0: phy0.send(frame, tag, gap, er_nibble, nibbles, action, action_nibble, action_ps, preamble,
                   model_skip, 1'b0, strict);
      1: phy1.send(frame, tag, gap, er_nibble, nibbles, action, action_nibble, action_ps, preamble,
                   model_skip, 1'b0, strict);
      2: phy2.send(frame, tag, gap, er_nibble, nibbles, action, action_nibble, action_ps, preamble,
                   model_skip, 1'b0, strict);
      default: phy3.send(frame, tag, gap, er_nibble, nibbles, action, action_nibble, action_ps,
                         preamble, model_skip, 1'b0, strict);
    endcase
  endtask

  function automatic longint last_tx_time();
    longint latest = phy0.tx_last_time;
    if (phy1.tx_last_time > latest) latest = phy1.tx_last_time;
    if (phy2.tx_last_time > latest) latest = phy2.tx_last_time;
    if (phy3.tx_last_time > latest) latest = phy3.tx_last_time;
    return latest;
  endfunction

  task automatic stop_tx_clock(int p);
    case (p)
      0: phy0.tx_osc.hold(1'b1);
      1: phy1.tx_osc.hold(1'b1);
      2: phy2.tx_osc.hold(1'b1);
      default: phy3.tx_osc.hold(1'b1);
    endcase
  endtask

  task automatic run_tx_clock(int p);
    case (p)
      0: phy0.tx_osc.hold(1'b0);
      1: phy1.tx_osc.hold(1'b0);
      2: phy2.tx_osc.hold(1'b0);
      default: phy3.tx_osc.hold(1'b0);
    endcase
  endtask

  task automatic hold_rx_clock(int p, bit stop);
    case (p)
      0: phy0.rx_osc.hold(stop);
      1: phy1.rx_osc.hold(stop);
      2: phy2.rx_osc.hold(stop);
      default: phy3.rx_osc.hold(stop);
    endcase
  endtask

  // Model memory survives a reset of the core domain, as the specification's
  // process memory does.
  function automatic void model_core_reset();
    int saved [int];
    for (int a = 16'h0F80; a < 65536; a++) saved[a] = esc_model_mem(model, a);
    esc_model_reset(model);
    foreach (saved[a]) esc_model_set_mem(model, a, saved[a]);
    for (int i = 0; i < 4; i++) live_seen[i] = '1;
  endfunction

  // One frame with one datagram into port 0
  task automatic one(int cmd, int address, bytes_t data, string tag);
    tb_frame_clear();
    dg(cmd, address, data);
    send0(frame_now(), tag);
  endtask

  task automatic one_read(int cmd, int address, int length, string tag);
    tb_frame_clear();
    dg_zero(cmd, address, length);
    send0(frame_now(), tag);
  endtask

  // Station address 0x1001 through auto-increment, as a master does
  localparam int STATION = 16'h1001;

  task automatic configure_station();
    one(CMD_APWR, phys(0, 16'h0010), le16(STATION), "set station address");
  endtask

  // --------------------------------------------------------------------------
  // PDI side of the reference model
  // --------------------------------------------------------------------------
  // Port B accesses of io_engine and the PDI bridge are replayed into the
  // model at their acknowledge, and the live register bits that only the
  // hardware produces are copied into it when they change.
  logic [31:0] live_seen [4];
  logic [31:0] live_now [4];

  assign live_now[0] = 32'(dut.registers.dl_status[1:0]);
  assign live_now[1] = 32'(!dut.registers.pd_expired);
  assign live_now[2] = dut.registers.al_event_request & 32'h4E;
  assign live_now[3] = 32'(dut.registers.latch_event);

  initial for (int i = 0; i < 4; i++) live_seen[i] = '1;

  always @(posedge dut.clk_core) begin
    if (model != null) begin
      for (int c = 0; c < 2; c++) begin
        if (dut.client_ack[c]) begin
          if (dut.client_we[c])
            esc_model_pdi_write_word(model, int'(dut.client_addr[c]), int'(dut.client_be[c]),
                                     int'(dut.client_wdata[c]));
          else
            void'(esc_model_pdi_read_word(model, int'(dut.client_addr[c]), int'(dut.client_be[c])));
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (live_now[i] != live_seen[i]) begin
          esc_model_set_live(model, i, int'(live_now[i]));
          live_seen[i] = live_now[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel, DC and CPU-side models
  // --------------------------------------------------------------------------
  `include "tb_env_io.svh"
  `include "tb_env_dc.svh"
  `include "tb_env_cpu.svh"
  `include "tb_master.svh"

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  string selected = "";
  bit    started  = 1'b0;
  bit    claimed  = 1'b0;

  `include "tb_tests.svh"

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string name;
    int    seed = 1;
    longint limit_us = 0;

    if (!$value$plusargs("test=%s", name)) name = "";
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("corrupt_expected=%d", corrupt_at)) ;
    if ($value$plusargs("corrupt_reroute=%d", corrupt_reroute)) ;
    void'($value$plusargs("limit_us=%d", limit_us));
    rng_state = rng_state ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(rng_next());
    test_name = name;
    model     = esc_model_new();
    $display("TEST %s seed=%0d", name, seed);

    if (limit_us > 0) begin
      fork
        begin
          #(limit_us * 1_000_000);
          fail($sformatf("simulation time limit of %0d us reached", limit_us));
          finish_run();
        end
      join_none
    end

    selected = name;
    started  = 1'b1;
    #(1);
    if (!claimed) begin
      fail($sformatf("unknown test '%s'", name));
      finish_run();
    end
  end

  task automatic finish_run();
    if (esc_model_errors(model) != 0)
      fail($sformatf("reference model reported %0d call errors", esc_model_errors(model)));
    $display("FRAMES %s matched=%0d", test_name, quiet_checks);
    $display("%0d passed, %0d failed", pass_count, fail_count);
    if (fail_count != 0 || pass_count == 0) $fatal(1, "test %s failed", test_name);
    $finish;
  endtask

endmodule
