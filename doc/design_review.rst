.. ============================================================================
.. design_review.rst
.. Architecture faults, their fixes and tests
.. ============================================================================

==========================
floe-esc Design Review
==========================

1 Findings
==========

Every finding is a fault of the architecture shown by a concrete failing
case. R1 to R11 were found before design work began, and C1 to C5 were found
later in the plan. The status is one of three: fixed in the RTL (or in the
constraints and flow), a rule in the specification for a part that is not
built yet, or open. Tests are named by file and test name, and a test that
does not exist yet is marked "not built yet". The findings are listed in the
following table.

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
     - Each port RX path marks the frame that writes 0x0900 and keeps its own
       start time, committed on its good FCS (specification 11.2).
     - rule, distributed clocks not built
     - not built yet
   * - R2
     - Outputs were read at the next frame start or SYNC0, so they reached
       the pins one cycle late or a varying time after SYNC0.
     - serious
     - io_engine reads the output buffer when the frame side completes it.
       With DC the value is staged and loaded on SYNC0 (specification 12.4).
     - rule, io_engine not built
     - not built yet
   * - R3
     - A 32-bit count and a 64-bit time do not fit a 72-bit FIFO entry.
     - minor
     - The entry holds the low 40 bits of time, with a rule to extend them
       (specification 12.2, interface 6.2).
     - rule, channels not built
     - not built yet
   * - R4
     - At power-up every port is closed, and the toggles that show its clocks
       were held in reset with it, so no port ever opens.
     - serious
     - Free-running presence toggles that only configuration initializes
       (mii_clock_monitor). Port resets cover only the data path.
     - fixed in the RTL
     - tb/top/tb_tests.svh, link_loss and late_links
   * - R5
     - After a store changes initialized data, a CPU reset restarts from the
       changed image.
     - serious
     - The data port cannot write the protected image, and start-up code
       copies initialized data on every reset (specification 13.1, 13.7).
     - rule, CPU not built
     - not built yet
   * - R6
     - With registered 32-bit halves a capture in the cycle after the low
       half wraps is 2^32 ns early.
     - serious
     - A single 64-bit add, and an aligned copy for every split add or
       compare (specification 11.1).
     - rule, distributed clocks not built
     - not built yet
   * - R7
     - A 12 ns toggle route with a 1 ns data route passed the data bound, yet
       the capture fell 32 to 42 ns after the RX edge and skipped a nibble.
     - serious
     - Toggle, data and skew bounded for RX and TX, checked on the routed
       design (clocks 2).
     - fixed in the constraints and flow
     - ``make full`` (scripts/check_crossings.py), and ``make flow-selftest``
       with tests/cases/flow/crossings_bad_bound.tsv
   * - R8
     - At +100 ppm remote and -100 ppm local a byte can last 7 cycles, and a
       logical byte with four reads and four writes loses a slot.
     - serious
     - RX elastic buffer with a fixed start in front of the processing unit,
       then exactly four cycles per nibble (mii_rx).
     - fixed in the RTL
     - tb/top/tb_tests.svh, drift_fast and drift_slow
   * - R9
     - A latch telegram that meets 30 ns rounding at two slaves gives a 20 ns
       delay error that the drift loop cannot see, about 40 ns in all.
     - serious
     - Per-frame slot correction mandatory, rounding reported, conditions for
       the master (specification 11.3 and 11.7, interface 6.1).
     - rule, distributed clocks not built
     - not built yet
   * - R10
     - A hold register loaded from the I/O input register adds an RX_CLK
       period, so processing reaches about 350 ns of 360 ns.
     - minor
     - The I/O input registers are the hold register, and the toggle flips on
       the same edge (mii_rx).
     - fixed in the RTL
     - tb/top/tb_tests.svh, delay. The routed comparison in
       doc/timing_budget.rst is not built yet.
   * - R11
     - A stopped RX_CLK empties the elastic buffer about 130 ns before the
       port closes, and old nibbles are sent again.
     - minor
     - An elastic buffer that runs empty inside a frame cuts it at once with
       an inverted FCS and counts an error (mii_rx).
     - fixed in the RTL
     - tb/top/tb_tests.svh, rx_stop
   * - C1
     - Channel outputs follow the output records in any EtherCAT state and
       after the process data watchdog has expired.
     - serious
     - Outputs gated in clk_core by the OP enable and the process data
       watchdog, forced to 0 with the staging register cleared when either
       drops, the CPU is reset or the PDI watchdog expires (specification
       12.5).
     - rule, channels not built, outputs driven 0
     - not built yet
   * - C2
     - An asynchronous CPU reset can change a RAM address or enable in a
       write cycle and corrupt the only copy of the firmware.
     - serious
     - Registers driving the CPU RAM reset synchronously, enables dropped one
       cycle before and restored one cycle after (clocks 3.3).
     - rule, CPU not built
     - not built yet
   * - C3
     - The circulating bit is seen 31 bytes after the preamble starts, so
       about 30 bytes have already left. The cut fragment ends before the
       bit, every slave forwards it, and it circulates for ever.
     - serious
     - Quiet time Q from 0x0E00 after a destroyed frame, during which every
       frame is discarded (specification 8.5).
     - fixed in the RTL (epu, esc_regs)
     - tb/top/tb_tests.svh, circulating, and
       tests/cases/model/06_circulating.case
   * - C4
     - With neighbours 0, 40 or 80 ppm apart and 1 ms telegrams, every latch
       telegram meets the same rounding, so averaging leaves it.
     - serious
     - Slot correction made mandatory, and the master subtracts the reported
       rounding (specification 11.3, interface 6.1).
     - rule, distributed clocks not built
     - not built yet
   * - C5
     - An event FIFO entry written into a three-buffer record can be
       overwritten or lost with its frame before the master sees it.
     - serious
     - The oldest event repeats with its sequence number until acknowledged,
       and an overflow flag stays until cleared (specification 12.2).
     - rule, channels not built
     - not built yet

2 Open Problems
===============

rst_cpu_n of clock_reset is asserted asynchronously, so the CPU subsystem
must derive its own synchronous reset for the registers that drive its RAM
(C2). A loss of PLL lock can disturb clk_cpu before the enables drop, and no
fix is given for that case.
