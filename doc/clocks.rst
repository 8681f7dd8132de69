.. ============================================================================
.. clocks.rst
.. Clock domains, crossings and resets
.. ============================================================================

=========================================
floe-esc Clock and Reset Plan
=========================================

1 Clocks
========

1.1 Domains
-----------

One 25 MHz oscillator feeds one PLL, and every PHY returns its own receive
and transmit clock, so the design has eleven clock domains. The domains are
listed in the following table. Ball and clock pin data are in doc/pins.rst.

============  ===================  ====================  ====================  =========================================
Clock         Source               Frequency             Pin                   Contents
============  ===================  ====================  ====================  =========================================
clk25         oscillator, clk_osc  25 MHz                A4, ULC_GPLL0T_IN     PLL reference, power-on counter
clk_core      EHXPLLL CLKOP        100 MHz               none                  ring, epu, FMMUs, SyncManagers, pmem,
                                                                               registers, port watch, pb_mux, dc_unit,
                                                                               io_engine and channels, EEPROM and MDIO
                                                                               masters, PDI bridge core side
clk_cpu       EHXPLLL CLKOS        50 MHz                none                  RV32IM core, 128 KB RAM, peripherals,
                                                                               CPU reset sequence, PDI bridge CPU side
rx_clk[0]     PHY 0 RX_CLK         25 MHz, ±100 ppm      H2, PCLKT6_0          RX input registers, RX toggle, clock
                                                                               presence toggle, RX reset synchronizer
rx_clk[1]     PHY 1 RX_CLK         25 MHz, ±100 ppm      F2, PCLKT7_0          as rx_clk[0]
rx_clk[2]     PHY 2 RX_CLK         25 MHz, ±100 ppm      J20, PCLKT2_0         as rx_clk[0]
rx_clk[3]     PHY 3 RX_CLK         25 MHz, ±100 ppm      L19, PCLKT3_0         as rx_clk[0]
tx_clk[0]     PHY 0 TX_CLK         25 MHz, locked to     G2, PCLKT6_1          TX output registers, phase toggle, clock
                                   clk25                                       presence toggle, TX reset synchronizer
tx_clk[1]     PHY 1 TX_CLK         as tx_clk[0]          G3, PCLKT7_1          as tx_clk[0]
tx_clk[2]     PHY 2 TX_CLK         as tx_clk[0]          J19, PCLKT2_1         as tx_clk[0]
tx_clk[3]     PHY 3 TX_CLK         as tx_clk[0]          L20, PCLKT3_1         as tx_clk[0]
============  ===================  ====================  ====================  =========================================

The PLL (EHXPLL_UL) takes clk25 through the dedicated GPLL input path. Its
settings are CLKI_DIV 1, CLKFB_DIV 4 with feedback from CLKOP, CLKOP_DIV 6
and CLKOS_DIV 12, so the VCO runs at 600 MHz. clk_core and clk_cpu come from
one VCO, but no logic relies on their phase, and the PDI bridge treats them
as unrelated. Every FREQUENCY constraint of constraints/floe_esc.lpf is
25 MHz, and nextpnr derives the PLL outputs from the EHXPLLL parameters.

1.2 Global networks
-------------------

Every clock is placed on a global network, and five copies of the core
reset take the globals that the clocks leave free (3.6). The use of the 16
globals is given in the following table.

=========================================  =======
Net                                        Globals
=========================================  =======
clk25                                      1
clk_core                                   1
clk_cpu                                    1
rx_clk[0..3]                               4
tx_clk[0..3]                               4
core reset copies 5, 7, 9, 10 and 11       5
Total of 16                                16
=========================================  =======

The eight PHY clocks enter on primary clock pins and reach their DCCs
without general routing. No global stays free, so a later clock would have
to take the place of a reset copy. Runs A to D of runs/full placed 10 DCCA,
because clk_cpu carried no logic in the netlists they routed, and runs E to
H placed 11.

1.3 Endpoint timing report
--------------------------

nextpnr-ecp5 0.11.1 names only the worst path of each clock, so
scripts/timing_paths.py times every register, RAM and output endpoint of a
placed or routed design again and counts the failing ones by the units at
both ends of their worst path. It reads the design written by nextpnr and
the delay of every net arc, which scripts/route_delays.py writes after
routing and scripts/arc_delays.py before it. nextpnr runs no pre-route
hook under ``--no-route``, so a placed design is taken with ``--pre-route
scripts/arc_delays.py`` and ``ARC_DELAYS_STOP=1``, which ends the run once
both files are written. Until a net is routed, nextpnr gives each arc the
estimate that its placer uses. Clock periods come from flow/clocks.tsv and
are checked against the FREQUENCY lines of the LPF. The script follows
nextpnr's timing model, as the following table lists.

=================================  ===============================================
Item                               Treatment
=================================  ===============================================
Cell delays and setup times        speed-8 Trellis database, the larger of the
                                   rise and fall figures at the slow corner
Upper half of a carry slice        FCI to F is FCI to F1 less FCI to FCO, and
                                   FCI to FCO is zero
I/O registers (IOLOGIC)            0.5 ns clock to output, 0.1 ns setup
Clock networks                     ideal, without insertion delay or skew
Flip-flop LSR                      0.287 ns setup, also when SRMODE is ASYNC
Opposite edges of one clock        half a period
Two clocks, or an input pin        crossing, counted but not timed
Output pin                         arrival against one period, not counted as
                                   failing
PLL LOCK output                    not timed
=================================  ===============================================

For each clock the report gives the endpoint count, the failing count and
the total negative slack, and the 30 worst endpoints with their source,
logic levels (a carry chain counts as one) and the net of largest fanout on
the path. Failing endpoints are counted by source and destination unit, the
instance name before the first dot, and a cell named after a top-level net
is shown with its RTL file. The last table lists the nets on the most
failing paths, counted over the worst path of each failing endpoint and
without the dedicated carry nets. Negative slack alone does not fail the
script, because scripts/pnr_report.py judges each clock.

With ``--check-worst`` and a routed report, the worst path of every clock
must have the start and end pins of nextpnr's critical path and a delay
within 0.3 ns, or tie with it within 0.3 ns, and the arrival time at every
endpoint of the detailed report must agree within 0.3 ns. A report written
under ``--no-route`` holds no path, so a placed run is checked against the
Max frequency lines of its log before routing, which compares the worst
delay of each clock but no endpoint. The script fails on a missing or
unparsed input, an arc without a delay, a cell type or database entry
without timing and a failed comparison, and the flow self-test shows each
case on the crossing fixture. A full-size placed report takes about 12 s::

  ARC_DELAYS=arcs.json ARC_DESIGN=placed.json ARC_DELAYS_STOP=1 \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json floe_esc.json \
    --lpf constraints/floe_esc.lpf --seed 1 --placer static \
    --pre-route scripts/arc_delays.py -q -l nextpnr.log
  scripts/timing_paths.py --design placed.json --arcs arcs.json \
    --clocks flow/clocks.tsv --lpf constraints/floe_esc.lpf --check-worst nextpnr.log

2 Crossings
===========

2.1 Crossing table
------------------

Every net that leaves one clock domain and is captured in another is listed
in constraints/crossings.tsv, and scripts/check_crossings.py checks the
routed delay of each against its bound on every full-size run
(``make full``). nextpnr honours neither false paths nor multicycle
constraints, so these bounds replace timing of the crossing paths. Each
input pin that feeds a synchronizer is listed as well, with a bound on the
route from the pin to the first flip-flop. The instances are listed in the
following table, with P from 0 to 3 for the per-port rows and names
relative to ``ports[P].port``. The toggle bound is
from the toggle flip-flop to the first synchronizer flip-flop, the data bound
from the held data to its capture register, and the skew is the larger of
(latest toggle minus earliest data) and (latest data minus earliest toggle).

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 16 6 6 6

   * - Crossing
     - Direction
     - Source and sink
     - Synchronizer
     - Toggle
     - Data
     - Skew
   * - pP_rx
     - rx_clk[P] to clk_core
     - rx.rx_tog to rx.rx_tog_sync1, rx.rx_hold to rx.rx_cap
     - toggle, two flip-flops
     - 3.0
     - 3.0
     - 1.5
   * - pP_tx
     - clk_core to tx_clk[P]
     - tx.tx_tog to tx.tx_tog_sync1, tx.hold_en and tx.hold_data to the TX output registers
     - phase toggle, two flip-flops
     - 3.0
     - 4.0
     - 2.0
   * - pP_rx_presence
     - rx_clk[P] to clk_core
     - rx_monitor.presence_toggle to rx_monitor.presence_sync1
     - two flip-flops
     - 5.0
     -
     -
   * - pP_tx_presence
     - tx_clk[P] to clk_core
     - tx_monitor.presence_toggle to tx_monitor.presence_sync1
     - two flip-flops
     - 5.0
     -
     -
   * - pP_path_reset
     - clk_core to rx_clk[P] and tx_clk[P]
     - path_enable to the rx_reset and tx_reset chains
     - reset_sync
     - 10.0
     -
     -
   * - pP_path_clear
     - clk_core to tx_clk[P]
     - path_enable to the clear of the TX output registers
     - reset_sync
     - 10.0
     -
     -
   * - core_reset
     - clk25 to clk_core
     - power-on flag, reset_n and PLL lock to clocks.core_reset
     - reset_sync
     - 10.0
     -
     -
   * - cpu_reset
     - clk25 and clk_core to clk_cpu
     - the same and the CPU reset request to clocks.cpu_reset
     - reset_sync
     - 10.0
     -
     -
   * - pdi_req
     - clk_cpu to clk_core
     - cpu.bridge.pdi_request to cpu.bridge_core.pdi_req_sync1
     - two flip-flops
     - 5.0
     -
     -
   * - pdi_ack
     - clk_core to clk_cpu
     - cpu.bridge_core.pdi_ack to cpu.bridge.pdi_ack_sync1
     - two flip-flops
     - 5.0
     -
     -
   * - pdi_data
     - clk_cpu to clk_core
     - cpu.bridge.pdi_*_hold to cpu.bridge_core.pdi_*_cap
     - bundled, held stable
     -
     - 10.0
     -
   * - pdi_rdata
     - clk_core to clk_cpu
     - cpu.bridge_core.pdi_*_hold to cpu.bridge.pdi_*_cap, through the
       refusal select in front of pdi_rdata_cap and pdi_refused_cap
     - bundled, held stable
     -
     - 10.0
     -
   * - cpu_irq
     - clk_core to clk_cpu
     - al_irq of esc_regs to cpu.irq_sync.sync1
     - sync_2ff
     - 5.0
     -
     -
   * - cpu_in_reset
     - clk_cpu to clk_core
     - cpu.in_reset to cpu.cpu_reset_sync.sync1
     - sync_2ff
     - 5.0
     -
     -
   * - core_in_reset
     - clk_core to clk_cpu
     - the CPU copy of the core reset to cpu.core_reset_sync.sync1
     - sync_2ff
     - 5.0
     -
     -
   * - pP_link
     - LINK pin to clk_core
     - pP_link to link_sync.sync1
     - sync_2ff
     - 5.0
     -
     -
   * - ch_a, ch_b, ch_z
     - channel pins to clk_core
     - ch_a, ch_b and ch_z to channels.g_channel[c].u_channel.u_sync.sync1
     - sync_2ff
     - 5.0
     -
     -
   * - latch0, latch1
     - LATCH pins to clk_core
     - latch0 and latch1 to distributed_clocks.latchN.pin_sync.sync1
     - sync_2ff
     - 5.0
     -
     -
   * - eeprom_sda, mdio
     - bidirectional pins to clk_core
     - eeprom_sda to registers.u_eeprom.sda_meta, mdio to
       registers.u_mdio.mdio_meta
     - two flip-flops, inline
     - 10.0
     -
     -

Bounds are in nanoseconds. A row without a toggle and data pair has a single
delay bound, shown in the toggle column for a strobe, reset, level or pin and
in the data column for bundled data. Every synchronizer flip-flop
carries ``async_reg``, and the first one of each RX and TX crossing must sit
beside its capture register.

A routed delay is the arrival time at the capture register after the
launching clock edge, so it includes the clock-to-output delay and any logic
on the way. nextpnr's detailed report lists only arcs that end at a
register, each under a single launching clock, and a register of a second
clock behind a logic cell does not appear in it. The flow therefore writes
the route delay of every arc from inside nextpnr (scripts/route_delays.py),
and the check traces every logic cell in front of a register back to the
registers and pins that feed it. Such a path is timed as the largest
clock-to-output delay plus its routes plus the largest logic cell delay
once per cell, both taken from the critical paths of the same report. This
is an upper estimate. In the synthesized netlist pdi_refused_cap of the PDI
bridge has one logic cell in front (the refusal select), and pdi_rdata_cap
takes pdi_rdata_hold directly. Synthesis renames the capture registers of
bridge_core and pdi_refused_hold, so the pdi_data rows name only the held
registers of the clk_cpu side and the pdi_rdata row only the capture
registers of the clk_cpu side.

2.2 RX capture
--------------

The RX input registers in the I/O cells are the nibble hold register, and
rx_tog flips on the same RX_CLK edge. The core detects the change through
rx_tog_sync1 and rx_tog_sync2 and loads rx_cap on the next core edge. Let
t be the instant at which the change reaches rx_tog_sync1. The first core
edge to take it lies in the 10 ns after t, so rx_cap loads 20 to 30 ns after
t. A late resolution of the first flip-flop only chooses between two
neighbouring edges of the same window. The held nibble reaches rx_cap at its
own arrival time d and stays for 40 ns, one RX_CLK period. The capture is
correct when both of the following hold:

* t + 30 ns plus the hold time of rx_cap is at most d + 40 ns, so the toggle
  may be late against the data by at most 10 ns less that hold time.
* t + 20 ns less the setup time of rx_cap is at least d, so the data may be
  late against the toggle by at most 20 ns less that setup time.

The capture instant is counted from the toggle, while the end of the held
nibble is fixed by the data. Every nanosecond of extra toggle delay therefore
moves the capture one for one towards the next nibble, and a toggle route
that is long against the data route skips a nibble at some RX phases. The
skew bound of 1.5 ns leaves 8.5 ns on the late side and 18.5 ns on the early
side, out of which come the register setup and hold times and the
differences in clock arrival and clock-to-output between the I/O cell and the
toggle flip-flop.

The toggle bound follows from the delay budget of doc/specification.rst
10.2. Its first two rows, RX edge to nibble captured, give 20 to 30 ns with
zero routing delay. The routed delay adds about 5 ns for RX_CLK insertion,
the clock-to-output of rx_tog and its route, and the toggle bound of 3 ns
takes its share of those 5 ns. The data bound of 3 ns keeps rx_cap beside the I/O
cells, so that the skew bound can be met with the synchronizer placed beside
rx_cap.

Behind rx_cap the write side of the elastic buffer works from registers that
sit beside it. port_up is registered inside mii_rx (up) before it gates a
buffer write or a read start, and the write side sees a read abort one cycle
late (abort_seen). The read pointer compare therefore never reaches the
buffer write enable in the same cycle. A nibble written in the cycle of an
abort is dropped by a second copy of the write pointer into the read pointer
in the next cycle, while the read side waits in its cut state. A port opens
and closes one cycle later than before, and no frame delay changes, because
the read start is still counted from the first captured nibble.

2.3 TX phase and midpoint update
--------------------------------

TX_CLK is locked to clk25, so its edges keep a fixed place on the 10 ns core
grid for the life of a link. tx_tog flips on every TX edge. While the port is
idle after its TX path leaves reset, mii_tx watches the change through
tx_tog_sync1 and tx_tog_sync2 and, at the sixteenth change seen, sets
tx_load_phase three core cycles on from the phase of the detect cycle. From
then on the holding register (hold_en, hold_data) is loaded on the core edge
one cycle after the edge at which tx_tog_sync1 first takes the toggle,
modulo four cycles. That edge lies 10 to 20 ns after the toggle reaches
tx_tog_sync1, which is 15 to 25 ns after the TX edge with about 5 ns of TX_CLK
insertion, clock-to-output and toggle route. This is the core cycle midway
between two TX edges, to the nearest cycle. The TX output registers in the
I/O cells take the holding register on the next TX edge, and the PHY samples
the pins one TX period later.

Let g be the toggle route and h the route from the holding register to the
TX output registers. The update reaches the output registers at most
g + h + 20 ns plus two clock-to-output delays after the TX edge, and the next
TX edge follows 40 ns after it. TX_CLK insertion is common to both ends and
cancels. The holding register is therefore sampled correctly while g + h is
at most 20 ns less two clock-to-output delays and the setup time, and the hold
side has at least 10 ns. The phase is measured once per link, so a late
toggle moves the update towards the next TX edge for the life of the link.

The receive and transmit toggles are also sampled on the falling edge of
clk_core (rx_tog_half1 and rx_tog_half2, tx_tog_half1 and tx_tog_half2, each
stage with a full cycle to settle). The result tells in which half of its
core cycle an RX edge or the TX edge fell and feeds only the receive wait
and TX phase reports of the distributed clocks (rx_sof_early,
tx_phase_early), never the nibble path. Each falling-edge synchronizer has a
toggle row in the crossing table, grouped with the rising-edge toggle route
so that the skew row bounds the half-cycle boundary to 0.5 ns.

Here g and h add instead of offsetting each other. The toggle bound of 3 ns
and the data bound of 4 ns limit g + h to 7 ns, which leaves about 10 ns of
setup margin. The skew row of 2 ns does not bound the edge margin and is
kept so that every crossing of this kind has the same three checks. The
holding register row of the delay budget (15 to 25 ns) is the span of the
measured phase.

2.4 Clock presence, resets and levels
-------------------------------------

Each RX_CLK and TX_CLK drives a free-running presence toggle
(mii_clock_monitor), which flips on every edge of its clock and is
initialized only by configuration. The core sees it through two flip-flops.
A clock counts as stopped when its toggle has not changed for more than 20
core cycles (five nibble times), and as running after 64 changes following a
stop. A change needs only to arrive within the 40 ns period of its clock, so
the 5 ns bound is loose.

Reset nets carry an asynchronous assertion and a release that reset_sync
retimes with two flip-flops of the receiving clock. The 10 ns bound keeps
them short and has no further timing role. Level inputs pass sync_2ff, whose
output may lag by one cycle of the receiving clock.

Input pins have no source clock, so their bound is on the route from the pin
to the first synchronizer flip-flop. For LINK, SDA and MDIO it only keeps the
flip-flop near its pin. For LATCH0, LATCH1 and the channel inputs the route
delays the sampled edge against the stamp, which specification 11.5 and 12.1
place 0 to 10 ns before the pin edge, so the 5 ns bound moves that window by
at most 5 ns. The EEPROM and MDIO synchronizers are written inline in
eeprom_master and mdio_master, with ``async_reg`` on both flip-flops.

2.5 CPU and core
----------------

The PDI bridge crosses between clk_cpu and clk_core with a four-phase
handshake. The clk_cpu side loads pdi_we_hold, pdi_word_hold, pdi_be_hold
and pdi_wdata_hold and raises pdi_request in the same cycle. The clk_core
side sees the request through pdi_req_sync1 and pdi_req_sync2, captures the
held values into its pdi_*_cap registers one cycle after pdi_req_sync2 and
only then drives port B. The held values change on the same clk_cpu edge as
the request and are captured at least two clk_core cycles (20 ns) after the
request reaches pdi_req_sync1, so the 10 ns data bound leaves at least 10 ns
of margin. The return path is built the same way. pdi_rdata_hold and
pdi_refused_hold are loaded on the clk_core edge on which pdi_ack rises, and
the clk_cpu side captures them one cycle after pdi_ack_sync2, at least 40 ns
later. Each side lowers its signal only
after it has seen the other side's change, so neither the request nor the
held data can change while the other side can sample it.

al_irq and the clk_core reset state reach clk_cpu through sync_2ff, and the
CPU domain state (in_reset, a clk_cpu register) reaches clk_core through
sync_2ff as cpu_in_reset. Each is a level that the receiving side may see
one cycle late, which only delays an interrupt, a refusal or the AL status
rule (doc/specification.rst 12.5) by that cycle.

2.6 Hold
--------

nextpnr-ecp5 0.11.1 computes hold (min-delay) slack only between registers
clocked by one clock net. It prints nothing for a clean check and, for a
failing one, Info lines of the following form, with no dedicated option and
no error of its own::

  Info: 1 Hold/min time violations (showing 10 worst paths):
  Info: Hold/min time violation for path 'a.Q' -> 'b.M': -0.120 ns

A register on a clock derived through logic forms a cross-domain path with
its source clock. nextpnr times that path for setup with clk-to-clk and
clk-skew rows and a line "Max frequency for posedge a -> posedge b", but
never for hold, and exits 0 even when the capture clock is several
nanoseconds late against the data. scripts/pnr_report.py therefore fails a
run on any hold violation line and on any derived clock pair, and prints a
hold row for every clock of flow/clocks.tsv. The design has no derived
clock, since every clock enters a global network from a pin or the PLL.
Crossings between unrelated clocks carry no hold relation and are bounded
by scripts/check_crossings.py.

The derived-clock case of tests/cases/flow (hold_derived_clock.v) is placed
and routed by the flow self-test, which requires the report to fail it. No
same-net violation could be built on this device. With two registers placed
one to 110 tiles apart on one fabric clock net, the data route exceeded the
difference of their clock routes by about 0.4 ns in every placement tried,
against a hold time of 0.23 ns, so nextpnr's violation lines have been seen
only in the committed log excerpt hold_violation.txt.

3 Resets
========

3.1 Sources and release
-----------------------

Each domain has its own reset, asserted asynchronously and released
synchronously to its own clock by reset_sync (two flip-flops), so a reset
ends on the second edge of the domain clock after its cause is gone. The
resets are listed in the following table.

==================  =============================================  ==============================================
Reset               Asserted while                                 Released
==================  =============================================  ==============================================
clk25               never, the power-on counter starts from its    262144 clk25 cycles (10.5 ms) after
                    configuration value                            configuration the power-on flag is set
rst_core_n          reset_n is 0, or the PLL is not locked, or     two clk_core edges after all three are good
                    the power-on flag is 0
rst_cpu_n           as rst_core_n, or the CPU reset request of     two clk_cpu edges after all are good
                    0x0041 is set, which must last 100 core
                    cycles
RX path, port P     path_enable of the port is 0                   two rx_clk[P] edges after path_enable rises
TX path, port P     path_enable of the port is 0                   two tx_clk[P] edges after path_enable rises
presence toggles    never, initialized by configuration only       not applicable
core_phase          never, initialized by configuration only       not applicable
==================  =============================================  ==============================================

The presence toggles stay outside every reset because the core uses them to
see the clock of a closed port come back. core_phase stays outside every
reset so that the phases measured against it remain valid across port
resets. The power-on flag also releases PHY_RESET_N of all four ports, and
the reset_n pin does not reset the PHYs.

3.2 Port data paths
-------------------

path_enable of a port is 1 while LINK is high and both of its clocks are
running. The RX and TX data paths are held in reset while the port is closed
for loss of link or of a clock, and each leaves reset two of its own clock
edges after path_enable rises, which is after both clocks have run for 64 of
their own cycles. The TX path then measures its phase while idle (2.3) and
sets tx_ready. port_up is set when link and both clocks have been present
for the set time of 100 us (doc/specification.rst 8.2), tx_ready is set and
the RX path has captured its first nibble. The set time starts again at
every interruption. It is the parameter UP_DELAY_CYCLES of floe_esc_top, in
core cycles, and 100 us needs the value 10000.

3.3 CPU domain
--------------

The CPU subsystem follows this rule (doc/specification.rst 14.3). Every
register that drives the CPU RAM (address, write data, byte enables, clock
enables and write enables) is reset synchronously to clk_cpu. The RAM clock
enables and write enables drop in clk_cpu cycle n, the reset is asserted in
cycle n+1, the reset is released in cycle m and the enables return in cycle
m+1. No RAM port then sees a change of address, data or enable in a cycle
in which it can write, so a reset cannot corrupt the firmware image, whose
only copy is in the EBR initial contents. The request from 0x0041 comes from
clk_core and passes two flip-flops of clk_cpu before cycle n.

rst_cpu_n of clock_reset is asserted asynchronously, so it drives only the
first of those two flip-flops (reset_sync1 in cpu_subsystem) and no register
that reaches the RAM. The sequence registers (reset_sync1, reset_sync2,
ram_enable, domain_reset, core_hold and in_reset) start from their
configuration values and are never reset. The CPU watchdog requests a reset
through the same sequence and holds its request for 50 clk_cpu cycles. A
loss of PLL lock resets both domains while clk_cpu itself may be irregular,
and the enable order cannot be guaranteed in that case.

3.4 Reset of one domain alone
-----------------------------

The effect of a reset of each domain alone is given in the following table
(doc/specification.rst 14.1). clk_core has no reset source of its own,
because the reset pin and PLL lock reset clk_core and clk_cpu together, so
its row is what a testbench sees when it forces that reset alone.

===========  ======================================================================
Domain       Effect of its reset alone
===========  ======================================================================
clk25        none, the domain holds only the power-on counter
clk_core     every register, counter, SyncManager state and FMMU returns to its
             reset value, and process memory and user RAM keep their content.
             Every port closes and meets the set time again. The PDI bridge
             refuses every request, and the CPU keeps running.
clk_cpu      the CPU restarts from a clean image, AL status becomes INIT and the
             outputs fall to 0. An access already accepted by the core side of
             the PDI bridge completes there whole and its acknowledge is
             dropped. The EEPROM and MDIO ownership bits stay as they are.
rx_clk[P]    the RX path of port P delivers no nibbles, and a frame in flight
             from it is cut by the elastic buffer and counted. The presence
             toggle keeps running.
tx_clk[P]    TX_EN and TXD of port P are 0, so a frame on the wire ends early.
             tx_ready is 0 and the ring sends nothing to port P until the TX
             path has left reset and measured its phase. The presence toggle
             keeps running.
===========  ======================================================================

3.5 No transfer into reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. Port B of
pmem grants nothing while rst_core_n is 0, and the PDI bridge, when built,
refuses every request while clk_core is in reset. An RX path in reset
captures nothing, because its capture is gated by path_enable, and it starts
a frame only after an idle nibble has been seen, so a frame already on the
wire when the path leaves reset is ignored up to its end. port_ring routes a
frame only to a TX whose tx_ready is set, and mii_tx holds TX_EN low while
tx_ready is 0. In the first cycle after any reset ends, every port accepts a
transfer normally.

3.6 Core reset copies
---------------------

rst_core_n of clock_reset does not reach the units directly. floe_esc_top
gives every unit its own register copy of it (g_unit_reset, unit_rst_n),
which rst_core_n clears asynchronously and which is set on the first clk_core
edge after rst_core_n is released. Each copy carries ``keep``, so synthesis
cannot merge them, and each drives the rst_core_n port of one unit. A single
core reset net reached about 10,800 LSR inputs in runs B and D of runs/full
and congested the middle of the die. The copies are listed in the following
table.

======  ========================================================================
Copy    Unit
======  ========================================================================
0 to 3  mii_port 0 to 3, core side
4       port_ring
5       epu with fmmu_bank
6       pmem
7       sm_bank
8       pb_mux
9       esc_regs with the EEPROM and MDIO masters and the watchdogs
10      dc_unit
11      io_engine with the channels
12      cpu_subsystem, core side of the PDI bridge and its clk_core reset flag
13      floe_esc_top registers (link and activity LEDs, frame start at epu_in)
======  ========================================================================

The five copies of largest fanout, 5, 7, 9, 10 and 11 with 2,700 to 4,300
LSR inputs each in run E, run through a DCCA onto a global network. Such a
copy is registered active high, set by rst_core_n and cleared on the first
edge after its release, and inverted after the DCCA. The flip-flops take
their reset active high, so the inversion cancels the one that synthesis
places in front of every LSR, and the global drives the LSR inputs directly.
With the inversion ahead of the DCCA, the global would feed one LUT and the
LUT the 4,000 loads on local routing. The other nine copies stay on local
routing.

Every copy asserts within the routing delay of rst_core_n and releases on the
same clk_core edge, so the units leave reset together, one cycle after
rst_core_n and three clk_core edges after the cause of the reset has gone.
Elsewhere in this plan the reset of a clk_core unit is called rst_core_n and
means its copy. The CPU reset stretch of clock_reset (cpu_hold) is the only
clk_core logic reset by rst_core_n itself. It leaves reset one cycle before
esc_regs, which drives its request, so the difference has no effect.

4 Checks
========

The checks of this plan are listed in the following table. A deciding run
records their results in runs/

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Covers
   * - ``make full``, scripts/check_crossings.py
     - routed delay of every crossing of 2.1 on every seed, and no
       unlisted crossing
   * - ``make flow-selftest``
     - the crossing check fails on a bad bound, an unmatched row, an
       unlisted crossing, an unparsed line, a bound below a path through a
       LUT, an unlisted crossing that the report hides behind a LUT, a pin
       bound and a run without routed arcs (tests/cases/flow)
   * - ``make full``, scripts/pnr_report.py
     - hold of every clock on every seed (2.6)
   * - ``make flow-selftest``, hold_derived_clock.v
     - the hold report fails a routed register on a derived clock
   * - tb/top/tb_tests.svh, link_loss
     - link loss, RX_CLK and TX_CLK stopped in mid-traffic, port
       reopening
   * - tb/top/tb_tests.svh, late_links
     - power-up with links coming up late
   * - tb/top/tb_tests.svh, rx_stop
     - RX_CLK stopped inside a frame
   * - tb/top/tb_tests.svh, drift_fast and drift_slow
     - remote and local clocks at opposite 100 ppm offsets
   * - tb/top/tb_tests.svh, test_resets
     - reset_n, the CPU reset through 0x0041 and the port data path
       resets in mid-traffic, each with a frame in the first cycle after
       the reset
   * - tb/top/tb_tests_cpu.svh, cpu_restart
     - CPU reset through 0x0041 with frames flowing, clean restart of the
       firmware
   * - ``make unit-cpu``, cpu_reset
     - RAM enables around every CPU reset source (3.3), reset cause and
       reset values
   * - ``make unit-cpu-selftest``, ram_enable_window
     - the RAM enable check fails when its window without enables is
       widened by one cycle
   * - ``make unit-cpu``, esc_core_reset
     - PDI bridge refusal while clk_core is in reset (3.5)
   * - ``make unit-cpu-long``
     - ESC accesses, bridge refusal and CPU resets at six phases of
       clk_core against clk_cpu (2.5)

Runs A to D of runs/full routed netlists without the CPU subsystem, so the
routed delays of the PDI bridge rows of 2.1 and the unit reset copies of 3.6
have not yet been checked on a full-size run.
