# floe-esc

floe-esc is the FPGA image of a four-port EtherCAT slave controller with
sixteen timestamped encoder channels and an RV32IM core, for an LFE5U-85F,
speed grade 8, in CABGA381. Its targets are a core clock of 100 MHz and a
fixed latency of at most 360 ns (processing) and 320 ns (forwarding) pin to
pin.

Every unit of the terminal is built and placed in the top level at full
size: four MII ports with the port ring, the processing unit with every
command, 16 bit-granular FMMUs, 16 SyncManagers, the 64 KB process memory,
the ESC registers with the EEPROM (I2C) and MDIO masters, the distributed
clock unit with SYNC0/1 and LATCH0/1, sixteen encoder channels with
io_engine, port B for io_engine and the PDI bridge, and the CPU subsystem
(five-stage RV32IM, 128 KB RAM holding the firmware, peripherals, PDI
bridge). The firmware in fw/ runs the EtherCAT state machine and the CoE
SDO server. What is met and what is open is listed under Status and Known
issues below; the core clock target is not met on the full device.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the pinout, lints the RTL, builds the firmware and runs its host
tests, runs the reference-model, unit and top-level testbenches, synthesizes
the whole design with Yosys, packs it for the device with nextpnr-ecp5, runs
the four-state check and the self-tests of every check, and runs the
planted-bug (mutation) checks. `.ci/run` installs the Debian packages it
needs (among them gcc-riscv64-unknown-elf and picolibc-riscv64-unknown-elf)
and expects Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus on PATH. It
runs `make -j10`.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi protocol models with rumur |
| `make model-bad` | shows each unfixed protocol rule failing |
| `make full` | full-size place and route of the committed seed, ecppack, report, crossing check and placement picture |
| `make full SEEDS="1 2 3 4"` | the same for several seeds side by side (`PNR_TIMEOUT` in seconds, 5400 by default; `PNR_FLOORPLAN` names a region table) |
| `make ooc UNIT=name` | out-of-context place and route of one unit at 133 MHz |
| `make sim-full` | the full top-level test set |
| `make sim-dc-track` | the distributed clock tracking runs, about 100 ms of simulated time each |
| `make sim-line` | three terminals in a line, a static and a moving case, about 30 minutes each |
| `make unit-long`, `make unit-*-long` | long random unit runs |
| `make coverage` | line coverage of the RTL by the top-level and unit benches |
| `make gate-smoke` | smoke test on the synthesized netlist |
| `make fw` | the firmware image, PROTECT_END and the SII EEPROM image |

`build/` holds every output. It may be a symbolic link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | behaviour of the whole terminal |
| doc/interface.rst | what is seen at the ports and registers |
| doc/microarchitecture.rst | unit ports, stream format, port A and port B |
| doc/pins.rst | frozen pin and bank plan |
| doc/clocks.rst | clock and reset plan, crossings and their bounds, endpoint timing report |
| doc/timing_budget.rst | pin timing budget of every external interface |
| doc/floorplan.rst | device map, unit sizes and placement regions |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/protocol_models.rst | SyncManager protocol models and their results |
| runs/ | records of the runs that decided something |

## Status

Each figure names the commit it was made on and the record that holds it.

| Target | Status | Figure | Commit, record |
|---|---|---|---|
| Every unit of the terminal at full size in the top level | built | synthesis: 41,725 LUT4, 5,445 CCU2C, 34,502 FF, 128 DP16KD, 8 MULT18X18D; 55,347 LUT cells placed (66%) | 70a4594, runs/full run N |
| Top-level testbench against the reference model, short set | met in simulation | 44 passed, 0 failed (`make sim-short`, firmware running on the CPU) | 49339a8 and 62de702, runs/release section 9; b883fe0, runs/sim record 11 |
| Top-level testbench, full set | met in simulation | 106 passed, 0 failed (`make sim-full`) | 58d7bfd, runs/sim record 11 |
| Processing delay at most 360 ns | met in RTL simulation and by the routed bound | delay_worst 353.7 ns; bound 354.5 ns, 354.9 ns with the routed toggles of run N, 355.2 ns with those of runs I and M | 58d7bfd, 70a4594, b0351c7 and 389c7b9, runs/sim record 11, runs/full runs I, M and N, specification 10.2 |
| Forwarding delay at most 320 ns | met in RTL simulation and by the routed bound | delay_worst 233.7 ns; bound 234.5 ns, 234.9 ns routed in run N, 235.2 ns in runs I and M | 58d7bfd, 70a4594, b0351c7 and 389c7b9, runs/sim record 11, runs/full runs I, M and N |
| Mean delay repeats within 40 ns | met in RTL simulation | spread 9.91 ns processing, 6.11 ns forwarding over 32 power-ups and link-ups | 58d7bfd, runs/sim record 11 |
| clk_core 100 MHz, full device | not met | run N seeds 1, 2 and 4: 81.89 (committed seed), 79.88 and 74.61 MHz, seed 3 stopped by the 3-hour time-out while routing; run M: 75.92, 79.50 and 71.54 MHz; run I: 69.11 to 81.63 MHz | 70a4594, b0351c7 and 389c7b9, runs/full runs I, M and N |
| clk_cpu 50 MHz, full device | met on every routed seed | run N: 57.40 to 66.02 MHz; run M: 63.58 to 67.56 MHz; run I: 62.80 to 68.18 MHz | 70a4594, b0351c7 and 389c7b9, runs/full runs I, M and N |
| PHY clocks and clk25, 25 MHz | met on every routed seed | run N: 189.83 MHz or more; run M: 259.81 MHz or more; run I: 231.27 MHz or more | 70a4594, b0351c7 and 389c7b9, runs/full runs I, M and N |
| Hold, full device | met on every routed seed | runs I, K, M and N: no violation on any clock (same-clock check of nextpnr) | 70a4594, b0351c7, db4ddc5 and 389c7b9, runs/full runs I, K, M and N |
| Crossing bounds (finding R7) | met on the committed seed and seed 2, not on seed 4 | run N: 85 of 85 rows on seeds 1 and 2, 84 on seed 4 (p0_tx_half skew 0.869 ns against 0.5 ns); earlier runs missed in every seed (run M 81 to 83, known issue 2) | 70a4594, b0351c7, db4ddc5 and 389c7b9, runs/full runs I, K, M and N |
| Units at their out-of-context target (133 MHz, CPU 67 MHz) | all but sm_bank | epu 138.26 to 151.40 MHz on four seeds, sm_bank 119.32 MHz after three attempts | runs/ooc |
| Local system time within 20 ns of a 100 ppm reference, one link | met in simulation | +100 ppm 14 ns, -100 ppm 17 ns, 0, 40 and 80 ppm relative 5, 7 and 9 ns, settled after 47 to 52 ms | f8717b5, ccd1919, 6d6a826 and 58d7bfd, runs/sim records 5, 8, 10 and 12 |
| The same, two links (three terminals in a line, finding S3) | not met in one run of 17 | C, two links behind: 0.21 to 4.08 ns static, 9.40 to 16.94 ns moving, and 21.14 ns in moving seed 54; B: 10.99 ns at most (`make sim-line`) | db4ddc5 and d751e23 RTL, runs/sim record 7 |
| Pin timing of every external interface | met on paper with stated board terms | every budgeted interface has positive margin; SYNC, channel outputs and LEDs are not budgeted and the clock insertion delay is assumed (known issue 8) | a65edad, doc/timing_budget.rst |
| Protocol models | met | both models pass, eight unfixed rules fail in `make model-bad` | runs/model |
| Line coverage of the RTL, 90% | met | 99.1% merged, 96.7% from the top-level set alone (106 runs) | 58d7bfd, clean clone, runs/release section 8 |
| Four-state run after reset | met | the whole device from the all-unknown state: 17 groups of device outputs and 37 groups of unit signals, no unknown after reset (`make xcheck xcheck-top`) | 49339a8 and 62de702, runs/release section 9 |
| Smoke test on the synthesized netlist | met | six frames at port 0 equal to the RTL run byte for byte, 29 checks (Verilator, 33 minutes to build) | 58d7bfd, clean clone, runs/release section 8 |
| Pin plan checked against the package data | met | 140 of 205 user pins | `make check-pins` |
| Planted bugs caught | met | 16 rows, 3 in constraints or flow settings, 12 in RTL, 1 in firmware, all caught, M009 followed from line 1033 to 1064 (`make mutate-ci`) | 49339a8 and 62de702, runs/release section 9; b13def6, runs/release section 7 |
| CI | passes on a clean clone of 62de702 | 1,286 s (21 minutes) on an idle machine; 1,354 s on 49339a8 with a full-size routing run and five DC tracking runs on the machine | runs/release section 9 |

## Known issues

Each item gives its reason. Unit checks that fail are listed in
tests/cases/unit/known_misses.lst and top-level runs in
tests/cases/top/known_misses.lst.

1. clk_core misses 100 MHz on the full device with the whole image. Run N
   (70a4594) routed the committed seed 1 at 81.89 MHz and seeds 2 and 4 at
   79.88 and 74.61 MHz, with 130 to 217 failing endpoints, and seed 3 did
   not finish routing within the time-out of 3 hours (11,055 arcs left).
   Run M (b0351c7) gave 75.92, 79.50 and 71.54 MHz on seeds 1, 3 and 4,
   and run I (389c7b9) 69.11 to 81.63 MHz on all four. Since commit 9bee669
   registers the port B check on entry to sm_bank, the worst paths start at
   that entry register and run through the range compare of one
   SyncManager, 12 to 13 levels, so the compare itself has to be split over
   two cycles, which needs a rule for a check that meets a configuration
   change. The entry register of esc_regs into its own decode and into
   dc_unit and the elastic buffer read of one port into the ring are the
   next groups (-1.2 and -0.8 ns on seed 1 of run N). A placement estimate
   of commit db4ddc5 showed the commit strobe frame_end_good (465 loads) as
   a further failing group. Region constraints did not help: the static
   placer's legaliser stalled with large regions, HeAP found no site for a
   carry cell, and small boxes for the port logic lowered the estimate
   (doc/floorplan.rst, runs/full run I).
2. The crossing check passes on the committed seed and seed 2 of run N but
   failed on seed 4, where the p0_tx_half skew row measured 0.869 ns
   against 0.5 ns, and on every routed seed of the earlier runs. The skew
   rows of the half-cycle captures, which specification 11.3 takes as
   matched within 0.5 ns, measured up to 1.507 ns in run I, because the
   placer puts the rising-edge and falling-edge capture flip-flops of a
   toggle apart, and nothing in the flow holds them together. Region
   constraints that hold each toggle with its captures
   (constraints/toggle_pairs.tsv) were placed by neither placer (run L).
   pdi_rdata (10.162 to 10.608 ns against 10.0 ns) and core_in_reset (the
   core reset synchronized into clk_cpu for the PDI bridge, 5.371 to
   5.570 ns against 5.0 ns) were over on every seed of run M, and passed
   with 6.926 to 8.160 ns and 1.378 to 1.953 ns in run N; no constraint
   holds them either. Run I also had the ch_a pin row at 5.118 ns against
   5.0 ns. nextpnr 0.11.1 checks hold only between registers on one clock
   net; the flow refuses a derived clock, and its parser of nextpnr's
   violation lines was only tested on a log excerpt (doc/clocks.rst 2.6).
3. Distributed clocks two links behind the reference miss 20 ns in one of
   17 line runs: moving seed 54 of tb/line reached 21.14 ns at 14 of 41
   SYNC0 edges. The master of the bench averages 16 latch telegrams sent 30
   us apart, which cover only half a slot at 40 ppm, so the delay of the
   second follower keeps up to about 15 ns of sampling error where
   specification 11.7 counts 3 ns, and the loop's phase term corrects
   nothing below 8 ns. The specification's budget promises 20 ns only one
   link behind (24 and 26 ns for two). No line run has a reference at
   plus or minus 100 ppm.
4. sm_bank reaches 112.23 to 120.51 MHz out of context on seeds 1 to 3
   against 133 MHz after three attempts (runs/ooc). Its compare stage maps
   8 to 9 LUTs deep. The out-of-context runs were not repeated after the
   port B check gained its entry register.
5. Area is above the requirements' estimates: 55,347 LUT cells (41,725 LUT4
   and 5,445 CCU2C, run N) against 49,700. Per unit on commit 389c7b9, esc_regs took
   9,684 LUT cells alone, the processing unit with the FMMUs 12,463,
   sm_bank 11,338 against 8,800, and the CPU 4,195 without the EEPROM and
   MDIO masters against 4,000 (doc/floorplan.rst 2).
6. The netlist smoke test needs about 20 GB and 25 to 33 minutes to build in
   Verilator, so it stays out of CI; it covers port 0 and power-up only and
   cannot see unknown values. The Icarus path of it did not finish.
7. The four-state run of the whole device has an idle line, so only the
   power-up reset is covered; before the core reset is first asserted,
   simulation assertions of sm_bank, epu and pb_mux print an error once,
   and the run's verdict does not count them. The assertions of esc_regs and
   dc_unit that no frame write waits in an entry register at a frame end
   were seen to fire only in runs outside CI.
8. The RX_CLK and TX_CLK insertion delays are not reported by nextpnr
   0.11.1, so specification 10.2 assumes them equal and the pin budget
   assumes at most 3.469 ns (doc/timing_budget.rst); the routed toggle terms
   of the delay bound come from runs I, M and N; no simulation with routed
   delays (SDF) of a full-size run was made. The pins of SYNC0, SYNC1, the channel outputs and the LEDs are not
   budgeted, and specification 11.7 holds none of their route terms.
9. Port B: a word split over two physical words or over a SyncManager
    and plain memory is ordered against the frame side per access, not as
    a whole (interface 5.1); io_engine can hold port B for a whole input
    job of about 9 us, and the input record time can lie up to one output
    job after SYNC0 (specification 12.4).
10. A 64-bit DC register read as two PDI words or as bytes of a frame can
    tear, except system time and the frame-side read of 0x0910
    (specification 11.6).
11. The firmware polls and uses no interrupt; it reads the SyncManager
    settings only when a state change is checked; the SII image carries
    vendor ID 0 and serial number 0 (no vendor is named), the layout of
    0x1C32 subindex 4 follows the common reading of the standard and was
    not checked against it, and bootstrap is refused. A SyncManager placed
    over 0xFF40 would make the firmware take the refused read of that word
    for a core reset.
12. The EEPROM master does not support clock stretching, and the board must
    keep the SCL rise time (30 to 70%) at or below 310 ns. At the top level
    the 512-entry event FIFO is not drained to its end (the unit bench
    does), and the SYNC0 pin runs in acknowledged mode unless the EEPROM
    is offered, so io_sync times the outputs from the internal SYNC0 pulse.
13. The reference model judges a frame whole when it starts while the
    design reads its bytes later, so a test must not let the firmware or
    io_engine write what a frame in flight reads.
14. A frame cut at byte 1522 leaves as 1526 bytes, so every later port cuts
    it again and counts it as invalid.
15. The reference model works on whole bytes: odd nibble counts and invalid
    preambles are checked only by the unit bench of the MII port.
16. tests/cases/pipeline/pb_commit_at_grant.scn is replayed by neither
    testbench; the rule it covers is checked directly by the sm_bank unit
    bench.
17. A loss of PLL lock can disturb clk_cpu before the CPU RAM enables drop
    (doc/design_review.rst 2).
18. The EtherCAT reference thesis text starts at its abstract, so its title
    is not on the text's first page; the documents cite it by the title the
    thesis is published under.
19. Synthesis merges the port A write-data register of pmem into the kept
    frame-write entry register of dc_unit, so that flip-flop serves both
    units.
20. Auto close takes the FCS result of a frame from the write side of its
    port's elastic buffer and holds it from rx_sof to the frame end on the
    read side. A next frame that starts less than the buffer's start delay
    (5 to 8 cycles) after the end would replace the result before it is
    used. Such a gap is far below the shortest legal gap, and no test sends
    it.
