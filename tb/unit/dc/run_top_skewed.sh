#!/usr/bin/env bash
# ============================================================================
# run_top_skewed.sh
# Top-level DC runs that must fail on a check
# ============================================================================
# Usage: run_top_skewed.sh BINARY OUT_DIR LIST quick|long
set -u

binary=$(realpath -m "$1")
out=$(realpath -m "$2")
list=$3
mode=$4
jobs=${DC_JOBS:-3}

if [ ! -x "$binary" ]; then
  echo "FAIL $binary: top-level testbench not built"
  exit 1
fi
if [ ! -f "$list" ]; then
  echo "FAIL $list: missing"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.verdict

# One run: it must end with a non-zero status and a FAIL line holding the message
run_one() {
  local test=$1 seed=$2 plusargs=$3 message=$4
  local log="$out/${test}_${seed}.log"
  # shellcheck disable=SC2086
  (cd "$out" && timeout "${DC_TIMEOUT:-900}" "$binary" +test="$test" +seed="$seed" ${plusargs//,/ } > "$log" 2>&1)
  local status=$?
  if [ "$status" != 0 ] && grep -q "^FAIL .*$message" "$log"; then
    echo "PASS $test seed $seed fails with '$message'"
    return 0
  fi
  echo "FAIL $test seed $seed did not fail with '$message' (status $status, log $log)"
  return 1
}

rows=0
pids=()
while read -r test seed plusargs message; do
  case "$test" in ''|'#'*) continue ;; esac
  if [ -z "$message" ]; then
    echo "FAIL $list: row '$test' has no message"
    exit 1
  fi
  case "$mode:$test" in quick:dc_track_*) continue ;; esac
  run_one "$test" "$seed" "$plusargs" "$message" > "$out/${test}_${seed}.verdict" &
  pids+=($!)
  rows=$((rows + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
done < "$list"

status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "$out"/*.verdict
if [ "$rows" = 0 ]; then
  echo "FAIL $list: no runs"
  exit 1
fi
passed=$(cat "$out"/*.verdict | grep -c '^PASS')
echo "$passed passed, $((rows - passed)) failed"
exit $status
