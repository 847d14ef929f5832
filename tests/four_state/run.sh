#!/usr/bin/env bash
# Four-state reset check of rosarno_drx in Icarus Verilog.
# Usage: run.sh rtl | run.sh netlist <netlist.v>
# RTL_DIR selects another copy of rtl/, FAULT=x_phy_lock runs the check with
# an unknown input, which must fail.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/four_state
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BUILD=$ROOT/build/four_state/${1:-none}${FAULT:+_$FAULT}
export TMPDIR=/tmp
mkdir -p "$BUILD"

models=(-DFUNCTIONAL
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$CELL_DIR/sg13g2_udp.v" "$CELL_DIR/sg13g2_stdcell.v")

mode=${1:-}
case "$mode" in
  rtl)
    RTL_DIR=${RTL_DIR:-$ROOT/rtl}
    files=()
    for file in $(python3 -c "import json; print(' '.join(json.load(open('$ROOT/design.json'))['files']))"); do
      files+=("$RTL_DIR/${file#rtl/}")
    done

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
  netlist)
    design=("${2:?netlist file missing}")
    ;;
  *)
    echo "usage: $0 rtl | netlist <netlist.v>" >&2
    exit 2
    ;;
esac

iverilog -g2012 -o "$BUILD/four_state.vvp" -s four_state_tb "${models[@]}" "${design[@]}" \
  "$HERE/four_state_tb.sv" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "ifnone" "$BUILD/build.log" | tail -20
  echo "FOUR-STATE FAIL: Icarus build failed, see $BUILD/build.log"
  exit 1
fi

fault=()
[ -n "${FAULT:-}" ] && fault=("+fault=$FAULT")
start=$SECONDS
vvp -n "$BUILD/four_state.vvp" "+replay=$ROOT/tests/cases/replay_downlink.memh" "${fault[@]}" \
  > "$BUILD/run.log" 2>&1
grep -v "ifnone" "$BUILD/run.log" | tail -25
echo "run: $((SECONDS - start)) s"
grep -q "^FOUR-STATE PASS" "$BUILD/run.log"
