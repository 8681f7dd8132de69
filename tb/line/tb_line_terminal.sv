// ============================================================================
// tb_line_terminal.sv
// One terminal with its oscillator, EEPROM and PHY management
// ============================================================================

`timescale 1ps / 1ps

module tb_line_terminal #(
  parameter string FW_HEX         = "",
  parameter int    FW_PROTECT_END = 0,
  parameter string SII_HEX        = ""
) (
  input  logic       reset_n,
  input  logic [3:0] rx_clk,
  input  logic [3:0] rx_dv,
  input  logic [3:0] rx_er,
  input  logic [3:0] rxd [4],
  input  logic [3:0] tx_clk,
  output logic [3:0] tx_en,
  output logic [3:0] txd [4],
  input  logic [3:0] link
);
  import tb_pkg::*;

  localparam int POR_CYCLES = 64;

  logic        clk25;
  logic [3:0]  phy_reset_n;
  wire         mdio, eeprom_sda;
  logic        mdc, eeprom_scl, sync0, sync1, led_run, led_err;
  logic [3:0]  led_link_act;
  logic [15:0] ch_out;
  logic [15:0] ch_a = '0, ch_b = '0, ch_z = '0;
  logic        latch0 = 1'b0, latch1 = 1'b0;

  pullup (mdio);
  pullup (eeprom_sda);

  tb_clock osc (.clk(clk25));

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
  // EEPROM and MDIO models of the top-level testbench
  // --------------------------------------------------------------------------
  `include "tb_env_cpu.svh"

  // --------------------------------------------------------------------------
  // System time at an instant
  // --------------------------------------------------------------------------
  // The register holds the time of the core edge that loaded it. Between
  // edges the time is carried on at 1 ns per ns, so two terminals can be
  // compared at any instant without the 10 ns step of either.
  longint core_edge_ps = 0;

  always @(posedge dut.clk_core) core_edge_ps = $time;

  // Valid only when no core edge of this terminal falls in the current step
  function automatic real time_at(longint at_ps);
    return real'(longint'(dut.system_time)) + real'(at_ps - core_edge_ps) / 1000.0;
  endfunction

  function automatic bit edge_now();
    return core_edge_ps == $time;
  endfunction

endmodule
