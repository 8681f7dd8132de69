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
