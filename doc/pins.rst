==========================
floe-esc Pin and Bank Plan
==========================

1 Design
========

floe-esc is placed in an LFE5U-85F, speed grade 8, in the CABGA381 package.
The device top level ``floe_esc_top`` has 140 port bits and every one of them
has its own ball. The board is fabricated from this plan, so no pin moves
afterwards, including for the later release. Every bank is supplied at 3.3 V
and every pin uses LVCMOS33.

MII ports 0 and 1 are placed on the left side (banks 6 and 7) and ports 2
and 3 on the right side (banks 2 and 3). The encoder channels 0 to 14 fill the
top side (banks 0 and 1). Channel 15, the oscillator and the shared lines are
placed on spare left and right balls. Bank 8 on the bottom side carries the
configuration interface and no user I/O. The constraints are in
``constraints/floe_esc.lpf``. Ball, bank and special-function data are taken
from the Trellis database (``iodb.json`` of the LFE5U-85F).

2 Banks
=======

The use of each bank is given in the following table.

====  ======  =====  =====  ====  =====
Bank  Side    VCCIO  Balls  Used  Spare
====  ======  =====  =====  ====  =====
0     top     3.3 V  27     27    0
1     top     3.3 V  33     33    0
2     right   3.3 V  34     19    15
3     right   3.3 V  33     21    12
6     left    3.3 V  33     19    14
7     left    3.3 V  32     21    11
8     bottom  3.3 V  13     0     13
all                  205    140   65
====  ======  =====  =====  ====  =====

Of the 205 balls of the package, 13 are in bank 8, which leaves 192 for user
I/O. The design uses 140 of them (68% of 205, 73% of 192) and leaves 52 spare
user balls, all on the left and right sides. The first estimate was about 143
pins, and the fixed port list needs 140. The top side is full, so channel
6 straddles banks 0 and 1 (``ch_out[6]`` is in bank 1). Bank 8 is supplied at
3.3 V as well, so the configuration flash is a 3.3 V part.

The spare balls are listed in the following table. They are not connected on
the board.

====  ==============================================================
Bank  Spare balls
====  ==============================================================
2     C18, D17, E16, F16, F17, G18, G16, H16, H18, H17, J17, J16,
      K16, K17, E19
3     R17, T16, T20, U20, T19, R18, U19, T18, U18, U17, U16, T17
6     L5, M5, N3, M3, L3, L2, N2, M1, L1, N1, P1, P2, P3, P4
7     A5, C5, E4, D5, C3, D3, F4, E3, E5, F5, C2
====  ==============================================================

3 Clock Pins
============

3.1 PHY clocks
--------------

Every RX_CLK and TX_CLK is placed on a primary clock pin, so it reaches a
dedicated clock control block (DCC) and the global network without general
routing. Ports 0 and 1 use PCLKT6_0, PCLKT6_1, PCLKT7_0 and PCLKT7_1, and
ports 2 and 3 use PCLKT2_0, PCLKT2_1, PCLKT3_0 and PCLKT3_1. All eight true
pins of these pairs are bonded in CABGA381, so the plan needs no deviation.
The complement balls (PCLKC) carry RX_DV and TX_EN as ordinary single-ended
I/O. The clock pins are listed in the following table, with the DCC that the
probe run of section 8 routed each one to.

=========  ====  ========  ===========================
Clock      Ball  Function  Route to the global network
=========  ====  ========  ===========================
p0_rx_clk  H2    PCLKT6_0  G_JPCLKT60, LDCC0
p0_tx_clk  G2    PCLKT6_1  G_JPCLKT61, LDCC1
p1_rx_clk  F2    PCLKT7_0  G_JPCLKT70, LDCC2
p1_tx_clk  G3    PCLKT7_1  G_JPCLKT71, LDCC3
p2_rx_clk  J20   PCLKT2_0  G_JPCLKT20, RDCC0
p2_tx_clk  J19   PCLKT2_1  G_JPCLKT21, RDCC1
p3_rx_clk  L19   PCLKT3_0  G_JPCLKT30, RDCC2
p3_tx_clk  L20   PCLKT3_1  G_JPCLKT31, RDCC3
=========  ====  ========  ===========================

The other signals of each port are placed in the bank of its clock pins and
within 9 rows of them (rows 35 to 44 for ports 1 and 2, rows 47 to 56 for
ports 0 and 3). This keeps the skew between the data and clock pins of a port
small. The I/O timing itself is budgeted in
doc/timing_budget.rst.

The remote RX clocks may run 100 ppm fast, which shortens the period by 4 ps.
That is far inside any margin, so every PHY clock is constrained at 25 MHz.

3.2 Oscillator
--------------

The 25 MHz oscillator (``clk25``) is placed on A4, the ULC_GPLL0T_IN pin,
which feeds EHXPLL_UL (site X1/Y4) through its dedicated reference input. The
bonded GPLL inputs of CABGA381 and the PLL that each one reached in the probe
run are given in the following table.

====  =============  ====  ==========
Ball  Function       Bank  PLL site
====  =============  ====  ==========
A4    ULC_GPLL0T_IN  7     EHXPLL_UL
A6    ULC_GPLL1T_IN  0     EHXPLL_UL
A19   URC_GPLL1T_IN  1     EHXPLL_UR
C18   URC_GPLL0T_IN  2     EHXPLL_UR
P3    LLC_GPLL0T_IN  6     EHXPLL_LL
U16   LRC_GPLL0T_IN  3     EHXPLL_LR
====  =============  ====  ==========

A6 and A19 are taken by channels. The four side inputs are equivalent for the
design, and A4 was chosen because it is at the top of bank 7, away from the MII
groups. Its complement ball A5 is left unconnected to keep switching signals
off the reference clock. The PLL outputs (100 MHz clk_core and 50 MHz clk_cpu)
are derived by nextpnr from the EHXPLLL parameters and need no LPF entry.

4 I/O Settings
==============

The buffer settings of each signal group are given in the following table.
Settings not listed keep the nextpnr default, which for an LVCMOS33 input
includes hysteresis.

======================  =====  ========  =====  ========  =============
Group                   Dir    PULLMODE  DRIVE  SLEWRATE  Other
======================  =====  ========  =====  ========  =============
clk25                   in     NONE
reset_n                 in     UP                         HYSTERESIS=ON
RX_CLK, TX_CLK          in     NONE
RX_DV, RX_ER, RXD       in     NONE
LINK                    in     NONE
TX_EN, TXD              out    NONE      8      FAST
PHY_RESET_N             out    NONE      4      SLOW
MDC                     out    NONE      8      SLOW
MDIO                    inout  UP        8      SLOW
EEPROM SCL              out    UP        8      SLOW      OPENDRAIN=ON
EEPROM SDA              inout  UP        8      SLOW      OPENDRAIN=ON
SYNC0, SYNC1            out    NONE      8      FAST
LATCH0, LATCH1          in     DOWN                       HYSTERESIS=ON
LEDs                    out    NONE      8      SLOW
ch_a, ch_b, ch_z        in     DOWN                       HYSTERESIS=ON
ch_out                  out    NONE      8      SLOW
======================  =====  ========  =====  ========  =============

The PHY inputs have no internal pull because many PHYs read their RXD, RX_DV,
RX_ER and LED pins as strap inputs during reset, and an internal pull could
override a board strap. TX_EN and TXD use fast edges because TX_CLK first
travels from the PHY into the FPGA, so the clock-to-output time of the TX
registers comes straight out of the PHY setup window. SYNC0 and SYNC1 use fast
edges to keep the threshold-crossing spread small against the 20 ns tracking
target. Every other output switches at 2.5 MHz or less and uses slow edges to
limit ringing and simultaneous switching noise.

MDIO, EEPROM SCL and EEPROM SDA are pulled up internally, so they rest high
while no board resistor is fitted. The internal pull-ups are weak, and the
edges come from the board resistors. The EEPROM pads are open drain
(OPENDRAIN=ON), so the pad only ever pulls the line low, and a 1 from the I2C
master releases the line whether the RTL drives it or tri-states it. MDIO is a
normal tri-state line because the management master drives both levels during
its own bits.

The encoder and latch inputs are pulled down so that an unfitted channel or
latch input stays quiet and produces no counts or timestamps. reset_n is
pulled up so that the device runs when no supervisor is fitted.

The board must provide the following:

- a pull-up on MDIO, and pull-ups on EEPROM SCL and SDA,
- the PHY strap resistors on the PHY pins listed above,
- a pull-down on each PHY_RESET_N, so that the PHYs stay in reset until the
  image drives the pin,
- VCCIO of 3.3 V on banks 0, 1, 2, 3, 6, 7 and 8.

5 Pin Table
===========

The pin table is grouped by interface. Function is the special function that
iodb gives for the ball, and a dash means none. Direction is seen from the
FPGA. check-pins compares every row with the LPF, the package data and the RTL.

5.1 Clock and reset
-------------------

The oscillator and the reset input are placed in bank 7 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
clk25               A4    7     ULC_GPLL0T_IN   in     LVCMOS33
reset_n             B5    7     -               in     LVCMOS33
==================  ====  ====  ==============  =====  ========

5.2 MII port 0
--------------

MII port 0 is placed in bank 6 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
p0_rx_clk           H2    6     PCLKT6_0        in     LVCMOS33
p0_rx_dv            G1    6     PCLKC6_0        in     LVCMOS33
p0_rxd[0]           J3    6     GR_PCLK6_1      in     LVCMOS33
p0_rxd[1]           K3    6     -               in     LVCMOS33
p0_rxd[2]           H1    6     -               in     LVCMOS33
p0_rxd[3]           K1    6     -               in     LVCMOS33
p0_rx_er            K4    6     -               in     LVCMOS33
p0_tx_clk           G2    6     PCLKT6_1        in     LVCMOS33
p0_tx_en            F1    6     PCLKC6_1        out    LVCMOS33
p0_txd[0]           J4    6     GR_PCLK6_0      out    LVCMOS33
p0_txd[1]           J5    6     -               out    LVCMOS33
p0_txd[2]           K2    6     -               out    LVCMOS33
p0_txd[3]           J1    6     -               out    LVCMOS33
p0_link             K5    6     VREF1_6         in     LVCMOS33
p0_phy_reset_n      L4    6     -               out    LVCMOS33
==================  ====  ====  ==============  =====  ========

5.3 MII port 1
--------------

MII port 1 is placed in bank 7 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
p1_rx_clk           F2    7     PCLKT7_0        in     LVCMOS33
p1_rx_dv            E2    7     PCLKC7_0        in     LVCMOS33
p1_rxd[0]           H5    7     GR_PCLK7_0      in     LVCMOS33
p1_rxd[1]           H3    7     -               in     LVCMOS33
p1_rxd[2]           D2    7     -               in     LVCMOS33
p1_rxd[3]           E1    7     -               in     LVCMOS33
p1_rx_er            A2    7     -               in     LVCMOS33
p1_tx_clk           G3    7     PCLKT7_1        in     LVCMOS33
p1_tx_en            F3    7     PCLKC7_1        out    LVCMOS33
p1_txd[0]           H4    7     GR_PCLK7_1      out    LVCMOS33
p1_txd[1]           G5    7     -               out    LVCMOS33
p1_txd[2]           C1    7     -               out    LVCMOS33
p1_txd[3]           D1    7     -               out    LVCMOS33
p1_link             B1    7     -               in     LVCMOS33
p1_phy_reset_n      B2    7     VREF1_7         out    LVCMOS33
==================  ====  ====  ==============  =====  ========

5.4 MII port 2
--------------

MII port 2 is placed in bank 2 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
p2_rx_clk           J20   2     PCLKT2_0        in     LVCMOS33
p2_rx_dv            K20   2     PCLKC2_0        in     LVCMOS33
p2_rxd[0]           J18   2     GR_PCLK2_0      in     LVCMOS33
p2_rxd[1]           K18   2     -               in     LVCMOS33
p2_rxd[2]           F20   2     -               in     LVCMOS33
p2_rxd[3]           G20   2     -               in     LVCMOS33
p2_rx_er            C20   2     -               in     LVCMOS33
p2_tx_clk           J19   2     PCLKT2_1        in     LVCMOS33
p2_tx_en            K19   2     PCLKC2_1        out    LVCMOS33
p2_txd[0]           G19   2     GR_PCLK2_1      out    LVCMOS33
p2_txd[1]           H20   2     -               out    LVCMOS33
p2_txd[2]           E20   2     -               out    LVCMOS33
p2_txd[3]           F19   2     -               out    LVCMOS33
p2_link             D19   2     -               in     LVCMOS33
p2_phy_reset_n      D20   2     VREF1_2         out    LVCMOS33
==================  ====  ====  ==============  =====  ========

5.5 MII port 3
--------------

MII port 3 is placed in bank 3 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
p3_rx_clk           L19   3     PCLKT3_0        in     LVCMOS33
p3_rx_dv            M19   3     PCLKC3_0        in     LVCMOS33
p3_rxd[0]           L18   3     GR_PCLK3_1      in     LVCMOS33
p3_rxd[1]           M18   3     -               in     LVCMOS33
p3_rxd[2]           N18   3     -               in     LVCMOS33
p3_rxd[3]           P17   3     -               in     LVCMOS33
p3_rx_er            N17   3     -               in     LVCMOS33
p3_tx_clk           L20   3     PCLKT3_1        in     LVCMOS33
p3_tx_en            M20   3     PCLKC3_1        out    LVCMOS33
p3_txd[0]           L16   3     GR_PCLK3_0      out    LVCMOS33
p3_txd[1]           L17   3     -               out    LVCMOS33
p3_txd[2]           N16   3     -               out    LVCMOS33
p3_txd[3]           M17   3     -               out    LVCMOS33
p3_link             P16   3     VREF1_3         in     LVCMOS33
p3_phy_reset_n      R16   3     -               out    LVCMOS33
==================  ====  ====  ==============  =====  ========

5.6 PHY management and EEPROM
-----------------------------

The MDIO bus, shared by the four PHYs, and the SII EEPROM are placed in bank 7 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
mdc                 C4    7     -               out    LVCMOS33
mdio                B4    7     -               inout  LVCMOS33
eeprom_scl          A3    7     -               out    LVCMOS33
eeprom_sda          B3    7     -               inout  LVCMOS33
==================  ====  ====  ==============  =====  ========

5.7 Distributed clocks
----------------------

The SYNC and LATCH lines are placed in bank 3 as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
sync0               N19   3     -               out    LVCMOS33
sync1               N20   3     -               out    LVCMOS33
latch0              P19   3     -               in     LVCMOS33
latch1              P18   3     -               in     LVCMOS33
==================  ====  ====  ==============  =====  ========

5.8 LEDs
--------

The LEDs are placed in banks 6 and 3 as follows. Each link and activity LED sits on the side of its port.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
led_run             M4    6     -               out    LVCMOS33
led_err             N5    6     -               out    LVCMOS33
led_link_act[0]     N4    6     -               out    LVCMOS33
led_link_act[1]     P5    6     -               out    LVCMOS33
led_link_act[2]     P20   3     -               out    LVCMOS33
led_link_act[3]     R20   3     -               out    LVCMOS33
==================  ====  ====  ==============  =====  ========

5.9 Encoder channels 0 to 14
----------------------------

Channels 0 to 14 are placed on the top side from left to right as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
ch_a[0]             A6    0     ULC_GPLL1T_IN   in     LVCMOS33
ch_b[0]             B6    0     ULC_GPLL1C_IN   in     LVCMOS33
ch_z[0]             E6    0     -               in     LVCMOS33
ch_out[0]           D6    0     -               out    LVCMOS33
ch_a[1]             E7    0     -               in     LVCMOS33
ch_b[1]             D7    0     -               in     LVCMOS33
ch_z[1]             C6    0     -               in     LVCMOS33
ch_out[1]           C7    0     -               out    LVCMOS33
ch_a[2]             E8    0     -               in     LVCMOS33
ch_b[2]             D8    0     -               in     LVCMOS33
ch_z[2]             C8    0     -               in     LVCMOS33
ch_out[2]           B8    0     -               out    LVCMOS33
ch_a[3]             A7    0     -               in     LVCMOS33
ch_b[3]             A8    0     -               in     LVCMOS33
ch_z[3]             D9    0     -               in     LVCMOS33
ch_out[3]           E9    0     -               out    LVCMOS33
ch_a[4]             C9    0     -               in     LVCMOS33
ch_b[4]             D10   0     -               in     LVCMOS33
ch_z[4]             E10   0     -               in     LVCMOS33
ch_out[4]           B9    0     -               out    LVCMOS33
ch_a[5]             C10   0     -               in     LVCMOS33
ch_b[5]             A9    0     GR_PCLK0_1      in     LVCMOS33
ch_z[5]             B10   0     GR_PCLK0_0      in     LVCMOS33
ch_out[5]           A10   0     PCLKT0_1        out    LVCMOS33
ch_a[6]             A11   0     PCLKC0_1        in     LVCMOS33
ch_b[6]             B11   0     PCLKT0_0        in     LVCMOS33
ch_z[6]             C11   0     PCLKC0_0        in     LVCMOS33
ch_out[6]           D11   1     PCLKT1_1        out    LVCMOS33
ch_a[7]             E11   1     PCLKC1_1        in     LVCMOS33
ch_b[7]             B12   1     PCLKT1_0        in     LVCMOS33
ch_z[7]             C12   1     PCLKC1_0        in     LVCMOS33
ch_out[7]           D12   1     GR_PCLK1_0      out    LVCMOS33
ch_a[8]             E12   1     GR_PCLK1_1      in     LVCMOS33
ch_b[8]             A12   1     -               in     LVCMOS33
ch_z[8]             A13   1     -               in     LVCMOS33
ch_out[8]           B13   1     -               out    LVCMOS33
ch_a[9]             C13   1     -               in     LVCMOS33
ch_b[9]             D13   1     -               in     LVCMOS33
ch_z[9]             E13   1     -               in     LVCMOS33
ch_out[9]           A14   1     -               out    LVCMOS33
ch_a[10]            C14   1     -               in     LVCMOS33
ch_b[10]            D14   1     -               in     LVCMOS33
ch_z[10]            E14   1     -               in     LVCMOS33
ch_out[10]          A15   1     -               out    LVCMOS33
ch_a[11]            B15   1     -               in     LVCMOS33
ch_b[11]            C15   1     -               in     LVCMOS33
ch_z[11]            D15   1     -               in     LVCMOS33
ch_out[11]          E15   1     -               out    LVCMOS33
ch_a[12]            A16   1     -               in     LVCMOS33
ch_b[12]            B16   1     -               in     LVCMOS33
ch_z[12]            C16   1     -               in     LVCMOS33
ch_out[12]          D16   1     -               out    LVCMOS33
ch_a[13]            B17   1     -               in     LVCMOS33
ch_b[13]            C17   1     -               in     LVCMOS33
ch_z[13]            A17   1     -               in     LVCMOS33
ch_out[13]          B18   1     -               out    LVCMOS33
ch_a[14]            A18   1     -               in     LVCMOS33
ch_b[14]            B19   1     -               in     LVCMOS33
ch_z[14]            A19   1     URC_GPLL1T_IN   in     LVCMOS33
ch_out[14]          B20   1     URC_GPLL1C_IN   out    LVCMOS33
==================  ====  ====  ==============  =====  ========

5.10 Encoder channel 15
-----------------------

Channel 15 is placed in bank 2, next to the top right corner, as follows.

==================  ====  ====  ==============  =====  ========
Signal              Pin   Bank  Function        Dir    Standard
==================  ====  ====  ==============  =====  ========
ch_a[15]            D18   2     -               in     LVCMOS33
ch_b[15]            E17   2     -               in     LVCMOS33
ch_z[15]            E18   2     -               in     LVCMOS33
ch_out[15]          F18   2     -               out    LVCMOS33
==================  ====  ====  ==============  =====  ========

6 Rules of the Frozen Plan
==========================

The plan obeys the following rules, and check-pins enforces each of them.

1. Every port bit of ``floe_esc_top`` has exactly one LOCATE and exactly one
   IOBUF. No LOCATE, IOBUF or FREQUENCY names a port bit that does not exist.
2. Every IOBUF sets IO_TYPE=LVCMOS33 and PULLMODE. Outputs and bidirectional
   pins also set DRIVE and SLEWRATE, and inputs set none of DRIVE, SLEWRATE and
   OPENDRAIN. Every value is one that the LVCMOS33 buffer supports.
3. MDIO, EEPROM SCL and EEPROM SDA have PULLMODE=UP.
4. Every ball exists in CABGA381 of the LFE5U-85F, no ball is used twice and no
   ball is in bank 8.
5. Ports 0 and 1 are on the left side and ports 2 and 3 on the right side. Each
   RX_CLK and TX_CLK is on the PCLKT pin given in section 3.1, and every other
   signal of the port is in the bank of its clock pins and within 9 rows of
   them.
6. ``clk25`` is on a true GPLL input pin.
7. Channels 0 to 14 are on the top side. Channel 15 and the shared lines are on
   the left or right side.
8. Exactly the nine clock ports carry a FREQUENCY constraint, each of 25 MHz.
9. The pin table of section 5 lists every port bit once, on the ball of the
   LPF, with the bank and function of iodb and the direction of the RTL.
10. Every line of the LPF is a comment, a blank line or one complete LOCATE
    COMP, IOBUF PORT or FREQUENCY PORT statement. These are the statements
    that nextpnr-ecp5 reads, and any other line fails the check.

7 Later Release
===============

The later release adds a second latch and a programmable edge filter to each
channel, at most a tenth more channel logic. Both work on the existing ch_a,
ch_b and ch_z inputs inside the FPGA, so the release keeps every ball, bank,
VCCIO and I/O standard of this plan. It may use the following:

- the 140 balls of this plan with their directions,
- other values of PULLMODE, DRIVE, SLEWRATE and HYSTERESIS on these balls,
  within rule 2 and the board requirements of section 4,
- the spare global clocks and the three unused PLLs, fed from the fabric.

The 52 spare balls are not connected on the board and cannot be used. A moved
pin fails rule 9 and a new pin fails rule 1, so check-pins rejects both.

8 Checking
==========

8.1 Running the check
---------------------

The check is run with ``make check-pins``. It elaborates the top level with
yosys (``read_slang``) to get the port bits, reads the package data from iodb
and parses ``constraints/floe_esc.lpf`` and this document. It prints every
violation and exits with an error if there is one, or if yosys, iodb, the LPF
or the pin table cannot be read. Otherwise it prints the bank summary of
section 2. The script is ``scripts/check_pins.py``, and ``--iodb`` selects
another copy of the package data.

``make check-pins-selftest`` runs the check on every bad LPF in
``tests/cases/pins`` and fails unless each one is rejected with the message
named in its ``# expect:`` line. It also runs the check with a missing iodb
and a missing pin document, which must fail. The bad cases are listed in the
following table.

==========================  ===============================================
Case                        Fault
==========================  ===============================================
pin_used_twice              p0_rxd[1] placed on the ball of p0_rxd[0]
missing_port_bit            LOCATE of ch_z[9] removed
wrong_io_type               p2_txd[3] set to LVCMOS25
rx_clk_off_pclk             p1_rx_clk moved to C2, not a PCLK pin
port_wrong_side             p3_txd[0] moved to L5 on the left side
unparsable_line             a LOCATE without its semicolon
config_bank_pin             led_err moved to R1 in bank 8
unknown_port                LOCATE of p4_rxd[0], which does not exist
osc_off_gpll                clk25 moved to C5, not a GPLL input
channel_off_top             ch_a[3] moved to C5 on the left side
missing_frequency           FREQUENCY of p2_tx_clk removed
open_drain_no_pullup        eeprom_sda set to PULLMODE=NONE
input_with_drive            DRIVE=8 on the input p0_rx_dv
far_from_clock              p1_txd[3] moved to F5, 24 rows from its clocks
frozen_pin_moved            p0_rxd[0] and p0_rxd[1] swapped
==========================  ===============================================

The last case obeys every placement rule and is caught only by the pin table,
which is what keeps the frozen plan from drifting.

8.2 Implementation run
----------------------

A probe design was built outside the repository to confirm that the tools
accept the LPF. It has the port list of ``floe_esc_top``, an EHXPLLL that
makes 100 MHz and 50 MHz from ``clk25``, and registers in each of the ten
clock domains, with every input reaching an output. It was synthesized with
yosys ``synth_ecp5``, placed and routed with ``nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --lpf constraints/floe_esc.lpf`` and packed with ecppack.
The results are given in the following table.

=================================  ==========================================
Item                               Result
=================================  ==========================================
nextpnr warnings                   none
TRELLIS_IO                         140 of 365
DCCA                               10 of 56
EHXPLLL                            1 of 4, at X1/Y4/EHXPLL_UL
clk25 to PLL                       JREFCLK0_3, PLLREFCS, CLKI_PLL
PHY clocks to global network       dedicated path of section 3.1, all eight
Bank VCCIO in the bitstream        3V3 in banks 0, 1, 2, 3, 6 and 7
Buffer settings in the bitstream   as section 4
ecppack                            bitstream written
=================================  ==========================================

Each bonded GPLL input was also tried in turn for ``clk25``, which gave the
PLL sites of section 3.2. The run does not time the real I/O registers, and
no signal integrity or simultaneous switching analysis was done.
