# floe-esc

floe-esc is the FPGA image of a four-port EtherCAT slave controller with
sixteen timestamped encoder channels and an RV32IM core, for an LFE5U-85F,
speed grade 8, in CABGA381. The core runs at 100 MHz and frames pass through
at a fixed latency of at most 360 ns (processing) and 320 ns (forwarding) pin
to pin.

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
| `make full SEEDS="1 2 3 4"` | the same for several seeds side by side (`PNR_TIMEOUT` in seconds, 5400 by default) |
| `make ooc UNIT=name` | out-of-context place and route of one unit at 133 MHz |
| `make sim-full` | the full top-level test set |
| `make sim-dc-track` | the distributed clock tracking runs, about 100 ms of simulated time each |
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
| doc/clocks.rst | clock and reset plan, crossings and their bounds |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/protocol_models.rst | SyncManager protocol models and their results |
| runs/ | records of the runs that decided something |

## Status

Each figure names the commit it was made on and the record that holds it.

| Target | Status | Figure | Commit, record |
|---|---|---|---|
| Every unit of the terminal at full size in the top level | built | synthesis: 41,481 LUT4, 5,406 CCU2C, 33,914 FF, 128 DP16KD, 8 MULT18X18D; 55,005 LUT cells placed (65%) | 5d8e5cc, runs/full run G |
| Top-level testbench against the reference model, short set | met in simulation | 35 passed, 0 failed (`make sim-short`, firmware running on the CPU) | 3623224, CI dry run on a clean clone |
| Top-level testbench, full set | not run on the last commit | 85 of 86 runs passed on 27eec53; the miss, dc_s2_follower seed 82, passes on 3623224 (known issue 6) | 27eec53 working tree, runs/release |
| Processing delay at most 360 ns | met in RTL simulation and by the routed bound of run D | delay_worst 353.7 ns; bound 354.5 ns, 354.9 ns with run D's routed toggles | 9a94a90, runs/sim record 4, specification 10.2 |
| Forwarding delay at most 320 ns | met in RTL simulation | delay_worst 233.7 ns; bound 234.5 ns | 9a94a90, runs/sim record 4 |
| Mean delay repeats within 40 ns | met in RTL simulation | spread 9.91 ns processing, 6.11 ns forwarding over 32 power-ups and link-ups | 9a94a90, runs/sim record 4 |
| clk_core 100 MHz, full device | not met | run G seed 4: 68.17 MHz; seeds 1 to 3 still routing when recorded (placement estimates 51.30 to 56.63 MHz) | 5d8e5cc, runs/full run G |
| clk_cpu 50 MHz, full device | met on one seed | run G seed 4: 58.67 MHz | 5d8e5cc, runs/full run G |
| PHY clocks and clk25, 25 MHz | met on one seed | run G seed 4: 149.30 MHz or more | 5d8e5cc, runs/full run G |
| Hold, full device | met on one seed | run G seed 4: no violation on any clock (same-clock check) | 5d8e5cc, runs/full run G |
| Crossing bounds (finding R7) | not met | run G seed 4: 60 of 61 rows pass, core_in_reset 5.415 ns against 5.0 ns; the 24 half-cycle rows added later are not checked on a routed design | 5d8e5cc, runs/full run G |
| Units at their out-of-context target (133 MHz, CPU 67 MHz) | all but sm_bank | epu 138.26 to 151.40 MHz on four seeds, sm_bank 119.32 MHz after three attempts | runs/ooc |
| Local system time within 20 ns of a 100 ppm reference | not shown | budget of specification 11.7: 19 ns static, 16 ns moving one link behind the reference, 24 and 26 ns two links behind; last settled runs (before 6c4ce04): -100 ppm 11 ns, +100 ppm 21 ns, 0, 40 and 80 ppm relative 2, 34 and 30 ns | 6c4ce04, specification 11.7, known issue 4 |
| Protocol models | met | both models pass, eight unfixed rules fail in `make model-bad` | runs/model |
| Line coverage of the RTL, 90% | met | 98.7% merged, 96.2% from the top-level set alone | 27eec53 working tree, runs/release |
| Four-state run after reset | met | the whole device from the all-unknown state: 17 groups of device outputs and 37 groups of unit signals, no unknown after reset (`make xcheck xcheck-top`) | 3623224, runs/release section 6 |
| Smoke test on the synthesized netlist | met | six frames at port 0 equal to the RTL run byte for byte, 29 checks (Verilator, 25 minutes to build) | 5d25e2c working tree, runs/release section 5 |
| Pin plan checked against the package data | met | 140 of 205 user pins | `make check-pins` |
| Planted bugs caught | met | 12 rows, 3 in constraints or flow settings, 8 in RTL, 1 in firmware, all caught | tests/cases/mutations/table.tsv |
| CI | passes on a clean clone of 3623224 | 1,547 s (26 minutes) with four place-and-route runs on the machine, over the 20-minute aim | |

## Known issues

Each item gives its reason. Unit checks that fail are listed in
tests/cases/unit/known_misses.lst and top-level runs in
tests/cases/top/known_misses.lst.

1. clk_core misses 100 MHz on the full device with the whole image: the one
   seed of run G that routed reached 68.17 MHz, its worst path from the
   word address register of port B (about 1,060 loads) into the MDIO
   master's write decode, and seeds 1 to 3 had not finished routing after
   about two hours. The target is not met on the committed seed, which a
   release needs.
   The frame path alone met 100 MHz on seeds 1 to 3 of run D. With the DC
   unit, the channels, port B and the CPU added, the design fills 65 to 68% of
   the LUTs and routing is congested: run E hit the 90-minute limit on all
   four seeds with 209 to 445 rip-ups per thousand arcs, and its placement
   estimate was 48 to 64 MHz (in runs C and D the routed figure came out
   1.3 to 1.4 times the estimate). Cutting the largest nets (CPU stall,
   FMMU strobes, register read address, core reset copies) and pipelining
   the FMMU windows did not close the gap; a floorplan that keeps the frame
   path together is not made.
2. Only one seed of the whole image has been routed, so clk_cpu, the PHY
   clocks and hold are shown on one seed of four, where the release asks
   for the committed seed and at least one other.
3. The crossing row core_in_reset (the core reset synchronized into
   clk_cpu for the PDI bridge) measured 5.415 ns against its 5.0 ns bound on
   run G seed 4, and the 24 rows of the half-cycle synchronizers were never
   checked on a routed design. nextpnr 0.11.1 checks
   hold only between registers on one clock net; the flow refuses a derived
   clock, and its parser of nextpnr's violation lines was only tested on a
   log excerpt (doc/clocks.rst 2.6).
4. Distributed clocks do not show the 20 ns tracking target. The top-level
   runs (make sim-dc-track) on the design before the half-cycle
   measurements settled within 20 ns at -100 ppm (11 ns after 53 ms) and at
   0 ppm relative (2 ns), and missed at +100 ppm (21 ns at one SYNC0 of 21)
   and at 40 and 80 ppm relative (34 and 30 ns), as the budget of that
   design predicted. The bench with three terminals in a line (finding S3)
   is not
   built. After the receive wait and the TX phase were measured to half a
   cycle and the compare moved to the RX edge (6c4ce04), the budget keeps
   one link within 20 ns (19 ns static, 16 ns moving) and two links at 24
   and 26 ns; the tracking runs of that design were stopped at 61 to 64 ms,
   before their check window, at -7, 19, 5, -4 and -5 ns, so no settled
   figure exists.
5. sm_bank reaches 112.23 to 120.51 MHz out of context on seeds 1 to 3
   against 133 MHz after three attempts (runs/ooc). Its compare stage maps
   8 to 9 LUTs deep. It met 100 MHz in the full-device runs of the frame
   path.
6. The full top-level set was last run as a whole on 27eec53, where
   dc_s2_follower seed 82 failed (an 8-byte compare gave a saturated
   difference). On 3623224 that run passes; the set was not run again as a
   whole after the distributed clock and Icarus changes.
7. Area is above the requirements' estimates: about 57,000 LUT cells
   (41,770 LUT4 and 5,426 CCU2C) against 49,700, with esc_regs 9,807 LUT
   cells alone, epu with the FMMUs 14,360 against 13,700, sm_bank 11,285
   against 8,800, dc_unit 3,703 LUT4 and 744 CCU2C against 4,800, and the
   CPU 4,302 LUT cells without the EEPROM and MDIO masters against 4,000.
8. The netlist smoke test needs about 20 GB and 25 minutes to build in
   Verilator, so it stays out of CI; it covers port 0 and power-up only and
   cannot see unknown values. The Icarus path of it did not finish.
9. The four-state run of the whole device has an idle line, so only the
   power-up reset is covered; before the core reset is first asserted,
   twelve simulation assertions print an error once.
10. Not written: doc/timing_budget.rst (the pin-level budget of each
    external interface) and doc/floorplan.rst.
11. The RX_CLK and TX_CLK insertion delays are not reported by nextpnr
    0.11.1, so specification 10.2 assumes them equal; the routed toggle
    terms in the bound come from run D (the frame path alone) and were not
    taken again from the routed seed of run G; no simulation with routed
    delays was run.
12. Port B: a word split over two physical words or over a SyncManager
    and plain memory is ordered against the frame side per access, not as
    a whole (interface 5.1); io_engine can hold port B for a whole input
    job of about 9 us, and the input record time can lie up to one output
    job after SYNC0 (specification 12.4).
13. A 64-bit DC register read as two PDI words or as bytes of a frame can
    tear, except system time and the frame-side read of 0x0910
    (specification 11.6).
14. DL status bits 9 + 2p follow the synchronized LINK pin in esc_regs,
    where specification 4.5 gives port_up.
15. The firmware polls and uses no interrupt; it reads the SyncManager
    settings only when a state change is checked; the SII image carries
    vendor ID 0 and serial number 0 (no vendor is named), the layout of
    0x1C32 subindex 4 follows the common reading of the standard and was
    not checked against it, and bootstrap is refused. A SyncManager placed
    over 0xFF40 would make the firmware take the refused read of that word
    for a core reset.
16. The EEPROM master does not support clock stretching. At the top level
    the 512-entry event FIFO is not drained to its end (the unit bench
    does), and the SYNC0 pin runs in acknowledged mode unless the EEPROM
    is offered, so io_sync times the outputs from the internal SYNC0 pulse.
17. The reference model judges a frame whole when it starts while the
    design reads its bytes later, so a test must not let the firmware or
    io_engine write what a frame in flight reads.
18. A cut on the very first nibble sends nothing, where specification 2.6
    read literally asks for a tail.
19. A frame cut at byte 1522 leaves as 1526 bytes, so every later port cuts
    it again and counts it as invalid.
20. The reference model works on whole bytes: odd nibble counts and invalid
    preambles are checked only by the unit bench of the MII port.
21. tests/cases/pipeline/pb_commit_at_grant.scn is replayed by neither
    testbench; the rule it covers is checked directly by the sm_bank unit
    bench.
22. A loss of PLL lock can disturb clk_cpu before the CPU RAM enables drop
    (doc/design_review.rst 2).
23. The EtherCAT reference thesis text starts at its abstract, so its title
    is not on the text's first page; the documents cite it by the title the
    thesis is published under.
24. CI took 26 minutes on a clean clone of 3623224 with four
    place-and-route runs on the machine, over the 20-minute aim, mostly in
    synthesis (about 10 minutes) and the unit bench of the channels.
