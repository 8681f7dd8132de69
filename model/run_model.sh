#!/usr/bin/env bash
# ============================================================================
# run_model.sh
# Build and run one rumur model, judge the result
# ============================================================================
#
# run_model.sh MODEL.m OUTDIR pass
# run_model.sh MODEL.m OUTDIR fail NAME SWITCH[,SWITCH...] "expected message"
#
# A fail run clears the listed FIX_ switches in a copy of the model and passes
# only when the verifier stops on the expected property.

set -u -o pipefail

source_model=$1
out_dir=$2
expect=$3
name=$(basename "$source_model" .m)

mkdir -p "$out_dir" || exit 1

# variant with switches cleared
model=$source_model
if [ "$expect" = fail ]; then
  [ $# -eq 6 ] || { echo "run_model: fail run needs NAME SWITCHES MESSAGE" >&2; exit 2; }
  name=${name}_$4
  model=$out_dir/$name.m
  cp "$source_model" "$model" || exit 1
  for switch in ${5//,/ }; do
    grep -Eq "^  $switch *: *true;" "$model" || { echo "run_model: $switch not found in $source_model" >&2; exit 2; }
    sed -E -i "s/^(  $switch *: *)true;/\1false;/" "$model"
  done
elif [ "$expect" != pass ]; then
  echo "run_model: expectation must be pass or fail" >&2
  exit 2
fi

# generate and compile
rumur --threads 2 --deadlock-detection stuttering \
      --output "$out_dir/$name.c" "$model" || { echo "FAIL $name: rumur did not generate the verifier"; exit 1; }
cc -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread || { echo "FAIL $name: verifier did not compile"; exit 1; }

# run, five minutes at most
log=$out_dir/$name.log
start=$(date +%s)
timeout 300 "$out_dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed -E 's/^[[:space:]]+//')

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within 300 s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "FAIL $name: no state count in $log (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log" && ! grep -q 'error(s) found' "$log"; then
    echo "PASS $name: $summary ($seconds s wall)"
    exit 0
  fi
  echo "FAIL $name: $(grep -E 'Assertion failed|violated|Invariant|deadlock|unexpected' "$log" | head -1 | sed -E 's/^[[:space:]]+//')"
  echo "     $summary, see $log"
  exit 1
fi

# expected failure on the named property only
if [ $status -eq 1 ] && grep -q 'error(s) found' "$log" && grep -qF "$6" "$log"; then
  echo "PASS $name: fails as expected ($6), $summary"
  exit 0
fi
echo "FAIL $name: expected a failure on \"$6\" (exit $status), see $log"
exit 1
