#!/usr/bin/env bash
# Flow checks of rosarno_drx through placement: run by 'make ci-flow'
set -u
cd "$(dirname "$0")/.."

work=${FLOW_WORK:-build/flow}
results=$work/results/ihp-sg13g2/rosarno_drx/base
logs=$work/logs/ihp-sg13g2/rosarno_drx/base
out=$work/ci
mkdir -p "$out"
passed=0
failed=0
export TMPDIR=/tmp

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log"
    tail -n 20 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# A constraint that matches nothing shows as an STA warning where the SDC is read.
sdc_clean() {
  local found
  found=$(cat "$logs/1_synth.log" "$out/placed.log" 2>/dev/null | grep -E '\[WARNING STA-|^Warning: .*(not found|no .* matched)')
  [ -f "$logs/1_synth.log" ] && [ -f "$out/placed.log" ] || { echo "missing logs"; return 1; }
  echo "${found:-no STA warnings while reading the constraints}"
  [ -z "$found" ]
}

# The floorplan check must catch a PHY pin moved to the east edge.
moved_pin() {
  cat > "$out/move_pin.tcl" <<EOF
read_db $results/3_place.odb
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {phy_rx_data[0]} -layer Metal3 -location [list [expr {[\$die xMax] / 1000.0}] 400.0] \
  -pin_size {0.8 0.2} -force_to_die_boundary
write_def $out/moved_pin.def
EOF
  openroad -no_splash -exit "$out/move_pin.tcl" || return 1
  DESIGN=$out/moved_pin.def SYNTH=$results/1_synth.odb openroad -no_splash -exit scripts/check_floorplan.tcl \
    > "$out/moved_pin_check.log" 2>&1
  local status=$?
  grep -E '^(FAIL|check_floorplan)' "$out/moved_pin_check.log"
  [ $status -ne 0 ] && grep -q '^FAIL pin sides' "$out/moved_pin_check.log"
}

early() {
  signoff run signoff/rosarno_drx.toml --early "$results/3_place.odb" --out build/early
}

step flow make --no-print-directory place FLOW_WORK="$work"
step placed env DESIGN="$results/3_place.odb" openroad -no_splash -threads 8 -exit scripts/check_placed.tcl
step sdc sdc_clean
step floorplan env DESIGN="$results/3_place.odb" SYNTH="$results/1_synth.odb" \
  openroad -no_splash -threads 8 -exit scripts/check_floorplan.tcl
step moved_pin moved_pin
# The spare clusters on the placed database: complete, tied, within reach,
# every cell within 40 um of its cluster and every cluster within 40 um of
# its place in the plan, and the report's doctored copies fail.
step spares env SPARES_WORK="$out/spares" bash tests/spares/run.sh "$results/3_place.odb" \
  "$results/3_3_spare_plan.tsv"
step early early
step timing env ODB="$results/3_place.odb" REPORT="$out/timing.txt" \
  openroad -no_splash -threads 8 -exit scripts/place_timing.tcl
[ -f "$out/timing.txt" ] && cat "$out/timing.txt"

echo "ci-flow: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
