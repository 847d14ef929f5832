#!/bin/sh
# Builds and runs the pixel engine unit test for both streams with Verilator.
# RTL_DIR and OUT_DIR select another RTL copy and build folder.
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
OUT=${OUT_DIR:-$ROOT/build/pixel}
TEST=$ROOT/tests/unit/pixel
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"
status=0

# lint of the engine and the FIFO, warnings in the kit's models left out
for parameters in "-GP=32 -GBANKS=4" "-GP=16 -GBANKS=2"; do
  verilator --lint-only -Wall $parameters --top-module pixel_engine \
    "$TEST/sg13g2_slgcp_1.sv" "$RTL/sync_2ff.sv" "$RTL/clock_gate.sv" \
    "$RTL/pixel_timing.sv" "$RTL/pixel_fetch.sv" "$RTL/pixel_unpack.sv" \
    "$RTL/pixel_engine.sv" > "$OUT/lint.log" 2>&1 || { cat "$OUT/lint.log"; status=1; }
done
for banks in 4 2; do
  verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL -GBANKS=$banks --top-module stream_fifo \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$RTL/sram_2p_512x32.sv" "$RTL/stream_fifo.sv" > "$OUT/lint.log" 2>&1
  if grep "^%" "$OUT/lint.log" | grep -q "stream_fifo.sv"; then
    grep "stream_fifo.sv" "$OUT/lint.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "lint clean"

# small frames with every scenario, then the default timing of each stream
for stream in "a 32 4 128 10101 0" "b 16 2 64 22222 0" "a_full 32 4 128 10101 1" "b_full 16 2 64 22222 1"; do
  set -- $stream
  rm -rf "$OUT/obj_$1"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_pixel -GP=$2 -GBANKS=$3 -GH_STEP=$4 -GPIX_PERIOD=$5 -GFULL=$6 \
    --Mdir "$OUT/obj_$1" -o tb_pixel \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$TEST/sg13g2_slgcp_1.sv" \
    "$RTL/sync_2ff.sv" "$RTL/clock_gate.sv" "$RTL/sram_2p_512x32.sv" \
    "$RTL/stream_fifo.sv" "$RTL/pixel_timing.sv" "$RTL/pixel_fetch.sv" \
    "$RTL/pixel_unpack.sv" "$RTL/pixel_engine.sv" \
    "$TEST/tb_pixel.sv" > "$OUT/build_$1.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL stream $1: build failed, see $OUT/build_$1.log"
    status=1
    continue
  fi
  "$OUT/obj_$1/tb_pixel" > "$OUT/run_$1.log" 2>&1
  cat "$OUT/run_$1.log"
  grep -q "^PASS" "$OUT/run_$1.log" || status=1
done

exit $status
