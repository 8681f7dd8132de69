.. ============================================================================
.. README.rst
.. Out-of-context unit timing runs
.. ============================================================================

===============================
Out-of-Context Unit Timing Runs
===============================

1 Units at 133 MHz, commit f4cffd8
==================================

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed with ``nextpnr-ecp5 --out-of-context`` for the 85k device,
CABGA381, speed 8, static placer, committed seed 1, at 133 MHz, a third
faster than the 100 MHz core clock (``make ooc UNIT=name FREQ=133`` on a
clean clone). Paths from the unit's input ports are not timed out of
context. The results are given in the following table.

==========  ===========  ======  =======================================
Unit        clk_core     Result  Note
==========  ===========  ======  =======================================
mii_port    213.49 MHz   pass
port_ring   150.56 MHz   pass
pmem        135.89 MHz   pass    port B lock compare not timed
esc_regs    143.62 MHz   pass
epu         122.07 MHz   fail    parser cut to port A read issue
sm_bank     118.22 MHz   fail    rule stage select, 7 to 8 LUT levels
==========  ===========  ======  =======================================

epu passed at 137.12 MHz on seed 3 and failed at 109.79 MHz on seed 2 in
runs of the same RTL before this commit, so its margin depends on the
placement. sm_bank rose from 73.57 MHz (one-cycle result) to 105.22 MHz
(two-cycle result) and to 118.22 MHz (redirect sums registered in the
compare stage). Its remaining path is the select of the rule stage, which
Yosys maps 7 to 8 LUTs deep with about 6.5 ns of routing. pmem's port B
compare against eight lock entries, timed with registered inputs, reached
126.97 MHz; port B is idle in this release because the PDI bridge and
io_engine are not built.
