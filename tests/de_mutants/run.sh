#!/usr/bin/env bash
# Mutants of the data-enable polarity logic against the bench
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/de_mutants
SRC=$ROOT
WORK=$ROOT/build/de_mutants
SRAM=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
JOBS=${JOBS:-4}
TESTS=(config resets)

# inputs
for need in "$SRC/design.json" "$SRC/rtl/pixel_unpack.sv" "$SRC/tb/rosarno_drx_tb.sv" "$HERE/mutants.txt" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$ROOT/tests/netlist/sg13g2_slgcp_1.sv"; do
  [ -f "$need" ] || { echo "de_mutants: missing $need"; exit 1; }
done
command -v verilator > /dev/null || { echo "de_mutants: no verilator"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"
RTL_FILES=$(python3 -c "import json, os, sys; \
  print(' '.join(os.path.basename(f) for f in json.load(open(sys.argv[1]))['files']))" "$SRC/design.json")

# One copy, build and bench run per mutant. A mutant line must match exactly
# one line of its file, else the mutant is reported broken.
run_one() {
  local name=$1 file=$2 original=$3 mutated=$4
  local dir=$WORK/$name
  mkdir -p "$dir"
  cp -r "$SRC/rtl" "$SRC/tb" "$dir/"
  if [ "$name" != unmutated ]; then
    python3 - "$dir/$file" "$original" "$mutated" <<'PYTHON' > "$dir/mutate.log" 2>&1 || { echo "broken -" > "$dir/result"; return; }
import sys
path, original, mutated = sys.argv[1:]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line.strip() == original]
if len(hits) != 1:
    sys.exit(f"{path}: {len(hits)} lines match '{original}'")
line = lines[hits[0]]
lines[hits[0]] = line[: len(line) - len(line.lstrip())] + mutated
open(path, "w").write("\n".join(lines))
PYTHON
  fi

  # We compile without optimization: the C++ compile takes most of the time,
  # and the bench runs are short.
  local design=()
  for file in $RTL_FILES; do design+=("$dir/rtl/$file"); done
  verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
    --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module rosarno_drx_tb -Mdir "$dir/obj" \
    -o bench -I"$dir/tb" -I"$dir/rtl" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$ROOT/tests/netlist/sg13g2_slgcp_1.sv" "${design[@]}" \
    "$dir/tb/drx_tb_pkg.sv" "$dir/tb/rosarno_drx_tb.sv" > "$dir/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
    echo "broken build" > "$dir/result"
    return
  fi

  # A run that fails, crashes or hangs catches the mutant.
  for test in "${TESTS[@]}"; do
    (cd "$ROOT" && timeout 300 "$dir/obj/bench" +verilator+seed+1 +test="$test" > "$dir/$test.log" 2>&1)
    if [ $? -ne 0 ] || ! grep -q "^BENCH PASS" "$dir/$test.log"; then
      echo "caught $test" > "$dir/result"
      return
    fi
  done
  echo "survived ${TESTS[*]}" > "$dir/result"
}

start=$SECONDS
names=(unmutated)
run_one unmutated - - - &
while IFS=$'\t' read -r name file original mutated; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  run_one "$name" "$file" "$original" "$mutated" &
done < "$HERE/mutants.txt"
wait

# verdicts
failed=0
caught=0
for name in "${names[@]}"; do
  read -r verdict detail < "$WORK/$name/result" 2> /dev/null || { verdict=broken; detail=none; }
  if [ "$name" = unmutated ]; then
    if [ "$verdict" = survived ]; then
      printf '%-24s passes %s\n' "$name" "$detail"
    else
      printf '%-24s FAILS (%s %s), see %s\n' "$name" "$verdict" "$detail" "$WORK/$name"
      failed=1
    fi
    continue
  fi
  case "$verdict" in
    caught) printf '%-24s caught by %s\n' "$name" "$detail"; caught=$((caught + 1)) ;;
    survived) printf '%-24s SURVIVED %s\n' "$name" "$detail"; failed=1 ;;
    *) printf '%-24s BROKEN (%s), see %s\n' "$name" "$detail" "$WORK/$name"; failed=1 ;;
  esac
done
total=$((${#names[@]} - 1))
if [ "$failed" -eq 0 ]; then
  echo "de_mutants: PASS, $caught of $total mutants caught, unmutated copy passes ($((SECONDS - start)) s)"
else
  echo "de_mutants: FAIL, $caught of $total mutants caught ($((SECONDS - start)) s)"
fi
exit "$failed"
