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


3 sm_bank with the select in the compare stage, commit ca2ded1
===============================================================

A third version of sm_bank settled the order among the SyncManagers in the
compare stage, because that order depends only on the range compares. Each
SyncManager then took its frame-side and port B rules and its next state
from its own registers and a registered select, with no term from another
SyncManager on the state path, and the bank merged the results by a flat OR
of the per-SyncManager results, each zero unless selected. Every ordering
rule of microarchitecture 3.4 is kept, because the select bit holds the
same value as the rule-stage select it replaces and each buffer state
already depended only on its own SyncManager. Six variants were built with
the flow's Yosys script and placed and routed with the options of
``flow/ooc.sh`` on seeds 1 to 3. The figures are given in the following
table in MHz. LUT cells are nextpnr's TRELLIS_COMB count on seed 1.

=========  ==========================================  =======  =======  =======  =========  =====
Variant    Structure                                   Seed 1   Seed 2   Seed 3   LUT cells  FFs
=========  ==========================================  =======  =======  =======  =========  =====
committed  group leads, select in the rule stage       119.32   112.23   120.51   11,285     3,631
A          select of all sixteen registered, flat       87.28    88.94    86.55   11,113     3,623
           priority
B          A with the priority in groups of four       100.80    99.20   not run  11,210     3,623
C          B with the port B hit taken from the word   106.19   110.33   108.54   11,416     3,623
           compares and lane masks
D          C with the group lead and a lower-group     113.80   102.89   110.41   11,421     3,629
           hit registered, select one gate later
E          D with the bank hit taken from registered   108.39   116.52   117.83   11,420     3,633
           group hits in the rule stage
F          E with the port B visible, first and last   119.08   112.18   114.25   11,516     3,633
           flags also taken from the lane masks
=========  ==========================================  =======  =======  =======  =========  =====

The state path was never the worst path. In A to F the worst path moved
into the compare stage, from a bound register through the carry compare,
the hit and the sixteen-way priority into the select or lower-group
register, with 6.0 to 9.1 ns of routing. synth_ecp5 maps the whole bank 8
to 9 LUT levels deep and relaxes every shorter path to that depth for area,
so the priority and the bank OR came out as chains of 5 to 7 LUTs sharing
partial ORs across groups, and nets marked keep did not hold the group
structure. On seed 3 of E the worst path was the port B result (buffer
pick, then the sixteen-way OR into ``pb_res_addr``, 8 LUTs). Seed 1 of E
reported the following.

::

  Info: 2.61 ns logic, 6.62 ns routing
  ERROR: Max frequency for clock 'clk_core': 108.39 MHz (FAIL at 133.00 MHz)

Every variant matched the committed RTL in a lockstep run that compared
every output in every cycle (400,000 cycles each for A to D and 1,000,000
each for E and F, no mismatching cycle). The same run caught a copy whose
take ignored the select (98,851 of 100,003 cycles differed). The sm_bank
and pb unit benches passed on D (58 and 119 checks), and the short
top-level set passed on E (33 tests). E was also run through ``make ooc``
and gave the same figures as the table. The attempt does not reach 133 MHz,
so the committed files were restored. The port B word compares into the
candidate, first and last registers, the next state and the results are all
8 to 9 LUTs deep, so 133 MHz needs those paths cut as well as the select.
Paths from the input ports were not timed, and the compare stage behind
registered inputs was not placed and routed.
