#!/usr/bin/env bash
# Every level from the sources: the base flow and its timing ECO stage, the
# sync polarity ECO on that database, the metal-only data-enable ECO on the
# sync ECO's result, and sign-off of the three configurations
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

# The patched copies' syntheses need nothing from the base, so they run
# beside the flow.
background sync_synth make --no-print-directory sync-synth
synth_pid=$!
background de_synth make --no-print-directory de-synth
de_synth_pid=$!

stamp "base flow"
make --no-print-directory finish > "$logs/flow.log" 2>&1 &&
  make --no-print-directory eco > "$logs/eco.log" 2>&1
flow_status=$?
stamp "base flow and timing ECO stage: exit $flow_status"
wait $synth_pid $de_synth_pid
stamp "sync synthesis: exit $(status_of sync_synth), data-enable synthesis: exit $(status_of de_synth)"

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

# The data-enable ECO starts from the sync ECO's final database, and its
# layout runs beside the sync sign-off.
de_layout_status=1
if [ $layout_status = 0 ]; then
  stamp "sync sign-off"
  SIGNOFF_CONFIG=signoff/rosarno_drx_sync.toml FINAL_VARIANT=sync OWN_BUILD=build/sync \
    DRX_ID="32'h5244_5802" background signoff_sync bash scripts/signoff.sh
  sync_pid=$!
  if [ "$(status_of de_synth)" = 0 ]; then
    stamp "data-enable layout ECO"
    make --no-print-directory de-layout > "$logs/de_layout.log" 2>&1
    de_layout_status=$?
    stamp "data-enable layout ECO: exit $de_layout_status"
  fi
  if [ $de_layout_status = 0 ]; then
    stamp "data-enable sign-off"
    SIGNOFF_CONFIG=signoff/rosarno_drx_de.toml FINAL_VARIANT=de OWN_BUILD=build/de \
      DRX_ID="32'h5244_5803" MASK_START=build/flow/results/ihp-sg13g2/rosarno_drx/sync/6_final.gds \
      MASK_BAD_START=build/flow/results/ihp-sg13g2/rosarno_drx/eco/6_final.gds \
      bash scripts/signoff.sh > "$logs/signoff_de.log" 2>&1
    echo $? > "$logs/signoff_de.status"
  fi
  wait $sync_pid
fi
[ $flow_status = 0 ] && wait $base_pid
stamp "done"

# verdict of each configuration
failed=0
for level in base:rosarno_drx:build sync:rosarno_drx_sync:build/sync de:rosarno_drx_de:build/de; do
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
[ "$(status_of de_synth)" = 0 ] || echo "data-enable synthesis failed, see $logs/de_synth.log"
[ $layout_status != 0 ] || [ $de_layout_status = 0 ] || echo "data-enable layout failed, see $logs/de_layout.log"
[ $failed -eq 0 ]
