#!/usr/bin/env bash
# Scan shift simulation of rosarno_drx through every chain, on a netlist of the physical database
# Usage: run.sh [netlist.v]   (ODB, FLOW_LOG and RESULTS override the defaults below)
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/scan_shift
BUILD=$ROOT/build/scan_shift
FLOW=$ROOT/build/flow
ODB=${ODB:-$FLOW/results/ihp-sg13g2/rosarno_drx/base/3_place.odb}
FLOW_LOG=${FLOW_LOG:-$FLOW/logs/ihp-sg13g2/rosarno_drx/base/3_3_place_gp.log}
RESULTS=${RESULTS:-$HERE/results.rst}
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp
mkdir -p "$BUILD"
commit=$(git -C "$ROOT" rev-parse --short HEAD)

# netlist
if [ $# -ge 1 ]; then
  netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  [ -f "$netlist" ] || { echo "scan_shift: no netlist $1"; exit 1; }
  source_name=${netlist#$ROOT/}
else
  [ -f "$ODB" ] || { echo "scan_shift: no database $ODB"; exit 1; }
  netlist=$BUILD/netlist.v
  ODB=$ODB NETLIST=$netlist openroad -no_init -exit "$HERE/write_netlist.tcl" > "$BUILD/write_netlist.log" 2>&1 \
    && [ -s "$netlist" ] || { tail -20 "$BUILD/write_netlist.log"; echo "scan_shift: write_verilog failed"; exit 1; }
  source_name=${ODB#$ROOT/}
fi
[ -f "$FLOW_LOG" ] || echo "scan_shift: no flow log $FLOW_LOG, so the traced lengths are the reference"

# cell models
# The kit's Verilog cells clock their flops through the delayed nets of their
# timing checks, which Verilator leaves undriven. The cells are written from
# the Liberty file instead, and the clock gate comes from its own model.
yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $BUILD/cells.v" \
  > "$BUILD/cells.log" 2>&1 || { cat "$BUILD/cells.log"; echo "scan_shift: cell models failed"; exit 1; }

# One pass builds and shifts a netlist. Its reference lengths are the ones
# the flow printed when it stitched the chains.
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
    "$BUILD/cells.v" "$ROOT/tests/netlist/sg13g2_slgcp_1.sv" "$file" "$HERE/scan_shift_tb.sv" \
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
  for clock in clk_rx clk_pix_a clk_pix_b pclk clk_ref; do
    mask=$(python3 -c "
import json
trace = json.load(open('$work/trace.json'))
print('%x' % sum(1 << c['chain'] for c in trace['chains'] if c['clock'] == '$clock'))")
    "$work/obj/scan_shift_tb" $lengths +only=$clock +chains=$mask > "$work/sim_$clock.log" 2>&1
  done
  echo $((SECONDS - start)) > "$work/run_time"
}

# shift
echo "scan_shift: $source_name"
shift_netlist good "$netlist"
python3 "$HERE/scan_chains.py" check "$BUILD/good/trace.json" "$BUILD/good" --out "$BUILD/good/table.json"
good=$?
echo "build $(cat "$BUILD/good/build_time" 2>/dev/null) s, run $(cat "$BUILD/good/run_time" 2>/dev/null) s"

# broken netlist, which must fail
# SCD of the middle flop of chain 7 moves two flops back, so the chain is one flop short.
python3 "$HERE/scan_chains.py" break "$netlist" --chain 7 --out "$BUILD/broken.v" > "$BUILD/break.log"
fault=$(sed 's/^break: //' "$BUILD/break.log")
echo "scan_shift: broken copy, $fault"
shift_netlist broken "$BUILD/broken.v"
python3 "$HERE/scan_chains.py" check "$BUILD/broken/trace.json" "$BUILD/broken" --out "$BUILD/broken/table.json"
broken=$?
bad_table=$BUILD/broken/table.json
[ -f "$bad_table" ] || bad_table=""
if [ $broken -eq 0 ]; then
  echo "scan_shift: the broken netlist passed"
fi

# results
unmet=""
[ -f "$FLOW_LOG" ] || unmet="The flow log with the stitched chain lengths was missing, so the lengths traced in the netlist were the reference."
[ $broken -eq 0 ] && unmet="$unmet The broken netlist passed, so the test was not seen to fail."
python3 "$HERE/scan_chains.py" record --good "$BUILD/good/table.json" --bad "$bad_table" \
  --source "$source_name" --commit "$commit" \
  --cycles "$(( $(python3 -c "import json; print(max(c['recorded'] or c['traced'] for c in json.load(open('$BUILD/good/trace.json'))['chains']))") + 256 ))" \
  --build "$(cat "$BUILD/good/build_time" 2>/dev/null || echo '?')" --runtime "$(cat "$BUILD/good/run_time" 2>/dev/null || echo '?')" \
  --fault "$fault" --unmet "$unmet" --out "$RESULTS" || { echo "scan_shift: no results written"; exit 1; }
echo "scan_shift: results in $RESULTS"
[ $good -eq 0 ] && [ $broken -ne 0 ]
