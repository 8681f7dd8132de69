#!/usr/bin/env bash
# ============================================================================
# run_selftest.sh
# Distributed clock models, phase sweeps, compare source, failing cases
# ============================================================================
set -u
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/dc_cases}
python=${PYTHON:-python3}
status=0

# Committed gains must settle and stay within 10 ns
if ! "$python" "$here/dc_loop_model.py" --check --seeds 3 --compares 2000; then
  echo "FAIL loop model with the reset gains"
  status=1
fi

# A loop without a proportional term and with a tiny integral gain never settles
# shellcheck disable=SC2046
if "$python" "$here/dc_loop_model.py" --check $(cat "$here/loop_bad_gains.args"); then
  echo "FAIL loop model check passed loop_bad_gains.args"
  status=1
else
  echo "ok   loop model check fails on loop_bad_gains.args"
fi

# Line model stays inside the per-link bounds of every scheme, and the links
# within 20 ns are those of the specification's budget
if ! "$python" "$here/dc_budget_model.py" --check --links 3 --seeds 200 \
       --expect half=0,0 --expect half+tx=1,0 --expect edge=1,1; then
  echo "FAIL line model leaves its per-link bounds or its link counts"
  status=1
fi

# Without the half cycle a line cannot hold the half-cycle bound
# shellcheck disable=SC2046
if "$python" "$here/dc_budget_model.py" --check $(cat "$here/budget_bad_rounding.args"); then
  echo "FAIL line model check passed budget_bad_rounding.args"
  status=1
else
  echo "ok   line model check fails on budget_bad_rounding.args"
fi

# Compares at the RX edge do not bring a second link within 20 ns with moving
# phases, because the terminal in between still spreads the compare frames
# shellcheck disable=SC2046
if "$python" "$here/dc_budget_model.py" --check $(cat "$here/budget_bad_within.args"); then
  echo "FAIL line model check passed budget_bad_within.args"
  status=1
else
  echo "ok   line model check fails on budget_bad_within.args"
fi

# RX phase sweep of mii_rx and dc_rx_stamp
mkdir -p "$out"
if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module rx_half_sweep --Mdir "$out/obj" -o Vrx_half_sweep \
        rtl/common/floe_esc_pkg.sv rtl/common/reset_sync.sv rtl/common/io_in_reg.sv \
        tb/sim/ecp5_io_regs.sv rtl/mii/mii_rx.sv rtl/dc/dc_rx_stamp.sv tests/cases/dc/rx_half_sweep.sv \
        > "$out/build.log" 2>&1); then
  tail -n 20 "$out/build.log"
  echo "FAIL RX phase sweep does not build"
  exit 1
fi

"$out/obj/Vrx_half_sweep" > "$out/sweep.log" 2>&1
grep -E '^(rx_half_sweep|PASS|FAIL)' "$out/sweep.log"
if ! grep -q '^PASS' "$out/sweep.log"; then
  echo "FAIL RX phase sweep"
  status=1
fi

# shellcheck disable=SC2046
"$out/obj/Vrx_half_sweep" $(cat "$here/sweep_ignore_half.args") > "$out/sweep_bad.log" 2>&1
if grep -q '^PASS' "$out/sweep_bad.log" || ! grep -q '^FAIL' "$out/sweep_bad.log"; then
  echo "FAIL RX phase sweep passed sweep_ignore_half.args"
  status=1
else
  echo "ok   RX phase sweep fails on sweep_ignore_half.args"
fi

# TX phase sweep of mii_tx
if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module tx_half_sweep --Mdir "$out/tx_obj" -o Vtx_half_sweep \
        rtl/common/floe_esc_pkg.sv rtl/common/reset_sync.sv rtl/common/io_out_reg.sv \
        tb/sim/ecp5_io_regs.sv rtl/mii/mii_tx.sv tests/cases/dc/tx_half_sweep.sv \
        > "$out/tx_build.log" 2>&1); then
  tail -n 20 "$out/tx_build.log"
  echo "FAIL TX phase sweep does not build"
  exit 1
fi

"$out/tx_obj/Vtx_half_sweep" > "$out/tx_sweep.log" 2>&1
grep -E '^(tx_half_sweep|PASS|FAIL)' "$out/tx_sweep.log"
if ! grep -q '^PASS' "$out/tx_sweep.log"; then
  echo "FAIL TX phase sweep"
  status=1
fi

# shellcheck disable=SC2046
"$out/tx_obj/Vtx_half_sweep" $(cat "$here/tx_sweep_ignore_half.args") > "$out/tx_sweep_bad.log" 2>&1
if grep -q '^PASS' "$out/tx_sweep_bad.log" || ! grep -q '^FAIL' "$out/tx_sweep_bad.log"; then
  echo "FAIL TX phase sweep passed tx_sweep_ignore_half.args"
  status=1
else
  echo "ok   TX phase sweep fails on tx_sweep_ignore_half.args"
fi

# Compare wait from the port that fed the processing unit
if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module compare_source --Mdir "$out/compare_obj" -o Vcompare_source \
        rtl/common/floe_esc_pkg.sv rtl/common/sync_2ff.sv rtl/dc/dc_latch.sv rtl/dc/dc_loop.sv \
        rtl/dc/dc_rx_stamp.sv rtl/dc/dc_sync.sv rtl/dc/dc_unit.sv tests/cases/dc/compare_source.sv \
        > "$out/compare_build.log" 2>&1); then
  tail -n 20 "$out/compare_build.log"
  echo "FAIL compare source bench does not build"
  exit 1
fi

"$out/compare_obj/Vcompare_source" > "$out/compare.log" 2>&1
grep -E '^(ok|PASS|FAIL)' "$out/compare.log"
if ! grep -q '^PASS' "$out/compare.log"; then
  echo "FAIL compare source"
  status=1
fi

# shellcheck disable=SC2046
"$out/compare_obj/Vcompare_source" $(cat "$here/compare_expect_port0.args") > "$out/compare_bad.log" 2>&1
if grep -q '^PASS' "$out/compare_bad.log" || ! grep -q '^FAIL' "$out/compare_bad.log"; then
  echo "FAIL compare source passed compare_expect_port0.args"
  status=1
else
  echo "ok   compare source fails on compare_expect_port0.args"
fi

exit $status
