#!/usr/bin/env bash
# Stop-restart simulation of rosarno_drx: every stoppable clock at 16 phases.
# Usage: run.sh rtl | run.sh netlist <netlist.v>
# JOBS sets the parallel runs (4), RTL_DIR another copy of rtl/, SR_PROBES another probe file for a netlist,
# CELLS other standard-cell models for a netlist, BUILD_ONLY=1 stops after
# the build.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/stop_restart
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-4}
export TMPDIR=/tmp

mode=${1:-}
case "$mode" in
  rtl)
    BUILD=$ROOT/build/stop_restart/rtl
    RTL_DIR=${RTL_DIR:-$ROOT/rtl}
    design=()
    for file in $(python3 -c "import json; print(' '.join(json.load(open('$ROOT/design.json'))['files']))"); do
      design+=("$RTL_DIR/${file#rtl/}")
    done
    design=("$ROOT/tests/netlist/sg13g2_slgcp_1.sv" "${design[@]}")
    defines=(-y "$RTL_DIR")
    commit=$(git -C "$ROOT" rev-parse --short HEAD)
    changed=$(git -C "$ROOT" status --porcelain -- rtl design.json | awk '{print $2}' | paste -sd, - | sed 's/,/, /g')
    if [ -n "$changed" ]; then
      source="RTL at commit $commit with uncommitted changes in $changed"
    else
      source="RTL at commit $commit"
    fi
    ;;
  netlist)
    netlist=${2:?netlist file missing}
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
    BUILD=$ROOT/build/stop_restart/netlist
    # The kit's Verilog cells clock their flops through the delayed nets of
    # their timing checks, which Verilator leaves undriven, so the cells are
    # written from the Liberty file instead. It has no function for the
    # clock gate, which comes from the model in this folder.
    mkdir -p "$BUILD"
    LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    if [ -z "${CELLS:-}" ]; then
      yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $BUILD/liberty_cells.v" \
        || { echo "stop-restart: cell models from $LIBERTY failed"; exit 1; }
      CELLS="$BUILD/liberty_cells.v $ROOT/tests/netlist/sg13g2_slgcp_1.sv"
    fi
    design=($CELLS "$netlist")
    defines=(-DNETLIST)
    [ -n "${SR_PROBES:-}" ] && defines+=("-DSR_PROBES=\"$SR_PROBES\"")
    source="netlist $(basename "$netlist") ($(sha1sum "$netlist" | cut -c1-12))"
    ;;
  *)
    echo "usage: $0 rtl | netlist <netlist.v>" >&2
    exit 2
    ;;
esac

# build
mkdir -p "$BUILD"
rm -f "$BUILD"/case_*.log "$BUILD"/fault_*.log
start=$SECONDS
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY --unroll-count 16 \
  --timescale 1ns/1ps -DFUNCTIONAL "${defines[@]}" --top-module stop_restart_tb -Mdir "$BUILD/obj" -o stop_restart_tb \
  -I"$HERE" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$ROOT/tb/drx_tb_pkg.sv" "${design[@]}" \
  "$HERE/sr_link_tx.sv" "$HERE/sr_display_check.sv" "$HERE/stop_restart_tb.sv" \
  > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$BUILD/build.log"
  echo "stop-restart: build failed, see $BUILD/build.log"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# 64 cases, then the fault run that must fail
start=$SECONDS
for clock in clk_rx clk_pix_a clk_pix_b pclk; do
  for phase in $(seq 0 15); do
    echo "case_${clock}_${phase}.log +clock=$clock +phase=$phase"
  done
done > "$BUILD/cases.txt"
echo "fault_reset_pixb.log +clock=clk_pix_a +phase=5 +fault=reset_pixb" >> "$BUILD/cases.txt"
export BUILD
[ -n "${BUILD_ONLY:-}" ] && exit 0
xargs -P "$JOBS" -L 1 bash -c 'log=$1; shift; "$BUILD/obj/stop_restart_tb" "$@" > "$BUILD/$log" 2>&1' _ \
  < "$BUILD/cases.txt" || true
echo "runs: $((SECONDS - start)) s"

out=$HERE/results.rst
[ "$mode" = netlist ] && out=$BUILD/results.rst
python3 "$HERE/results.py" --logs "$BUILD" --source "$source" --out "$out"
