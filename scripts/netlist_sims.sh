#!/usr/bin/env bash
# Stop-restart, four-state and scan shift simulations of the final netlist, each with its bad input
# Usage: netlist_sims.sh [database.odb]
set -u
cd "$(dirname "$0")/.."
ROOT=$(pwd)
source tests/netlist/netlist.sh
odb=${1:-$FINAL_ODB}
BUILD_ROOT=$(mkdir -p "${BUILD_ROOT:-$ROOT/build}" && cd "${BUILD_ROOT:-$ROOT/build}" && pwd)
export BUILD_ROOT TMPDIR=/tmp JOBS=${JOBS:-4}
logs=$BUILD_ROOT/netlist_sims
mkdir -p "$logs"
rm -f "$logs"/*.log
summary=()
failed=0

# run <log name> <script> <mode>: the exit status of the script
run() {
  local name=$1 script=$2 mode=$3 start=$SECONDS status
  bash "$script" "$mode" "$odb" > "$logs/$name.log" 2>&1
  status=$?
  echo "$name: exit $status after $((SECONDS - start)) s, log $logs/$name.log" >&2
  return $status
}

if [ ! -f "$odb" ]; then
  for check in stop-restart four-state "scan shift"; do
    summary+=("$check: FAIL, no database $odb")
  done
  failed=3
else
  echo "netlist simulations of $odb" >&2

  # stop-restart
  run stop_restart tests/stop_restart/run.sh netlist
  good=$?
  run stop_restart_bad tests/stop_restart/run.sh bad
  bad=$?
  cases=$(awk '/^[0-9]+ passed, [0-9]+ failed$/ {line = $1 " of " $1 + $3 " cases pass"} END {print line}' \
    "$logs/stop_restart.log")
  if [ $good -eq 0 ] && [ $bad -eq 0 ]; then
    summary+=("stop-restart: PASS, $cases; the forced-reset run and the cut-reset netlist fail as they must")
  else
    failed=$((failed + 1))
    detail="${cases:-no cases ran}"
    [ $good -ne 0 ] && [ -n "$cases" ] && grep -q "fault run: NOT caught" "$logs/stop_restart.log" \
      && detail="$detail, the forced-reset run passed"
    [ $bad -ne 0 ] && detail="$detail, the cut-reset netlist did not fail"
    summary+=("stop-restart: FAIL, $detail (see $logs/stop_restart*.log)")
  fi

  # four-state
  run four_state tests/four_state/run.sh netlist
  good=$?
  run four_state_bad tests/four_state/run.sh bad
  bad=$?
  if [ $good -eq 0 ] && [ $bad -eq 0 ]; then
    summary+=("four-state: PASS, no unknown control output after reset; the netlist with an open reset pin fails as it must")
  else
    failed=$((failed + 1))
    detail=$(grep -m 1 "^FOUR-STATE" "$logs/four_state.log")
    [ $bad -ne 0 ] && detail="$detail; the netlist with an open reset pin did not fail"
    summary+=("four-state: FAIL, ${detail:-no verdict} (see $logs/four_state*.log)")
  fi

  # scan shift
  run scan_shift tests/scan_shift/run.sh netlist
  good=$?
  run scan_shift_bad tests/scan_shift/run.sh bad
  bad=$?
  chains=$(awk '/^[0-9]+ passed, [0-9]+ failed$/ {line = $1 " of " $1 + $3 " chains shift"} END {print line}' \
    "$logs/scan_shift.log")
  if [ $good -eq 0 ] && [ $bad -eq 0 ]; then
    summary+=("scan shift: PASS, $chains; the broken chain fails as it must")
  else
    failed=$((failed + 1))
    detail="${chains:-no chain shifted}"
    [ $bad -ne 0 ] && detail="$detail, the broken chain did not fail"
    summary+=("scan shift: FAIL, $detail (see $logs/scan_shift*.log)")
  fi
fi

printf '%s\n' "${summary[@]}"
[ $failed -eq 0 ]
