.. ============================================================================
.. design_review.rst
.. Architecture faults, their fixes and tests
.. ============================================================================

==========================
floe-esc Design Review
==========================

1 Findings
==========

Every finding is a fault of the architecture or of the built design, shown
by a concrete failing case. R1 to R11 were found before design work began,
C1 to C5 later in the plan, S1 to S5 in the specification of the units built
last, and L1 to L5 in the frame path as built. The status says whether the
fault is fixed and where, or is open. Tests are named by their bench and test
name: tb/top names a top-level test of tests/cases/top, unit names a unit
bench of tb/unit. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 12 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Test
   * - R1
     - A BWR to 0x0900 returns at port 1 behind older frames, up to 22 us
       late or before its own write is decoded, so the port latches another
       frame's time.
     - serious
     - Each port's receive path walks the datagram headers, marks the frame
       that writes 0x0900 and keeps its own start time, committed on its good
       FCS at that port (dc_rx_stamp, specification 11.2).
     - fixed in the RTL
     - tb/top dc_receive_return; unit dc
   * - R2
     - Outputs were read at the next frame start or SYNC0, so they reached
       the pins one cycle late or a varying time after SYNC0.
     - serious
     - io_engine reads the output buffer when the frame side completes it.
       With DC the value is staged and loaded on SYNC0 (specification 12.4).
     - fixed in the RTL
     - tb/top io_sync and io_counts; unit io
   * - R3
     - A 32-bit count and a 64-bit time do not fit a 72-bit FIFO entry.
     - minor
     - The entry holds the low 40 bits of time, with a rule to extend them
       (specification 12.2, interface 6.2).
     - fixed in the RTL
     - unit io (latches across the 2^40 ns wrap); tb/top io_records
   * - R4
     - At power-up every port is closed, and the toggles that show its clocks
       were held in reset with it, so no port ever opens.
     - serious
     - Free-running presence toggles that only configuration initializes
       (mii_clock_monitor). Port resets cover only the data path.
     - fixed in the RTL
     - tb/top link_loss, late_links, cpu_phy_resets
   * - R5
     - After a store changes initialized data, a CPU reset restarts from the
       changed image.
     - serious
     - The data port cannot write the protected image, and start-up code
       copies initialized data on every reset (specification 13.1, 13.7).
     - fixed in the RTL and firmware
     - tb/top cpu_restart; unit cpu protect
   * - R6
     - With registered 32-bit halves a capture in the cycle after the low
       half wraps is 2^32 ns early.
     - serious
     - A single 64-bit add for the time register, and an aligned copy for
       every split add or compare (specification 11.1).
     - fixed in the RTL
     - unit dc (captures and compares in every cycle across the wrap); tb/top
       dc_wrap (system time only, local time cannot be set near the wrap)
   * - R7
     - A 12 ns toggle route with a 1 ns data route passed the data bound, yet
       the capture fell 32 to 42 ns after the RX edge and skipped a nibble.
     - serious
     - Toggle, data and skew bounded for RX and TX, checked on the routed
       design (clocks 2).
     - checked in the flow; on run I the skew rows of the half-cycle
       captures fail on three of four seeds (up to 1.507 ns against 0.5 ns)
     - make full (scripts/check_crossings.py) on every seed, and make flow-
       selftest with tests/cases/flow/crossings_bad_bound.tsv
   * - R8
     - At +100 ppm remote and -100 ppm local a byte can last 7 cycles, and a
       logical byte with four reads and four writes loses a slot.
     - serious
     - RX elastic buffer with a fixed start in front of the processing unit,
       then exactly four cycles per nibble (mii_rx).
     - fixed in the RTL
     - tb/top drift_fast, drift_slow, delay_worst, delay_margin
   * - R9
     - A latch telegram that meets 30 ns rounding at two slaves gives a 20 ns
       delay error that the drift loop cannot see, about 40 ns in all.
     - serious
     - Per-frame slot correction mandatory, the receive wait reported in
       0x0938, an error budget per link in specification 11.7 with the
       master's conditions in interface 6.1.
     - open: one link behind the reference is within 20 ns by the budget of
       11.7, see S3
     - tb/top dc_track_* (make sim-dc-track)
   * - R10
     - A hold register loaded from the I/O input register adds an RX_CLK
       period, so processing reaches about 350 ns of 360 ns.
     - minor
     - The I/O input registers are the hold register, and the toggle flips on
       the same edge (mii_rx).
     - fixed in the RTL
     - tb/top delay, delay_worst; routed toggle delays in specification 10.2
   * - R11
     - A stopped RX_CLK empties the elastic buffer about 130 ns before the
       port closes, and old nibbles are sent again.
     - minor
     - An elastic buffer that runs empty inside a frame cuts it at once with
       an inverted FCS and counts an error (mii_rx).
     - fixed in the RTL
     - tb/top rx_stop
   * - C1
     - Channel outputs follow the output records in any EtherCAT state and
       after the process data watchdog has expired.
     - serious
     - Outputs gated in clk_core by outputs_enable from esc_regs (OP, process
       data watchdog running, PDI watchdog not expired, safe state clear),
       forced to 0 with the staging register cleared (specification 4.9,
       12.5).
     - fixed in the RTL
     - tb/top io_safe; unit regs_ext outputs group; unit io
   * - C2
     - An asynchronous CPU reset can change a RAM address or enable in a
       write cycle and corrupt the only copy of the firmware.
     - serious
     - Registers driving the CPU RAM reset synchronously, enables dropped one
       cycle before and restored one cycle after (specification 13.7, 14.3).
     - fixed in the RTL
     - unit cpu (assertion at both RAM ports around every CPU reset, seen to
       fail on a widened window); tb/top cpu_restart
   * - C3
     - The circulating bit is seen 31 bytes after the preamble starts, so
       about 30 bytes have already left. The cut fragment ends before the
       bit, every slave forwards it, and it circulates for ever.
     - serious
     - Quiet time Q from 0x0E00 after a destroyed frame, during which every
       frame is discarded (specification 8.5).
     - fixed in the RTL (epu, esc_regs)
     - tb/top circulating; tests/cases/model/06_circulating.case
   * - C4
     - With neighbours 0, 40 or 80 ppm apart and 1 ms telegrams, every latch
       telegram meets the same rounding, so averaging leaves it.
     - serious
     - Slot correction mandatory, and the master subtracts the reported
       receive wait (specification 11.3, interface 6.1).
     - open: the budget of 11.7 meets 20 ns one link behind the
       reference; no settled top-level figure of the built design, see
       section 2
     - tb/top dc_track_r0, dc_track_r40, dc_track_r80 (make sim-dc-track)
   * - C5
     - An event FIFO entry written into a three-buffer record can be
       overwritten or lost with its frame before the master sees it.
     - serious
     - The oldest event repeats with its sequence number until acknowledged,
       and an overflow flag stays until cleared (specification 12.2).
     - fixed in the RTL
     - unit io (no event lost or repeated over lost frames and acknowledges);
       tb/top io_fifo
   * - S1
     - The firmware hangs in OP, the PDI watchdog trips, and the next
       SyncManager completion drives the outputs again; a master that stalls
       past the process data watchdog re-drives old outputs with its first
       frame.
     - serious
     - A sticky safe state in clk_core, set on either watchdog expiry, a CPU
       reset or leaving OP, cleared only when the firmware writes AL status
       OP again; PDI watchdog running is a gating condition (specification
       4.9). The firmware writes OP only on entering OP.
     - fixed in the RTL and firmware
     - tb/top io_safe (each trip with frames arriving); unit regs_ext outputs
       group; make fw-test (OP written once per entry)
   * - S2
     - A write to 0x0910 set local time, so a reference stepped with the
       master's send jitter, and a 4-byte write compared against a stale
       upper half.
     - serious
     - Every write to 0x0910 is a drift compare over the bytes written,
       modulo 2^32 for four bytes; time is set only through 0x0920
       (specification 11.4).
     - fixed in the RTL
     - tb/top dc_s2_reference and dc_s2_follower; unit dc
   * - S3
     - Three terminals in a line: the static per-link terms do not average
       out and add along the line, so the third sees about 28 ns.
     - serious
     - Budget per link in specification 11.7; the receive wait and the TX
       phase are measured to half a core cycle (0x0938, 0x093C), and the
       drift compare takes the compare frame at its RX edge. One link is
       within 20 ns (19 ns static, 16 ns moving); two links give 24 and 26
       ns.
     - met one link behind (tracking runs 5 to 17 ns); two links behind
       within 20 ns in 16 of 17 line runs, 21.14 ns in one (runs/sim 7)
     - make dc-cases (budget model with its link count, half-cycle sweeps,
       compare source); tb/top dc_track_* for one link; make sim-line
       (tb/line, three terminals) for two
   * - S4
     - The overflow clear erases overflows the master never sees, because the
       clear bit stays set over several records.
     - serious
     - The overflow flag clears only on a 0-to-1 change of the clear bit
       between applied output records (specification 12.2).
     - fixed in the RTL
     - unit io (an overflow placed inside the window); tb/top io_fifo
   * - S5
     - SyncManager 3 longer than its record is accepted but never completes,
       so OP is granted with frozen inputs.
     - serious
     - The firmware refuses any process data SyncManager length other than
       the record length (0x001D, 0x001E); io_engine runs only with those
       lengths (specification 12.3, 13.5).
     - fixed in the firmware
     - make fw-test (63, 64, 65 and 255, 256, 257 bytes); tb/top cpu_esm
   * - L1
     - The processing delay budget left out the elastic drift, two cycles and
       the routed toggle delays; simulation reached 355.6 ns and the bound
       was not shown.
     - serious
     - Budget rederived stage by stage with the routed terms (specification
       10.2). The bound was 364.5 ns, so the elastic start was cut by one
       cycle; the bound is now 354.5 ns, 355.2 ns with the routed toggle
       terms of the whole image (runs/full run I).
     - fixed in the RTL
     - tb/top delay_worst (353.7 ns against the bound), delay_margin
   * - L2
     - Hold was never checked.
     - serious
     - pnr_report.py reports hold per clock on every seed and fails a derived
       clock, which nextpnr 0.11.1 does not check for hold (clocks 2.6).
     - fixed in the flow
     - make flow-selftest (hold_derived_clock); hold rows of every seed in
       runs/full, no violation on the four seeds of run I
   * - L3
     - Sixteen single-bit FMMUs on one logical byte fit the four-physical-
       byte limit, yet candidates past the sixth were lost.
     - serious
     - fmmu_bank merges every candidate in four rounds, so all sixteen FMMUs
       can touch one logical byte (specification 5.2).
     - fixed in the RTL
     - unit fmmu_bank random_fmmu_sets and random_fmmu_sets_overflow_bytes;
       tests/cases/pipeline/fallback_*.scn (top scn)
   * - L4
     - An event request bit cleared at the commit lost a change that arrived
       after the read.
     - minor
     - Only the bits that were read are cleared, and a change after the read
       is kept (esc_regs, interface 6.5).
     - fixed in the RTL
     - unit regs_ext l4 group (every offset between read and commit)
   * - L5
     - Each link-up's mean was taken over a few frames, so the spread said
       little about the 10 ns of specification 10.3.
     - minor
     - Each link-up's mean is taken over one sweep of the remote phase across
       a slot.
     - fixed in the testbench
     - tb/top delay_repeat (32 means, spread 9.91 ns processing)


2 Open Problems
===============

The CPU subsystem samples rst_cpu_n with two clk_cpu flip-flops and derives
the synchronous reset and the RAM enable sequence of C2 from it. A loss of
PLL lock can disturb clk_cpu before the enables drop, and no fix is given
for that case.

The distributed clock budget of specification 11.7 keeps one follower
within 20 ns, with a master that follows interface 6.1, and two links at 24
and 26 ns (S3). The top-level tracking runs of the built design, one link
behind the reference, settled within 20 ns at +100 ppm (14 ns), -100 ppm
(17 ns) and 0, 40 and 80 ppm relative (5, 7 and 9 ns) on commit f8717b5
(runs/sim record 5). Two links behind, the line testbench of three
terminals stayed within 20 ns in 16 of 17 runs, and one run with moving
phases reached 21.14 ns, because the master's mean of 16 latch telegrams
sent back to back keeps up to about 15 ns of the waits of the terminal in
between (runs/sim record 7).