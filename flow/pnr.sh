#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Full-size place and route of one seed
# ============================================================================
set -uo pipefail

check_only=0
if [ "${1:-}" = "--check-only" ]; then check_only=1; shift; fi
seed=$1
dir=$2
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Place, route and bitstream
# ----------------------------------------------------------------------------
pnr_status=0
if [ $check_only = 0 ]; then
  rm -f "$dir"/{report.json,route_delays.json,placed.json,routed.json,floe_esc.config,floe_esc.bit,placement.png}

  floorplan=()
  if [ -n "${PNR_FLOORPLAN:-}" ]; then
    floorplan=(--pre-place flow/floorplan.py)
    export FLOORPLAN=$PNR_FLOORPLAN FLOORPLAN_LOG=$dir/floorplan.txt
  fi

  # A seed that has not routed in PNR_TIMEOUT seconds fails with status 124.
  # Such a seed points at congestion, so its router progress lines and its
  # placement, written before routing, are kept.
  PLACED_CELLS="$dir/placed.json" ROUTE_DELAYS="$dir/route_delays.json" timeout "${PNR_TIMEOUT:-5400}" \
  nextpnr-ecp5 $PNR_PART --json "$FLOW_JSON" --lpf "$FLOW_LPF" \
    --seed "$seed" --placer "$PNR_PLACER" --router "$PNR_ROUTER" --threads "$PNR_THREADS" "${floorplan[@]}" \
    --report "$dir/report.json" --detailed-timing-report \
    --pre-route scripts/placed_cells.py --post-route scripts/route_delays.py \
    --write "$dir/routed.json" --textcfg "$dir/floe_esc.config" \
    -q -l "$dir/nextpnr.log" || pnr_status=$?
  echo "nextpnr exit status $pnr_status" > "$dir/nextpnr.status"
  [ $pnr_status = 124 ] && echo "nextpnr: FAIL not finished in ${PNR_TIMEOUT:-5400} s" >> "$dir/nextpnr.status"

  if [ -f "$dir/floe_esc.config" ]; then
    ecppack --compress "$dir/floe_esc.config" "$dir/floe_esc.bit" || pnr_status=1
  fi
fi

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_status=0
if [ ! -f "$dir/nextpnr.status" ]; then
  echo "pnr.sh: no run in $dir"
  exit 1
fi
grep -q "status 0$" "$dir/nextpnr.status" || report_status=1
cat "$dir/nextpnr.status"

$PYTHON scripts/pnr_report.py --report "$dir/report.json" --log "$dir/nextpnr.log" \
  --clocks "$PNR_CLOCKS" | tee "$dir/pnr_report.txt"
[ "${PIPESTATUS[0]}" = 0 ] || report_status=1

$PYTHON scripts/check_crossings.py --table "$CROSSINGS" --report "$dir/report.json" \
  --route-delays "$dir/route_delays.json" --netlist "$FLOW_JSON" | tee "$dir/crossings.txt"
[ "${PIPESTATUS[0]}" = 0 ] || report_status=1

# Every endpoint of the routed design, grouped by unit
if [ -f "$dir/routed.json" ]; then
  $PYTHON scripts/timing_paths.py --design "$dir/routed.json" --arcs "$dir/route_delays.json" \
    --clocks "$PNR_CLOCKS" --lpf "$FLOW_LPF" --check-worst "$dir/report.json" > "$dir/timing_paths.txt"
  if [ $? = 0 ]; then
    echo "timing_paths: $dir/timing_paths.txt"
  else
    tail -3 "$dir/timing_paths.txt"
    report_status=1
  fi
fi

placed="$dir/routed.json"
[ -f "$placed" ] || placed="$dir/placed.json"
$PYTHON scripts/placement_png.py "$placed" "$dir/placement.png" \
  --legend "$dir/placement_legend.txt" || report_status=1

if [ -f "$dir/floe_esc.bit" ]; then
  echo "bitstream: $dir/floe_esc.bit $(stat -c %s "$dir/floe_esc.bit") bytes"
else
  echo "bitstream: FAIL none written"
  report_status=1
fi

[ $pnr_status = 0 ] && [ $report_status = 0 ] && echo "pnr.sh: PASS seed $seed" && exit 0
echo "pnr.sh: FAIL seed $seed"
exit 1
