#!/usr/bin/env bash
# Every level from the sources: the flow, its timing ECO stage and sign-off
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/logs
mkdir -p "$logs"
rm -f "$logs"/*.status
echo "signoff levels: commit $(git rev-parse --short HEAD), run ${HANDOFF_RUN:-none}, release ${SIGNOFF_RELEASE:-0}"

stamp() {
  echo "$(date -u +%H:%M:%S) $*"
}

stamp "flow"
make --no-print-directory finish > "$logs/flow.log" 2>&1 &&
  make --no-print-directory eco > "$logs/eco.log" 2>&1
flow_status=$?
stamp "flow and timing ECO stage: exit $flow_status"

signoff_status=1
if [ $flow_status = 0 ]; then
  stamp "sign-off"
  SIGNOFF_CORES=${SIGNOFF_CORES:-12} bash scripts/signoff.sh > "$logs/signoff.log" 2>&1
  signoff_status=$?
fi
stamp "done"

# verdict
verdict=PASS
[ $signoff_status = 0 ] || verdict=FAIL
echo "rosarno_drx: $verdict"
for run in signoff signoff_record signoff_release; do
  line=$(grep -ho "SIGNOFF [A-Z]*" "build/signoff_own/$run.log" 2> /dev/null | tail -n 1)
  [ -n "$line" ] && echo "  $run: $line"
done
grep -h "^make signoff:" "$logs/signoff.log" 2> /dev/null | sed 's/^/  /'
[ $flow_status = 0 ] || echo "flow failed, see $logs/flow.log and $logs/eco.log"
[ $signoff_status = 0 ]
