#!/usr/bin/env bash
# Four-state reset check of rosarno_drx in Icarus Verilog.
# Usage: run.sh rtl | run.sh netlist [database.odb | netlist.v] | run.sh bad [rtl | database.odb | netlist.v]
# The netlist default is the final database. A bad run must fail, and its exit
# status says whether it did. BUILD_ROOT sets the build folder, RTL_DIR another
# copy of rtl/.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/four_state
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BUILD_ROOT=$(mkdir -p "${BUILD_ROOT:-$ROOT/build}" && cd "${BUILD_ROOT:-$ROOT/build}" && pwd)
export BUILD_ROOT
export TMPDIR=/tmp
source "$ROOT/tests/netlist/netlist.sh"

# The bad netlist has the reset pin of the second pixa reset synchronizer flop
# left open, so the pixa domain leaves reset unknown.
BAD_INSTANCE='u_rst_pixa.stage2_q$_DFF_PN0_'

mode=${1:-}
input=${2:-}
fault=""
case "$mode" in
  rtl|netlist) run=$mode ;;
  bad)
    if [ "$input" = rtl ]; then
      run=bad_rtl
      fault=x_phy_lock
    else
      run=bad_netlist
    fi
    ;;
  *)
    echo "usage: $0 rtl | netlist [database.odb | netlist.v] | bad [rtl | database.odb | netlist.v]" >&2
    exit 2
    ;;
esac
BUILD=$BUILD_ROOT/four_state/$run
mkdir -p "$BUILD"
rm -f "$BUILD/run.log" "$BUILD/times.json"

sram_models=("$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v")

case "$run" in
  rtl|bad_rtl)
    RTL_DIR=${RTL_DIR:-$ROOT/rtl}
    files=()
    for file in $(python3 -c "import json; print(' '.join(json.load(open('$ROOT/design.json'))['files']))"); do
      files+=("$RTL_DIR/${file#rtl/}")
    done
    models=(-DFUNCTIONAL "${sram_models[@]}" "$CELL_DIR/sg13g2_udp.v" "$CELL_DIR/sg13g2_stdcell.v")
    commit=$(git -C "$ROOT" rev-parse --short HEAD)
    changed=$(git -C "$ROOT" status --porcelain -- rtl design.json | awk '{print $2}' | paste -sd, - | sed 's/,/, /g')
    python3 -c "import json, sys; json.dump(dict(kind='rtl', commit=sys.argv[1], changed=sys.argv[2]), \
      open(sys.argv[3], 'w'))" "$commit" "$changed" "$BUILD/source.json"

    # Icarus first; when it cannot elaborate the RTL, yosys read_slang
    # turns it into plain Verilog with the same flops and resets.
    if iverilog -g2012 -o "$BUILD/direct.vvp" -s rosarno_drx "${models[@]}" "${files[@]}" \
        > "$BUILD/direct.log" 2>&1; then
      design=("${files[@]}")
      echo "Icarus elaborates the RTL directly"
    else
      echo "Icarus cannot elaborate the RTL ($(grep -c 'error' "$BUILD/direct.log") errors, see $BUILD/direct.log):"
      grep -m 3 "error" "$BUILD/direct.log" | grep -v "ifnone" | sed 's/^/  /'
      echo "converting it with yosys read_slang and write_verilog"
      yosys -q -l "$BUILD/yosys.log" -p "read_verilog -lib $HERE/blackboxes.v; \
        read_slang -y $RTL_DIR ${files[*]} --top rosarno_drx; hierarchy -top rosarno_drx; \
        proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr $BUILD/rosarno_drx_plain.v" \
        || { echo "FOUR-STATE FAIL: yosys conversion failed, see $BUILD/yosys.log"; exit 1; }
      design=("$BUILD/rosarno_drx_plain.v")
    fi
    ;;
  netlist|bad_netlist)
    netlist_from "${input:-$FINAL_ODB}" "$BUILD" || { echo "FOUR-STATE FAIL: no netlist, nothing simulated"; exit 1; }
    design=("$BUILD/netlist.v")
    if [ "$run" = bad_netlist ]; then
      python3 "$ROOT/tests/netlist/cut_pin.py" "$BUILD/netlist.v" --instance "$BAD_INSTANCE" --pin RESET_B \
        --out "$BUILD/bad.v" > "$BUILD/cut_pin.log" || { cat "$BUILD/cut_pin.log"; exit 1; }
      cat "$BUILD/cut_pin.log"
      design=("$BUILD/bad.v")
    fi

    # The clock tree has zero delay here, so a flop on a short branch would
    # change its output before a flop on a long branch of the same clock has
    # sampled. The kit's flops get a 10 ps clock-to-output delay in a copy of
    # the cell models, which keeps every capture on the right side of the edge.
    awk '/^module /{flop = 0} /ihp_dff/{flop = 1} flop && /^\tbuf \((Q|Q_N),/{sub(/buf \(/, "buf #(0.01) (")} {print}' \
      "$CELL_DIR/sg13g2_stdcell.v" > "$BUILD/sg13g2_stdcell_clock_to_q.v"
    [ "$(grep -c 'buf #(0.01)' "$BUILD/sg13g2_stdcell_clock_to_q.v")" -gt 0 ] \
      || { echo "FOUR-STATE FAIL: no flop outputs found in $CELL_DIR/sg13g2_stdcell.v"; exit 1; }
    models=(-DFUNCTIONAL "${sram_models[@]}" "$CELL_DIR/sg13g2_udp.v" "$BUILD/sg13g2_stdcell_clock_to_q.v")
    ;;
esac

start=$SECONDS
iverilog -g2012 -o "$BUILD/four_state.vvp" -s four_state_tb "${models[@]}" "${design[@]}" \
  "$HERE/four_state_tb.sv" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "ifnone" "$BUILD/build.log" | tail -20
  echo "FOUR-STATE FAIL: Icarus build failed, see $BUILD/build.log"
  exit 1
fi
build_time=$((SECONDS - start))

start=$SECONDS
plusargs=("+replay=$ROOT/tests/cases/replay_downlink.memh")
[ -n "$fault" ] && plusargs+=("+fault=$fault")
vvp -n "$BUILD/four_state.vvp" "${plusargs[@]}" > "$BUILD/run.log" 2>&1
run_time=$((SECONDS - start))
grep -v "ifnone" "$BUILD/run.log" | tail -25
echo "build: $build_time s, run: $run_time s"
echo "{\"build\": $build_time, \"runs\": $run_time}" > "$BUILD/times.json"

cut=""
[ -f "$BUILD/cut_pin.log" ] && [ "$run" = bad_netlist ] && cut=$(cat "$BUILD/cut_pin.log")
python3 "$HERE/results.py" "$run" --logs "$BUILD" --fault "${fault:-$cut}"
