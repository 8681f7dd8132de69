#!/usr/bin/env bash
# ============================================================================
# make_fixture.sh
# Regenerates the routed-delay fixture of the crossing check
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/flow/fixture
mkdir -p $out

# Synthesis
TMPDIR=/tmp yosys -q -l $out/synth.log \
  -p "read_slang flow/ecp5_cells.sv tests/cases/flow/crossing_fixture.sv --top crossing_fixture" \
  -p "synth_ecp5 -nowidelut -top crossing_fixture -json $out/fixture.json"

# Pins
# Clocks take PCLKT inputs and everything else the first free pins outside
# the configuration bank, so the fixture needs no hand-written LPF.
python3 - $out/fixture.json > tests/cases/flow/crossing_fixture.lpf <<'PY'
import json, sys
iodb = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
clock_pins, plain_pins = [], []
for site, where in sorted(iodb["packages"]["CABGA381"].items()):
    info = meta.get((where["row"], where["col"], where["pio"]), {})
    if info.get("bank") in (None, 8):
        continue
    function = info.get("function", "")
    if "PCLKT" in function:
        clock_pins.append(site)
    elif "PCLK" not in function and "GPLL" not in function:
        plain_pins.append(site)
top = json.load(open(sys.argv[1]))["modules"]["crossing_fixture"]
print("# " + "=" * 76)
print("# crossing_fixture.lpf")
print("# Pins of the crossing fixture, written by make_fixture.sh")
print("# " + "=" * 76)
for name, port in top["ports"].items():
    width = len(port["bits"])
    for index in range(width):
        bit = f"{name}[{index}]" if width > 1 else name
        site = (clock_pins if "clk" in name else plain_pins).pop(0)
        print(f'LOCATE COMP "{bit}" SITE "{site}";')
        print(f'IOBUF PORT "{bit}" IO_TYPE=LVCMOS33;')
        if "clk" in name:
            print(f'FREQUENCY PORT "{bit}" 25 MHZ;')
PY

# Place and route
ROUTE_DELAYS=$out/route_delays.json \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --placer static --threads 1 \
  --json $out/fixture.json --lpf tests/cases/flow/crossing_fixture.lpf \
  --report $out/report.json --detailed-timing-report --post-route scripts/route_delays.py \
  -q -l $out/nextpnr.log

# Fixture
# Only the sections that the checks read are kept, to keep the file small.
python3 - $out/report.json > tests/cases/flow/crossing_fixture_report.json <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
kept = {key: report[key] for key in ("fmax", "utilization", "critical_paths", "detailed_net_timings")}
kept["utilization"] = {k: v for k, v in kept["utilization"].items() if v["used"]}
kept["_generator"] = "tests/cases/flow/make_fixture.sh from tests/cases/flow/crossing_fixture.sv"
json.dump(kept, sys.stdout, indent=1, sort_keys=True)
print()
PY
python3 - $out/route_delays.json > tests/cases/flow/crossing_fixture_route_delays.json <<'PY'
import json, sys
data = json.load(open(sys.argv[1]))
data["_generator"] = "tests/cases/flow/make_fixture.sh from tests/cases/flow/crossing_fixture.sv"
json.dump(data, sys.stdout, indent=0, sort_keys=True)
print()
PY
python3 scripts/check_crossings.py --netlist $out/fixture.json \
  --write-aliases $out/aliases.json --table - --report -
python3 - $out/aliases.json > tests/cases/flow/crossing_fixture_aliases.json <<'PY'
import json, sys
aliases = json.load(open(sys.argv[1]))
aliases["_generator"] = ["tests/cases/flow/make_fixture.sh from tests/cases/flow/crossing_fixture.sv"]
json.dump(aliases, sys.stdout, indent=0, sort_keys=True)
print()
PY
echo "make_fixture: wrote tests/cases/flow/crossing_fixture_report.json, _route_delays.json and _aliases.json"
