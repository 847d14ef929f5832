#!/usr/bin/env bash
# Stop-restart simulation of rosarno_drx: every stoppable clock at 16 phases.
# Usage: run.sh rtl | run.sh netlist [database.odb | netlist.v] | run.sh bad [database.odb | netlist.v]
# The netlist default is the final database. JOBS sets the parallel runs (4),
# BUILD_ROOT the build folder, RTL_DIR another copy of rtl/, SR_PROBES a probe
# file in place of the one written from the netlist, BUILD_ONLY=1 stops after
# the build.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/stop_restart
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-4}
BUILD_ROOT=$(mkdir -p "${BUILD_ROOT:-$ROOT/build}" && cd "${BUILD_ROOT:-$ROOT/build}" && pwd)
export BUILD_ROOT
export TMPDIR=/tmp
source "$ROOT/tests/netlist/netlist.sh"

# The bad netlist has the reset pin of the second pixa reset synchronizer flop
# tied high, so a CLK_PIXA stop leaves the pixa domain out of reset.
BAD_INSTANCE='u_rst_pixa.stage2_q$_DFF_PN0_'

mode=${1:-}
case "$mode" in
  rtl)
    BUILD=$BUILD_ROOT/stop_restart/rtl
    mkdir -p "$BUILD"
    RTL_DIR=${RTL_DIR:-$ROOT/rtl}
    design=("$CLOCK_GATE_MODEL")
    for file in $(python3 -c "import json; print(' '.join(json.load(open('$ROOT/design.json'))['files']))"); do
      design+=("$RTL_DIR/${file#rtl/}")
    done
    defines=(-y "$RTL_DIR")
    commit=$(git -C "$ROOT" rev-parse --short HEAD)
    changed=$(git -C "$ROOT" status --porcelain -- rtl design.json | awk '{print $2}' | paste -sd, - | sed 's/,/, /g')
    python3 -c "import json, sys; json.dump(dict(kind='rtl', commit=sys.argv[1], changed=sys.argv[2]), \
      open(sys.argv[3], 'w'))" "$commit" "$changed" "$BUILD/source.json"
    ;;
  netlist|bad)
    BUILD=$BUILD_ROOT/stop_restart/$mode
    netlist_from "${2:-$FINAL_ODB}" "$BUILD" || { echo "stop-restart: no netlist, nothing simulated"; exit 1; }
    liberty_cells "$BUILD" || exit 1
    netlist=$BUILD/netlist.v
    if [ "$mode" = bad ]; then
      python3 "$ROOT/tests/netlist/cut_pin.py" "$BUILD/netlist.v" --instance "$BAD_INSTANCE" --pin RESET_B \
        --value "1'b1" --out "$BUILD/bad.v" > "$BUILD/cut_pin.log" || { cat "$BUILD/cut_pin.log"; exit 1; }
      netlist=$BUILD/bad.v
    fi
    design=("$BUILD/cells.v" "$CLOCK_GATE_MODEL" "$netlist")
    if [ -z "${SR_PROBES:-}" ]; then
      SR_PROBES=$BUILD/sr_probes.svh
      python3 "$HERE/probes.py" "$netlist" --out "$SR_PROBES" || exit 1
    fi
    defines=("-DSR_PROBES=\"$SR_PROBES\"")
    ;;
  *)
    echo "usage: $0 rtl | netlist [database.odb | netlist.v] | bad [database.odb | netlist.v]" >&2
    exit 2
    ;;
esac

# An ECO of the layout may change the ID register's value.
[ -n "${DRX_ID:-}" ] && defines+=("-DDRX_ID=$DRX_ID")

# build
rm -f "$BUILD"/case_*.log "$BUILD"/fault_*.log "$BUILD/times.json"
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
build_time=$((SECONDS - start))
echo "build: $build_time s"
[ -n "${BUILD_ONLY:-}" ] && exit 0

# cases
# The 64 cases come with a run in which the bench forces the released pixb
# reset low, which must fail. The bad netlist runs one CLK_PIXA case only.
if [ "$mode" = bad ]; then
  echo "fault_cut_reset_pixa.log +clock=clk_pix_a +phase=0" > "$BUILD/cases.txt"
else
  for clock in clk_rx clk_pix_a clk_pix_b pclk; do
    for phase in $(seq 0 15); do
      echo "case_${clock}_${phase}.log +clock=$clock +phase=$phase"
    done
  done > "$BUILD/cases.txt"
  echo "fault_reset_pixb.log +clock=clk_pix_a +phase=5 +fault=reset_pixb" >> "$BUILD/cases.txt"
fi
start=$SECONDS
export BUILD
xargs -P "$JOBS" -L 1 bash -c 'log=$1; shift; "$BUILD/obj/stop_restart_tb" "$@" > "$BUILD/$log" 2>&1' _ \
  < "$BUILD/cases.txt" || true
run_time=$((SECONDS - start))
echo "runs: $run_time s"
echo "{\"build\": $build_time, \"runs\": $run_time, \"jobs\": $JOBS}" > "$BUILD/times.json"

if [ "$mode" = bad ]; then
  python3 "$HERE/results.py" bad --logs "$BUILD" --fault "$(cat "$BUILD/cut_pin.log")"
else
  python3 "$HERE/results.py" "$mode" --logs "$BUILD"
fi
