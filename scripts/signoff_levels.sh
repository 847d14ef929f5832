#!/usr/bin/env bash
# Every level from the sources: the base flow and its timing ECO stage, the
# sync polarity ECO on that database, and sign-off of both configurations
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/logs
mkdir -p "$logs"
rm -f "$logs"/*.status
echo "signoff levels: commit $(git rev-parse --short HEAD), run ${HANDOFF_RUN:-none}, release ${SIGNOFF_RELEASE:-0}"

# background NAME COMMAND... runs a part beside the others, with its log and status
background() {
  local name=$1
  shift
  ("$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status") &
  echo "$name: started, log $logs/$name.log"
}

status_of() {
  cat "$logs/$1.status" 2> /dev/null || echo missing
}

stamp() {
  echo "$(date -u +%H:%M:%S) $*"
}

# The patched copy's synthesis needs nothing from the base, so it runs
# beside the flow.
background sync_synth make --no-print-directory sync-synth
synth_pid=$!

stamp "base flow"
make --no-print-directory finish > "$logs/flow.log" 2>&1 &&
  make --no-print-directory eco > "$logs/eco.log" 2>&1
flow_status=$?
stamp "base flow and timing ECO stage: exit $flow_status"
wait $synth_pid
stamp "sync synthesis: exit $(status_of sync_synth)"

# Base sign-off runs beside the ECO's layout on four lanes, as the layout
# takes twelve threads.
if [ $flow_status = 0 ]; then
  SIGNOFF_CORES=${BASE_SIGNOFF_CORES:-4} background signoff_base bash scripts/signoff.sh
  base_pid=$!
fi

layout_status=1
if [ $flow_status = 0 ] && [ "$(status_of sync_synth)" = 0 ]; then
  stamp "sync layout ECO"
  make --no-print-directory sync-layout > "$logs/sync_layout.log" 2>&1
  layout_status=$?
  stamp "sync layout ECO: exit $layout_status"
fi

if [ $layout_status = 0 ]; then
  stamp "sync sign-off"
  SIGNOFF_CONFIG=signoff/rosarno_drx_sync.toml FINAL_VARIANT=sync OWN_BUILD=build/sync \
    DRX_ID="32'h5244_5802" bash scripts/signoff.sh > "$logs/signoff_sync.log" 2>&1
  echo $? > "$logs/signoff_sync.status"
fi
[ $flow_status = 0 ] && wait $base_pid
stamp "done"

# verdict of each configuration
failed=0
for level in base:rosarno_drx:build sync:rosarno_drx_sync:build/sync; do
  IFS=: read -r part name own_build <<< "$level"
  verdict=PASS
  if [ "$(status_of signoff_$part)" != 0 ]; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$name: $verdict"
  for run in signoff signoff_record signoff_release; do
    line=$(grep -ho "SIGNOFF [A-Z]*" "$own_build/signoff_own/$run.log" 2> /dev/null | tail -n 1)
    [ -n "$line" ] && echo "  $run: $line"
  done
  grep -h "^make signoff:" "$logs/signoff_$part.log" 2> /dev/null | sed 's/^/  /'
done
[ $flow_status = 0 ] || echo "base flow failed, see $logs/flow.log and $logs/eco.log"
[ "$(status_of sync_synth)" = 0 ] || echo "sync synthesis failed, see $logs/sync_synth.log"
[ $flow_status != 0 ] || [ $layout_status = 0 ] || echo "sync layout failed, see $logs/sync_layout.log"
[ $failed -eq 0 ]
