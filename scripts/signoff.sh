#!/usr/bin/env bash
# Sign-off of the final layout: the signoff command in full, then the
# project's own checks. Run by 'make signoff' after the flow.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${SIGNOFF_CORES:-8}
config=${SIGNOFF_CONFIG:-signoff/rosarno_drx.toml}
base=${FLOW_WORK:-build/flow}/results/ihp-sg13g2/rosarno_drx/base
variant=${FINAL_VARIANT:-eco}
results=${FLOW_WORK:-build/flow}/results/ihp-sg13g2/rosarno_drx/$variant
# An ECO's own checks keep their results apart from the release's.
own_build=${OWN_BUILD:-build}
out=$own_build/signoff_own
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status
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

# every check of the signoff command, both modes and both corners
# The run's figures go to build/results/signoff.csv. The signoff command
# writes them into runs/signoff.csv, which is put back as committed when it
# was clean before, so the run leaves the work tree clean; 'make results'
# copies the run's table over the committed one. Both configurations write
# that file, so their recorded runs take a lock in turn.
name=$(basename "$config" .toml)
mkdir -p "$own_build/results" build
record_lock=build/.signoff_record.lock
committed_rows=0
git show HEAD:runs/signoff.csv 2> /dev/null | grep -q "^$name," && committed_rows=1
csv_clean=0
git diff --quiet HEAD -- runs/signoff.csv 2> /dev/null && csv_clean=1

record() {
  (
    flock 9
    local clean=0
    git diff --quiet HEAD -- runs/signoff.csv 2> /dev/null && clean=1
    signoff run "$config" -j "$jobs" --record "$@"
    local status=$?
    cp runs/signoff.csv "$own_build/results/signoff.csv"
    if [ "$clean" = 1 ] && { [ "${SIGNOFF_RELEASE:-0}" != 1 ] || [ "$committed_rows" = 1 ]; }; then
      git checkout -q HEAD -- runs/signoff.csv
    fi
    exit $status
  ) 9> "$record_lock"
}

release_pid=""
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  # A release run compares its figures with the record, which must come from
  # a run of its own. The record is written first, and the release bars are
  # then applied beside the own checks, against the committed record, or
  # against this run's where the committed one has no rows of this
  # configuration yet.
  step signoff_record record --out "$own_build/signoff_record/$name"
  if [ "$committed_rows" = 1 ]; then
    echo "signoff: the release run compares with the committed record"
  else
    echo "signoff: the committed record has no rows of $name, so the release run compares with this run's"
  fi
  echo "=== signoff_release (beside the own checks)"
  (signoff run "$config" -j "$jobs" --release > "$out/signoff_release.log" 2>&1
    echo $? > "$out/signoff_release.status") &
  release_pid=$!
else
  step signoff record
fi

# clock network power and balancing chains, from the recorded run's tables
record_folder=build/signoff/$name
[ -n "$release_pid" ] && record_folder=$own_build/signoff_record/$name
step clock_power python3 scripts/clock_power.py "$record_folder" --out "$own_build/results/clock_power"

# A metal-only change names the spares it uses in a list beside its edit.
spares_used=""
[ -f "$results/6_0_${variant}_spares.txt" ] && spares_used=$(tr -d '\n' < "$results/6_0_${variant}_spares.txt")

# floorplan targets on the final layout
step floorplan env DESIGN="$results/6_final.odb" SYNTH="$base/1_synth.odb" SPARES_USED="$spares_used" \
  openroad -no_splash -threads "$jobs" -exit scripts/check_floorplan.tcl

# clock tree, TopMetal2 spacing and feed points, each also on a doctored input
step layout env LAYOUT_RESULTS="$results" LAYOUT_WORK="$(realpath -m "$own_build")/layoutchk/tests" \
  SPARES_USED="$spares_used" bash tests/layout_checks/run.sh final

# spare cells against the base's plan, and the same check on doctored copies
step spares env SPARES_WORK="$own_build/results/spares" SPARES_PLAN="$base/3_3_spare_plan.tsv" \
  SPARES_USED="$spares_used" bash tests/spares/run.sh "$results/6_final.odb"

# mask layers of a metal-only change, against its start
if [ -n "${MASK_START:-}" ]; then
  step masks bash tests/mask_layers/run.sh "$MASK_START" "$results/6_final.gds" "$MASK_BAD_START" \
    "$own_build/results/mask_layers"
fi

# scan shift, four-state and stop-restart simulations on the final netlist
# An ECO's scan chains are checked against the lengths its own log gives.
final_odb=$(realpath -m "$results/6_final.odb")
sims_env=(FINAL_ODB="$final_odb")
if [ "$variant" != eco ]; then
  sims_env+=(BUILD_ROOT="$(realpath -m "$own_build")" RESULTS_SEED=0 DRX_ID="${DRX_ID:-}" SPARES_USED="$spares_used"
    FLOW_LOG="$(realpath -m "${FLOW_WORK:-build/flow}/logs/ihp-sg13g2/rosarno_drx/$variant/6_0_$variant.log")")
fi
step netlist env "${sims_env[@]}" bash scripts/netlist_sims.sh "$results/6_final.odb"

# Without committed rows of this configuration, the release bars read this
# run's rows in runs/signoff.csv, so the hand-off waits for them and puts the
# table back first, to write its manifest from a clean work tree.
if [ -n "$release_pid" ] && [ -n "${HANDOFF_RUN:-}" ] && [ "$committed_rows" = 0 ] && [ "$csv_clean" = 1 ]; then
  wait "$release_pid"
  (flock 9; git checkout -q HEAD -- runs/signoff.csv) 9> "$record_lock"
fi

# hand-off views of a release run, with the spare tables and stop-restart
# results above and the record run's extraction
if [ -n "$release_pid" ] && [ -n "${HANDOFF_RUN:-}" ]; then
  handoff_env=()
  if [ "$variant" != eco ]; then
    handoff_env=(HANDOFF_SOURCE="$results" HANDOFF_WORK="$own_build/handoff"
      HANDOFF_RESULTS="$own_build/results/stop_restart" HANDOFF_SPARES="$own_build/results/spares")
  fi
  step handoff make handoff RUN="$HANDOFF_RUN" "${handoff_env[@]}" \
    HANDOFF_SIGNOFF_PARASITICS="$own_build/signoff_record/$name/parasitics"
fi

# the release bars, which ran beside the own checks
for background in signoff_release:$release_pid; do
  step_name=${background%%:*}
  pid=${background#*:}
  [ -n "$pid" ] || continue
  wait "$pid"
  if [ "$(cat "$out/$step_name.status" 2> /dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "--- $step_name passed"
  else
    failed=$((failed + 1))
    failures+=("$step_name")
    echo "--- $step_name FAILED"
  fi
  tail -n 15 "$out/$step_name.log"
done

echo
[ "$failed" -ne 0 ] && echo "failed: ${failures[*]}"
verdict=PASS
[ "$failed" -ne 0 ] && verdict=FAIL
echo "make signoff: $name $verdict, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
