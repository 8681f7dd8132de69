#!/usr/bin/env bash
# ============================================================================
# run_vvp.sh
# Runs a compiled Icarus bench with its plusargs
# ============================================================================
# Usage: run_vvp.sh BENCH.vvp [plusargs...]
set -u

bench=$1
shift
if [ ! -f "$bench" ]; then
  echo "FAIL $bench: bench not compiled"
  exit 1
fi
exec vvp -n "$bench" "$@"
