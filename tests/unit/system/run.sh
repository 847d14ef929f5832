#!/usr/bin/env bash
# Builds and runs the unit testbench of apb_regs, counter_bank and ref_monitor.
# RTL_DIR may point at another copy of the RTL, BUILD_DIR at another build folder.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/system/unit}
HERE=$ROOT/tests/unit/system

mkdir -p "$BUILD_DIR"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module system_tb -Mdir "$BUILD_DIR" -o system_tb \
  "$HERE/sg13g2_slgcp_1.sv" \
  "$RTL_DIR/sync_2ff.sv" "$RTL_DIR/reset_sync.sv" "$RTL_DIR/clock_gate.sv" \
  "$RTL_DIR/reset_pipe.sv" "$RTL_DIR/clock_activity.sv" "$RTL_DIR/counter_bank.sv" \
  "$RTL_DIR/snapshot_port.sv" "$RTL_DIR/apb_regs.sv" "$RTL_DIR/ref_monitor.sv" \
  "$HERE/system_tb.sv" > "$BUILD_DIR/build.log" 2>&1 || { tail -30 "$BUILD_DIR/build.log"; exit 1; }
"$BUILD_DIR/system_tb" | tee "$BUILD_DIR/run.log"
grep -q "^UNIT PASS" "$BUILD_DIR/run.log" && ! grep -q "^FAIL\|UNIT FAIL" "$BUILD_DIR/run.log"
