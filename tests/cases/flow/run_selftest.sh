#!/usr/bin/env bash
# ============================================================================
# run_selftest.sh
# Flow checks run on good and bad committed cases
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

PYTHON=${PYTHON:-python3}
out=${BUILD:-build}/flow/selftest
cases=tests/cases/flow
mkdir -p $out
failures=0

# expect <pass|fail> <text the output must hold> <command...>
expect() {
  local want=$1 text=$2 name
  shift 2
  name=$(printf '%s' "$*" | tr -c 'A-Za-z0-9._-' '_' | cut -c1-90)
  "$@" > "$out/$name.out" 2>&1
  local status=$?
  local got=pass
  [ $status = 0 ] || got=fail
  if [ $got = "$want" ] && grep -q -- "$text" "$out/$name.out"; then
    echo "ok      expected $want: $*"
  else
    echo "WRONG   expected $want with '$text', got $got (status $status): $*"
    sed 's/^/        /' "$out/$name.out" | tail -5
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Crossing check
# ----------------------------------------------------------------------------
report=$cases/crossing_fixture_report.json
aliases=$cases/crossing_fixture_aliases.json
delays=$cases/crossing_fixture_route_delays.json
crossings() {
  $PYTHON scripts/check_crossings.py --report "$2" --aliases $aliases --table "$1" \
    --route-delays "${3:-$delays}"
}

expect pass "check_crossings: PASS"  crossings $cases/crossings_fixture.tsv  $report
expect fail "exceeds"                crossings $cases/crossings_bad_bound.tsv $report
expect fail "matches no routed arc"  crossings $cases/crossings_unmatched.tsv $report
expect fail "unlisted crossing"      crossings $cases/crossings_unlisted.tsv  $report
expect fail "unparsed line"          crossings $cases/crossings_unparsed.tsv  $report
expect fail "without detailed_net_timings" crossings $cases/crossings_fixture.tsv $cases/report_no_detail.json
expect fail "FAIL report incomplete" crossings $cases/crossings_fixture.tsv $cases/missing_report.json
expect fail "pdi_rdata delay: 1.686 ns exceeds" crossings $cases/crossings_logic_bound.tsv $report
expect fail "through 1 logic cells"  crossings $cases/crossings_logic_unlisted.tsv $report
expect fail "link pin: 1.800 ns exceeds" crossings $cases/crossings_pin_bound.tsv $report
expect fail "routed arcs missing"    crossings $cases/crossings_fixture.tsv $report $cases/missing.json

# ----------------------------------------------------------------------------
# Routed report
# ----------------------------------------------------------------------------
pnr() { $PYTHON scripts/pnr_report.py --report $report --clocks "$1" --log "$2"; }

expect pass "pnr_report: PASS"       pnr $cases/clocks_fixture.tsv   $cases/fixture_fmax.txt
expect fail "needs 1000 MHz"         pnr $cases/clocks_too_fast.tsv  $cases/fixture_fmax.txt
expect fail "hold violations"        pnr $cases/clocks_fixture.tsv   $cases/hold_violation.txt

# ----------------------------------------------------------------------------
# Hold on a routed design
# ----------------------------------------------------------------------------
# nextpnr routes the derived-clock case without a hold line and exits 0, so
# the report must fail it on its own.
hold_case() {
  TMPDIR=/tmp yosys -q -l $out/hold.log -p "read_verilog $cases/hold_derived_clock.v" \
    -p "synth_ecp5 -nowidelut -top hold_derived_clock -json $out/hold.json" &&
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --placer static --threads 1 \
    --json $out/hold.json --lpf $cases/hold_derived_clock.lpf \
    --report $out/hold_report.json -q -l $out/hold_pnr.log &&
  $PYTHON scripts/pnr_report.py --report $out/hold_report.json --log $out/hold_pnr.log \
    --clocks $cases/clocks_hold.tsv
}

expect fail "clock clk_fabric is derived from clk" hold_case

# ----------------------------------------------------------------------------
# Synthesis check
# ----------------------------------------------------------------------------
synth() {
  SYNTH_TOP=$1 SYNTH_FILES=$2 SYNTH_CELLS=flow/ecp5_cells.sv SYNTH_JSON=$out/$1.json \
  SYNTH_STAT=$out/$1_stat.txt TMPDIR=/tmp yosys -q -l $out/$1.log -c flow/synth.tcl &&
  $PYTHON scripts/check_synth.py --log $out/$1.log --json $out/$1.json --top $1 \
    --waivers flow/synth_waivers.tsv
}

expect pass "check_synth: PASS"      synth crossing_fixture $cases/crossing_fixture.sv
expect fail "logic loop"             synth bad_synth $cases/bad_synth.sv
expect fail "multiple drivers"       synth bad_synth $cases/bad_synth.sv
expect fail "undriven top-level output open_output" synth bad_synth $cases/bad_synth.sv

# ----------------------------------------------------------------------------
# Pack check
# ----------------------------------------------------------------------------
pack() {
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/crossing_fixture.json \
    --lpf "$1" --pack-only -q -l $out/pack.log
  $PYTHON scripts/check_pack.py --log $out/pack.log --json $out/crossing_fixture.json \
    --top crossing_fixture --lpf "$1" --clocks $cases/clocks_fixture.tsv \
    --device=--85k --package CABGA381 --speed 8
}

expect pass "check_pack: PASS"       pack $cases/crossing_fixture.lpf
expect fail "IO_TYPE LVCMOS25"       pack $cases/bad_io_type.lpf
expect fail "FREQUENCY 50 MHz"       pack $cases/bad_frequency.lpf
expect fail "already taken"          pack $cases/bad_duplicate_site.lpf
expect fail "the part needs CABGA381" $PYTHON scripts/check_pack.py --settings-only \
  --device=--85k --package CABGA554 --speed 8

# ----------------------------------------------------------------------------
# Mutation runner
# ----------------------------------------------------------------------------
mutants=tests/cases/mutations
expect pass "1 caught"               $PYTHON scripts/mutate.py --table $mutants/selftest_caught.tsv run
expect fail "SURVIVED"               $PYTHON scripts/mutate.py --table $mutants/selftest_survivor.tsv run
expect fail "line gone"              $PYTHON scripts/mutate.py --table $mutants/selftest_line_gone.tsv run

# ----------------------------------------------------------------------------
# Endpoint timing report
# ----------------------------------------------------------------------------
# The synthesized crossing fixture is placed and routed once, with its placed
# snapshot taken before routing, and each bad case is an edited copy.
paths_run() {
  ARC_DELAYS=$out/paths_placed_arcs.json ARC_DESIGN=$out/paths_placed.json \
  ROUTE_DELAYS=$out/paths_routed_arcs.json timeout 600 \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --placer static --threads 1 \
    --json $out/crossing_fixture.json --lpf $cases/crossing_fixture.lpf \
    --pre-route scripts/arc_delays.py --post-route scripts/route_delays.py \
    --report $out/paths_report.json --detailed-timing-report --write $out/paths_routed.json \
    -q -l $out/paths_pnr.log && grep -m1 "Routing complete" $out/paths_pnr.log
}
# paths <design> <arcs> <report or log> [clock table] [options], with files
# named relative to the output folder unless given with a folder
paths() {
  local files=() file
  for file in "$1" "$2" "$3"; do
    [[ $file == */* ]] || file=$out/paths_$file
    files+=("$file")
  done
  timeout 300 $PYTHON scripts/timing_paths.py --design "${files[0]}" --arcs "${files[1]}" \
    --check-worst "${files[2]}" --clocks "${4:-$cases/clocks_fixture.tsv}" \
    --lpf $cases/crossing_fixture.lpf --paths 5 "${@:5}"
}
bad() { $PYTHON $cases/timing_paths_bad.py "$1" "$2" "$out/paths_$3"; }

expect pass "Routing complete"       paths_run
database=${TRELLIS_TIMING:-/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json}
bad drop-arc        $out/paths_routed_arcs.json missing_arc.json
bad arc-error       $out/paths_routed_arcs.json error_arcs.json
bad unknown-type    $out/paths_routed.json      unknown_type.json
bad slow-worst      $out/paths_report.json      slow_report.json
bad other-endpoint  $out/paths_report.json      other_report.json
bad no-carry-timing $database                   no_carry_database.json
bad slow-log        $out/paths_pnr.log          slow_pnr.log

expect pass "worst paths agree"      paths routed.json routed_arcs.json report.json
expect pass "worst paths agree"      paths placed.json placed_arcs.json pnr.log
expect fail "arc without a delay"    paths routed.json missing_arc.json report.json
expect fail "written with an error"  paths routed.json error_arcs.json report.json
expect fail "ALU54B has no timing"   paths unknown_type.json routed_arcs.json report.json
expect fail "no cell SCCU2C"         paths routed.json routed_arcs.json report.json "" \
  --database $out/paths_no_carry_database.json
expect fail "differs from nextpnr"   paths routed.json routed_arcs.json slow_report.json
expect fail "differs from nextpnr"   paths routed.json routed_arcs.json other_report.json
expect fail "differs from nextpnr"   paths placed.json placed_arcs.json slow_pnr.log
expect fail "holds no critical path" paths routed.json routed_arcs.json $cases/report_no_detail.json
expect fail "unparsed line"          paths routed.json routed_arcs.json report.json \
  $cases/timing_paths_unparsed.tsv
expect fail "cannot read the design" paths missing.json routed_arcs.json report.json

# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
# The good case must also leave every constrained cell inside its region.
floorplan() {
  FLOORPLAN=$1 FLOORPLAN_LOG=$out/floorplan.txt timeout 600 \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --placer static --threads 1 \
    --json $out/crossing_fixture.json --lpf $cases/crossing_fixture.lpf \
    --pre-place flow/floorplan.py --no-route --write $out/floorplan_placed.json \
    -q -l $out/floorplan_pnr.log || { grep -h -A3 "Error\|Traceback" $out/floorplan_pnr.log; return 1; }
  $PYTHON - $out/floorplan_placed.json <<'PY'
import json, re, sys
cells = {}
for module in json.load(open(sys.argv[1]))["modules"].values():
    cells.update(module.get("cells", {}))
boxes = {"g_port[0]": (10, 30, 20, 40), "g_port[1]": (10, 30, 20, 40),
         "g_port[2]": (100, 30, 110, 40), "g_port[3]": (100, 30, 110, 40)}
outside = 0
for name, cell in cells.items():
    box = boxes.get(name.split(".")[0])
    bel = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    if box and bel and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
        x, y = int(bel[1]), int(bel[2])
        outside += not (box[0] <= x <= box[2] and box[1] <= y <= box[3])
print(f"floorplan check: {outside} cells outside their regions")
sys.exit(1 if outside else 0)
PY
}

expect pass "0 cells outside"        floorplan $cases/floorplan_fixture.tsv
expect fail "unparsed line"          floorplan $cases/floorplan_unparsed.tsv
expect fail "matches no cell"        floorplan $cases/floorplan_no_cell.tsv
expect fail "sites for"              floorplan $cases/floorplan_small.tsv

echo "flow-selftest: $([ $failures = 0 ] && echo PASS || echo FAIL) ($failures wrong)"
[ $failures = 0 ]
