#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"
misses=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass, or the error that the rejected setting must report
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  cp "$here/$model" "$build/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : " "$build/$name.m"; then
      echo "MISS $name: constant $constant not found in $model"
      misses=$((misses + 1))
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
       --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "MISS $name: model does not build (see $build/$name.rumur.log)"
    misses=$((misses + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  error=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

  # a run cut off by the time limit proves nothing either way
  if [ "$status" -eq 124 ]; then
    echo "MISS $name: no result within $limit s"
    misses=$((misses + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS $name: no error, $states states, $seconds s"
    else
      echo "MISS $name: $error ($seconds s)"
      misses=$((misses + 1))
    fi
  else
    if [ "$status" -ne 0 ] && [ "$error" = "$expect" ]; then
      echo "PASS $name: rejected setting fails as expected, \"$error\", $seconds s"
    else
      echo "MISS $name: expected \"$expect\", got \"${error:-no error}\" ($seconds s)"
      misses=$((misses + 1))
    fi
  fi
}

check messages rsi_messages.m pass
check messages_feature_stall rsi_messages.m \
  "result differs from the sequential reference" FEATURE_STALL=true

check bank rsi_bank_pipeline.m pass
check bank_two_buckets rsi_bank_pipeline.m pass BUCKETS=2 TAGS=1 BASES=1 USE_ADVANCE=false
check bank_long_flight_row_retry rsi_bank_pipeline.m pass TAGS=1 LONG_FLIGHT=true SCRUB_RETRY_CLEAN=true
check bank_scrub_no_drop rsi_bank_pipeline.m \
  "scrubber clears a way that a sketch in flight counts as live" SCRUB_DROP=false
check bank_scrub_epoch_late rsi_bank_pipeline.m \
  "scrubber clears a way that the current epoch counts as live" SCRUB_EPOCH_WITH_UPDATES=false
check bank_long_flight rsi_bank_pipeline.m \
  'invariant "index equals the reference once the queue is empty" failed' LONG_FLIGHT=true

if [ "$misses" -ne 0 ]; then
  echo "MODEL FAIL ($misses)"
  exit 1
fi
echo "MODEL PASS"
