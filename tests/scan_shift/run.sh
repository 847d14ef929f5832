#!/usr/bin/env bash
# Scan shift simulation of rosarno_drx through every chain, on a netlist of the physical database
# Usage: run.sh [placed] | run.sh netlist [database.odb | netlist.v] | run.sh bad [database.odb | netlist.v]
# Without an argument the placed database runs with its broken copies, netlist
# defaults to the final database, and bad runs only the broken copies, whose exit
# status says whether both failed. FLOW_LOG names the placement log with the
# stitched chain lengths, BUILD_ROOT the build folder.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/scan_shift
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD_ROOT=$(mkdir -p "${BUILD_ROOT:-$ROOT/build}" && cd "${BUILD_ROOT:-$ROOT/build}" && pwd)
export BUILD_ROOT
export TMPDIR=/tmp
source "$ROOT/tests/netlist/netlist.sh"

mode=${1:-placed}
case "$mode" in
  placed) input=${2:-$ROOT/build/flow/results/ihp-sg13g2/rosarno_drx/base/3_place.odb} ;;
  netlist|bad) input=${2:-$FINAL_ODB} ;;
  *)
    echo "usage: $0 [placed] | netlist [database.odb | netlist.v] | bad [database.odb | netlist.v]" >&2
    exit 2
    ;;
esac
BUILD=$BUILD_ROOT/scan_shift/$mode
mkdir -p "$BUILD"

# netlist
netlist_from "$input" "$BUILD" || { echo "scan_shift: no netlist, nothing simulated"; exit 1; }
liberty_cells "$BUILD" || exit 1

# The reference lengths are the ones the flow printed when it stitched the
# chains, in the placement log beside the database's results folder.
if [ -z "${FLOW_LOG:-}" ]; then
  FLOW_LOG=$(echo "$input" | sed -n 's|/results/\([^/]*/[^/]*/[^/]*\)/[^/]*\.odb$|/logs/\1/3_3_place_gp.log|p')
fi
if [ -f "$FLOW_LOG" ]; then
  FLOW_LOG=$(cd "$(dirname "$FLOW_LOG")" && pwd)/$(basename "$FLOW_LOG")
else
  echo "scan_shift: no flow log ${FLOW_LOG:-beside $input}, so the traced lengths are the reference"
fi

# One pass builds and shifts a netlist.
shift_netlist() {
  local name=$1 file=$2 start
  local work=$BUILD/$name
  mkdir -p "$work"
  rm -f "$work"/sim*.log "$work"/*_time "$work/table.json" "$work/trace.json"
  python3 "$HERE/scan_chains.py" trace "$file" --flow-log "$FLOW_LOG" --out "$work/trace.json" \
    > "$work/trace.log" || { cat "$work/trace.log"; return 1; }
  local lengths
  lengths=$(python3 -c "
import json, sys
trace = json.load(open('$work/trace.json'))
print(' '.join('+length%d=%d' % (c['chain'], c['recorded'] if c['recorded'] is not None else c['traced'])
               for c in trace['chains']))")
  start=$SECONDS
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$BUILD/cells.v" "$CLOCK_GATE_MODEL" "$file" "$HERE/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -30 "$work/build.log"
    echo "scan_shift: build of $name failed, see $work/build.log"
    rm -f "$work"/sim*.log
    return 1
  fi
  echo $((SECONDS - start)) > "$work/build_time"
  start=$SECONDS
  "$work/obj/scan_shift_tb" $lengths > "$work/sim.log" 2>&1
  "$work/obj/scan_shift_tb" $lengths +skew=3 > "$work/sim_skew.log" 2>&1
  python3 "$HERE/scan_chains.py" groups "$work/trace.json" | while read -r clocks chains; do
    "$work/obj/scan_shift_tb" $lengths +clocks=$clocks +chains=$chains > "$work/sim_own_$clocks.log" 2>&1
  done
  echo $((SECONDS - start)) > "$work/run_time"
}

# One record a pass, in the table of results.
record() {
  local section=$1 work=$2 fault=${3:-}
  local unmet=""
  [ -f "$FLOW_LOG" ] || unmet="The flow log with the stitched chain lengths was missing, so the lengths traced in the netlist were the reference."
  python3 "$HERE/scan_chains.py" record "$section" --table "$work/table.json" --trace "$work/trace.json" \
    --source "$BUILD/source.json" --build "$(cat "$work/build_time" 2>/dev/null || echo '?')" \
    --runtime "$(cat "$work/run_time" 2>/dev/null || echo '?')" --fault "$fault" --unmet "$unmet" \
    || echo "scan_shift: no results written"
}

# shift
good=0
if [ "$mode" != bad ]; then
  echo "scan_shift: $input"
  shift_netlist good "$BUILD/netlist.v"
  python3 "$HERE/scan_chains.py" check "$BUILD/good/trace.json" "$BUILD/good" --out "$BUILD/good/table.json"
  good=$?
  echo "build $(cat "$BUILD/good/build_time" 2>/dev/null) s, run $(cat "$BUILD/good/run_time" 2>/dev/null) s"
  record "$mode" "$BUILD/good"
  [ "$mode" = netlist ] && exit $good
fi

# broken netlists, which must fail
# A broken copy that did not build has not been seen to fail.
broken_run() {
  local name=$1 section=$2
  shift 2
  python3 "$HERE/scan_chains.py" "$@" "$BUILD/netlist.v" --out "$BUILD/$name.v" > "$BUILD/$name.log" \
    || { cat "$BUILD/$name.log"; return 0; }
  local fault
  fault=$(sed 's/^break: //' "$BUILD/$name.log")
  echo "scan_shift: broken copy, $fault"
  shift_netlist "$name" "$BUILD/$name.v"
  local built=$?
  python3 "$HERE/scan_chains.py" check "$BUILD/$name/trace.json" "$BUILD/$name" --out "$BUILD/$name/table.json"
  local failed=$?
  [ $built -eq 0 ] || failed=0
  [ "$mode" = placed ] && section=${section}_placed
  record "$section" "$BUILD/$name" "$fault"
  if [ $failed -eq 0 ]; then
    echo "scan_shift: the broken netlist $name passed or did not run"
  else
    echo "scan_shift: the broken netlist $name failed, as it must"
  fi
  [ $failed -ne 0 ]
}

# SCD of the middle flop of chain 7 moves two flops back, so the chain is one flop short.
broken_run broken bad break --chain 7
broken=$?
# The first lockup latch of chain 5 is made transparent, so its crossing no longer holds.
broken_run lockup lockup transparent --chain 5
lockup=$?
[ $good -eq 0 ] && [ $broken -eq 0 ] && [ $lockup -eq 0 ]
