#!/usr/bin/env bash
# ============================================================================
# run_model.sh             Build and run one rumur model variant
# ============================================================================
#
# usage: run_model.sh NAME SOURCE EXPECT [SED_SCRIPT]
# EXPECT is "pass" or the texts of the errors that the variant may report,
# separated by "|".

set -euo pipefail

name=$1
source=$2
expect=$3
edit=${4:-}

out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}

mkdir -p "$out"
model=$out/$name.m
log=$out/$name.log

# ---------------------------------------------------------------- variant
if [ -n "$edit" ]; then
  sed -e "$edit" "$source" > "$model"
  if cmp -s "$source" "$model"; then
    echo "$name: FAIL, the variant edit matched nothing in $source"
    exit 1
  fi
else
  cp "$source" "$model"
fi

# ---------------------------------------------------------------- build
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$out/$name.c" "$model"
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# ---------------------------------------------------------------- run
status=0
start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, stopped after $limit s"
  exit 1
fi

# ---------------------------------------------------------------- verdict
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $log"
  grep -A 2 'error trace for the error' "$log" || true
  exit 1
fi

if [ "$status" -eq 0 ]; then
  echo "$name: FAIL, passed although it must report: $expect"
  exit 1
fi
# The threads reach the first error by different traces, so a variant may
# stop at any of the errors that its fault causes.
IFS='|' read -r -a texts <<< "$expect"
for text in "${texts[@]}"; do
  if grep -qF "$text" "$log"; then
    echo "$name: expected failure ($text), $states, $seconds s"
    exit 0
  fi
done
echo "$name: FAIL, failed for another reason, see $log"
grep -A 2 'error trace for the error' "$log" || true
exit 1
