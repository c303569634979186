#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
murphi=$root/model/murphi
build=${MODEL_BUILD:-$root/build/model}
limit=300
failures=0

for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# check NAME MODEL THREADS CONSTANTS EXPECT
# CONSTANTS is "" or "NAME: value", several separated by "; ", to switch
# constants of the model.
# EXPECT is "pass", or an extended regular expression for the error that the
# checker must report.
check() {
  local name=$1 model=$2 threads=$3 constants=$4 expect=$5
  local source=$build/$name.m
  local log=$build/$name.log
  local start status seconds summary constant line settings

  cp "$murphi/$model" "$source" || return 1
  IFS=';' read -ra settings <<< "$constants"
  for constant in "${settings[@]}"; do
    constant=${constant# }
    line=$(grep -m 1 "^  ${constant%%:*}: .*;\$" "$source")
    if [ -z "$line" ] || [ "$line" = "  $constant;" ]; then
      echo "$name: constant ${constant%%:*} not found or unchanged in $model"
      return 1
    fi
    sed -i "s/^  ${constant%%:*}: .*;\$/  $constant;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection off --colour off \
      --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $build/$name.rumur.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" \
      > "$build/$name.cc.log" 2>&1; then
    echo "$name: cc failed, see $build/$name.cc.log"
    return 1
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "$name: timed out after $limit s"
    return 1
  fi
  if [ -z "$summary" ]; then
    echo "$name: checker did not report completion (exit $status), see $log"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q 'No error found\.' "$log"; then
      echo "$name: FAIL (exit $status), see $log"
      grep -E 'failed|violated|not hit|error' "$log" | grep -v 'No error' | head -n 5
      return 1
    fi
    echo "$name: pass, $summary ($seconds s)"
  else
    if [ "$status" -ne 1 ] || ! grep -Eq "$expect" "$log" || ! grep -q 'error(s) found' "$log"; then
      echo "$name: expected a counterexample matching '$expect', got exit $status, see $log"
      return 1
    fi
    echo "$name: counterexample as expected, $(grep -Eo "$expect" "$log" | head -n 1), $summary ($seconds s)"
  fi
}

ownership='invariant "(a tile is resident in at most one slot|quads in flight belong to their slot.s tile|a fence is owed only by a finished resident tile)" failed'
stuck='liveness property "every stamp is taken and every pass fenced" violated'

# models
check fence_msg pws_fence_msg.m 4 "" pass || failures=$((failures + 1))
check resident_pipe pws_resident_pipe.m 4 "" pass || failures=$((failures + 1))

# disable mask held from any state, at four stamps to stay within the limit
check resident_pipe_held_all_on pws_resident_pipe.m 4 "HOLD_ANY_TIME: true; STAMPS: 4" pass \
  || failures=$((failures + 1))
check resident_pipe_held_core0_off pws_resident_pipe.m 4 "HOLD_ANY_TIME: true; STAMPS: 4; HELD_MASK: 1" pass \
  || failures=$((failures + 1))
check resident_pipe_held_core1_off pws_resident_pipe.m 4 "HOLD_ANY_TIME: true; STAMPS: 4; HELD_MASK: 2" pass \
  || failures=$((failures + 1))

# With every core disabled and held, a new tile waits for ever, which shows
# that the held runs can fail. Its trace is of no use, so it runs on 4 threads.
check resident_pipe_held_all_off pws_resident_pipe.m 4 "HOLD_ANY_TIME: true; STAMPS: 4; HELD_MASK: 3" "$stuck" \
  || failures=$((failures + 1))

# variants that must fail, run on one thread so that the search is breadth
# first and the trace is a shortest one
check fence_msg_no_release pws_fence_msg.m 1 "RELEASE_SLOT: false" "$stuck" \
  || failures=$((failures + 1))
check fence_msg_small_staging pws_fence_msg.m 1 "STAGING_WARPS: SLOTS + 1" "$stuck" \
  || failures=$((failures + 1))
check resident_pipe_no_cancel pws_resident_pipe.m 1 "CANCEL_EARLY_HIT: false" "$ownership" \
  || failures=$((failures + 1))
check resident_pipe_no_previous_compare pws_resident_pipe.m 1 "PREVIOUS_CYCLE_COMPARE: false" "$ownership" \
  || failures=$((failures + 1))
check resident_pipe_no_map_forward pws_resident_pipe.m 1 "MAP_FORWARD: false" 'map read missed a recent migration' \
  || failures=$((failures + 1))
check resident_pipe_no_placement_mask pws_resident_pipe.m 1 "PLACEMENT_MASK: false" 'tile placed on a disabled core' \
  || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
