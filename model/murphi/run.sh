#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Generate, compile and check the dispatch model
# ----------------------------------------------------------------------------
set -e
set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/dcmp/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
only=" $* "
mkdir -p "$build"

# Each run is the model with some constants replaced. A run that expects an
# error passes only when the verifier stops on that error before the time-out.
check() {
  local name=$1 expect=$2
  shift 2
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return 0
  fi
  local model=$build/$name.m
  cp "$here/dispatch.m" "$model"
  local setting
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    grep -Eq "^ *$key *: " "$model" || { echo "$name: no constant $key"; return 1; }
    sed -i -E "s/^( *$key *: ).*;/\1$value;/" "$model"
  done

  rumur --threads "$threads" --deadlock-detection stuttering \
        --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start=$SECONDS status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL time-out after ${limit} s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
      echo "$name: FAIL (see $build/$name.log)"
      return 1
    fi
  else
    if [ "$status" -eq 0 ] || ! grep -q -- "$expect" "$build/$name.log"; then
      echo "$name: FAIL, expected the error \"$expect\" (see $build/$name.log)"
      return 1
    fi
  fi
  echo "$name: ok ($expect) $states in ${took} s"
}

# Header waits in its ingress buffer for a decoder whose window is clear or
# holds the oldest chunk of the held windows
check plan_framing         pass SEND_CONFIG=false
check plan_mask            pass SEND_FERR=false CONFIG_ALL=false
check plan_two_in_flight   pass MAX_IN_FLIGHT=2 LIMIT_CASE=true
check plan_without_rows    pass SEND_EMPTY=true SEND_CONFIG=false SEND_FERR=false MAX_BEATS=1

# Chunk queued behind the decoder of the context's current chunk
check original_mask        deadlock QUEUE_BEHIND=1 DISPATCH_RULE=0
check original_taken       "front end read a beat of another chunk" \
                           QUEUE_BEHIND=1 DISPATCH_RULE=0 SEND_CONFIG=false MAX_IN_FLIGHT=4 SEQ_SPAN=6
check original_limit       deadlock QUEUE_BEHIND=1 DISPATCH_RULE=0 SEND_CONFIG=false MAX_IN_FLIGHT=2

# Dispatch by the front end alone, by the head alone, and by the drains alone
check front_end_rule       "decoding behind a drain that waits for a decode" DISPATCH_RULE=0
check head_rule            "header waits with no enabled decoder decoding" \
                           DISPATCH_RULE=1 SEND_FERR=false CONFIG_ALL=false
check drain_rule           "decoding behind a drain that waits for a decode" DISPATCH_RULE=3

# Checks seen to fail
check no_page_reserve      deadlock RESERVE=0
check no_window_stall      "released row holds other data" WINDOW_STALL=false
