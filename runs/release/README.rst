.. ============================================================================
.. README.rst
.. Release checks: coverage, netlist smoke test, four-state run
.. ============================================================================

==============
Release Checks
==============

The three release checks of the verification plan were built and run on
the working tree on top of commit 27eec53: line coverage of the RTL
(``make coverage``), the smoke test on the synthesized netlist
(``make gate-smoke``) and the four-state run after reset (``make xcheck``).
Every output is in build/rel. The tools were Verilator 5.046, Icarus 13.0
and Yosys 0.69. The machine carried a load of 25 to 48 on 15 cores during
the runs, so the times below are long.

1 Four-State Run
================

1.1 Method
----------

tb/xcheck/tb_xcheck.sv runs the RTL in Icarus from the all-unknown state.
Nothing is initialized except what the RTL itself declares. clock_reset
with the PLL model makes both clocks and both domain resets from a 25 MHz
oscillator and a reset pin released at 2 us, with the power-on count cut to
64 cycles as in the top-level testbench. The run lasts 100 us, long enough
for the firmware to clear its RAM and reach port B (first access at
69.64 us). Each listed signal is sampled on every falling clk_core edge once
its domain is out of reset, and one unknown or floating sample fails it.

Icarus 13 cannot read floe_esc_top, because it rejects constructs in nine
of its files, so each unit that it can read is instantiated alone with its
inputs held at their idle values. The units left out, and the smallest
rewrite that would let Icarus read each one, are listed in the following
table.

=========================  ===========  =====================================  ================================================
File                       Line         Construct                              Rewrite
=========================  ===========  =====================================  ================================================
rtl/mii/mii_rx.sv          355, 360,    named assignment pattern to a          packed concatenation in field order, for
                           370          packed struct (``'{stb: ...}``)        example ``{1'b1, 1'b1, 1'b1, 4'h0}``
rtl/sm/sm_unit.sv          339          named pattern in a localparam          concatenation in field order
rtl/epu/epu.sv             214 to 223,  ``inside``                             OR of equality compares
                           355, 1301
rtl/regs/eeprom_master.sv  224          bit select of a function result        result into a variable, then select bit 7
rtl/mii/mii_tx.sv          191          enum assigned from a ternary           if and else, or a cast to the enum type
rtl/dc/dc_rx_stamp.sv      142, 217     enum assigned from a ternary           if and else, or a cast to the enum type
rtl/epu/fmmu_bank.sv       273 to 275,  ``assign`` to element 0 of unpacked    element 0 as its own signal, struct member of
                           95           arrays written in always_ff, then an   an array element copied to a variable first
                                        Icarus assertion on a struct member
rtl/ring/port_ring.sv      183          Icarus assertion on a struct member    element copied to a nibble_t variable first
                                        of an array element
                                        (``source[s].stb``)
rtl/pb/pb_mux.sv           198 to 209   part select of a packed array          ``client_addr[pick]`` into a variable first
                                        element with a variable index
=========================  ===========  =====================================  ================================================

1.2 Result
----------

The run passed all 20 signal groups, with 7 of 8 sampled signals unknown at
1 ps, which shows that the run did start from the unknown state. The
checked signals are listed in the following table.

=========================  ==============================================================
Unit                       Signals
=========================  ==============================================================
clock_reset                rst_cpu_n, por_done
pmem                       a_rvalid, b_gnt, b_rvalid
io_engine                  ch_out_pin (16 output pins), pb_req, pb_we while pb_req
cpu_subsystem              pb_req, pb_we while pb_req, cpu_in_reset
esc_regs_watchdog          running, expire
esc_regs_leds              led_run, led_err
mdio_master                busy, done, mdc, mdio_oe
mii_clock_monitor          running, with a running and with a stopped PHY clock
=========================  ==============================================================

Some lines of the run::

  unknown at 1 ps: 7 of 8 signals
  first CPU port B access at 69640000 ps
  CPU fetches 4555, highest address 0x00001b38
  port B accesses acknowledged: CPU 24, io_engine 0
  20 passed, 0 failed

A 400 us run gave 244 CPU port B accesses and the same 20 passes. The
bench compiled with tests/cases/release/xcheck_unreset.sv, whose valid flag
comes from a register without reset, fails on that flag
(``make xcheck-selftest``). Both targets take about 15 s and are in CI.

Not checked: the four units that hold the frame path (mii_port, port_ring,
epu with fmmu_bank, sm_bank with pb_mux) and esc_regs, hence every MII
output pin, SYNC0, SYNC1, the EEPROM lines and the whole top level.
io_engine ran with its SyncManagers disabled, so it made no port B access.

2 Netlist Smoke Test
====================

2.1 Method
----------

The top-level testbench cannot run on the netlist. It reads internal
signals of the design by hierarchical name (dut.port_up, dut.client_ack,
dut.registers), which synth_ecp5 flattens away, and it needs the reference
model through DPI, which Icarus does not offer. tb/gate/tb_gate.sv is a
smaller smoke test of the same kind. It powers up with port 0 linked and
ports 1 to 3 down, so every frame leaves at port 0 again, and sends six
frames: a BRD of 0x0000, an APWR of the station address, an FPRD of it, an
FPWR of eight bytes to 0x1000, an FPRD of them and a BRD of AL status. It
checks length, FCS, working counter and read data of every returned frame
and prints the frame. The same bench runs on the RTL in Verilator, and
tb/gate/compare_frames.py requires the netlist's frames to equal the RTL's
byte for byte.

The netlist is the synthesis of flow.mk (flow/synth.tcl with the firmware
image) with two counters shortened so the run reaches traffic in
microseconds: POR_CYCLES 64 and UP_DELAY_CYCLES 500. It is written with
``write_verilog -noattr`` from the JSON. Icarus reads it with the Yosys cell
models (cells_sim.v, cells_ff.vh and cells_io.vh from ``yosys-config
--datdir``), the PLL model tb/sim/ecp5_pll.sv and tb/gate/ecp5_gate_cells.v,
the project's models of DP16KD and MULT18X18D, for which Yosys installs
only black boxes. Three changes are made to the simulation copy in the
write step. DP16KD is renamed to dp16kd_model, because cells_sim.v declares
an empty DP16KD. The 13 EHXPLLL parameters that the PLL model lacks are
removed (trims, lock settings and the unused CLKOS2 and CLKOS3 phases, all
at their defaults). cells_sim.v and common_sim.vh both include the
flip-flop and I/O cells, so Icarus reads them once with NO_INCLUDES set.

The netlist holds the cells in the following table.

==================  ======
Cell                Count
==================  ======
LUT4                41,444
TRELLIS_FF          33,854
CCU2C               5,392
DP16KD              128
TRELLIS_DPR16X4     40
MULT18X18D          8
TRELLIS_IO          2
EHXPLLL             1
==================  ======

The block RAMs run at width 9 (32, process memory), width 1 (64, CPU RAM)
and width 36 with separate read and write ports (32, event FIFOs). The bit
layout of widths 1 and 36 in the INITVAL strings was read from a Yosys
mapping of known contents. ``make gate-cells`` synthesizes
tests/cases/release/gate_cells_fixture.sv, which holds every one of these
shapes and both multiplier signs, and runs its netlist against its RTL in
Icarus, 2,048 cycles of reads of the initial contents and 2,048 random
cycles. The fixture with one initial byte changed
(gate_cells_bad_fixture.sv) must fail.

2.2 Result
----------

The smoke test on the netlist did not finish, so it is not shown to pass.
The bench passes on the RTL in Verilator (29 passed, 0 failed, 86 us in
1.7 s), and its frames are kept as tests/cases/release/gate_frames.txt.
The first netlist run stood at 0 ps for 9 minutes: the first block RAM
model copied its initial contents bit by bit out of one 20480-bit vector,
which Icarus does for each of the 128 blocks at a cost of minutes each. The
model now copies one INITVAL at a time, and the fixture check with it
passed (4,096 cycles, 12.8 s). Compiling the 62 MB netlist again in Icarus
had not ended after 30 minutes on the loaded machine when this record was
written.

The comparison self-test (``make gate-selftest``) passes: the reference
against itself passes, and a frame with one changed byte, a run with a
failed check and a run without its summary are each refused.

Not checked: the netlist run itself, the smoke test at ports 1 to 3, any
reset other than power-up, and timing, since the netlist runs without
delays.

3 Line Coverage
===============

3.1 Method
----------

The top-level testbench was built again with ``--coverage-line`` (-Og) in
build/rel/coverage/top and run on tests/cases/top/full.lst less the five
DC tracking runs, which simulate about 100 ms each and take hours. Each run
writes its own coverage file. The ten unit benches were built with
coverage as well and run in their CI form. verilator_coverage merges the
files into one lcov file, and scripts/coverage_report.py gives each file of
rtl/files.f its lines and hits and fails when the total is under 90%, a
source has no data, or a line of the file cannot be parsed
(``make coverage-selftest`` runs the bad cases of tests/cases/release).
The package and the two I/O register wrappers hold no statement and are
allowed no data.

3.2 Result
----------

All 86 runs of the set (every seed, not only the first) ran at 8 jobs in
17 minutes. 85 passed and one failed, so that run wrote no coverage file::

  FAIL dc_s2_follower seed 82: 1 failed checks, first: FAIL dc_s2_follower:
    S2 follower: 8-byte compare difference 0x7fffffff is within 200 ns

The ten unit benches all passed with coverage on. The totals are given in
the following table.

==========================  ======  ======  ======
Data                        Lines   Hit     Cover
==========================  ======  ======  ======
top-level testbench         4,031   3,878   96.2%
top-level and unit benches  4,365   4,308   98.7%
==========================  ======  ======  ======

Both reach the 90% target. The files under 90% are given in the following
table, with the lines that no run reached.

==========================  =========  ========  =================================================
File                        Top level  Merged    Lines not reached by the top-level testbench
==========================  =========  ========  =================================================
rtl/regs/esc_regs_leds.sv   85.7%      85.7%     26 to 27 and 42, LED states no test enters
rtl/cpu/cpu_core.sv         86.4%      99.5%     276 to 324 (decode of unused instructions),
                                                 502 to 818 (traps, CSR and interrupt paths)
rtl/cpu/cpu_subsystem.sv    87.3%      100.0%    65, 254 to 313 (CPU watchdog and peripheral
                                                 registers the firmware does not use)
==========================  =========  ========  =================================================

The line counts of the top-level and merged data differ because the unit
benches elaborate some units with other parameters. ``make coverage``
would run the first seed of each test only (40 runs), since the whole set
was expected to pass 40 minutes; the figures above come from the whole set.

Not checked: the five DC tracking runs, the failing dc_s2_follower seed 82
run, and branch or toggle coverage.

4 Icarus Rewrites
=================

4.1 Cause and Fix
-----------------

Icarus 13 stopped on the first construct it could not read in each file, so
the list of section 1.1 held only the first of several per file. Compiling
each unit alone and repeating after every fix found these kinds:

- named assignment patterns to a packed struct (mii_rx, sm_unit);
- ``inside`` (epu);
- a bit select of a function result (eeprom_master);
- an enum assigned from a ternary (epu, eeprom_master, pb_mux, mii_tx,
  dc_rx_stamp), which Icarus refuses without a cast;
- a struct member of an unpacked array element (``source[s].stb``), which
  aborts the compiler even with a constant index (port_ring, epu,
  fmmu_bank, sm_bank, dc_unit);
- a second variable index into a packed array, or a variable index on an
  array inside a struct (``plan_cur.acc[read_slot]``), read or written
  (epu, fmmu_bank, pb_mux);
- a whole unpacked array in a nonblocking assignment, and a continuous
  assignment to element 0 of an array that always_ff writes (port_ring,
  fmmu_bank);
- a typed string parameter passed on to a typed string parameter
  (floe_esc_top to cpu_subsystem);
- a ``return`` from inside a loop of an automatic function (epu
  ``pair_index``), which compiles but crashes vvp at time 0.

Every rewrite keeps the logic. Patterns became concatenations in field
order, ``inside`` an OR of equality compares, and each enum ternary a cast
of the same ternary to the enum type, so an unknown condition still gives
an unknown state in a four-state run. Unpacked arrays of structs that are
local to a unit became packed arrays (epu ``pipe`` and ``read_meta``,
port_ring ``source`` and ``rx_q``), and input port arrays are read through a
packed copy (fmmu_bank ``cfg``). Structs and rows that were written member
by member with variable indices are now built in a local variable and
stored whole. The epu plans are read through packed copies of their access
lists (``cur_acc``, ``prev_acc``, ``resolved_acc``, ``built_acc``), and the
next plans are formed in always_comb. A first attempt kept local variables
in the asynchronously reset always_ff of the plans, which Yosys reported as
five "asynchronous load value missing" warnings, so check_synth failed on
it. ``pair_index`` now runs its loops to the end.

The EHXPLLL model of tb/sim takes the 13 parameters that a synthesized
netlist carries (trims, lock settings and the CLKOS2 and CLKOS3 phases), at
their defaults.

4.2 Checks
----------

The rewrites were checked on a copy of the working tree, with the seven
changed files against the same tree with those files as they were. A
Yosys equivalence script, which is not part of the project (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, after ``proc``,
``flatten`` and ``memory -nomap``), proved mii_rx,
sm_unit, eeprom_master, pb_mux and port_ring equal to their earlier form.
port_ring needed ``source`` and ``rx_q`` kept out of the name matching,
because the packed arrays number their elements the other way round.
fmmu_bank was not proved, because its arrays become memories that the
check cannot compare, and with the memories mapped to flip-flops the
renumbered round arrays leave 801 of 5,782 compare points unproved. epu was
not tried. Both rest on the tests below.

The results are given in the following table.

=================================  ==========================  ==========================
Check                              Before                      After
=================================  ==========================  ==========================
``make lint-rtl``                  clean                       clean
``make synth``, check_synth        PASS, 81,303 cells          PASS, 81,373 cells
LUT4 / TRELLIS_FF / CCU2C          41,493 / 34,205 / 5,426     41,563 / 34,205 / 5,426
DP16KD / MULT18X18D / DPR16X4      128 / 8 / 40                128 / 8 / 40
epu alone, LUT4 / TRELLIS_FF       11,234 / 9,814              11,253 / 9,814
``make sim-short``                 35 passed, 0 failed         35 passed, 0 failed
Unit benches (section 4.3)         not run                     all pass except dc_unit
``make xcheck``                    20 groups, passed           37 groups, passed
``make xcheck-top``                not built                   fails to compile
=================================  ==========================  ==========================

Of the 70 more LUT4 (0.17%), 19 appear with epu alone and the rest in
units whose rewrites are proved equal, so the difference is taken as
mapping noise. The flip-flop, carry, block RAM and multiplier counts are
unchanged.

The 35 test logs of ``make sim-short`` are the same line for line before
and after, apart from paths and run times, so every frame, delay figure and
check came out alike. The processing delay means were 299.29 to 314.51 ns
over 12 power-ups and link-ups in both runs.

4.3 Unit Benches
----------------

The unit benches ran on the working tree with the rewrites, one compile job
at a time. The results are given in the following table.

========================  =======================================  ============
Target                    Bench                                    Result
========================  =======================================  ============
``make unit``             pmem, esc_regs, mii_ring, fmmu_bank,     69, 73, 66, 15 and 58 passed, 0 failed
                          sm_bank
``make unit-pb``          pb_mux                                   119 passed, 0 failed
``make unit-io``          io_engine                                88 passed, 0 failed
``make unit-cpu``         cpu, 14 programs                         all passed
``make unit-regs-ext``    esc_regs_ext                             286 passed, 0 failed
``make unit-dc``          dc_unit                                  121 passed, 8 failed
========================  =======================================  ============

dc_unit compiles only the package, sync_2ff and rtl/dc, none of which was
rewritten here. Its eight failures (compare4_positive, compare4_negative,
compare8_positive, loop_ahead_difference, loop_ahead_rate_register,
loop_behind_difference, loop_behind_rate_register and wrap_compare) lie in
the distributed clock bench and RTL, which were changing in the same tree
during the run, and the same eight fail on commit 6c4ce04, for example::

  FAIL compare4_positive got 0x8000005a, expected 0x80000064
  FAIL wrap_compare 10 of 10 wrong, first k=-2, 4 bytes, S 0x1fffffff1: 0x8000000b, expected 0x80000015

4.4 Four-State Runs
-------------------

``make xcheck`` now also holds port_ring, mii_rx on a running PHY clock,
eeprom_master, sm_unit, fmmu_bank and pb_mux, each with idle inputs, and
checks 37 signal groups. It passed all 37, and its self-test still fails
on the unreset flag::

  unknown at 1 ps: 7 of 8 signals
  first CPU port B access at 69660000 ps
  37 passed, 0 failed

fmmu_bank leaves rsp_valid and rsp_overflow unreset, because they count only
with rsp_step, so that group is sampled while rsp_step is high. The FMMUs
never step in this run, so only rsp_step itself is checked there.

tb/xcheck/tb_xcheck_top.sv runs floe_esc_top with the PLL, I/O register and
pad models of tb/sim (``make xcheck-top``, self-test ``make
xcheck-top-selftest``). Port 0 has running PHY clocks and its link up, port
1 running clocks without a link, and ports 2 and 3 no clock and no link.
MDIO and EEPROM SDA are pulled up, and every other input is low. Every
device output is sampled on each falling clk_core edge from the release of
the core reset, TXD only while TX_EN is high, for 150 us. Icarus still
cannot read five files that are outside the files rewritten here: mii_tx
and dc_rx_stamp (enum ternaries), sm_bank and dc_unit (struct member of an
unpacked array element) and cpu_subsystem (typed string parameter). With
those five changed on a copy as in section 4.1 (a cast, a packed copy and
an untyped FW_HEX), the device compiled, linted clean in Verilator and
passed::

  unknown at 1 ps: 8 of 8 signals
  first CPU port B access at 69670000 ps
  port 0 up 1, CPU port B accesses 59, EEPROM clock falls 0
  17 passed, 0 failed

The self-test with the unreset flag failed as it must, 17 passed and 2
failed. Compile and both runs took 2 minutes. On the working tree as it
stands ``make xcheck-top`` fails to compile, which is counted as a failure.

Before the core reset is first asserted, every unit's clock runs while its
reset is still unknown, so the simulation checks of epu (six), fmmu_bank
(four), sm_bank and pb_mux each print one ERROR at 0.7 us. No bench judges
these lines.

Not checked: frames in the four-state device run (the line is idle, so the
frame path only leaves reset), the EEPROM lines under traffic, resets other
than power-up, and the Yosys equivalence of epu and fmmu_bank.


5 Netlist Smoke Test in Verilator
=================================

5.1 Method
----------

``make gate-smoke`` now runs the netlist in Verilator, and
``GATE_SIMULATOR=icarus`` keeps the Icarus run of section 2. The Icarus run
of section 2 had compiled, but its vvp printed no line in 30 min 24 s and
was stopped. The bench, the RTL reference run and the byte-for-byte
comparison are unchanged.

Two changes were needed before Verilator would take the netlist. The Yosys
pad model compares T with z, which Verilator refuses as a tristate at the
top-level I/O, so the write step renames the two pads (MDIO and EEPROM SDA)
to trellis_io_model, a model added to tb/gate/ecp5_gate_cells.v. Verilator
given an earlier netlist of the design, with its cells as instances of the
Yosys models, had grown to 16.5 GB after 7 min 21 s of elaboration and was
stopped. Yosys therefore
inlines the installed LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 models
into one flat module (floe_esc_flat.v), and the block RAMs, multipliers,
pads and PLL stay instances of the project's models. Verilator then reads
only tb/gate/gate_sim.vlt, the project's models, the flat netlist and the
bench. Its first conversion of the flat netlist reached 19.0 GB after
9 min 38 s and was stopped for the sake of the shared machine. The second,
with ``-fno-dfg``, peaked at about 19.7 GB and finished.

The netlist and the RTL reference were both built from one copy of the
working tree on top of commit 5d25e2c, which held uncommitted changes in
14 RTL files, so both runs see the same source. The firmware image was
built from that copy and synthesized into the CPU RAM. The cell counts
before and after the inlining are given in the following table.

==================  ===============  ====================
Cell                Netlist          Flat netlist
==================  ===============  ====================
LUT4                41,560           inlined
TRELLIS_FF          34,173           19,771 $adff, 14,402 $dff
CCU2C               5,412            inlined
TRELLIS_DPR16X4     40               40 $mem_v2
DP16KD              128              128 dp16kd_model
MULT18X18D          8                8
TRELLIS_IO          2                2 trellis_io_model
EHXPLLL             1                1
Logic cells         none             178,146 $mux, 17,090 $and, 7,890 $xor,
                                     7,796 $or, 7,754 $not
==================  ===============  ====================

The times of the steps are given in the following table, on a machine with
a load of 20 to 27 on 15 cores.

==========================================  ==========================
Step                                        Time
==========================================  ==========================
synthesis (Yosys)                           about 9 min
write step                                  6.6 s
inlining of the cell models (Yosys)         129 s, 3.3 GB
Verilator conversion and C++ build          24 min 50 s, 19.7 GB
netlist run, 86 us simulated                10.5 s
==========================================  ==========================

5.2 Result
----------

The smoke test passes on the netlist. The netlist run passed all 29 checks,
and its six frames equal those of the RTL run byte for byte, which also
equal tests/cases/release/gate_frames.txt. Some lines of the run::

  29 passed, 0 failed
  Verilator: $finish at 86us; walltime 10.462 s; speed 8.181 us/s
  PASS 6 frames of the netlist equal the RTL's byte for byte, 29 checks passed

The outcome of each attempt is given in the following table.

==============================  ===================================================
Attempt                         Outcome
==============================  ===================================================
Icarus, cells as instances      no output in 30 min 24 s, stopped
Verilator, cells as instances   refused the Yosys pad model, then 16.5 GB after
                                7 min 21 s of elaboration, stopped
Verilator, flat netlist         19.0 GB after 9 min 38 s, stopped
Verilator, flat, ``-fno-dfg``   built in 24 min 50 s, 29 passed, 0 failed,
                                six frames equal
==============================  ===================================================

The comparison refuses a netlist log against a reference with one changed
byte (``FAIL frame 5 differs from byte 33``), and ``make gate-selftest``
still refuses the three bad logs of tests/cases/release. ``make gate-cells``
passes with the pad model added. The passing build warned 67 times of
MULTIDRIVEN in the block RAM model and 4 times of ZERODLY in the PLL model.
Both are waived in tb/gate/gate_sim.vlt since, so the next build starts
from scratch.

Not checked: unknown values, since Verilator is two-state and the bench's
two checks for unknown pins cannot fail there. The flat netlist is Yosys's
reading of its cell models, so a fault that only the simulator's reading
would show is missed, although ``make gate-cells`` still runs the models
uninlined in Icarus. The Icarus path was not run again. Also not checked, as
in section 2: ports 1 to 3, resets other than power-up, and timing. The
build needs about 20 GB of memory, so it stays out of CI.

6 Four-State Run of the Whole Device, commit 3623224
====================================================

With the last five files rewritten in commit 3623224 (enum casts in mii_tx
and dc_rx_stamp, packed copies in sm_bank and dc_unit, an untyped image
parameter in cpu_subsystem), Icarus reads every RTL file, so the unit list
of section 1 no longer holds. ``make xcheck-top`` runs floe_esc_top with
the project's PLL, I/O and pad models from the all-unknown state for 150 us
and checks every device output. It passed 17 of 17 groups, with the CPU
making port B accesses, and its bad case, a run of 20 us, failed as
required::

  run_vvp.sh .../tb_xcheck_top.vvp: 17 passed, 0 failed, exit 0
  run_vvp.sh .../tb_xcheck_top_bad.vvp +run_us=20: 17 passed, 2 failed, exit 1

The line is idle in this run, so only the power-up reset is covered and no
frame passes.

7 Planted Faults, commits a543cbe and b13def6
=============================================

The mutation runner of commit b13def6 plants each fault on the line that
holds the row's original text nearest to the table line. The whole table,
16 rows with M004, M007, M010 and M011 restored, was run with ``make
mutate-ci`` twice. On a543cbe, with the runner and table copied in, every
row was caught in 10 min 17 s with four jobs, M007 followed from line 208
to 200. In the CI run on a clean clone of b13def6 every row was caught
again, M009 followed from line 1033 to 1064::

  M009 followed: rtl/regs/esc_regs.sv 1064 (table 1033)
  M009 CAUGHT   rtl/regs/esc_regs.sv:1064 constant_bit_flip 'make unit-esc_regs' (28 s)
  mutate: PASS 16 caught, 0 survived, 0 errors, 0 equivalent

M016 and M017 are caught by the unit runner's time-out of 240 s, because
their mutant benches hang where the unmutated runs take 25 to 36 s. The
first run on a543cbe lost its unit-io baseline to a signal sent while the
machine was shared, and was repeated whole.

8 Coverage and Netlist Smoke Test, commit 58d7bfd
=================================================

Commit 70a4594 changed epu so that a read taken through the write bypass
from a partial write that is not made is flagged bad, and commit 58d7bfd
added the top-level test parity_write_bypass. Line coverage and the
netlist smoke test were run again on a clean clone of 58d7bfd, with the
methods of sections 3 and 5.

``make coverage COV_SEEDS=all COV_JOBS=6`` ran all 106 runs of
tests/cases/top/full.lst less the five DC tracking runs, and all 106
passed and wrote their coverage files. The ten unit benches passed with
coverage on. The whole target took 28 minutes while four seeds of run N
were placing. The totals are given in the following table.

==========================  ======  ======  ======
Data                        Lines   Hit     Cover
==========================  ======  ======  ======
top-level testbench         4,216   4,078   96.7%
top-level and unit benches  4,253   4,213   99.1%
==========================  ======  ======  ======

Both reach the 90% target::

  PASS total line coverage 96.7% reaches 90%
  PASS total line coverage 99.1% reaches 90%

The files under 90% are those of section 3: esc_regs_leds.sv (85.7%, both
data), cpu_core.sv (86.4%, top level only) and cpu_subsystem.sv (87.7%, top
level only). The new line of epu that flags a bypassed read was reached
47,540 times by the top-level set.

``make gate-smoke`` synthesized the netlist (41,833 LUT4, 5,431 CCU2C,
34,470 TRELLIS_FF, 128 DP16KD) and built it in Verilator with
``-fno-dfg`` in about 33 minutes, 45 min 26 s for the whole target. The
netlist run passed all 29 checks in 30 s of wall time, and its six frames
equal those of the RTL run byte for byte::

  29 passed, 0 failed
  PASS 6 frames of the netlist equal the RTL's byte for byte, 29 checks passed

Not checked: as in sections 3 and 5, the DC tracking runs under coverage,
branch and toggle coverage, unknown values in the netlist run, ports 1 to 3
and resets other than power-up on the netlist, and its timing.

9 CI Dry Runs, commits 49339a8 and 62de702
==========================================

``.ci/run`` was run with an empty HOME on clean clones of 49339a8 and
62de702. Both passed, in 1,354 s while run N was routing and five DC
tracking runs were on the machine, and in 1,286 s on an idle machine. The
results of the release checks that CI holds were the same in both runs::

  44 passed, 0 failed                                   (make sim-short)
  run_vvp.sh build/rel/xcheck/tb_xcheck.vvp ...: 37 passed, 0 failed, exit 0
  run_vvp.sh build/rel/xcheck/tb_xcheck_top.vvp ...: 17 passed, 0 failed, exit 0
  M009 followed: rtl/regs/esc_regs.sv 1064 (table 1033)
  mutate: PASS 16 caught, 0 survived, 0 errors, 0 equivalent
  check_pack: PASS 140 ports, 140 LOCATE, 9 FREQUENCY, 0 problems

Commits after 62de702 change the README, the run records and the
testbench code shared by the two parity tests, whose runs are given in
runs/sim record 11.
