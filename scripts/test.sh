#!/usr/bin/env bash
# The project's test command: every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${TEST_CORES:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
  fi
  tail -n 25 "build/ci/$name.log"
}

# sign-off groups that need only the sources
step function signoff run signoff/rosarno_drx.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function

# reference model self-test
step model python3 model/test_model.py

# unit tests of the RTL blocks
for unit in tests/unit/*/run.sh; do
  [ -e "$unit" ] || continue
  step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
done

# the specification's stop-restart target and the four-state reset check, on the RTL
step stop_restart bash tests/stop_restart/run.sh rtl
step four_state bash tests/four_state/run.sh rtl

# flow through global placement, early sign-off and the floorplan targets
step flow make ci-flow

# shift through every scan chain of the placed netlist
step scan_shift bash tests/scan_shift/run.sh

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
