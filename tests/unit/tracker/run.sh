#!/bin/sh
# Build and run the tracker and scheduler unit test with Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
out=${BUILD_DIR:-$here/../../../build/tracker/unit}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_tracker -Mdir "$out" -o tb_tracker \
  "$rtl/drx_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$here/sg13g2_slgcp_1.v" \
  "$rtl/tracker_slot.sv" "$rtl/seq_tracker.sv" "$rtl/uplink_picker.sv" "$rtl/uplink_scheduler.sv" \
  "$here/tb_tracker.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_tracker" | tee "$out/run.log"
grep -q "^PASS tb_tracker" "$out/run.log"
