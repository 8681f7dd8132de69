.. ============================================================================
.. README.rst
.. Full-size place-and-route runs
.. ============================================================================

==============================
Full-Size Place-and-Route Runs
==============================

Each run is ``make full SEEDS="1 2 3 4"`` on a clean clone of the commit
named, with nextpnr-ecp5 0.11.1 for the 85k device, CABGA381, speed 8, the
static placer, the committed LPF and seed 1 as the committed seed. No
allow-fail or allow-unconstrained option is used, so nextpnr ends with an
error when a clock misses, and the flow still writes the routed design and
packs the bitstream with ecppack. The figures below are copied from the
flow's own reports (pnr_report.py, check_crossings.py).

1 Run A, commit 48469bd
=======================

1.1 Result
----------

The first run of the complete frame path missed 100 MHz in clk_core on all
four seeds by 0.1 to 2.9 ns of slack. Every other constrained clock passed.
The achieved frequencies are given in the following table.

=====  ===========  =========  =====  ==========  =================
Seed   clk_core     clk_cpu    clk25  PHY clocks  Worst path
=====  ===========  =========  =====  ==========  =================
1      97.30 MHz    no logic   pass   pass        sm_bank, 10.28 ns
2      99.92 MHz    no logic   pass   pass        sm_bank, 10.01 ns
3      98.13 MHz    no logic   pass   pass        sm_bank, 10.19 ns
4      97.15 MHz    no logic   pass   pass        sm_bank, 10.29 ns
=====  ===========  =========  =====  ==========  =================

The utilization of seed 1 is given in the following table.

=============  =======  =========  ======
Resource       Used     Available  Share
=============  =======  =========  ======
TRELLIS_COMB   26,720   83,640     31.9%
TRELLIS_FF     18,178   83,640     21.7%
DP16KD         32       208        15.4%
IOLOGIC        44       224        19.6%
TRELLIS_IO     140      365        38.4%
DCCA           10       56         17.9%
EHXPLLL        1        4          25.0%
=============  =======  =========  ======

Hold was not checked. This nextpnr build reports a hold violation only when
it finds one, and its check has not been seen to fire on a known-bad case,
so the flow prints "hold: NOT CHECKED" and claims no pass.

1.2 Worst path
--------------

On every seed the worst path of clk_core is the second stage of the
SyncManager check, from a registered range compare through the priority
over 16 SyncManagers, the length select and the redirect adder into
``fs_res_addr``. Seed 1 reports 2.6 ns of logic and 7.6 ns of routing::

  Max frequency for clock '$glbnet$clk_core': 97.30 MHz (FAIL at 100.00 MHz)
  syncmanagers.g_sm[1].u_sm.fs_inside_TRELLIS_FF_DI
    -> syncmanagers.fs_res_addr_TRELLIS_FF_Q_2   delay 10.28 ns  slack -0.28 ns

1.3 Crossings
-------------

All 41 rows of the MII ports and the core reset passed on every seed, with
the RX toggle at 0.91 to 1.13 ns against 3.0 ns, the RX data at 1.24 to
1.78 ns against 3.0 ns and their skew at 0.39 to 0.72 ns against 1.5 ns on
seed 1. Five rows failed with no routed arc, because the logic they bound is
not built: the CPU reset release, the three PDI handshake rows and the
single-bit level synchronizers of the channel and LATCH inputs. The check
counts a row that matches nothing as a failure.

1.4 Fix that followed
---------------------

The redirect adder and the length select were moved into the first stage
of the SyncManager check, which now registers each SyncManager's candidate
addresses, so the second stage only selects among registered values. The
result is recorded as run B.

The placement of seed 1 is shown below, colored by unit (processing unit
red, SyncManagers green, registers yellow, ports and ring at the edges).

.. image:: run_a_placement.png

2 Run B, commit f4cffd8
=======================

2.1 Result
----------

With the SyncManager rule stage free of the adder, the SyncManager bank left
the worst paths. Seed 2 met every constrained clock, clk_core at 103.56 MHz;
seeds 3 and 4 missed clk_core in a new place. The results are given in the
following table.

=====  ===========  =========  =====  ==========  ==========================
Seed   clk_core     clk_cpu    clk25  PHY clocks  Worst path
=====  ===========  =========  =====  ==========  ==========================
1      unfinished   no logic   -      -           still routing, see below
2      103.56 MHz   no logic   pass   pass        port 3 RX to port 0 TX,
                                                  9.66 ns
3      89.46 MHz    no logic   pass   pass        port 0 TX state through
                                                  the ring, 11.18 ns
4      95.78 MHz    no logic   pass   pass        port 0 RX start to its
                                                  buffer, 10.44 ns
=====  ===========  =========  =====  ==========  ==========================

Seed 1, the committed seed, was still in routing (router1 past iteration
212,000, with its overuse no longer falling) after about 70 minutes, when
this record was written, so it has no figures. The other seeds routed in
20 to 30 minutes on the same loaded machine.

The utilization is 27,966 TRELLIS_COMB (33.4%), 18,822 TRELLIS_FF (22.5%), 32
DP16KD, 44 IOLOGIC and 140 I/O of 365 sites, the same on every seed. The
register stage added to the SyncManager bank costs about 1,250 LUTs and
640 flip-flops against run A. Hold was not checked, as in run A.

2.2 Worst paths
---------------

The misses are routing across the die. Seed 3 reports 2.0 ns of logic and
9.2 ns of routing on a path that leaves port 0's TX state at column 76, goes
to a LUT at column 14 beside port 0's pins, back to the ring's grant logic at
column 80 and on into port 0's TX hold enable::

  Max frequency for clock '$glbnet$clk_core': 89.46 MHz (FAIL at 100.00 MHz)
  routing 2.57 ns  (76,47) -> (14,47)
  routing 3.08 ns  (14,47) -> (80,47)  ring.route

The ring grants a frame start from tx_busy and tx_ready of the destination
port in the same cycle, and ports 0 and 1 sit at the left edge while ports 2
and 3 sit at the right edge, so the round trip does not fit one cycle.

2.3 Crossings
-------------

The 41 rows of the MII ports and the core reset passed on every seed (seed 2:
RX toggle 0.76 to 1.13 ns, RX data 1.24 to 1.38 ns, RX skew 0.31 to 0.54 ns,
TX data 1.53 to 1.80 ns). The five rows of the unbuilt CPU and PDI parts
failed with no routed arc, as in run A.

2.4 Fix that followed
---------------------

port_ring now registers tx_busy and tx_ready before the grant and the loop
change. A TX turns busy only on a frame that the ring has given it, which the
ring's own sink ownership already covers, so the stale cycle cannot grant a
busy port. The result is recorded as run C.

The placement of seed 2 is shown below.

.. image:: run_b_seed2_placement.png

3 Run C, commit c7cead5
=======================

Run C placed and routed the commit with the registered TX status. All four
seeds finished and all missed clk_core, seeds 2 and 4 by 0.05 and 0.07 ns.
The results are given in the following table.

=====  ===========  ==========================================================
Seed   clk_core     Worst path
=====  ===========  ==========================================================
1      94.40 MHz    port 0 RX read start to its RX_ER capture, 10.59 ns
2      99.46 MHz    fmmu_bank per-datagram window to its per-byte valid flag,
                    10.05 ns
3      96.96 MHz    port 0 port_up to its elastic buffer LUT RAM, 10.31 ns
4      99.31 MHz    port 3 TX status into the ring's loop state, 10.07 ns
=====  ===========  ==========================================================

Every other constrained clock passed on every seed, and the 41 built
crossing rows passed. The port-to-ring round trip of run B is gone from the
worst paths. Three of the four worst paths now lie in or next to a port's
core-side logic, whose I/O registers sit at the die edge while its elastic
buffer and control are pulled toward the middle. The target stays open. The
next fixes are a register between each port's status and the ring's loop
state, placing each port's elastic buffer and read control beside its
capture registers, and one more stage in the FMMU window compare, whose 16
to 32 cycles of planning time allow it.

The placement of seed 2 is shown below.

.. image:: run_c_seed2_placement.png

4 Run D, commit b3be930 with the port status registers
======================================================

4.1 Changes
-----------

Run D placed and routed commit b3be930 with three changes to the frame path
and the flow, none of which moves a frame delay:

* mii_rx registers port_up beside its capture registers, and its write side
  sees a read abort one cycle late, so the read pointer compare no longer
  reaches the elastic buffer write enable. A nibble written in the cycle of
  an abort is dropped by a second pointer copy in the next cycle.
* port_ring takes port_up through a register into its loop state and
  registers tx_ready and tx_busy as one free flag per port.
* pnr.sh stops a seed that has not finished in 5,400 s, and pnr_report.py
  reports hold per clock (doc/clocks.rst 2.6).

``make sim-short`` passed 18 of 18 tests with the same delays as before
(processing 272.8 to 355.6 ns, forwarding up to 239.0 ns), and the mii_ring
unit testbench passed 66 checks. Out of context at 133 MHz mii_port reached
208.07 MHz and port_ring 141.26 MHz.

4.2 Result
----------

Seeds 1 to 3 met 100 MHz in clk_core, and seed 4 missed it by 0.35 ns in the
processing unit. The results are given in the following table.

=====  ===========  ======  ========  ==============================================
Seed   clk_core     Hold    Router1   Worst path of clk_core
=====  ===========  ======  ========  ==============================================
1      101.90 MHz   pass    405 s     processing unit parse state to the port A
                                      address enable, 9.81 ns
2      104.59 MHz   pass    547 s     port 3 RX output register into the ring's
                                      frame grant, 9.56 ns
3      106.56 MHz   pass    544 s     SyncManager rule stage to fs_res_addr,
                                      9.38 ns
4      96.58 MHz    pass    385 s     processing unit parse state to the port A
                                      address enable, 10.35 ns
=====  ===========  ======  ========  ==============================================

The worst paths before and after the change are compared in the following
table.

=====  ===========  ==========================  ===========  ========================
Seed   Run C        Run C worst path            Run D        Run D worst path
=====  ===========  ==========================  ===========  ========================
1      94.40 MHz    port 0 RX start to RX_ER    101.90 MHz   processing unit
2      99.46 MHz    fmmu_bank window            104.59 MHz   ring frame grant
3      96.96 MHz    port 0 port_up to buffer    106.56 MHz   sm_bank rule stage
4      99.31 MHz    port 3 TX status to ring    96.58 MHz    processing unit
=====  ===========  ==========================  ===========  ========================

Seed 4 reports 1.84 ns of logic and 8.52 ns of routing. The path starts at a
processing unit register in the middle of the die (column 69) and crosses to
column 91 for the port A request::

  Max frequency for clock '$glbnet$clk_core': 96.58 MHz (FAIL at 100.00 MHz)
  routing 2.57 ns  (60,29) -> (78,64)  processing.plan_cur
  routing 1.18 ns  (89,62) -> (91,71)  processing.a_req -> a_addr.CE

No path of the ports or the ring misses on any seed. Every other constrained
clock passed on every seed, and nextpnr printed no hold violation and found no
derived clock on any seed. The utilization is 27,978 TRELLIS_COMB (33.5%),
18,838 TRELLIS_FF (22.5%), 32 DP16KD, 8 TRELLIS_RAMW, 44 IOLOGIC and 140 I/O,
16 flip-flops more than run B.

The 41 built crossing rows passed on every seed (seed 1: RX toggle 0.79 to
0.94 ns, RX data 1.24 to 1.59 ns, RX skew 0.36 to 0.73 ns, TX data 1.55 to
1.93 ns, TX skew 0.68 to 1.06 ns). The five rows of the unbuilt CPU and PDI
parts failed with no routed arc, and clk_cpu has no logic, so pnr.sh ends
with FAIL on every seed, as in the earlier runs.

4.3 Seed 1 of run B
-------------------

The router log of run B seed 1 shows congestion from its first arcs. Router1
ripped up 625 of its first 1,000 arcs (seeds 2 to 4: 2 to 49), took 2,450 s
for the first 141,000 arcs and was at 317,000 arcs with 12,583 arcs left and
rising when it was stopped, after 3,766 s of routing::

  Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
  Info:       1000 |      625        374 |  625   374 |    120784|       7.63       7.63|
  Info:     301000 |   111721     186595 |  408   592 |      7744|       2.63    3016.01|
  Info:     317000 |   122104     192212 |  652   348 |     12583|      62.87    3766.31|

The same netlist and seed were routed again with router2, which writes a
congestion map per iteration. It had 35,268 overused wires after its first
iteration and none after its 39th, in 217 s, but reached only 68.52 MHz in
clk_core, so it is no replacement for router1. Its map spreads the overuse
over the middle of the die, where the processing unit and the ESC registers
mix, and rows 45 to 59 hold a third of it. The nets with the most overuse
after its second iteration are given in the following table.

=====================================================  ========  ======
Net                                                    Overuse   Fanout
=====================================================  ========  ======
registers.read_addr[0][17]                             403       664
registers.read_addr[0][16]                             385       664
core reset, the inverted rst_core_n into every LSR     316       10,789
registers.frame_end                                    177       400
registers.read_addr[0][15]                             173       334
=====================================================  ========  ======

The cause is therefore two kinds of high-fanout net on general routing. The
core reset reaches 10,789 LSR inputs in run B and 10,805 in run D (processing
unit 5,050, SyncManagers 3,032, registers 1,353, ports 1,202, ring 100),
since nextpnr promotes only clock nets to the global network. The register file's read address bits fan
out to up to 904 LUTs each. With the placement of seed 1 these nets crowd the
middle of the die, and router1 rips them up on every pass. In run D seed 1
routed in 405 s, but the same nets remain, so the stall can return on
another seed or netlist. A seed that does
not route now fails after 5,400 s with its router log kept. A registered copy
of the core reset per unit and duplicated read address registers in the
register file are the fixes, and neither is made in this run.

4.4 Not checked
---------------

The placement of seed 1 is shown below. A same-clock hold violation reported
by nextpnr has been seen only in a log excerpt, because no real one could be
built (doc/clocks.rst 2.6). nextpnr names only the worst path of each
clock, so the other endpoints behind the miss of seed 4 are not known. Its
slack histogram puts 219 to 435 endpoints between -0.35 and 1.63 ns, and
some of them may lie in the ports or the ring. The paths of the processing
unit and the SyncManager bank were not changed in this run.

.. image:: run_d_seed1_placement.png

5 Run E, commit bdef950, the whole image
========================================

5.1 Changes
-----------

Run E is the first full-size run of the whole image, with the distributed
clocks, the sixteen I/O channels, port B and the CPU subsystem in. It ran
from a clone of bdef950 whose flow files carried the new crossing check,
which changes neither the netlist nor the nextpnr settings:

* pnr.sh writes the route delay of every arc from inside nextpnr
  (scripts/route_delays.py), and check_crossings.py traces each logic cell
  in front of a register back to the registers and pins that feed it
  (doc/clocks.rst 2.1).
* The crossing table gained the PDI bridge, CPU state, LINK, channel, LATCH,
  SDA and MDIO rows and lost the level_sync row, 61 rows in all.

5.2 Synthesis and netlist
-------------------------

Yosys 0.69 took 628 s and gave 43,506 LUT4, 5,427 CCU2C, 33,220 TRELLIS_FF,
128 DP16KD, 8 MULT18X18D and 40 TRELLIS_DPR16X4. The packed utilization
that nextpnr-ecp5 0.11.1 printed is given in the following table.

=============  =======  =========  ======
Resource       Used     Available  Share
=============  =======  =========  ======
TRELLIS_COMB   57,084   83,640     68%
TRELLIS_FF     33,176   83,640     39%
DP16KD         128      208        61%
MULT18X18D     8        156        5%
TRELLIS_RAMW   40       10,455     0%
IOLOGIC        44       224        19%
TRELLIS_IO     140      365        38%
DCCA           11       56         19%
EHXPLLL        1        4          25%
=============  =======  =========  ======

The fourteen core reset copies of g_unit_reset are separate flip-flops in
the netlist. Each has its D input tied to 1 and its asynchronous reset on
the core reset, and drives one inverter into the LSR inputs of its unit.
Synthesis renamed them after the core reset chain, so a copy is known by its
loads. The core reset itself now drives 22 LSR inputs, 14 of them those of
the copies. The nets of largest fanout, clocks left out, are given in the
following table.

=================================================  ============
Net                                                Loads
=================================================  ============
reset copy, mostly registers and processing unit   4,254
reset copy, SyncManagers                           3,605
reset copy, I/O channels                           3,295
reset copy, distributed clocks                     3,267
reset copy, processing unit                        2,689
dc_pdi_addr, two bits                              1,464, 1,457
cpu.core_hold                                      1,292
processing.dg_start                                1,258
processing.u_fmmu_bank.dg_step1                    1,169
processing.u_fmmu_bank.dg_step2                    1,004
=================================================  ============

The other nine copies drive 301, 219 (four ports), 188, 141, 91 and 32 LSR
inputs. clk_core has 31,787 loads and clk_cpu 1,634.

5.3 Result
----------

No seed finished. Each was stopped by the 5,400 s limit of pnr.sh while
router1 still had tens of thousands of arcs to route, so run E has no routed
timing, hold, crossing or bitstream figure. The placement and router
figures that nextpnr printed are given in the following table. The clock
figures are nextpnr's estimates after placement, before any routing.

=====  ==========  ==========  ==========  =========  ==============
Seed   SA place    clk_core    clk_cpu     Router1    Arcs left of
                   estimate    estimate                242,688
=====  ==========  ==========  ==========  =========  ==============
1      1,255 s     58.93 MHz   50.59 MHz   3,070 s    46,522
2      1,044 s     48.07 MHz   49.09 MHz   3,336 s    114,530
3      949 s       64.11 MHz   47.48 MHz   3,390 s    71,995
4      1,241 s     59.15 MHz   48.81 MHz   3,146 s    76,008
=====  ==========  ==========  ==========  =========  ==============

The last progress line of seed 1 before the stop was::

  Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
  Info:     467000 |   118684     345269 |  324   674 |     46522|       5.52    3070.38|
  nextpnr exit status 124
  nextpnr: FAIL not finished in 5400 s

5.4 Cause
---------

Two causes add up. The design is about twice run D in logic, and the
placement wirelength after legalisation is 482,690 to 511,000 against
163,580 for run D seed 1. Routing congests on every seed: router1 ripped up
80 to 141 arcs per thousand at iteration 50,000 and 209 to 445 per thousand
in its last batch, while run D seed 1 routed in 405 s. The limit of 5,400 s
also covers placement, which took 33 to 39 minutes here with the machine at
a load average of 27 to 33 on 15 cores, so routing had 51 to 57 minutes.
The arc counts were still falling on every seed, by 20 to 38 arcs a second
over the last eleven minutes, so the seeds were slow rather than stalled.

Router1 prints no location of its rip-ups, and the stopped runs wrote no
placement, so where the congestion sits was not found in this run. pnr.sh
now writes the placement before routing (scripts/placed_cells.py) and draws
the placement picture from it when a seed does not finish.

5.5 Not checked
---------------

Nothing after routing was checked: the clocks, hold, the 61 crossing rows,
the routed utilization, the bitstream and the placement picture, so run E
has no picture. The new crossing check was run only on its fixture in the
flow self-test. The placement estimates above are not results, and the
clk_core estimates of 48 to 64 MHz say nothing of the routed figure, since
run D estimated 75.05 MHz after placement and routed at 101.90 MHz.

6 Runs F, G and H, the whole image after the FMMU pipelining
============================================================

Run F (commit cc9c549) carried the pipelined FMMU windows of epu. It was
stopped after placement, because run G followed with the copied CPU stall
and FMMU strobe registers. Run G (commit 5d8e5cc) ran ``PNR_TIMEOUT=10800
make full SEEDS="1 2 3 4"`` with router1, the committed settings. Run H took
the synthesis of run G and ran the same four seeds with ``PNR_ROUTER=router2``
to see whether the other router finishes where router1 is slow.

6.1 Result
----------

Synthesis of run G gave 41,481 LUT4, 5,406 CCU2C, 33,914 TRELLIS_FF, 128
DP16KD, 40 TRELLIS_DPR16X4 and 8 MULT18X18D, which nextpnr packed into
55,005 LUT cells (65%). The placement estimates and the state of each seed
at the time of this record are given in the following table.

=====  ==============  ===============  =====================================
Seed   clk_core after  Router1          State at 02:30
       placement
=====  ==============  ===============  =====================================
1      52.47 MHz       still routing    32,553 of 236,933 arcs left
2      55.54 MHz       still routing    24,469 of 237,153 arcs left
3      56.63 MHz       still routing    14,320 of 236,899 arcs left
4      51.30 MHz       routed, 4,822 s  see below
=====  ==============  ===============  =====================================

Seed 4 routed in 4,822 s. Its figures, from flow/pnr.sh and
scripts/pnr_report.py, are given in the following table.

===================  ============  ======================================
Clock                Achieved      Result
===================  ============  ======================================
clk_core, 100 MHz    68.17 MHz     fail, worst path 14.67 ns
clk_cpu, 50 MHz      58.67 MHz     pass
clk25, 25 MHz        297.18 MHz    pass
PHY clocks, 25 MHz   149.30 MHz    pass, the lowest is p1_tx_clk
                     or more
hold, every clock    no violation  pass (same-clock check of nextpnr)
===================  ============  ======================================

The worst clk_core path runs from the word address register of port B
(pb_mux, which drives about 1,060 loads as the register window address of
esc_regs and dc_unit) into the MDIO master's write decode in esc_regs::

  $glbnet$clk_core  delay 14.67 ns  slack -4.67 ns
    port_b.word_TRELLIS_FF_Q_8 -> registers.u_mdio.write_..._TRELLIS_FF_Q
  $glbnet$clk_cpu   delay 17.04 ns  slack 2.96 ns
    cpu.ram.memory.0.6 -> cpu.core.fwd_a_w_TRELLIS_FF_Q

The crossing check of seed 4 passed 60 of the 61 rows of that commit and
failed one: core_in_reset, the synchronized core reset that the PDI bridge
reads in clk_cpu, measured 5.415 ns against its bound of 5.0 ns. The 24
rows of the half-cycle synchronizers were added after commit 5d8e5cc and
were not checked on a routed design. The bitstream of seed 4 was written.

The placement of seed 1 (run_g_seed1_placement.png, drawn from the
placement before routing) shows the processing unit (red), the registers
(green) and the SyncManagers (yellow) spread over most of the die, with the
channels (blue) at the top right, the distributed clocks (orange) at the
bottom right and the CPU (purple) on the right edge. The frame path no
longer has a compact region, and its cross-die routes are what router1
keeps ripping up.

Run H did not converge: router2 reached iteration 15 to 28 with 12,204 to
17,336 overused wires, the count rising again on every seed, and was
stopped.

6.2 Not checked
---------------

Seeds 1 to 3 had not finished routing when this record was written and
are reported by their state only; their clocks, hold and crossings are not
checked. Run F and run H have no routed figures. The half-cycle
synchronizers of commit 6c4ce04 and the Icarus rewrites of commit 3623224
came after commit 5d8e5cc and were not placed and routed.

6.3 What follows
----------------

The gap is not one path. The placement estimate sits at 51 to 57 MHz on
every seed, and seed 4 routed at 68.17 MHz, 1.33 times its estimate, as in
runs C and D.
Closing 100 MHz needs a floorplan that keeps the frame path (ports, ring,
processing unit, FMMUs, SyncManagers and process memory) in one region with
the channels, the distributed clocks and the CPU outside it, and the
remaining high-fanout nets (the register window address of port B at about
1,060 loads, the SyncManager and register reset copies at 3,300 to 4,300
loads) cut inside their units.

7 Run I, the register window and the reset globals
==================================================

Run I ran ``PNR_TIMEOUT=10800 make full SEEDS="1 2 3 4"`` on a clean clone
of commit 389c7b9. Against run G it registers the PDI request on entry to
esc_regs and dc_unit, drives the five largest core reset copies over the
free global networks, loads the input snapshot of io_engine in every idle
cycle and runs MDC and SCL below their limits. Synthesis gave 41,614 LUT4,
5,429 CCU2C and 34,373 TRELLIS_FF, which nextpnr packed into 55,188 LUT
cells (66%) with all 16 DCCAs in use.

7.1 Result
----------

Every seed routed, in 28 to 54 minutes of router1. The figures of
pnr_report.py, check_crossings.py and timing_paths.py are given in the
following table.

=====  =========  ========  ==========  ====  ========================  ==========
Seed   clk_core   clk_cpu   PHY clocks  Hold  clk_core endpoints        Crossing
                                              failing, worst slack      rows
=====  =========  ========  ==========  ====  ========================  ==========
1      69.11 MHz  68.18     367.51+     pass  348, -4.470 ns            84 of 85
2      81.63 MHz  62.80     231.27+     pass  171, -2.250 ns            83 of 85
3      77.91 MHz  67.35     270.34+     pass  305, -2.835 ns            84 of 85
4      77.89 MHz  64.03     282.65+     pass  286, -2.839 ns            81 of 85
=====  =========  ========  ==========  ====  ========================  ==========

clk_core misses 100 MHz on every seed, by 2.25 to 4.47 ns, and the other
ten clocks pass on every seed. On the committed seed 1 the worst path lies
inside the elastic buffer read of port 3, whose cells were spread from x =
18 to 124. On the other seeds the worst path runs from the word register
of pb_mux through the range compares of the sixteen SyncManagers::

  seed 2  port_b.word -> syncmanagers.g_sm[10].u_sm...   12.25 ns, 11 levels
  seed 1  ports[3].port.rx.buffer DO -> rx.rd_abort      14.47 ns, 8 levels

The failing endpoints of seed 2 by unit were port_b to syncmanagers 98,
ports[3] within itself 19, ports[3] to the ring 18 and ports[3] to
processing 9. The register window of run G, 395 failing endpoints on the
routed seed 1 of commit f8717b5, no longer appears.

The crossing check measured every row, the 24 half-cycle rows for the first
time on a routed design, and found these misses:

=====  ==================================================================
Seed   Rows over their bound
=====  ==================================================================
1      pdi_rdata delay 10.188 ns against 10.0
2      core_in_reset delay 5.137 ns against 5.0, p1_tx_half skew 0.732 ns
       against 0.5
3      p0_tx_half skew 1.005 ns against 0.5
4      core_in_reset 5.787 ns, ch_a pin 5.118 ns against 5.0, p1_rx_half
       skew 1.387 ns and p1_tx_half skew 1.507 ns against 0.5
=====  ==================================================================

The skew rows bound the difference of the two routes from a toggle to its
rising-edge and falling-edge capture flip-flops, which the half-cycle
measurement of specification 11.3 takes as equal. The placer puts the two
flip-flops up to 1.5 ns of routing apart, and nothing in the flow holds
them together.

The routed toggle terms of specification 10.2 over the four seeds were RX
0.778 to 1.574 ns and TX 0.764 to 1.401 ns, with a less g at most +0.67 ns
(seed 4), which gives a processing bound of 355.2 ns and a forwarding bound
of 235.2 ns.

7.2 Placement trials
--------------------

Before run I, placement alone (``--pre-route scripts/arc_delays.py`` with
``ARC_DELAYS_STOP=1``) was run to try floorplans, on the netlist of run I
(389c7b9), on that of commit f8717b5 and on a working tree with the reset
globals but without the register window (globals only). The estimates are
given in the following table.

========================================  ============  =======  ====  =================
Trial                                     Netlist       Placer   Seed  clk_core estimate
========================================  ============  =======  ====  =================
no regions                                389c7b9       static   1     50.00 MHz
no regions                                389c7b9       static   2     65.30 MHz
no regions                                389c7b9       HeAP     1     53.50 MHz
port RX logic in boxes at its pins        389c7b9       static   1     47.37 MHz
channels, CPU and DC in regions           389c7b9       HeAP     1     no site for a
                                                                       CCU2C after
                                                                       10,001 attempts
channels, CPU and DC in regions           globals only  static   1     legaliser stopped
                                                                       after 15 minutes
whole-image table, constraints/           globals only  static   1     legaliser stopped
floorplan.tsv                                                          after 15 minutes
whole-image table, an earlier version     f8717b5       static   1     legaliser stopped
with distributed RAM in regions                                        after 14 minutes
no regions                                globals only  static   1     59.21 MHz
no regions                                f8717b5       static   1     50.31 MHz
========================================  ============  =======  ====  =================

None of the region trials beat the free placement, so run I used none. The
estimates of seeds 1 to 4 routed 1.20 to 1.38 times faster.

7.3 Not checked
---------------

The SDF of run I was not simulated. The crossing misses above are listed
in README known issue 2.

7.4 What follows
----------------

Commit 9bee669 registers the port B check on entry to sm_bank, which takes
the word register out of the SyncManager compares, and commit db4ddc5
registers the frame-side register writes on entry to esc_regs and dc_unit.
Runs J to L follow in section 8.

8 Runs J, K and L, the port B check and the frame-side writes
=============================================================

Run J (commit 7a760f8, with the registered port B check) was stopped during
placement when the frame-side write entry registers came in. Run K ran
``PNR_TIMEOUT=10800 make full SEEDS="1 2 3 4"`` on a clean clone of commit
db4ddc5, which carries both. Synthesis gave 41,585 LUT4, 5,429 CCU2C and
34,491 TRELLIS_FF, packed into 55,159 LUT cells (66%). Run L placed the
netlist of commit f23e041, the same RTL, with the toggle regions of
constraints/toggle_pairs.tsv on seeds 1 and 2.

8.1 Result
----------

The figures of run K are given in the following table. Seed 2 was still
routing when this record was written, at 08:31 with 12,842 arcs left after
8,492 s, and its placement estimate was 57.24 MHz.

=====  =========  ========  ==========  ====  ========================  ==========
Seed   clk_core   clk_cpu   PHY clocks  Hold  clk_core endpoints        Crossing
                                              failing, worst slack      rows
=====  =========  ========  ==========  ====  ========================  ==========
1      75.68 MHz  63.33     265.96+     pass  350, -3.214 ns            84 of 85
2      time-out   -         -           -     -                         -
3      80.40 MHz  65.16     277.32+     pass  283, -2.438 ns            83 of 85
4      72.94 MHz  60.09     316.36+     pass  197, -3.709 ns            83 of 85
=====  =========  ========  ==========  ====  ========================  ==========

The committed seed gained 6.57 MHz over run I and seed 4 lost 4.95 MHz, so
the frame-side write entry registers, which raised the placement estimate
of seed 1 from 50.0 to 62.9 MHz, left the routed figures within the spread
of the seeds. The worst paths now start at the entry register of the port B
check inside sm_bank and run through the range compares of a SyncManager,
eleven levels, or lie inside the elastic buffer read of port 3::

  seed 3  syncmanagers.pb_addr_in -> g_sm[4].u_sm.pb_inside ...  12.44 ns
  seed 1  ports[3].port.tx.tx_busy -> ports[3].port.rx.buffer ... 13.21 ns

The entry register took the route from pb_mux off these paths, but the
compare itself, a carry chain and the byte logic of every SyncManager,
does not fit 10 ns where the sixteen SyncManagers spread over the die.
The crossing check failed core_in_reset on every seed (5.355 to 5.584 ns
against 5.0 ns) and the p0_tx_half skew on seeds 3 and 4 (0.820 and 0.851
ns against 0.5 ns). Seed 1 passed every skew row.

Run L did not place. The static placer stayed in its strict legaliser for
31 minutes and was stopped, and with ``PNR_PLACER=heap`` HeAP gave up on
both seeds with no legal site for a toggle cell of port 1 after 10,001
attempts.

8.2 Not checked
---------------

The SDF of run K was not simulated, and the toggle routes of run K were not
taken into specification 10.2, which keeps those of run I.

8.3 What follows
----------------

The port B compare has to be split into a word compare and a byte stage
with a register between them. Each check then sees the configuration of two
cycles, so a check that meets a configuration change needs a rule of its
own. The elastic buffer read of port 3 needs its cells kept together, which
the region trials did not achieve.

9 Run M, the mended register, loop and parity rules
===================================================

Commit b0351c7 changed esc_regs (DL status from port_up, status event
clears per byte, EEPROM data kept on a read error, the loop write strobe),
port_ring and mii_rx (the good frame of auto close), mii_tx (the tail for a
cut on the first nibble), epu (parity on the read of a read-modify-write)
and the PDI error count of the top level. Run M ran ``PNR_TIMEOUT=10800
make full SEEDS="1 2 3 4"`` on a clean clone of that commit. Synthesis gave
41,635 LUT4, 5,439 CCU2C, 34,502 TRELLIS_FF, 128 DP16KD and 8 MULT18X18D,
packed into 55,239 LUT cells (66.0%), 50 LUT4 and 10 CCU2C more than run
K. Placement took about 40 minutes per seed, with clk_core estimates of
60.46, 52.90, 65.22 and 63.33 MHz on seeds 1 to 4.

9.1 Result
----------

The routed figures are given in the following table. Seed 2 did not
finish: nextpnr was stopped by the time-out of 10,800 s with 58,940 arcs
left after 9,571 s of routing, so it wrote no report and no bitstream, and
the crossing check failed for want of a report. Its placement estimate was
the lowest of the four (52.90 MHz), and seed 2 of run K did not finish
either.

=====  =========  ========  ==========  ====  ========================  ==========
Seed   clk_core   clk_cpu   PHY clocks  Hold  clk_core endpoints        Crossing
                                              failing, worst slack      rows
=====  =========  ========  ==========  ====  ========================  ==========
1      75.92 MHz  65.93     265.53+     pass  284, -3.171 ns            82 of 85
2      time-out   -         -           -     -                         -
3      79.50 MHz  67.56     259.81+     pass  144, -2.578 ns            83 of 85
4      71.54 MHz  63.58     292.91+     pass  224, -3.979 ns            81 of 85
=====  =========  ========  ==========  ====  ========================  ==========

Against run K the committed seed gained 0.24 MHz, seed 3 lost 0.90 MHz and
seed 4 lost 1.40 MHz, which lies within the spread of the seeds, so the
mends cost no measurable frequency. The worst paths are those of run K, the
port B range compare inside sm_bank from its entry register, 12 to 13
levels::

  seed 1  syncmanagers.pb_addr_in[11] -> g_sm[4].u_sm.pb_inside ...  13.17 ns, 13 levels
  seed 4  syncmanagers.pb_addr_in[2] -> g_sm[4].u_sm.pb_inside ...   13.98 ns, 13 levels

The failing endpoints of seed 1 by unit were syncmanagers within itself
133 (worst -3.171 ns), registers within itself 34, ports[0] within itself
19 and ports[1] to the ring 17 (-1.963 ns). On seed 1 a path from the
output register of the elastic buffer of port 1 through the ring into the
TX holding register of port 1 reached -2.099 ns over 12 levels; the same
group was under 1.4 ns of negative slack on seeds 3 and 4.

The crossing check found these rows over their bounds:

=====  ==================================================================
Seed   Rows over their bound
=====  ==================================================================
1      pdi_rdata 10.171 ns against 10.0, core_in_reset 5.570 ns against
       5.0, p0_tx_half skew 0.514 ns against 0.5
3      pdi_rdata 10.162 ns, core_in_reset 5.371 ns
4      pdi_rdata 10.608 ns, core_in_reset 5.388 ns, p0_rx_half skew 0.539
       ns and p0_tx_half skew 0.540 ns against 0.5
=====  ==================================================================

The routed toggle terms of specification 10.2 were RX 0.764 to 1.590 ns
and TX 0.914 to 1.699 ns, with a less g at most +0.68 ns (seed 3), which
gives the same bounds as run I, 235.2 ns forwarding and 355.2 ns
processing. Seeds 1, 3 and 4 packed (ecppack).

9.2 Not checked
---------------

The SDF of run M was not simulated. The DC tracking and line runs were not
repeated on its RTL.

10 Run N, the write bypass parity mend
======================================

Commit 70a4594 changed epu so that a read taken through the write bypass
from a partial write that is not made is flagged bad. Run N ran
``PNR_TIMEOUT=10800 make full SEEDS="1 2 3 4"`` on a clean clone of that
commit; commit 58d7bfd added only a test and documents. Synthesis gave
41,725 LUT4, 5,445 CCU2C, 34,502 TRELLIS_FF, 128 DP16KD and 8 MULT18X18D,
packed into 55,347 LUT cells (66.2%), 90 LUT4 and 6 CCU2C more than run M.
Placement took about 25 minutes per seed, with clk_core estimates of
65.65, 65.92, 50.48 and 62.20 MHz on seeds 1 to 4.

10.1 Result
-----------

The routed figures are given in the following table. Seeds 1, 2 and 4
routed in 3,883, 2,382 and 2,512 s. Seed 3, whose placement estimate was
the lowest, was stopped by the time-out of 10,800 s with 11,055 arcs left
after 9,514 s of routing, so it wrote no report and no bitstream, and its
crossing check failed for want of a report.

=====  =========  ========  ==========  ====  ========================  ==========
Seed   clk_core   clk_cpu   PHY clocks  Hold  clk_core endpoints        Crossing
                                              failing, worst slack      rows
=====  =========  ========  ==========  ====  ========================  ==========
1      81.89 MHz  58.64     189.83+     pass  168, -2.212 ns            85 of 85
2      79.88 MHz  57.40     215.47+     pass  130, -2.518 ns            85 of 85
3      time-out   -         -           -     -                         -
4      74.61 MHz  66.02     358.81+     pass  217, -3.403 ns            84 of 85
=====  =========  ========  ==========  ====  ========================  ==========

Lines of the reports of seed 1::

  clk_core       100.00      100.00     81.89  FAIL    $glbnet$clk_core
  clk_cpu         50.00       50.00     58.64  PASS    $glbnet$clk_cpu
  hold: PASS (0 violations, 0 derived clock pairs)
  endpoints 80042, failing 168, worst slack -2.212 ns, total negative slack -90.233 ns
  check_crossings: PASS 85 rows, 179 crossing paths in 31541 nets, 0 problems
  bitstream: build/flow/full/floe_esc.bit 1487563 bytes

clk25 reached 291.29 MHz or more. Against run M the committed seed gained
5.97 MHz and seed 4 3.07 MHz, seed 2 routed for the first time since run I,
and seed 3 timed out instead. The change adds a few gates to the read_bad
and write_skip flip-flops of the four port A slots of epu, and the worst
paths of every seed lie in sm_bank, so the gain is taken as the spread of
placement, not as a result of the change. They are the paths of runs K and
M, the port B range compare from its entry register, 12 to 13 levels::

  seed 1  syncmanagers.pb_addr_in[3] -> g_sm[12].u_sm.pb_inside ...  12.21 ns, 13 levels
  seed 4  syncmanagers.pb_addr_in[11] -> g_sm[0].u_sm.pb_inside ...  13.40 ns, 13 levels

The failing endpoints of seed 1 by unit were syncmanagers within itself 71
(worst -2.212 ns), registers within itself 33, registers to
distributed_clocks 29 (-1.196 ns) and the elastic buffer of port 3 into
the ring and the processing unit 19 (-0.784 ns).

The crossing check passed every row on seeds 1 and 2, with pdi_rdata at
6.926 and 8.160 ns and core_in_reset at 1.378 and 1.809 ns against 10.0
and 5.0 ns. On seed 4 one row was over::

  p0_tx_half skew: 0.869 ns exceeds 0.500 ns
  check_crossings: FAIL 85 rows, 179 crossing paths in 31541 nets, 1 problems

The routed toggle terms of specification 10.2 were RX 0.775 to 1.164 ns
and TX 0.764 to 1.400 ns, with a less g at most +0.40 ns (seed 4), which
gives bounds of 234.9 ns forwarding and 354.9 ns processing. Seeds 1, 2
and 4 packed (ecppack). The placement of seed 1 is in
run_n_seed1_placement.png.

10.2 Not checked
----------------

The SDF of run N was not simulated, and seed 3 has no routed figures.
