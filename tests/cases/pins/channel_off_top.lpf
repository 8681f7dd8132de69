# ============================================================================
# channel_off_top.lpf
# Bad pinout, channel 3 off the top side
# ============================================================================
# expect: ch_a[3] is on C5 (left side), channels 0 to 14 belong on the top side

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# PLL outputs are derived by nextpnr from the EHXPLLL parameters.
FREQUENCY PORT "clk25"     25 MHZ;
FREQUENCY PORT "p0_rx_clk" 25 MHZ;
FREQUENCY PORT "p0_tx_clk" 25 MHZ;
FREQUENCY PORT "p1_rx_clk" 25 MHZ;
FREQUENCY PORT "p1_tx_clk" 25 MHZ;
FREQUENCY PORT "p2_rx_clk" 25 MHZ;
FREQUENCY PORT "p2_tx_clk" 25 MHZ;
FREQUENCY PORT "p3_rx_clk" 25 MHZ;
FREQUENCY PORT "p3_tx_clk" 25 MHZ;

# ----------------------------------------------------------------------------
# Clock and reset, bank 7
# ----------------------------------------------------------------------------
# clk25 is on ULC_GPLL0T_IN, the dedicated input of EHXPLL_UL. Its complement
# pin A5 is left unconnected to keep aggressors off the reference clock.
LOCATE COMP "clk25"   SITE "A4";
LOCATE COMP "reset_n" SITE "B5";

IOBUF PORT "clk25"   IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP HYSTERESIS=ON;

# ----------------------------------------------------------------------------
# MII port 0, bank 6
# ----------------------------------------------------------------------------
# PHY inputs have no internal pull because RXD, RX_DV, RX_ER and the LED pin
# used as LINK are PHY strap inputs during PHY reset.
LOCATE COMP "p0_rx_clk"      SITE "H2";
LOCATE COMP "p0_rx_dv"       SITE "G1";
LOCATE COMP "p0_rxd[0]"      SITE "J3";
LOCATE COMP "p0_rxd[1]"      SITE "K3";
LOCATE COMP "p0_rxd[2]"      SITE "H1";
LOCATE COMP "p0_rxd[3]"      SITE "K1";
LOCATE COMP "p0_rx_er"       SITE "K4";
LOCATE COMP "p0_tx_clk"      SITE "G2";
LOCATE COMP "p0_tx_en"       SITE "F1";
LOCATE COMP "p0_txd[0]"      SITE "J4";
LOCATE COMP "p0_txd[1]"      SITE "J5";
LOCATE COMP "p0_txd[2]"      SITE "K2";
LOCATE COMP "p0_txd[3]"      SITE "J1";
LOCATE COMP "p0_link"        SITE "K5";
LOCATE COMP "p0_phy_reset_n" SITE "L4";

IOBUF PORT "p0_rx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_rx_dv"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_rxd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_rxd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_rxd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_rxd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_rx_er"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_tx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_tx_en"       IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p0_txd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p0_txd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p0_txd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p0_txd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p0_link"        IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p0_phy_reset_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=4 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# MII port 1, bank 7
# ----------------------------------------------------------------------------
LOCATE COMP "p1_rx_clk"      SITE "F2";
LOCATE COMP "p1_rx_dv"       SITE "E2";
LOCATE COMP "p1_rxd[0]"      SITE "H5";
LOCATE COMP "p1_rxd[1]"      SITE "H3";
LOCATE COMP "p1_rxd[2]"      SITE "D2";
LOCATE COMP "p1_rxd[3]"      SITE "E1";
LOCATE COMP "p1_rx_er"       SITE "A2";
LOCATE COMP "p1_tx_clk"      SITE "G3";
LOCATE COMP "p1_tx_en"       SITE "F3";
LOCATE COMP "p1_txd[0]"      SITE "H4";
LOCATE COMP "p1_txd[1]"      SITE "G5";
LOCATE COMP "p1_txd[2]"      SITE "C1";
LOCATE COMP "p1_txd[3]"      SITE "D1";
LOCATE COMP "p1_link"        SITE "B1";
LOCATE COMP "p1_phy_reset_n" SITE "B2";

IOBUF PORT "p1_rx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_rx_dv"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_rxd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_rxd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_rxd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_rxd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_rx_er"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_tx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_tx_en"       IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p1_txd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p1_txd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p1_txd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p1_txd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p1_link"        IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p1_phy_reset_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=4 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# MII port 2, bank 2
# ----------------------------------------------------------------------------
LOCATE COMP "p2_rx_clk"      SITE "J20";
LOCATE COMP "p2_rx_dv"       SITE "K20";
LOCATE COMP "p2_rxd[0]"      SITE "J18";
LOCATE COMP "p2_rxd[1]"      SITE "K18";
LOCATE COMP "p2_rxd[2]"      SITE "F20";
LOCATE COMP "p2_rxd[3]"      SITE "G20";
LOCATE COMP "p2_rx_er"       SITE "C20";
LOCATE COMP "p2_tx_clk"      SITE "J19";
LOCATE COMP "p2_tx_en"       SITE "K19";
LOCATE COMP "p2_txd[0]"      SITE "G19";
LOCATE COMP "p2_txd[1]"      SITE "H20";
LOCATE COMP "p2_txd[2]"      SITE "E20";
LOCATE COMP "p2_txd[3]"      SITE "F19";
LOCATE COMP "p2_link"        SITE "D19";
LOCATE COMP "p2_phy_reset_n" SITE "D20";

IOBUF PORT "p2_rx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_rx_dv"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_rxd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_rxd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_rxd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_rxd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_rx_er"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_tx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_tx_en"       IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p2_txd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p2_txd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p2_txd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p2_txd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p2_link"        IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p2_phy_reset_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=4 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# MII port 3, bank 3
# ----------------------------------------------------------------------------
LOCATE COMP "p3_rx_clk"      SITE "L19";
LOCATE COMP "p3_rx_dv"       SITE "M19";
LOCATE COMP "p3_rxd[0]"      SITE "L18";
LOCATE COMP "p3_rxd[1]"      SITE "M18";
LOCATE COMP "p3_rxd[2]"      SITE "N18";
LOCATE COMP "p3_rxd[3]"      SITE "P17";
LOCATE COMP "p3_rx_er"       SITE "N17";
LOCATE COMP "p3_tx_clk"      SITE "L20";
LOCATE COMP "p3_tx_en"       SITE "M20";
LOCATE COMP "p3_txd[0]"      SITE "L16";
LOCATE COMP "p3_txd[1]"      SITE "L17";
LOCATE COMP "p3_txd[2]"      SITE "N16";
LOCATE COMP "p3_txd[3]"      SITE "M17";
LOCATE COMP "p3_link"        SITE "P16";
LOCATE COMP "p3_phy_reset_n" SITE "R16";

IOBUF PORT "p3_rx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_rx_dv"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_rxd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_rxd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_rxd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_rxd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_rx_er"       IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_tx_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_tx_en"       IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p3_txd[0]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p3_txd[1]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p3_txd[2]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p3_txd[3]"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "p3_link"        IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "p3_phy_reset_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=4 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# PHY management and SII EEPROM, bank 7
# ----------------------------------------------------------------------------
# The pads of eeprom_scl and eeprom_sda are open drain, so a logic 1 from the
# I2C master floats the line. The internal pull-ups only hold an idle level,
# the edges come from the board resistors.
LOCATE COMP "mdc"        SITE "C4";
LOCATE COMP "mdio"       SITE "B4";
LOCATE COMP "eeprom_scl" SITE "A3";
LOCATE COMP "eeprom_sda" SITE "B3";

IOBUF PORT "mdc"        IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "mdio"       IO_TYPE=LVCMOS33 PULLMODE=UP   DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "eeprom_scl" IO_TYPE=LVCMOS33 PULLMODE=UP   DRIVE=8 SLEWRATE=SLOW OPENDRAIN=ON;
IOBUF PORT "eeprom_sda" IO_TYPE=LVCMOS33 PULLMODE=UP   DRIVE=8 SLEWRATE=SLOW OPENDRAIN=ON;

# ----------------------------------------------------------------------------
# Distributed clocks, bank 3
# ----------------------------------------------------------------------------
LOCATE COMP "sync0"  SITE "N19";
LOCATE COMP "sync1"  SITE "N20";
LOCATE COMP "latch0" SITE "P19";
LOCATE COMP "latch1" SITE "P18";

IOBUF PORT "sync0"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sync1"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "latch0" IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "latch1" IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;

# ----------------------------------------------------------------------------
# LEDs, banks 6 and 3
# ----------------------------------------------------------------------------
LOCATE COMP "led_run"         SITE "M4";
LOCATE COMP "led_err"         SITE "N5";
LOCATE COMP "led_link_act[0]" SITE "N4";
LOCATE COMP "led_link_act[1]" SITE "P5";
LOCATE COMP "led_link_act[2]" SITE "P20";
LOCATE COMP "led_link_act[3]" SITE "R20";

IOBUF PORT "led_run"         IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_err"         IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link_act[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link_act[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link_act[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led_link_act[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# Encoder channels 0 to 14, banks 0 and 1
# ----------------------------------------------------------------------------
# Channel 6 straddles the bank boundary (ch_out[6] is in bank 1).
LOCATE COMP "ch_a[0]"     SITE "A6";
LOCATE COMP "ch_b[0]"     SITE "B6";
LOCATE COMP "ch_z[0]"     SITE "E6";
LOCATE COMP "ch_out[0]"   SITE "D6";
LOCATE COMP "ch_a[1]"     SITE "E7";
LOCATE COMP "ch_b[1]"     SITE "D7";
LOCATE COMP "ch_z[1]"     SITE "C6";
LOCATE COMP "ch_out[1]"   SITE "C7";
LOCATE COMP "ch_a[2]"     SITE "E8";
LOCATE COMP "ch_b[2]"     SITE "D8";
LOCATE COMP "ch_z[2]"     SITE "C8";
LOCATE COMP "ch_out[2]"   SITE "B8";
LOCATE COMP "ch_a[3]"     SITE "C5";
LOCATE COMP "ch_b[3]"     SITE "A8";
LOCATE COMP "ch_z[3]"     SITE "D9";
LOCATE COMP "ch_out[3]"   SITE "E9";
LOCATE COMP "ch_a[4]"     SITE "C9";
LOCATE COMP "ch_b[4]"     SITE "D10";
LOCATE COMP "ch_z[4]"     SITE "E10";
LOCATE COMP "ch_out[4]"   SITE "B9";
LOCATE COMP "ch_a[5]"     SITE "C10";
LOCATE COMP "ch_b[5]"     SITE "A9";
LOCATE COMP "ch_z[5]"     SITE "B10";
LOCATE COMP "ch_out[5]"   SITE "A10";
LOCATE COMP "ch_a[6]"     SITE "A11";
LOCATE COMP "ch_b[6]"     SITE "B11";
LOCATE COMP "ch_z[6]"     SITE "C11";
LOCATE COMP "ch_out[6]"   SITE "D11";
LOCATE COMP "ch_a[7]"     SITE "E11";
LOCATE COMP "ch_b[7]"     SITE "B12";
LOCATE COMP "ch_z[7]"     SITE "C12";
LOCATE COMP "ch_out[7]"   SITE "D12";
LOCATE COMP "ch_a[8]"     SITE "E12";
LOCATE COMP "ch_b[8]"     SITE "A12";
LOCATE COMP "ch_z[8]"     SITE "A13";
LOCATE COMP "ch_out[8]"   SITE "B13";
LOCATE COMP "ch_a[9]"     SITE "C13";
LOCATE COMP "ch_b[9]"     SITE "D13";
LOCATE COMP "ch_z[9]"     SITE "E13";
LOCATE COMP "ch_out[9]"   SITE "A14";
LOCATE COMP "ch_a[10]"    SITE "C14";
LOCATE COMP "ch_b[10]"    SITE "D14";
LOCATE COMP "ch_z[10]"    SITE "E14";
LOCATE COMP "ch_out[10]"  SITE "A15";
LOCATE COMP "ch_a[11]"    SITE "B15";
LOCATE COMP "ch_b[11]"    SITE "C15";
LOCATE COMP "ch_z[11]"    SITE "D15";
LOCATE COMP "ch_out[11]"  SITE "E15";
LOCATE COMP "ch_a[12]"    SITE "A16";
LOCATE COMP "ch_b[12]"    SITE "B16";
LOCATE COMP "ch_z[12]"    SITE "C16";
LOCATE COMP "ch_out[12]"  SITE "D16";
LOCATE COMP "ch_a[13]"    SITE "B17";
LOCATE COMP "ch_b[13]"    SITE "C17";
LOCATE COMP "ch_z[13]"    SITE "A17";
LOCATE COMP "ch_out[13]"  SITE "B18";
LOCATE COMP "ch_a[14]"    SITE "A18";
LOCATE COMP "ch_b[14]"    SITE "B19";
LOCATE COMP "ch_z[14]"    SITE "A19";
LOCATE COMP "ch_out[14]"  SITE "B20";

# ----------------------------------------------------------------------------
# Encoder channel 15, bank 2
# ----------------------------------------------------------------------------
LOCATE COMP "ch_a[15]"    SITE "D18";
LOCATE COMP "ch_b[15]"    SITE "E17";
LOCATE COMP "ch_z[15]"    SITE "E18";
LOCATE COMP "ch_out[15]"  SITE "F18";

# ----------------------------------------------------------------------------
# Encoder channel I/O standard
# ----------------------------------------------------------------------------
# Inputs are pulled down so that an unfitted channel counts nothing.
IOBUF PORT "ch_a[0]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[0]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[0]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[0]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[1]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[1]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[1]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[1]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[2]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[2]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[2]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[2]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[3]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[3]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[3]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[3]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[4]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[4]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[4]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[4]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[5]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[5]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[5]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[5]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[6]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[6]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[6]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[6]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[7]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[7]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[7]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[7]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[8]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[8]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[8]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[8]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[9]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[9]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[9]"    IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[9]"  IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[10]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[10]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[10]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[11]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[11]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[11]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[12]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[12]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[12]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[13]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[13]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[13]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[14]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[14]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[14]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "ch_a[15]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_b[15]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_z[15]"   IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "ch_out[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
