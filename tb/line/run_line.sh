#!/usr/bin/env bash
# ============================================================================
# run_line.sh
# One run of the line testbench and its verdict
# ============================================================================
# Usage: run_line.sh pass|fail BINARY OUT_DIR [PLUSARGS...]
set -u

mode=$1
binary=$(realpath -m "$2")
out=$(realpath -m "$3")
shift 3

if [ "$mode" != pass ] && [ "$mode" != fail ]; then
  echo "FAIL run_line.sh: mode '$mode' is neither pass nor fail"
  exit 1
fi
if [ ! -x "$binary" ]; then
  echo "FAIL $binary: line testbench not built"
  exit 1
fi
mkdir -p "$out"
log="$out/run.log"

(cd "$out" && timeout "${LINE_TIMEOUT:-43200}" "$binary" "$@" > "$log" 2>&1)
status=$?

# Every result line must parse, and both followers must have one
bad=$(grep '^LINERESULT' "$log" | grep -cvE '^LINERESULT [a-z]+ [BC] k=[12] settled=-?[0-9.]+ ms worst=[0-9.]+ ns over=[0-9]+ of [0-9]+ budget=[0-9]+ ns +(within|exceeded) limit=20 ns$')
results=$(grep -cE '^LINERESULT [a-z]+ [BC] ' "$log")
grep '^LINERESULT' "$log"

if [ "$mode" = pass ]; then
  if [ "$status" = 0 ] && [ "$bad" = 0 ] && [ "$results" = 2 ] && ! grep -q '^FAIL' "$log" \
     && grep -q '^[0-9]* passed, 0 failed' "$log"; then
    echo "PASS $* ($log)"
    exit 0
  fi
  echo "FAIL $* (status $status, $results result lines, $bad unparsed, log $log)"
  grep '^FAIL' "$log" | head -n 5
  exit 1
fi

# A run that must fail has to end on the tracking check, not on a crash or
# the time-out
if [ "$status" != 0 ] && [ "$status" != 124 ] && [ "$bad" = 0 ] \
   && grep -q '^FAIL .*system time within 20 ns of A' "$log"; then
  echo "PASS $* fails on the 20 ns check as it must ($log)"
  exit 0
fi
echo "FAIL $* did not fail on the 20 ns check (status $status, log $log)"
exit 1
