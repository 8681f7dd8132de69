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

2 Units of the whole image, commits 9f64b67 to cc9c549
======================================================

Each new or changed unit was run alone the same way, at 133 MHz for
clk_core units and at 67 MHz, a third above 50 MHz, for the CPU core
(``make ooc UNIT=name FREQ=f``, seed 1 unless a line names others). The
figures are given in the following table, with the commit whose RTL was
run. LUT cells are nextpnr's TRELLIS_COMB count where it was read.

================  ===========================  ======  ===============  ======================================
Unit              Result                       Target  LUT cells        Note
================  ===========================  ======  ===============  ======================================
epu               138.26, 141.26, 144.13,      133     14,360           cc9c549, seeds 1 to 4; 121.24 to
                  151.40 MHz, pass                                      104.73 MHz before the FMMU windows
                                                                        were pipelined
esc_regs          140.10 MHz, pass             133     9,807            27eec53
sm_bank           119.32 MHz, fail             133     11,285           37a6570; two attempts listed below
pmem              174.79 MHz, pass             133                      37a6570; registered-input wrapper
                                                                        163.03 MHz
pb_mux            215.61 MHz, pass             133                      37a6570
io_engine         153.61 MHz, pass             133     6,223            37a6570, sixteen io_channels
dc_unit           138.06 MHz, pass             133                      37a6570; 3,703 LUT4 and 744 CCU2C
mii_port          208.07 MHz, pass             133     528              9f64b67
port_ring         141.26 MHz, pass             133                      9f64b67
eeprom_master     186.92 MHz, pass             133     231              37a6570
mdio_master       276.24 MHz, pass             133     136              37a6570
cpu_subsystem     72.46 MHz, pass              67      4,302            37a6570, clk_cpu
cpu_bridge_core   581.73 MHz, pass             133                      37a6570, core side of the PDI bridge
================  ===========================  ======  ===============  ======================================

sm_bank was tried twice more. Registering the newest-buffer and port B
write-buffer choices one cycle early from each of the four next-state
variants reached 121.08 MHz on seed 1, with the critical path moved to the
process data watchdog trigger. Reading only registered write flags there
gave 118.15, 113.99 and 115.87 MHz on seeds 1 to 3 at 990 more LUT4, the
path then running from the select through the take and the next state into
the new choice registers. Both versions matched the committed RTL in a
lockstep run of 400,000 cycles and were not kept. In the full-size runs
the SyncManager rule stage was the worst path of one seed only (run D seed
3, 106.56 MHz, which meets 100 MHz).

