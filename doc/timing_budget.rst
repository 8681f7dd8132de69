.. ============================================================================
.. timing_budget.rst
.. Pin timing budget of every external interface
.. ============================================================================

============================
floe-esc Pin Timing Budget
============================

1 Design
========

The external interfaces of floe-esc fall into three groups. The MII data
signals are synchronous to clocks that the PHYs drive. They are sampled and
driven by flip-flops in the I/O cells (IOLOGIC) on RX_CLK and TX_CLK of the
PHY, and their timing does not depend on placement. The MII management and
EEPROM lines are synchronous to clocks that floe-esc makes from clk_core,
with bit times of hundreds of nanoseconds, and run from fabric registers.
Every other input has no clock relation to the device and passes a two
flip-flop synchronizer in clk_core. The remaining outputs are fabric
registers whose receivers have no clock from floe-esc.

nextpnr-ecp5 reads no input or output delay from the LPF (doc/pins.rst 6,
rule 10), and the flow does not time a pin against an external clock. The
budgets of this document are that check, and they are kept by hand. Each
one adds the external requirement, the board terms and the device terms and
gives the margin that is left. A synchronous interface has a setup and a
hold budget. An asynchronous input has the pulse width it needs and the
time resolution that results.

1.1 References
--------------

The following references are cited by label.

=======  ===============================================================
Label    Title
=======  ===============================================================
[802.3]  IEEE 802.3, IEEE Standard for Ethernet
[I2C]    I2C-bus specification and user manual
=======  ===============================================================

Subclauses of [802.3] are cited with their titles. The [I2C] figures are
those of the Fast-mode column of its section 6.1.

1.2 Device terms
----------------

The device terms are the speed-8 timing data of the Trellis database
(``/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json``), from
which nextpnr-ecp5 builds its cell timing. For each cell type the file lists
IOPath delays, SetupHold checks and Width checks, each as a triple of
minimum, typical and maximum in picoseconds taken from SDF back-annotation.
A late path takes the maximum and an early path the minimum. The terms used
are given in the following table in nanoseconds.

===================  ====================================  =====  =====
Cell                 Arc or check                          Min    Max
===================  ====================================  =====  =====
PIO:IOTYPE=LVCMOS33  IOPath PAD to PADDI (input buffer)    0.921  0.970
PIO:IOTYPE=LVCMOS33  IOPath PADDO to PAD (output buffer)   1.819  2.193
PIO:IOTYPE=LVCMOS33  IOPath PADDT to PAD (output enable)   2.113  2.542
PIO:IOTYPE=LVCMOS33  Width PAD                             2.500  2.500
IOLOGIC:MODE=IREG    SetupHold DI, setup to CLK rising     0.317  0.317
IOLOGIC:MODE=IREG    SetupHold DI, hold after CLK rising   0.258  0.258
IOLOGIC:MODE=IREG    Width CLK                             1.351  1.351
IOLOGIC:MODE=OREG    IOPath CLK to IOLDO                   1.018  1.018
IOLOGIC:MODE=OREG    SetupHold TXDATA0, setup              0.113  0.113
SLOGICB              IOPath CLK to Q0 and Q1               0.328  0.395
SLOGICB              SetupHold M0, M1, DI0, DI1, setup     0.000  0.000
SLOGICB              SetupHold M0, M1, DI0, DI1, hold      0.196  0.232
SLOGICB              Width CLK                             1.134  1.134
SLOGICB              Width LSR                             0.567  0.567
===================  ====================================  =====  =====

1.3 Terms not available
-----------------------

nextpnr 0.11.1 times the global clock networks as ideal and reports no
insertion delay (doc/specification.rst 10.2). The timing database has no
entry for the path from a PCLKT pin through its DCC and global network to a
register, and the device data sheet is not among the installed tools. The
insertion delay G of RX_CLK and TX_CLK is therefore assumed to lie between 0
and 3.469 ns. The upper figure is what remains of the 5 ns that
doc/clocks.rst 2.2 allows for the RX_CLK insertion, the clock-to-output of
rx_tog and its route, after the clock-to-output of 0.395 ns and the longest
toggle route of run D, 1.136 ns (doc/specification.rst 10.2). It is an
allowance of the delay budget, not a property of the device. RX_CLK and
TX_CLK are assumed to have equal insertion, as specification 10.2 assumes.
Each MII budget also gives the largest G at which its margin is still
positive, which is the figure to compare once the insertion delay is known.
The clk_core insertion cancels in the budgets of sections 4 and 5, because
one clock both launches and samples there.

The PIO delays are listed once per I/O type. They do not change with DRIVE
or SLEWRATE and hold for the load of the characterization, not for the
board. The outputs with slow edges (MDC, MDIO, EEPROM, LEDs, ch_out and
PHY_RESET_N) are therefore later than the table by an amount that is not
known. The dedicated connections between a PIO and its IOLOGIC have no entry
and are taken as zero.

The routes from the fabric output registers to their pads are not bounded
by any check of the flow, and the budgets carry them as named unknowns. The
routes from the asynchronous inputs to their first flip-flop are bounded by
constraints/crossings.tsv (doc/clocks.rst 2.1).

1.4 Board terms
---------------

The board terms are assumptions of this budget, because no board is part of
the project. They are given in the following table.

=============================================  ===================  ==========================
Term                                           Value                Basis
=============================================  ===================  ==========================
each MII, MDIO and EEPROM trace                0 to 1.0 ns          assumed
RX_CLK trace against RX data, one port         -0.5 to +0.5 ns      assumed, length-matched
local oscillator                               25 MHz, ±100 ppm     doc/specification.rst 10.2
PHY timing at its pins                         [802.3] clause 22    doc/interface.rst 2.2,
                                                                    assumed
EEPROM bus rise time, 30 to 70 %               at most 300 ns       [I2C] 6.1, Fast mode
LINK                                           steady while the     required by section 7
                                               link is up
=============================================  ===================  ==========================

2 MII Receive
=============

RXD[3:0], RX_DV and RX_ER of every port are captured by the IOLOGIC input
registers of io_in_reg (IFS1P3DX in IREG mode) on the rising edge of RX_CLK
of the port. RX_CLK reaches them from its PCLKT pin through a DCC and a
global network (doc/pins.rst 3.1). These registers are the nibble hold
register of mii_rx, and the core reads them through the toggle crossing of
doc/clocks.rst 2.2. No fabric register samples these pins. [802.3] 22.3.2
(Signals that are synchronous to RX_CLK) gives the data at least 10 ns of
setup and 10 ns of hold around the rising edge of RX_CLK at the PHY pins.
The figures are the same for all six signals of the four ports. The budget
is given in the following table in nanoseconds, with setup and hold each
taken at its worst case.

=========================================  =======  =======  ==============
Term                                       Setup    Hold     Source
=========================================  =======  =======  ==============
PHY window around RX_CLK rising            10.000   10.000   [802.3] 22.3.2
board skew, RX_CLK against data            -0.500   -0.500   assumed, 1.4
data input buffer, PAD to PADDI            -0.970   +0.921   database
RX_CLK input buffer, PAD to PADDI          +0.921   -0.970   database
RX_CLK insertion G                         +0.000   -3.469   assumed, 1.3
IREG setup and hold of DI                  -0.317   -0.258   database
Margin                                     9.134    5.724
=========================================  =======  =======  ==============

The setup margin grows with G, and the hold margin stays positive up to
G = 9.193 ns. The capture is therefore correct for any insertion delay below
9.193 ns with the board skew of 1.4. None of the installed tools can show
that the device meets this.

The clocks themselves need a minimum high and low time. [802.3] 22.2.2.1
(TX_CLK) and 22.2.2.2 (RX_CLK) give each at least 35 % of the 40 ns period,
which is 14 ns. The largest minimum width in their path is that of the PIO
pad, 2.500 ns, ahead of the IOLOGIC clock (1.351 ns) and the fabric
flip-flops of the toggles (1.134 ns). That leaves 11.500 ns.

3 MII Transmit
==============

TXD[3:0] and TX_EN of each port are driven by the IOLOGIC output registers
of io_out_reg (OFS1P3DX in OREG mode) on the rising edge of TX_CLK of the
port, which reaches them as RX_CLK does. The PHY samples them on the next
rising edge at its pins, one TX_CLK period after the launch
(doc/specification.rst 10.2). [802.3] 22.3.1 (Signals that are synchronous
to TX_CLK) lets them change 0 to 25 ns after the rising edge of TX_CLK,
which is 15 ns of setup and 0 ns of hold at the PHY. The path starts at
TX_CLK on the PHY pin, crosses the board into the FPGA, passes the clock
network, the register and the output buffer, and crosses the board back.
Its budget is given in the following table in nanoseconds.

=========================================  =======  =======  ==============
Term                                       Late     Early    Source
=========================================  =======  =======  ==============
TX_CLK trace, PHY to FPGA                  1.000    0.000    assumed, 1.4
TX_CLK input buffer, PAD to PADDI          0.970    0.921    database
TX_CLK insertion G                         3.469    0.000    assumed, 1.3
OREG, CLK to IOLDO                         1.018    1.018    database
output buffer, PADDO to PAD                2.193    1.819    database
TXD trace, FPGA to PHY                     1.000    0.000    assumed, 1.4
TX_CLK to TXD and TX_EN at the PHY         9.650    3.758
Limit                                      25.000   0.000    [802.3] 22.3.1
Margin                                     15.350   3.758
=========================================  =======  =======  ==============

The late margin stays positive up to G = 18.819 ns. At the FPGA pins alone
the outputs change 3.758 to 7.650 ns after TX_CLK, inside the 0 to 25 ns of
doc/interface.rst 2.2.

The TX output registers take the holding register of mii_tx, a clk_core
register, on the TX edge, and doc/clocks.rst 2.3 budgets that transfer. With
the database figures its setup margin is 20 ns less two fabric
clock-to-output delays (0.395 ns each), the setup of TXDATA0 (0.113 ns) and
the toggle and data routes. That is 15.667 ns with the routes of run D
(1.116 and 2.314 ns, doc/specification.rst 10.2) and 12.097 ns at the
crossing bounds of 3.0 and 4.0 ns.

The processing and forwarding delays of doc/specification.rst 10.1 end at
the PHY sampling edge, one TX_CLK period after the output register edge, so
the transmit path adds nothing to them while its late margin is positive.
They start at the RX_CLK edge at the pins. The RX_CLK input buffer and G are
part of the term a of specification 10.2 and cancel there against the same
terms of TX_CLK.

4 MII Management
================

MDC, the MDIO output and the MDIO output enable come from the fabric
registers mdc, mdio_out and mdio_oe of mdio_master in clk_core. The MDIO pin
is read through two fabric flip-flops with ``async_reg`` (mdio_meta and
mdio_stable). A bit lasts 42 core cycles, with MDC low for 21 and high for
21 (doc/specification.rst 4.11). MDC falls and the MDIO output changes on
the same core edge, 210 ns before MDC rises. The first flip-flop samples the
pin two core edges before the edge that raises MDC, which is 400 ns after
the previous rising edge at the register. The requirements and margins are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 26 14

   * - Figure
     - Requirement
     - Source
     - Design
     - Margin
   * - MDC period
     - at least 400 ns
     - [802.3] 22.2.2.13, MDC
     - 42 cycles, 419.958 ns with the oscillator 100 ppm fast
     - 19.958 ns
   * - MDC high and low time
     - at least 160 ns
     - [802.3] 22.2.2.13, MDC
     - 21 cycles with the oscillator 100 ppm fast, less the output skew,
       209.538 ns
     - 49.538 ns
   * - MDIO setup and hold at the rising MDC edge, write
     - at least 10 ns each
     - [802.3] 22.3.4, MDIO timing relationship to MDC
     - 210 ns less 1.441 ns of skew and the route difference
     - 208.559 ns less the route difference
   * - MDIO from the PHY, read, late
     - valid at most 300 ns after MDC rises
     - [802.3] 22.3.4
     - sampled 400 ns after the previous MDC register edge
     - 84.442 ns less the MDC route
   * - MDIO from the PHY, read, early
     - held at least 0 ns after MDC rises
     - [802.3] 22.3.4
     - sampled 20 ns before the MDC register edge
     - 22.836 ns

The write skew is the spread of the fabric clock-to-output (0.067 ns) and of
the output buffer (0.374 ns) plus one trace (1.0 ns). The late read margin
is 100 ns less the MDC path (0.395 ns clock-to-output, 2.193 ns output
buffer, 1.0 ns trace) and the MDIO path (1.0 ns trace, 0.970 ns input
buffer, the 10.0 ns route bound of constraints/crossings.tsv and no setup).
The early read margin is 20 ns plus the shortest MDC path (0.328 and
1.819 ns) and input buffer (0.921 ns) less the hold of the first flip-flop
(0.232 ns).

A bit of 42 core cycles keeps MDC at 2.38 MHz, so the oscillator tolerance
leaves the 400 ns minimum period of [802.3] with 19.958 ns to spare. At 40
cycles, exactly 2.5 MHz, a fast oscillator would give 399.960 ns.

5 SII EEPROM
============

eeprom_scl and eeprom_sda are open-drain pads (OPENDRAIN=ON), pulled low by
the fabric registers scl_oe and sda_oe of eeprom_master in clk_core and
released to the board pull-ups. SDA is read through sda_meta and sda_stable,
both with ``async_reg``. The bus is built from segments of 52 core cycles
(doc/specification.rst 4.10), and each interval below is a count of core
cycles between two register edges. The device delays are a few nanoseconds
and the bus transitions are hundreds. The margin is therefore the time that
each interval leaves for the transitions at the thresholds of [I2C] 6.1
(0.3 VDD and 0.7 VDD). The Fast-mode requirements and the margins are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 16 32 26

   * - Figure
     - Fast mode
     - Design
     - Margin for the bus
   * - SCL clock frequency
     - at most 400 kHz
     - 260 cycles, 384.65 kHz with the oscillator 100 ppm fast
     - 15.35 kHz
   * - SCL low time, tLOW
     - at least 1.3 us
     - 1.56 us
     - SCL falls to 0.3 VDD within 0.26 us
   * - SCL high time, tHIGH
     - at least 0.6 us
     - 1.04 us
     - SCL rises to 0.7 VDD within 0.44 us
   * - repeated START setup, tSU;STA
     - at least 0.6 us
     - 1.04 us from SCL release to SDA pull-down
     - SCL rises to 0.7 VDD within 0.44 us
   * - START hold, tHD;STA
     - at least 0.6 us
     - 1.04 us from SDA pull-down to SCL pull-down
     - SDA falls within 0.44 us
   * - STOP setup, tSU;STO
     - at least 0.6 us
     - 1.04 us from SCL release to SDA release
     - SCL rises to 0.7 VDD within 0.44 us
   * - bus free time, tBUF
     - at least 1.3 us
     - 4.16 us from a STOP to the START of the next poll
     - SDA rises within 2.86 us
   * - data setup, tSU;DAT
     - at least 0.1 us
     - 1.04 us from SDA change to SCL release
     - SDA rises to 0.7 VDD within 0.94 us
   * - data hold, tHD;DAT
     - 0 to 0.9 us
     - 0.52 us from SCL pull-down to SDA change
     - SDA settles within 0.38 us
   * - EEPROM data valid, tVD;DAT
     - at most 0.9 us after SCL falls
     - pin sampled 2.05 us after the SCL register edge, 2.034 us at the
       pins
     - 1.134 us less the SCL route

The read sample is 205 core cycles after the edge that pulls SCL low,
because the pin reaches sda_stable two cycles before the sample edge at the
end of segment 3. The pin terms subtracted are the SCL path (0.395 ns
clock-to-output, 2.542 ns output enable, 1.0 ns trace) and the SDA path
(1.0 ns trace, 0.970 ns input buffer and the 10.0 ns route bound).

A resistor pull-up reaches 0.7 VDD after 1.421 times its 30 to 70 % rise
time, the ratio of ln(1/0.3) to ln(0.7/0.3). The 0.44 us that tHIGH,
tSU;STA and tSU;STO leave therefore hold for a rise time of up to 310 ns,
above the 300 ns that Fast mode allows. At 300 ns the three intervals come
to 614 ns against 600 ns. Segments of 52 cycles keep SCL at 384.6 kHz, so a
fast oscillator stays under 400 kHz. At 50 cycles SCL would run at exactly
400 kHz, 400.04 kHz with the oscillator 100 ppm fast, with 1.0 us of SCL
high, which holds only for a rise of 281 ns. The EEPROM must not stretch
the clock, because the master does not read SCL back.

6 Outputs Without a Clock
=========================

SYNC0, SYNC1, the channel outputs, the LEDs and PHY_RESET_N are fabric
registers whose receivers have no clock from floe-esc. Each pin changes
after its register edge by the clock insertion, the clock-to-output (0.328
to 0.395 ns), the route to the pad and the output buffer (1.819 to
2.193 ns). The outputs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 28 20

   * - Signal
     - Register
     - Clock
     - Timing at the register
     - Requirement
   * - sync0, sync1
     - pin0 and pin1 of dc_sync
     - clk_core
     - 0 to 10 ns after the SYNC time (doc/specification.rst 11.5)
     - budget of specification 11.7
   * - ch_out[15:0]
     - outputs of io_engine
     - clk_core
     - one cycle after SYNC0 or after the apply cycle (specification 12.4)
     - none outside the specification
   * - led_run, led_err
     - esc_regs_leds
     - clk_core
     - AL status indication
     - none, visual
   * - led_link_act[3:0]
     - link_led of floe_esc_top
     - clk_core
     - blink period about 84 ms
     - none, visual
   * - pP_phy_reset_n
     - por_flag of clock_reset
     - clk25
     - 0 for 262144 cycles (10.486 ms) after configuration
     - PHY reset time, no PHY is named

Relative to the core grid a SYNC pin edge is late by the clk_core insertion,
the clock-to-output, the route and the output buffer. Of these, 2.147 to
2.588 ns are known, and the insertion and the route are not. The route is
the same for all edges of one build and can change between builds.
Specification 11.7 holds none of these terms. A channel output changes one
core cycle after SYNC0 at the registers. At the pins ch_out follows SYNC0 by
10 ns plus the difference of the two routes, within 0.441 ns of
clock-to-output and output buffer spread.

The minimum reset time and strap hold time of the PHY are figures of its
data sheet and are not checked. The board pull-down holds the PHYs in reset
while the device configures (doc/pins.rst 4).

7 Asynchronous Inputs
=====================

LINK, LATCH0, LATCH1 and the channel inputs pass a two flip-flop
synchronizer in clk_core (sync_2ff, with ``async_reg``), and reset_n clears
the reset synchronizers asynchronously. A level is taken when at least one
clk_core edge finds it stable over the aperture of the first flip-flop,
which is its setup and hold time (0.000 and 0.232 ns). A level is therefore
always seen when it lasts 10.232 ns and can be missed when it is shorter.
The pin reaches the first flip-flop through the input buffer (0.921 to
0.970 ns) and a route that constraints/crossings.tsv bounds at 5.0 ns, 0.921
to 5.970 ns in all. That delay is the same for all edges of one pin. It
shifts the stamps and does not change the resolution. The inputs are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Input
     - Synchronizer
     - Pulse width needed
     - Resolution and result
   * - pP_link
     - ports[P].port.link_sync
     - 10.232 ns low to close the port
     - 10 ns. port_up falls 20 to 30 ns after the edge reaches the
       synchronizer, and LINK must then stay high for the set time of
       100 us (doc/specification.rst 8.2).
   * - latch0, latch1
     - distributed_clocks.latchN.pin_sync
     - 10.232 ns high and 10.232 ns low
     - 10 ns. The edge reaches the synchronizer 0 to 10 ns after its stamp,
       or one cycle later when the first flip-flop resolves late
       (specification 11.5), and the pin edge lies the input delay earlier.
   * - ch_a, ch_b, ch_z
     - u_sync of each io_channel, then the four-sample filter
     - always passes at 40.232 ns, never at 29.768 ns or less
     - 10 ns, with the latch time of specification 12.1 less the same
       input delay.
   * - reset_n
     - core_reset and cpu_reset of clock_reset (reset_sync), asynchronous
       clear
     - 0.567 ns at the flip-flops, no filter
     - Release on the second clk_core edge after the pin rises, and the
       units one edge later (doc/clocks.rst 3.6).

The filter widths of specification 12.1 (30 and 40 ns) hold for a flip-flop
without aperture. The filter needs four consecutive samples, so a level
always passes when it lasts 40 ns plus the aperture, and a level of 30 ns
less the aperture or shorter can never give four. A count also needs the A
and B edges at least 10.232 ns apart, or both can fall in one latch cycle and
set the quadrature error flag. An encoder with an exact 90 degree phase can
therefore run at up to 12.43 MHz, where each level lasts 40.232 ns.

The input delay moves the latch window of specification 11.5 and 12.1 by
up to 5.970 ns, where doc/clocks.rst 2.4 counts the 5 ns of the route alone.
Relative to the core grid the clk_core insertion works the other way. A
LATCH or channel edge is stamped as if it had come the input delay less the
insertion later.

reset_n has hysteresis and no glitch filter. Any low pulse that holds the
reset chains for 0.567 ns resets clk_core and clk_cpu, and the board must
keep the line free of glitches. LINK is taken as a steady indication of the
link. A PHY LED output that blinks with activity would close the port at
each blink and start the set time again.

8 Oscillator
============

clk25 enters on the GPLL input A4 and feeds EHXPLL_UL over its dedicated
path (doc/pins.rst 3.2). The pad accepts high and low times down to its
width of 2.500 ns, which covers any duty cycle from 6.25 to 93.75 % at
25 MHz. The input frequency, jitter and duty cycle limits of the PLL and the
VCO range that its 600 MHz must lie in are figures of the device data sheet,
which is not among the installed tools, and they are not checked here. The
PHYs take the same oscillator, and TX_CLK carries its tolerance.

9 Results
=========

The worst margin of each interface is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Interface
     - Worst margin
     - Limiting term
   * - MII receive
     - 5.724 ns, hold
     - insertion delay G, positive up to 9.193 ns
   * - MII transmit
     - 3.758 ns early, 15.350 ns late
     - output buffer, and G up to 18.819 ns
   * - RX_CLK and TX_CLK width
     - 11.500 ns
     - PIO pad width
   * - MDC period
     - 19.958 ns
     - oscillator 100 ppm fast
   * - MDIO
     - 22.836 ns, read early
     - MDC path (late read 84.442 ns less the MDC route)
   * - EEPROM SCL frequency
     - 15.35 kHz
     - oscillator 100 ppm fast
   * - EEPROM tHIGH, tSU;STA, tSU;STO
     - 0.44 us for the SCL rise
     - met for a rise time of up to 310 ns
   * - other EEPROM figures
     - 0.26 us or more for the bus
     - SCL fall within tLOW
   * - SYNC0, SYNC1, ch_out
     - not budgeted
     - clk_core insertion and pad routes not known
   * - asynchronous inputs
     - 10.232 ns single sample, 40.232 ns filter
     - aperture of the first flip-flop

No place and route was run for this document. Its figures come from the
speed-8 database, the RTL, constraints/crossings.tsv and the routed figures
of run D quoted in doc/specification.rst 10.2, and nothing in ``make ci``
recomputes them. The following are not checked: the clock insertion delays,
the PIO delays at the drive, slew rate and load of the board, the routes
from the fabric output registers to their pads, the PLL input limits, the
reset timing of the PHY, the mean time between failures of the
synchronizers, and signal integrity and simultaneous switching.
