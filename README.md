# floe-esc

floe-esc is the FPGA image of a four-port EtherCAT slave controller with
sixteen timestamped encoder channels and an RV32IM core, for an LFE5U-85F,
speed grade 8, in CABGA381. The core runs at 100 MHz and frames pass through
at a fixed latency of at most 360 ns (processing) and 320 ns (forwarding) pin
to pin.

This release holds the frame path at full size: four MII ports, the port
ring, the processing unit with every command, 16 bit-granular FMMUs, 16
SyncManagers, the 64 KB process memory and the ESC registers that the frame
path uses. Distributed clocks, the I/O channels with io_engine and the CPU
subsystem are specified but not built; their pins sit at a defined inactive
level.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the pinout, lints the RTL, runs the reference-model, unit and
top-level testbenches, synthesizes the whole design with Yosys, packs it for
the device with nextpnr-ecp5 and runs the planted-bug (mutation) checks.
`.ci/run` installs the Debian packages it needs and expects Yosys,
nextpnr-ecp5, ecppack, Verilator and Icarus on PATH.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | runs both Murphi protocol models with rumur |
| `make model-bad` | shows each unfixed protocol rule failing |
| `make full` | full-size place and route of the committed seed, ecppack, report, crossing check and placement picture |
| `make full SEEDS="1 2 3 4"` | the same for several seeds side by side |
| `make ooc UNIT=name` | out-of-context place and route of one unit at 133 MHz |
| `make sim-full` | the full top-level test set |
| `make unit-long` | long random unit runs |

`build/` holds every output. It may be a symbolic link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | behaviour of the whole terminal |
| doc/interface.rst | what is seen at the ports and registers |
| doc/microarchitecture.rst | unit ports, stream format, port A schedule |
| doc/pins.rst | frozen pin and bank plan |
| doc/clocks.rst | clock and reset plan, crossings and their bounds |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/protocol_models.rst | SyncManager protocol models and their results |
| runs/ | records of the runs that decided something |

## Status

Figures below come from commit f4cffd8 unless a line names another commit,
and each names the record it comes from. Commit c7cead5 changed only the
ring's TX status register after that; the full simulation set was run again
on it with the same result (47 passed, 0 failed, same delay figures).

| Target | Status | Figure | Record |
|---|---|---|---|
| Frame path at full size (4 ports, ring, processing unit, 16 FMMUs, 16 SyncManagers, 64 KB memory, registers) | built | | |
| Top-level testbench against the reference model | met in simulation | 47 passed, 0 failed (`make sim-full`) | runs/sim |
| Processing delay at most 360 ns | met in RTL simulation only | max 355.6 ns | runs/sim |
| Forwarding delay at most 320 ns | met in RTL simulation only | max 239.0 ns | runs/sim |
| Mean delay repeats within 40 ns | met in RTL simulation only | spread 34.66 ns processing, 24.81 ns forwarding over 32 power-ups and link-ups | runs/sim |
| clk_core 100 MHz, full device | open | run C (c7cead5): 94.40, 99.46, 96.96 and 99.31 MHz on seeds 1 to 4; run B (f4cffd8): 103.56 MHz on seed 2, 89.46 and 95.78 MHz on seeds 3 and 4, seed 1 unfinished | runs/full |
| PHY clocks and clk25, 25 MHz | met | every finished seed of runs A, B and C | runs/full |
| clk_cpu 50 MHz | not built | no logic on the clock | runs/full |
| Hold | not checked | nextpnr 0.11.1 gives no hold report that can be trusted as a pass | runs/full |
| Crossing bounds (finding R7) | met for every built crossing | 41 rows pass, 5 rows of unbuilt parts fail with no data | runs/full |
| Units at 133 MHz out of context | 4 of 6 | epu 122.07 MHz and sm_bank 118.22 MHz miss | runs/ooc |
| Protocol models | met | both models pass, eight unfixed rules fail in `make model-bad` | runs/model |
| Pin plan checked against the package data | met | 140 of 205 user pins | `make check-pins` |
| CI | passes on a clean clone of d27da0b | 1,511 s (25 minutes) on a loaded machine, over the 20-minute aim | |

## Known issues

Each item gives its reason. Test misses that the unit benches list are in
tests/cases/unit/known_misses.lst.

1. Distributed clocks are not built (findings R1, R6, R9 and case C4 are
   rules in the specification only). SYNC0 and SYNC1 are driven low, LATCH0
   and LATCH1 are unused, and 0x0900 to 0x09FF is plain memory.
2. The I/O channels and io_engine are not built (R2, R3, C1 and C5 are rules
   in the specification only). The channel outputs are driven low.
3. The CPU subsystem is not built: RV32IM core, 128 KB RAM, firmware with the
   EtherCAT state machine and CoE SDO server, PDI bridge, EEPROM and MDIO
   masters (R5 and C2 are rules only). clk_cpu carries no logic, so the
   full-size report fails it with no net; MDC is low, MDIO and EEPROM SDA
   are released and SCL is high. Commands at 0x0500 and 0x0510 end at once
   with an error bit.
4. clk_core misses 100 MHz on the full device. Run A missed on all four seeds
   in the SyncManager rule stage; after that fix, run B met it on one seed of
   four (103.56 MHz) and missed on cross-die paths between the ports and the
   ring; after registering the TX status, run C reached 94.40, 99.46, 96.96
   and 99.31 MHz on seeds 1 to 4, with the worst paths in the ports' core
   logic, the ring's loop state and the FMMU window. The committed seed 1
   did not finish routing in run B within about 70 minutes. The target is
   not met on the committed seed, which a release needs.
5. epu (122.07 MHz) and sm_bank (118.22 MHz) miss the 133 MHz out-of-context
   target, a third above the core clock, so their margin in the full device
   is small.
6. The processing delay is met in zero-delay RTL simulation with only 4.4 ns
   to spare (355.6 ns). The budget of specification 10.2 does not carry the
   elastic drift within a long frame or the two extra cycles of
   RX_START_CYCLES. No simulation with routed delays was run, so the limit is
   not shown on the routed design.
7. The spread of the mean delay over link-ups is 34.66 ns in simulation
   against the 10 ns that specification 10.3 derives, inside the 40 ns limit.
8. Hold is not checked: this nextpnr prints a hold violation only when it
   finds one, and its check was never seen to fire on a known-bad case.
9. fmmu_bank merges accesses over only the first six candidates, so a byte
   whose later FMMUs map into physical bytes already opened is flagged as an
   overflow, and bits of later FMMUs are lost when a byte needs more than four
   accesses (two listed unit misses).
10. Area is above the requirements' estimates: esc_regs 9,456 LUTs alone
    (inside the 6,500 of frame processing), epu 14,189 against 13,700 with the
    FMMUs, sm_bank about 10,400 LUT cells against 8,800.
11. Port B has open interface points for the PDI bridge that is not built: a
    single allow bit cannot express the per-byte refusal of specification
    6.1, a three-buffer SyncManager whose length is not a multiple of four
    gives redirected buffers that one word access cannot reach, and pmem's
    compare against eight lock entries reached only 126.97 MHz.
12. A cut on the very first nibble sends nothing, where specification 2.6
    read literally asks for a tail.
13. A frame cut at byte 1522 leaves as 1526 bytes, so every later port cuts it
    again and counts it as invalid.
14. The reference model works on whole bytes: odd nibble counts and invalid
    preambles are checked only by the unit bench of the MII port.
15. Release items not done: the 90% line coverage run, the smoke test on the
    synthesized netlist, the four-state Icarus run after reset, the routed
    comparison of doc/timing_budget.rst (not written) and doc/floorplan.rst.
16. The EtherCAT reference thesis text starts at its abstract, so its title
    is not on the text's first page; the documents cite it by the title the
    thesis is published under.
17. tests/cases/pipeline/pb_commit_at_grant.scn is replayed by neither
    testbench; the rule it covers is checked directly by the sm_bank unit
    bench.
18. CI took 25 minutes on this machine under load, over the 20-minute aim, mostly
    in the top-level build and the mutation baselines.
