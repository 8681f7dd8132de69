#!/usr/bin/env bash
# ============================================================================
# run_selftest.sh
# Drift loop model check and its failing case
# ============================================================================
set -u
here=$(dirname "$0")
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
exit $status
