#!/usr/bin/env bash
# ============================================================================
# run_unit.sh
# Runs one unit testbench and judges its result lines
# ============================================================================
# Usage: run_unit.sh pass|fail LOG_NAME BINARY [plusargs...]
set -u

expect=$1
log=$2.log
binary=$3
shift 3
misses_file=tests/cases/unit/known_misses.lst
unit=$(basename "$binary")
unit=${unit#Vtb_}

if [ ! -x "$binary" ]; then
  echo "FAIL $binary: testbench not built"
  exit 1
fi
if [ ! -f "$misses_file" ]; then
  echo "FAIL $misses_file: missing"
  exit 1
fi
mkdir -p "$(dirname "$log")"

timeout "${UNIT_TIMEOUT:-240}" "$binary" "$@" > "$log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
reported=${summary#* passed, }
reported=${reported% failed}

# Failing checks split into listed misses and new failures
listed=$(awk -v unit="$unit" '$1 == unit { print $2 }' "$misses_file")
new_failures=0
known_failures=0
while read -r _ name _; do
  if printf '%s\n' $listed | grep -qx -- "$name"; then
    echo "KNOWN MISS $unit $name"
    known_failures=$((known_failures + 1))
  else
    new_failures=$((new_failures + 1))
  fi
done < <(grep '^FAIL ' "$log")
for name in $listed; do
  if grep -q "^PASS $name\$" "$log"; then
    echo "FAIL $unit $name: listed as a miss but passes, update $misses_file"
    new_failures=$((new_failures + 1))
  fi
done

grep -E '^(FAIL|  )' "$log" | head -n 40
echo "$(basename "$binary") $*: ${summary:-no summary line}, exit $status"

# A run passes only with a summary line that counts exactly the FAIL lines,
# and no failure outside the list. A zero exit needs no failure at all.
verdict=fail
if [ -n "$summary" ] && [ "$reported" = $((new_failures + known_failures)) ] && [ "$new_failures" = 0 ]; then
  if [ "$status" = 0 ] || [ "$known_failures" -gt 0 ]; then
    verdict=pass
  fi
fi

# An expected failure must be a failing check, never a crash or time-out
if [ "$expect" = fail ] && [ "$verdict" = fail ] && { [ -z "$summary" ] || [ "$new_failures" = 0 ]; }; then
  echo "FAIL $unit: the run did not fail on a check (log $log)"
  exit 1
fi
if [ "$verdict" = "$expect" ]; then
  [ "$expect" = fail ] && echo "expected failure seen"
  exit 0
fi
echo "FAIL $unit: expected $expect, got $verdict (log $log)"
exit 1
