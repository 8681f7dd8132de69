.. ============================================================================
.. README.rst
.. Top-level simulation runs
.. ============================================================================

=========================
Top-Level Simulation Runs
=========================

1 Full set, commit f4cffd8
==========================

``make sim-full`` was run on a clean clone of commit f4cffd8 (Verilator
5.046, compiled at -O0). It ran 16 tests in 47 runs on one to eight seeds
each and ended with "47 passed, 0 failed". Every frame was compared byte for
byte with the reference model, and every nibble's delay was measured from
the RX_CLK edge that samples it at the RX pins to the TX_CLK edge at which
the PHY model samples it at the TX pins. The design is the RTL with zero routing delay, so the figures
hold no I/O or clock insertion delay.

The delay figures over all tests are given in the following table.

===========  ========  ========  =====  ===========================
Delay        Min       Max       Limit  Worst case
===========  ========  ========  =====  ===========================
processing   272.8 ns  355.6 ns  360    drift_fast, 1486-byte LRW
forwarding   149.5 ns  239.0 ns  320    drift_fast
===========  ========  ========  =====  ===========================

The spread of the mean delay over 32 power-ups and link-ups (8 seeds, each
with one power-up and four link-ups, random PHY phases and ppm offsets) is
given in the following table.

===========  =========  =========  ========  =====
Delay        Lowest     Highest    Spread    Limit
===========  =========  =========  ========  =====
processing   297.68 ns  332.34 ns  34.66 ns  40
forwarding   183.31 ns  208.12 ns  24.81 ns  40
===========  =========  =========  ========  =====

Both limits are met in simulation, with two findings. The processing
maximum of 355.6 ns leaves 4.4 ns to the limit, against the 310 ns of the
specification's budget (specification 10.2). The budget does not carry the
elastic drift within a frame (up to 0.61 nibble, 24.5 ns, over the longest
frame at a 200 ppm difference) nor the two cycles by which RX_START_CYCLES
(6) exceeds the one-nibble margin, which together account for the 45 ns.
The spread of the means is 34.66 ns against the 10 ns that specification
10.3 derives, because each link-up in the test carries only a few frames,
so the remote clock phase does not average out. Neither figure includes
routed delays, and the RX capture can move by up to one core cycle with
them, so the processing limit is not shown to hold on the routed design.

2 Full set, commit c7cead5
==========================

The same set was run on commit c7cead5, which registers the TX status in the
ring. It ended with "47 passed, 0 failed" and the same delay figures: 355.6
ns processing and 239.0 ns forwarding at most, and spreads of the means of
34.66 ns and 24.81 ns over 32 power-ups and link-ups.
