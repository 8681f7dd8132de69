#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and place and route of one unit
# ============================================================================
set -uo pipefail

unit=$1
freq=$2
dir=$3
mkdir -p "$dir"
rm -f "$dir"/{$unit.json,report.json,summary.txt}

# Synthesis
SYNTH_TOP=$unit SYNTH_FILES="$OOC_FILES" SYNTH_CELLS="$SYNTH_CELLS" SYNTH_JSON="$dir/$unit.json" \
SYNTH_STAT="$dir/synth_stat.txt" TMPDIR=/tmp \
  yosys -q -l "$dir/synth.log" -c "$SYNTH_SCRIPT" || { echo "ooc: FAIL synthesis of $unit"; exit 1; }

# I/O registers
# With no pins to pack them into, the I/O flip-flops lose their syn_useioff
# attribute and are placed in the fabric like every other flip-flop.
$PYTHON - "$dir/$unit.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    for cell in module.get("cells", {}).values():
        cell.get("attributes", {}).pop("syn_useioff", None)
json.dump(design, open(sys.argv[1], "w"))
PY

# Place and route
# Out of context there are no I/O buffers and no pins, so every clock gets
# the one target frequency.
status=0
nextpnr-ecp5 $PNR_PART --out-of-context --json "$dir/$unit.json" --freq "$freq" \
  --seed "$(cat flow/seed)" --placer "$PNR_PLACER" --router "$PNR_ROUTER" --threads "$PNR_THREADS" \
  --report "$dir/report.json" -q -l "$dir/nextpnr.log" || status=$?

# Summary
$PYTHON - "$dir/report.json" "$unit" "$freq" "$status" > "$dir/summary.txt" <<'PY'
import json, sys
path, unit, target, status = sys.argv[1], sys.argv[2], float(sys.argv[3]), int(sys.argv[4])
try:
    fmax = json.load(open(path))["fmax"]
except (OSError, KeyError, ValueError):
    fmax = {}
if not fmax:
    print(f"{unit} FAIL no clock timed (nextpnr status {status}) target {target:g} MHz")
else:
    clock, entry = min(fmax.items(), key=lambda item: item[1]["achieved"])
    verdict = "PASS" if entry["achieved"] >= target and status == 0 else "FAIL"
    print(f"{unit} {verdict} {entry['achieved']:.2f} MHz on {clock} target {target:g} MHz "
          f"({len(fmax)} clocks, nextpnr status {status})")
PY
cat "$dir/summary.txt"
grep -q " PASS " "$dir/summary.txt"
