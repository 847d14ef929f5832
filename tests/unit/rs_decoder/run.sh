#!/usr/bin/env bash
# Builds and runs the rs_decoder unit testbenches, clock gates active and then held open.
# RTL_DIR may point at another copy of the RTL, BUILD_DIR at another build folder.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/rsdec/unit}
HERE=$ROOT/tests/unit/rs_decoder
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$BUILD_DIR"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_rs_decoder -Mdir "$BUILD_DIR" -o tb_rs_decoder \
  "$HERE/sg13g2_slgcp_1_model.sv" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$RTL_DIR/sram_2p_256x32.sv" "$RTL_DIR/clock_gate.sv" \
  "$RTL_DIR/rs_gf_pkg.sv" "$RTL_DIR/rs_gf_mul.sv" "$RTL_DIR/rs_gf_inv.sv" \
  "$RTL_DIR/rs_syndrome.sv" "$RTL_DIR/rs_key_equation.sv" "$RTL_DIR/rs_root_count.sv" \
  "$RTL_DIR/rs_chien_forney.sv" "$RTL_DIR/rs_decoder.sv" \
  "$HERE/tb_rs_decoder.sv" > "$BUILD_DIR/build.log" 2>&1 || { tail -30 "$BUILD_DIR/build.log"; exit 1; }
"$BUILD_DIR/tb_rs_decoder" +verilator+seed+1 +bursts=30 +scan_en=0 | tee "$BUILD_DIR/run_gated.log"
"$BUILD_DIR/tb_rs_decoder" +verilator+seed+2 +bursts=5 +scan_en=1 | tee "$BUILD_DIR/run_open.log"

# vectors with expected results from an independent decode
python3 "$HERE/vectors.py" "$BUILD_DIR/vectors.memh" | tee "$BUILD_DIR/vectors.log"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_rs_vectors -Mdir "$BUILD_DIR/vectors" -o tb_rs_vectors \
  "$HERE/sg13g2_slgcp_1_model.sv" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$RTL_DIR/sram_2p_256x32.sv" "$RTL_DIR/clock_gate.sv" \
  "$RTL_DIR/rs_gf_pkg.sv" "$RTL_DIR/rs_gf_mul.sv" "$RTL_DIR/rs_gf_inv.sv" \
  "$RTL_DIR/rs_syndrome.sv" "$RTL_DIR/rs_key_equation.sv" "$RTL_DIR/rs_root_count.sv" \
  "$RTL_DIR/rs_chien_forney.sv" "$RTL_DIR/rs_decoder.sv" \
  "$HERE/tb_rs_vectors.sv" > "$BUILD_DIR/build_vectors.log" 2>&1 || { tail -30 "$BUILD_DIR/build_vectors.log"; exit 1; }
"$BUILD_DIR/vectors/tb_rs_vectors" +vectors="$BUILD_DIR/vectors.memh" +scan_en=0 | tee "$BUILD_DIR/vectors_gated.log"
"$BUILD_DIR/vectors/tb_rs_vectors" +vectors="$BUILD_DIR/vectors.memh" +scan_en=1 | tee "$BUILD_DIR/vectors_open.log"
for log in run_gated run_open vectors_gated vectors_open; do
  grep -q "^TEST PASSED" "$BUILD_DIR/$log.log"
done
