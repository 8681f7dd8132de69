# floe-esc

floe-esc is the FPGA image of a four-port EtherCAT slave controller with
sixteen timestamped encoder channels and an RV32IM core, for an LFE5U-85F,
speed grade 8, in CABGA381. The core runs at 100 MHz and frames pass through
at a fixed latency of at most 360 ns (processing) and 320 ns (forwarding) pin
to pin.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, runs the unit and top-level testbenches, synthesizes the
whole design with Yosys, packs it for the device with nextpnr-ecp5 and runs
the planted-bug (mutation) checks.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi protocol models with rumur |
| `make full` | full-size place and route of the committed seed, ecppack, report and crossing checks |
| `make ooc UNIT=name` | out-of-context place and route of one unit at 133 MHz |

`build/` holds every output. It may be a symbolic link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | behaviour of the whole terminal |
| doc/interface.rst | what is seen at the ports and registers |
| doc/microarchitecture.rst | unit ports, stream format, port A schedule |
| doc/pins.rst | frozen pin and bank plan |
| doc/clocks.rst | clock and reset plan, crossings |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/protocol_models.rst | SyncManager protocol models and their results |

## Status

Figures in this section come from the commit named with them.

## Known issues

The list is kept current with every landing.
