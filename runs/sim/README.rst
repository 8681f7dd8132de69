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

3 Delay bound and mean repeat, commit a6f7c47
=============================================

The delay tests delay_worst, delay_margin and delay_repeat were run on the
working tree, built with ``make sim-build`` (Verilator 5.046, -O0), on the
seeds of full.lst: delay_worst and delay_margin on seeds 17 and 37, and
delay_repeat on seeds 19, 20, 39, 40, 59, 60, 79 and 80 with four power-ups
and link-ups each. The logs were judged with ``tb/top/run_sim.py --judge``.
Every frame matched the reference model byte for byte. The set was run on
the working tree before and after commit 9f64b67. delay_worst and
delay_margin gave the same figures both times. The delay_repeat figures
below come from the later run, and the earlier one, whose test did not yet
measure the TX lead before its traffic, gave spreads of 10.30 ns
(processing) and 6.59 ns (forwarding). On
the loaded machine a delay_repeat run of four link-ups took about 100 s
(20 us of simulated time per second), delay_worst and delay_margin about
30 s each.

delay_worst sets the remote clocks to +100 ppm and the local oscillator to
-100 ppm, puts the TX edges of ports 2 and 3 0.3 ns before a core edge and
samples the first preamble nibble of one 1522-byte VLAN-tagged frame with a
1486-byte LRW 0.5 ns after an edge of the rounding grid. It failed on both
seeds on the processing limit, and its own checks passed::

  FAIL delay_worst: frame 2 processing delay 363.7 ns at port 3, limit 360 ns
  DELAYBOUND delay_worst processing, port 0 to port 3 upper=364.505
    predicted=363.703 measured=363.703 drift=24.471 ns, 23 fixed cycles
  DELAYSTAGES delay_worst processing, port 0 to port 3 ... capture=29.50 ns,
    start=9, route=14, hold=1 cycles, hold-to-tx-edge=29.70 ns

The cause is three cycles that the old budget of specification 10.2 did not
count (the elastic buffer write, its output register and the TX holding
register load) and the drift within the longest frame, 24.5 ns. The budget
was rederived from the RTL stage by stage. Its zero-delay bound of 364.5 ns
is reached to 0.8 ns, as the chosen phases predict. The routed toggle
delays of run D (runs/full) add at most 0.4 ns on the route from port 0 to
port 3. One cycle must come out of the processing route, and the elastic
margin can give it, since it needs three cycles and has four. A copy of
mii_rx.sv with RX_START_CYCLES at 5, kept in the build folder only, was
simulated with the same tests and with drift_fast and drift_slow (seeds 9,
29, 10 and 30), all passing. The figures of both builds are given in the
following table.

==============================  ====================  ====================
Figure                          RX_START_CYCLES 6     RX_START_CYCLES 5
==============================  ====================  ====================
processing maximum, bound       363.7 ns, 364.5 ns    353.7 ns, 354.5 ns
forwarding maximum, bound       243.7 ns, 244.5 ns    233.7 ns, 234.5 ns
processing minimum, bound       266.3 ns, 265.5 ns    256.3 ns, 255.5 ns
forwarding minimum, bound       146.3 ns, 145.5 ns    136.3 ns, 135.5 ns
least elastic margin            1 cycle               0 cycles, no underrun
delay_worst                     fails (363.7 > 360)   passes
==============================  ====================  ====================

delay_repeat sends 72-byte frames for one sweep of the remote phase across
a slot at every power-up and link-up, with remote and local offsets of 75
to 100 ppm in opposite directions. All eight runs passed. Over the 32
means the processing spread is 10.54 ns and the forwarding spread 6.12 ns,
against 40 ns::

  delay_repeat processing delay means over 32 power-ups and link-ups:
    min 309.13 ns, max 319.67 ns, spread 10.54 ns
  delay_repeat forwarding delay means over 32 power-ups and link-ups:
    min 191.00 ns, max 197.12 ns, spread 6.12 ns

The processing spread is 0.54 ns over the 10 ns of specification 10.3.
Each mean lies within -0.92 to +1.15 ns of the value predicted from its
measured TX lead and drift mean, whose own spread is 9.51 ns, so the excess
is the sampling of one sweep in 27 to 36 frames. The spread of 34.66 ns of
record 1 came from eight frames per link-up.

Not checked: the RX_CLK and TX_CLK insertion delays, which nextpnr does not
report and which 10.2 assumes equal, and any simulation with routed delays.
The RX_START_CYCLES 5 build is not the tree's RTL. The self-test rows of
tests/cases/top/delay_selftest.lst were run by hand, and each failed with
its message, but ``make sim-selftest`` does not read that file.

4 Delay tests with the five-cycle start, commit 9a94a90
=======================================================

Commit 9a94a90 moved RX_START to 5 in the RTL. The build of that tree
(``make sim-build``, Verilator 5.046, -O0, with the firmware running on the
CPU) ran delay_worst, delay_margin, drift_fast and drift_slow on seeds 17,
17, 9 and 10, and delay_repeat on seeds 19, 20, 39, 40, 59, 60, 79 and 80
with four power-ups and link-ups each, judged with ``tb/top/run_sim.py
--judge --min-means 32``. Every run passed. The figures are given in the
following table.

=================================  ============  ============
Figure                             Processing    Forwarding
=================================  ============  ============
delay_worst maximum                353.7 ns      233.7 ns
delay_margin minimum               256.3 ns      136.3 ns
drift_fast maximum                 349.4 ns      225.2 ns
drift_slow maximum                 321.7 ns      202.7 ns
delay_repeat spread of 32 means    9.91 ns       6.11 ns
predicted spread of the means      9.51 ns       6.18 ns
=================================  ============  ============

The processing spread now lies within the 10 ns of specification 10.3.
Each mean is within -0.85 to +0.66 ns of its prediction. The selftest row of
delay_worst with the aim 20 ns off the worst phase failed with "reaches the
analytic bound", as it must, and is now in tests/cases/top/selftest.lst.


5 Distributed clock tracking, commit f8717b5
============================================

``make sim-dc-track DC_TRACK_JOBS=5 DC_TRACK_TIMEOUT=28000`` built the
top-level testbench of commit f8717b5 (Verilator 5.046, -O0, firmware on the
CPU) and ran the five tracking runs of specification 11.7 to the end of
their 100 ms, in 55 minutes each with five side by side. A run passes when
the local system time lies within 20 ns of the reference at every SYNC0 of
its check window, which starts at 70 ms. Every run passed. The figures of
``DCRESULT`` are given in the following table.

=============  ==========  ==========  ========  ========  =================
Run            Reference   Relative    Settled   Worst     SYNC0 over 20 ns
=============  ==========  ==========  ========  ========  =================
dc_track_p100  +100 ppm    +100 ppm    52 ms     14 ns     0 of 21
dc_track_m100  -100 ppm    -100 ppm    49 ms     17 ns     0 of 21
dc_track_r0    -40 ppm     0 ppm       1 ms      5 ns      0 of 21
dc_track_r40   0 ppm       +40 ppm     47 ms     7 ns      0 of 21
dc_track_r80   +40 ppm     +80 ppm     51 ms     9 ns      0 of 21
=============  ==========  ==========  ========  ========  =================

The settle time is the first SYNC0 from which the error stays within 20 ns.
The worst figures lie inside the one-link budget of specification 11.7,
19 ns with static and 16 ns with moving phases, except dc_track_m100 at
17 ns, whose phases move and which stays under the 20 ns of the
requirement. The six long self-test runs of tests/cases/unit/dc/top_skewed.lst
each failed with their message, as they must.

These runs have one terminal behind the reference. The register window of
commit 7e47190 moved each PDI register access by one cycle and changed no
frame-side timing of dc_unit, and the runs were not repeated on it.

6 Full set, commits e15a905 and 1418cac
=======================================

``make sim-full SIM_JOBS=4`` ran the 88 runs of tests/cases/top/full.lst on a
clean clone of commit e15a905, the first run of the whole set since 27eec53.
85 passed and three failed with the same cause::

  FAIL cpu_esm seed 41: ... (identity words 8 to 11 by the master: result #3)
    at port 3: byte 27 is 00, expected 81

The master model read the EEPROM result after a fixed 286 us, and the
52-cycle segments of commit a65edad make a read last 292 us, so it read
before the EEPROM master had finished. cpu_eeprom seed 45 and
cpu_core_reset seed 47 failed the same way, and cpu_eeprom also checked the
old busy length of an unacknowledged device address. Commits 65262ad and
1418cac derive the wait and the length from specification 4.10. On commit
1418cac all 88 runs passed. delay_repeat gave the same means as record 4,
a spread of 9.91 ns processing and 6.11 ns forwarding over 32 power-ups and
link-ups.

The register window, the port B check and the frame-side write entry
registers of commits 7e47190, 9bee669 and db4ddc5 are in both runs. The DC
tracking runs of record 5 were not repeated on them.

7 Three terminals in a line
===========================

tb/line holds three instances of the device in a line, each with its own
oscillator, with the first as the reference clock and the master following
doc/interface.rst 6.1 (tb/line/README.rst). Its runs were built twice: seeds
31 to 46 on the RTL of commit d751e23 with an earlier form of the reset
copies in floe_esc_top, and seeds 51 to 56 and a repeat of ``make
sim-line`` on the RTL of commit db4ddc5, which the last commit keeps. A run
fails when the system time of B (one link behind) or C (two links behind)
lies more than 20 ns from A at any SYNC0 of its check window. The results
are given in the following table.

=================  =====================  ==============  ==============  ======
Case               Seeds                  B worst         C worst         Failed
=================  =====================  ==============  ==============  ======
static, 0 ppm      31, 41 to 46           0.20 to 2.37    0.21 to 4.08    0
moving, 40 ppm     32, 36, 51, 52, 54,    8.14 to 10.99   10.02 to 21.14  1
                   55
moving, 43 ppm     34, 37, 53, 56         7.36 to 10.93   9.40 to 16.19   0
=================  =====================  ==============  ==============  ======

Seed 54 of the moving case failed::

  LINERESULT moving C k=2 settled=54.349 ms worst=21.14 ns over=14 of 41
    budget=26 ns within limit=20 ns
  FAIL line_moving: C (k = 2): system time within 20 ns of A at every SYNC0
    from 25 ms (worst 21.14 ns)

The mean error of C depends on the seed, from -11.4 to +15.6 ns with moving
phases, because the 16 latch telegrams follow one another about 30 us apart
and cover only about half a slot at 40 ppm, so the mean wait of B that the
delay of C keeps is off by up to about 15 ns. Specification 11.7 counts
about 3 ns for it. Around its mean the error swings by up to 8 ns, since the
phase term of the loop corrects nothing below 8 ns. Every run lies within
the budget of 11.7, 19 and 24 ns static and 16 and 26 ns moving for one
and two links. The self-test run with the expected time moved by 30 ns
failed, as it must.

Not run: a reference at plus or minus 100 ppm in the line, asymmetric link
delays and a latch average spread over a whole slot. The line runs are not
in CI, because their build alone takes 3.5 to 6 minutes. After ``make
line-build`` the failing run is repeated with ``bash tb/line/run_line.sh
pass build/line/obj/Vtb_line OUT +case=moving +seed=54``.

8 Distributed clock tracking, commit ccd1919
============================================

The five tracking runs of record 5 were repeated on a clean clone of commit
ccd1919, which carries the register window, the registered port B check and
the frame-side write entry registers, with ``make sim-dc-track
DC_TRACK_JOBS=5 DC_TRACK_TIMEOUT=10000``. Every run passed with the same
figures as record 5: +100 ppm 14 ns after 52 ms, -100 ppm 17 ns after 49
ms, and 5, 7 and 9 ns at 0, 40 and 80 ppm relative. The long self-test runs
that follow in the same target had not finished when this record was
written.

9 Full set with the register, loop and parity tests, commit 6d6a826
===================================================================

Commit b0351c7 changed esc_regs, port_ring, mii_rx, mii_tx, epu and the
PDI error count of the top level, and commit 6d6a826 added eight top-level
tests, one for each changed rule. Each new test was first run on commit
a543cbe, the design before the change, where every one failed on its rule,
for example::

  FAIL dl_status_port_up: port 1 clocks never started: DL status 0xaef3, bit 11
    (communication at port 1) must equal port_up 0 (specification 4.5)
  FAIL auto_close_write: auto close: frames at TX 3 after a committed write of 1
    to the loop setting of port 3: 0 of 3 (specification 8.3)
  FAIL cut_first_nibble: cut before the SFD: TX 3 sent 0 bursts, nibbles '',
    expected one burst of eight nibbles 0xF (specification 2.6)
  FAIL io_refused_count: PDI error counter 0x030D reads 0 after 24 io_engine
    accesses with refused bytes, expected 24 (specification 6.1)
  FAIL parity_partial_write: LWR into a byte with bad parity: WKC 1, expected 0
    because the read-modify-write is not written (specification 7.2)

The same tests pass on b0351c7 with six to twelve seeds each, those of the
lists included. ``make sim-full SIM_JOBS=6`` then ran the 104 runs of
tests/cases/top/full.lst on the working tree of 6d6a826, and all 104
passed in 14 minutes. delay_worst gave 353.7 ns processing and 233.7 ns
forwarding, and delay_repeat a spread of 9.91 ns processing and 6.11 ns
forwarding over 32 power-ups and link-ups, the figures of records 4 and 6.
The short set, 43 runs, passed on the same tree. The DC tracking runs and
the line runs were not repeated on b0351c7.

The dl_event_window test places the LINK change against the read request of
0x0110 rather than at a fixed time after the first nibble, because the
pin time that reaches the window between the reads of 0x0110 and 0x0111
lay between 2.847 and 2.883 us after the first nibble, depending on the
seed.

10 Distributed clock tracking, commit 6d6a826
=============================================

The five tracking runs of record 5 were repeated with the RTL of commit
b0351c7 on the working tree of 6d6a826, with ``make sim-dc-track
DC_TRACK_JOBS=5 DC_TRACK_TIMEOUT=10000`` while run M was routing. Every run
passed with the figures of records 5 and 8::

  DCRESULT dc_track_m100 reference=-100.0 ppm relative=-100.0 ppm settled=49 ms worst=17 ns over=0 of 21
  DCRESULT dc_track_p100 reference=100.0 ppm relative=100.0 ppm settled=52 ms worst=14 ns over=0 of 21
  DCRESULT dc_track_r0 reference=-40.0 ppm relative=0.0 ppm settled=1 ms worst=5 ns over=0 of 21
  DCRESULT dc_track_r40 reference=0.0 ppm relative=40.0 ppm settled=47 ms worst=7 ns over=0 of 21
  DCRESULT dc_track_r80 reference=40.0 ppm relative=80.0 ppm settled=51 ms worst=9 ns over=0 of 21

The runs took 67 to 72 minutes each. The long self-test runs that follow
in the same target, six runs with a skewed reference, each failed with its
expected message, and the target passed (``6 passed, 0 failed``).

11 Full set with the write bypass parity test, commit 58d7bfd
=============================================================

Commit 70a4594 flags a read that takes the data of a skipped partial write
through the write bypass as bad, and commit 58d7bfd adds the test
parity_write_bypass, two logical bytes into one byte with bad parity by an
LWR and by an LRW. On the RTL of 1c69d28 the test fails with 11 checks,
for example::

  FAIL parity_write_bypass: 0x1C01 after the two-byte LWR: FPRD of 0x1c01 gives
    WKC 1 and 0xa5, expected WKC 0 and its input 0x5A while the parity error stands
  FAIL parity_write_bypass: two-byte LRW through a byte with bad parity: WKC 0 and
    0xc5 0x03, expected WKC 0 and its input 0xC5 0x01 (specification 5.3, 7.2)

On 70a4594 it passes with seeds 95 and 115, and parity_partial_write still
passes. ``make sim-full SIM_JOBS=4`` then ran the 106 runs of
tests/cases/top/full.lst on 58d7bfd, and all 106 passed. delay_worst gave
353.7 ns processing and 233.7 ns forwarding, and delay_repeat a spread of
9.91 ns processing and 6.11 ns forwarding, the figures of record 9. The
same 106 runs passed with coverage on in a clean clone (runs/release
section 8).

A first ``make sim-full`` on the same tree failed both runs of the new test
with ``unknown test 'parity_write_bypass'``. The testbench binary had been
built while the test was being added and was newer than the file, so make
did not rebuild it. After a touch of the file it was rebuilt, and the run
above passed.

12 Distributed clock tracking, commit 58d7bfd
=============================================

The five tracking runs were repeated on the working tree of 58d7bfd with
``make sim-dc-track DC_TRACK_JOBS=5 DC_TRACK_TIMEOUT=10000`` while run N
was routing. Every run passed with the figures of records 5, 8 and 10::

  DCRESULT dc_track_m100 reference=-100.0 ppm relative=-100.0 ppm settled=49 ms worst=17 ns over=0 of 21
  DCRESULT dc_track_p100 reference=100.0 ppm relative=100.0 ppm settled=52 ms worst=14 ns over=0 of 21
  DCRESULT dc_track_r0 reference=-40.0 ppm relative=0.0 ppm settled=1 ms worst=5 ns over=0 of 21
  DCRESULT dc_track_r40 reference=0.0 ppm relative=40.0 ppm settled=47 ms worst=7 ns over=0 of 21
  DCRESULT dc_track_r80 reference=40.0 ppm relative=80.0 ppm settled=51 ms worst=9 ns over=0 of 21

The six long self-test runs with a skewed reference each failed with their
expected message, and the target passed (``6 passed, 0 failed``) after
83 min 30 s. The line runs (record 7) were not repeated.

Commit b883fe0 moved the fault set-up and the closing whole write of
parity_partial_write and parity_write_bypass into two shared tasks. Each
test still passed its 23 checks with the seeds of the lists (94, 114, 95
and 115), parity_write_bypass still failed 11 checks on the epu of
1c69d28, and ``make sim-short`` passed 44 of 44.
