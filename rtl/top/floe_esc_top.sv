// ============================================================================
// floe_esc_top.sv
// Device top level, every package pin
// ============================================================================

module floe_esc_top (
  // Clock and reset
  input  wire        clk25,
  input  wire        reset_n,

  // MII port 0
  input  wire        p0_rx_clk,
  input  wire        p0_rx_dv,
  input  wire        p0_rx_er,
  input  wire [3:0]  p0_rxd,
  input  wire        p0_tx_clk,
  output wire        p0_tx_en,
  output wire [3:0]  p0_txd,
  input  wire        p0_link,
  output wire        p0_phy_reset_n,

  // MII port 1
  input  wire        p1_rx_clk,
  input  wire        p1_rx_dv,
  input  wire        p1_rx_er,
  input  wire [3:0]  p1_rxd,
  input  wire        p1_tx_clk,
  output wire        p1_tx_en,
  output wire [3:0]  p1_txd,
  input  wire        p1_link,
  output wire        p1_phy_reset_n,

  // MII port 2
  input  wire        p2_rx_clk,
  input  wire        p2_rx_dv,
  input  wire        p2_rx_er,
  input  wire [3:0]  p2_rxd,
  input  wire        p2_tx_clk,
  output wire        p2_tx_en,
  output wire [3:0]  p2_txd,
  input  wire        p2_link,
  output wire        p2_phy_reset_n,

  // MII port 3
  input  wire        p3_rx_clk,
  input  wire        p3_rx_dv,
  input  wire        p3_rx_er,
  input  wire [3:0]  p3_rxd,
  input  wire        p3_tx_clk,
  output wire        p3_tx_en,
  output wire [3:0]  p3_txd,
  input  wire        p3_link,
  output wire        p3_phy_reset_n,

  // PHY management
  output wire        mdc,
  inout  wire        mdio,

  // SII EEPROM
  output wire        eeprom_scl,
  inout  wire        eeprom_sda,

  // Distributed clocks
  output wire        sync0,
  output wire        sync1,
  input  wire        latch0,
  input  wire        latch1,

  // LEDs
  output wire        led_run,
  output wire        led_err,
  output wire [3:0]  led_link_act,

  // Encoder channels
  input  wire [15:0] ch_a,
  input  wire [15:0] ch_b,
  input  wire [15:0] ch_z,
  output wire [15:0] ch_out
);

endmodule
