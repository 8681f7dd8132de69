// ============================================================================
// tb_xcheck_top.sv
// Four-state check of every device output after reset
// ============================================================================

`timescale 1ps / 1ps

module tb_xcheck_top #(
  parameter int PROTECT_END = 0
);

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  // Port 0 and port 1 have running PHY clocks and port 0 has its link up.
  // Ports 2 and 3 have no clock and no link, as with an unplugged PHY.
  reg clk25   = 1'b0;
  reg reset_n = 1'b0;
  reg rx_clk0 = 1'b0;
  reg tx_clk0 = 1'b0;
  reg rx_clk1 = 1'b0;
  reg tx_clk1 = 1'b0;

  always #20000 clk25   = !clk25;
  always #19996 rx_clk0 = !rx_clk0;
  always #20000 tx_clk0 = !tx_clk0;
  always #20004 rx_clk1 = !rx_clk1;
  always #20000 tx_clk1 = !tx_clk1;

  initial #2000000 reset_n = 1'b1;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  wire        p0_tx_en, p1_tx_en, p2_tx_en, p3_tx_en;
  wire [3:0]  p0_txd, p1_txd, p2_txd, p3_txd;
  wire        p0_phy_reset_n, p1_phy_reset_n, p2_phy_reset_n, p3_phy_reset_n;
  wire        mdc, eeprom_scl, sync0, sync1, led_run, led_err;
  wire [3:0]  led_link_act;
  wire [15:0] ch_out;
  tri1        mdio, eeprom_sda;

  floe_esc_top #(
    .POR_CYCLES      (64),
    .UP_DELAY_CYCLES (500),
    .FW_PROTECT_END  (PROTECT_END)
  ) dut (
    .clk25          (clk25),
    .reset_n        (reset_n),
    .p0_rx_clk      (rx_clk0),
    .p0_rx_dv       (1'b0),
    .p0_rx_er       (1'b0),
    .p0_rxd         (4'h0),
    .p0_tx_clk      (tx_clk0),
    .p0_tx_en       (p0_tx_en),
    .p0_txd         (p0_txd),
    .p0_link        (1'b1),
    .p0_phy_reset_n (p0_phy_reset_n),
    .p1_rx_clk      (rx_clk1),
    .p1_rx_dv       (1'b0),
    .p1_rx_er       (1'b0),
    .p1_rxd         (4'h0),
    .p1_tx_clk      (tx_clk1),
    .p1_tx_en       (p1_tx_en),
    .p1_txd         (p1_txd),
    .p1_link        (1'b0),
    .p1_phy_reset_n (p1_phy_reset_n),
    .p2_rx_clk      (1'b0),
    .p2_rx_dv       (1'b0),
    .p2_rx_er       (1'b0),
    .p2_rxd         (4'h0),
    .p2_tx_clk      (1'b0),
    .p2_tx_en       (p2_tx_en),
    .p2_txd         (p2_txd),
    .p2_link        (1'b0),
    .p2_phy_reset_n (p2_phy_reset_n),
    .p3_rx_clk      (1'b0),
    .p3_rx_dv       (1'b0),
    .p3_rx_er       (1'b0),
    .p3_rxd         (4'h0),
    .p3_tx_clk      (1'b0),
    .p3_tx_en       (p3_tx_en),
    .p3_txd         (p3_txd),
    .p3_link        (1'b0),
    .p3_phy_reset_n (p3_phy_reset_n),
    .mdc            (mdc),
    .mdio           (mdio),
    .eeprom_scl     (eeprom_scl),
    .eeprom_sda     (eeprom_sda),
    .sync0          (sync0),
    .sync1          (sync1),
    .latch0         (1'b0),
    .latch1         (1'b0),
    .led_run        (led_run),
    .led_err        (led_err),
    .led_link_act   (led_link_act),
    .ch_a           (16'h0000),
    .ch_b           (16'h0000),
    .ch_z           (16'h0000),
    .ch_out         (ch_out)
  );

  wire clk_core   = dut.clk_core;
  wire rst_core_n = dut.rst_core_n;

`ifdef XCHECK_BAD_CASE
  wire bad_valid;

  xcheck_unreset bad_case (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .valid      (bad_valid)
  );
`endif

  // --------------------------------------------------------------------------
  // Checked pins
  // --------------------------------------------------------------------------
  // Every pin is sampled on each falling clk_core edge once the core domain
  // is out of reset. TXD counts only while TX_EN is high.
  localparam integer GROUPS = 18;
  localparam integer BAD    = GROUPS - 1;

  reg [GROUPS-1:0] seen_unknown = '0;
  reg [GROUPS-1:0] sampled      = '0;
  string           group_name [GROUPS];

  initial begin
    group_name[0]   = "p0_tx_en";
    group_name[1]   = "p1_tx_en";
    group_name[2]   = "p2_tx_en";
    group_name[3]   = "p3_tx_en";
    group_name[4]   = "txd while tx_en";
    group_name[5]   = "phy_reset_n";
    group_name[6]   = "mdc";
    group_name[7]   = "mdio";
    group_name[8]   = "eeprom_scl";
    group_name[9]   = "eeprom_sda";
    group_name[10]  = "sync0";
    group_name[11]  = "sync1";
    group_name[12]  = "led_run";
    group_name[13]  = "led_err";
    group_name[14]  = "led_link_act";
    group_name[15]  = "ch_out";
    group_name[16]  = "cpu port B request";
    group_name[BAD] = "xcheck_unreset.valid";
  end

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic sample(input integer index, input logic [63:0] value);
    sampled[index] = 1'b1;
    if (unknown(value) && !seen_unknown[index]) begin
      seen_unknown[index] = 1'b1;
      $display("FAIL %s: unknown value %b at %0t ps", group_name[index], value[15:0], $time);
    end
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      sample(0,  {63'd0, p0_tx_en});
      sample(1,  {63'd0, p1_tx_en});
      sample(2,  {63'd0, p2_tx_en});
      sample(3,  {63'd0, p3_tx_en});
      sample(4,  {48'd0, p0_tx_en ? p0_txd : 4'h0, p1_tx_en ? p1_txd : 4'h0,
                  p2_tx_en ? p2_txd : 4'h0, p3_tx_en ? p3_txd : 4'h0});
      sample(5,  {60'd0, p0_phy_reset_n, p1_phy_reset_n, p2_phy_reset_n, p3_phy_reset_n});
      sample(6,  {63'd0, mdc});
      sample(7,  {63'd0, mdio});
      sample(8,  {63'd0, eeprom_scl});
      sample(9,  {63'd0, eeprom_sda});
      sample(10, {63'd0, sync0});
      sample(11, {63'd0, sync1});
      sample(12, {63'd0, led_run});
      sample(13, {63'd0, led_err});
      sample(14, {60'd0, led_link_act});
      sample(15, {48'd0, ch_out});
      if (dut.rst_cpu_n === 1'b1) sample(16, {63'd0, dut.client_req[1]});
`ifdef XCHECK_BAD_CASE
      sample(BAD, {63'd0, bad_valid});
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  integer passed       = 0;
  integer failed       = 0;
  integer start_x      = 0;
  integer cpu_accesses = 0;
  integer scl_edges    = 0;
  reg     scl_last     = 1'b1;

  always @(posedge clk_core) begin
    if (dut.client_ack[1] === 1'b1 && cpu_accesses == 0)
      $display("first CPU port B access at %0t ps", $time);
    if (dut.client_ack[1] === 1'b1) cpu_accesses = cpu_accesses + 1;
    if (eeprom_scl !== scl_last) begin
      if (eeprom_scl === 1'b0) scl_edges = scl_edges + 1;
      scl_last = eeprom_scl;
    end
  end

  // The run must start from unknown state, or it shows nothing
  initial begin
    #1;
    start_x = unknown({63'd0, dut.rst_core_n}) + unknown({63'd0, dut.rst_cpu_n})
            + unknown({63'd0, dut.port_up[0]}) + unknown({63'd0, dut.client_req[1]})
            + unknown({63'd0, led_run}) + unknown({63'd0, mdc}) + unknown({63'd0, sync0})
            + unknown({48'd0, ch_out});
    $display("unknown at 1 ps: %0d of 8 signals", start_x);
  end

  integer run_us = 150;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    #(run_us * 1000000);
    $display("port 0 up %b, CPU port B accesses %0d, EEPROM clock falls %0d",
             dut.port_up[0], cpu_accesses, scl_edges);
    if (cpu_accesses == 0) begin
      $display("FAIL the firmware made no port B access");
      failed = failed + 1;
    end
    if (start_x == 0) begin
      $display("FAIL no signal was unknown at the start");
      failed = failed + 1;
    end
    if (dut.rst_core_n !== 1'b1 || dut.rst_cpu_n !== 1'b1) begin
      $display("FAIL reset never ended: rst_core_n %b, rst_cpu_n %b", dut.rst_core_n, dut.rst_cpu_n);
      failed = failed + 1;
    end
    if (dut.port_up[0] !== 1'b1) begin
      $display("FAIL port 0 did not come up");
      failed = failed + 1;
    end
    for (int i = 0; i < GROUPS; i++) begin
`ifndef XCHECK_BAD_CASE
      if (i == BAD) continue;
`endif
      if (!sampled[i]) begin
        $display("FAIL %s: never sampled", group_name[i]);
        failed = failed + 1;
      end else if (seen_unknown[i]) begin
        failed = failed + 1;
      end else begin
        $display("PASS %s", group_name[i]);
        passed = passed + 1;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
