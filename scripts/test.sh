#!/usr/bin/env bash
# The project's test command: every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${TEST_CORES:-8}
mkdir -p build/ci
rm -rf build/ci/status
mkdir -p build/ci/status

# thread counts of the three lanes
# The lanes run side by side and their counts add up to TEST_CORES. Global
# placement takes about as long on two threads as on eight, so the flow gets
# a fifth and the sign-off groups the rest. Both take at least two, so below
# five cores the simulation lane's thread comes on top while that lane runs
# (about seven minutes).
simulation_threads=1
flow_threads=$((cores / 5))
[ "$flow_threads" -ge 2 ] || flow_threads=2
function_threads=$((cores - flow_threads - simulation_threads))
[ "$function_threads" -ge 2 ] || function_threads=2
echo "test: $cores cores, sign-off groups $function_threads, flow $flow_threads, simulations $simulation_threads"

step() {
  local name=$1
  shift
  echo "=== $name started: $*" > "build/ci/status/$name.command"
  echo "=== $name started"
  local start=$SECONDS status=0
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "build/ci/status/$name"
  if [ "$status" -eq 0 ]; then
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

units=()
for unit in tests/unit/*/run.sh; do
  [ -e "$unit" ] || continue
  units+=("$unit")
done

# lane: synthesis to detailed placement, then the placement checks, early
# sign-off and the floorplan targets (the flow's own make place finds its
# results up to date)
flow_lane() {
  step place make place NUM_CORES="$flow_threads"
  step flow make ci-flow NUM_CORES="$flow_threads"
}

# lane: sign-off groups that need only the sources, then the mutants of the
# data-enable polarity logic
function_lane() {
  step function signoff run signoff/rosarno_drx.toml -j "$function_threads" \
    --only lock,design,bench,coverage,mutants --out build/ci/function
  step de_mutants env JOBS="$function_threads" bash tests/de_mutants/run.sh
}

# lane: reference model self-test, unit tests of the RTL blocks, the
# specification's stop-restart target and the four-state reset check on the
# RTL, then shift through every scan chain of the placed netlist
simulation_lane() {
  step model python3 model/test_model.py
  local unit
  for unit in "${units[@]}"; do
    step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
  done
  step stop_restart env JOBS="$simulation_threads" bash tests/stop_restart/run.sh rtl
  step four_state bash tests/four_state/run.sh rtl
  # The shift needs the placed netlist, so it waits for the place step or for
  # the end of its lane.
  while [ ! -f build/ci/status/place ] && kill -0 "$flow_pid" 2> /dev/null; do
    sleep 5
  done
  step scan_shift bash tests/scan_shift/run.sh
}

# Each lane gets a process group of its own, so an interrupt can stop the
# lanes with their tools and nothing else.
set -m
flow_lane < /dev/null &
flow_pid=$!
lanes=($flow_pid)
function_lane < /dev/null &
lanes+=($!)
simulation_lane < /dev/null &
lanes+=($!)
set +m
trap 'for lane in "${lanes[@]}"; do kill -TERM -- "-$lane" 2> /dev/null; done; exit 130' INT TERM
for lane in "${lanes[@]}"; do
  wait "$lane"
done
trap - INT TERM

# every step in order, with the end of its log
names=(function de_mutants model)
for unit in "${units[@]}"; do
  names+=("unit_$(basename "$(dirname "$unit")")")
done
names+=(stop_restart four_state place flow scan_shift)
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  echo
  if [ -f "build/ci/status/$name.command" ]; then
    sed 's/ started:/:/' "build/ci/status/$name.command"
  else
    echo "=== $name"
  fi
  if [ ! -f "build/ci/status/$name" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED: it did not finish"
    continue
  fi
  read -r status seconds < "build/ci/status/$name"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $seconds s; last lines of build/ci/$name.log:"
  fi
  tail -n 25 "build/ci/$name.log"
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
