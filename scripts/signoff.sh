#!/usr/bin/env bash
# Sign-off of the final layout: the signoff command in full, then the
# project's own checks. Run by 'make signoff' after the flow.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${SIGNOFF_CORES:-8}
base=${FLOW_WORK:-build/flow}/results/ihp-sg13g2/rosarno_drx/base
results=${FLOW_WORK:-build/flow}/results/ihp-sg13g2/rosarno_drx/eco
out=build/signoff_own
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "$out/$name.log"
}

# every check of the signoff command, both modes and both corners, recorded;
# SIGNOFF_RELEASE=1 applies the release bars as well, so that nothing may be open
flags=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && flags+=(--release)
echo "signoff flags: ${flags[*]}"
# The run's figures go to build/results/signoff.csv. The signoff command
# writes them into runs/signoff.csv, which is put back as committed when it
# was clean before, so the run leaves the work tree clean; 'make results'
# copies the run's table over the committed one.
csv_clean=0
git diff --quiet HEAD -- runs/signoff.csv 2> /dev/null && csv_clean=1
mkdir -p build/results
step signoff signoff run signoff/rosarno_drx.toml -j "$jobs" "${flags[@]}"
cp runs/signoff.csv build/results/signoff.csv
[ "$csv_clean" = 1 ] && git checkout -q HEAD -- runs/signoff.csv

# floorplan targets on the final layout
step floorplan env DESIGN="$results/6_final.odb" SYNTH="$base/1_synth.odb" \
  openroad -no_splash -threads "$jobs" -exit scripts/check_floorplan.tcl

# clock tree, TopMetal2 spacing and feed points, each also on a doctored input
step layout bash tests/layout_checks/run.sh final

# scan shift, four-state and stop-restart simulations on the final netlist
step netlist bash scripts/netlist_sims.sh "$results/6_final.odb"

echo
[ "$failed" -ne 0 ] && echo "failed: ${failures[*]}"
echo "make signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
