#!/bin/sh
# Builds and runs the decoder unit test with Verilator; pass RTL=<dir> to test another copy
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/rsdec/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_rs_decoder --Mdir "$BUILD/obj_dir" -o Vtb \
  "$RTL/rs_gf_pkg.sv" "$RTL/rs_gf_mul.sv" "$RTL/rs_gf_inv.sv" "$RTL/rs_syndrome.sv" \
  "$RTL/rs_key_equation.sv" "$RTL/rs_root_count.sv" "$RTL/rs_chien_forney.sv" \
  "$RTL/rs_decoder.sv" "$ROOT/rtl/sram_2p_256x32.sv" "$ROOT/rtl/clock_gate.sv" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$HERE/sg13g2_slgcp_1_model.sv" "$HERE/tb_rs_decoder.sv" > "$BUILD/verilator.log" 2>&1 || { tail -30 "$BUILD/verilator.log"; exit 1; }
"$BUILD/obj_dir/Vtb" "$@"
