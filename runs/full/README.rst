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

.. image:: run_a_placement.png
