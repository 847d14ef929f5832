#!/usr/bin/env bash
# Builds and runs the top-level reset check on every file of rtl/.
# EXTRA may name more source files, BUILD_DIR another build folder.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/system/top}
HERE=$ROOT/tests/unit/system
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PACKAGES="$ROOT/rtl/drx_pkg.sv $(ls "$ROOT"/rtl/*_pkg.sv | grep -v drx_pkg)"
SOURCES=$(ls "$ROOT"/rtl/*.sv | grep -v '_pkg.sv$')

mkdir -p "$BUILD_DIR"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module top_reset_tb -Mdir "$BUILD_DIR" -o top_reset_tb \
  $PACKAGES $SOURCES ${EXTRA:-} "$HERE/sg13g2_slgcp_1.sv" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$HERE/top_reset_tb.sv" > "$BUILD_DIR/build.log" 2>&1 || { tail -30 "$BUILD_DIR/build.log"; exit 1; }
"$BUILD_DIR/top_reset_tb" | tee "$BUILD_DIR/run.log"
grep -q "^UNIT PASS" "$BUILD_DIR/run.log" && ! grep -q "^FAIL\|UNIT FAIL" "$BUILD_DIR/run.log"
