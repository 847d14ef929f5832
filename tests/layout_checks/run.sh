#!/usr/bin/env bash
# Layout checks on doctored inputs, and with "final" on the final layout too
#   tests/layout_checks/run.sh [final]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/layout_checks
work=${LAYOUT_WORK:-$root/build/layoutchk/tests}
results=${LAYOUT_RESULTS:-$root/build/flow/results/ihp-sg13g2/rosarno_drx/eco}
python=${PYTHON_EXE:-python3}
threads=3

final=0
case ${1:-} in
  "") ;;
  final|good) final=1 ;;
  *) echo "usage: $0 [final]"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"
cd "$root"

passed=0
failed=0
failures=()

# expect NAME pass|fail PATTERN COMMAND...
# The case holds when COMMAND ends as expected and its log has PATTERN.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local start=$SECONDS
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local got=pass
  [ $status -ne 0 ] && got=fail
  local seen=1
  [ -n "$pattern" ] && ! grep -Eq "$pattern" "$work/$name.log" && seen=0
  if [ $got = "$want" ] && [ $seen = 1 ]; then
    passed=$((passed + 1))
    printf "ok      %-28s %s as expected (%d s)\n" "$name" "$got" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    local note=""
    [ $seen = 0 ] && note=", without '$pattern'"
    printf "FAILED  %-28s %s%s, expected %s (%d s), see %s\n" "$name" "$got" "$note" "$want" \
      $((SECONDS - start)) "$work/$name.log"
  fi
}

# base database for the doctored copies
if [ -f "$results/6_final.odb" ]; then
  base_odb=$results/6_final.odb
else
  base_odb=$root/build/snap_cts/4_cts.odb
fi
echo "base database: $base_odb"

# clock tree: six delay cells in front of one SRAM clock pin
expect clock_doctor pass "now behind" \
  env DOCTOR_IN="$base_odb" DOCTOR_OUT="$work/clock_delayed.odb" \
  openroad -exit -no_init "$here/delay_sram_clock.tcl"
doctored=$(sed -n 's/^\(.*\)\/A_CLK now behind.*/\1/p' "$work/clock_doctor.log" | sed 's/\\//g')
# The base database may fail on its own, so the doctored pin must also
# be the latest clk_rx sink.
expect clock_delayed_sram fail "CLOCK TREE FAIL \(slow\): .*clk_rx insertion" \
  env CHECK_ODB="$work/clock_delayed.odb" CHECK_OUT="$work/clock_delayed" CHECK_PARASITICS=estimate \
  openroad -threads $threads -exit -no_init scripts/check_clock_tree.tcl
expect clock_delayed_sram_latest pass "" \
  awk -F'\t' -v pin="$doctored/A_CLK" 'NR == 2 { found = ($2 == "clk_rx" && $3 == pin) } END { exit !found }' \
  "$work/clock_delayed/clock_sinks_slow.tsv"
expect clock_missing_database fail "missing database" \
  env CHECK_ODB="$work/missing.odb" CHECK_OUT="$work/clock_missing" \
  openroad -exit -no_init scripts/check_clock_tree.tcl

# clock tree: a register's clock pin and a spare flop's swapped, so the
# register is reached by no clock and the spare is on the tree
expect clock_spare_doctor pass "now on" \
  env DOCTOR_IN="$base_odb" DOCTOR_OUT="$work/clock_spare.odb" \
  openroad -exit -no_init "$here/swap_spare_clock.tcl"
expect clock_spare_swapped fail "CLOCK TREE FAIL \(slow\): 1 sinks reached by no clock.*1 spare flops on a clock" \
  env CHECK_ODB="$work/clock_spare.odb" CHECK_OUT="$work/clock_spare" CHECK_PARASITICS=estimate \
  openroad -threads $threads -exit -no_init scripts/check_clock_tree.tcl

# clock span: one register of a clock net west of FIFO A1 moved east of it
expect span_doctor pass "east of FIFO A1" \
  openroad -python -exit "$here/move_clock_sink.py" "$base_odb" "$work/clock_span.odb"
expect span_moved_sink fail "CLOCK SPAN FAIL: [0-9]+ of" \
  openroad -python -exit scripts/check_clock_span.py "$work/clock_span.odb"
expect span_missing_database fail "CLOCK SPAN FAIL: cannot read" \
  openroad -python -exit scripts/check_clock_span.py "$work/missing.odb"

# TopMetal2: two 6 um lines 4 um apart over 60 um, and one 3 um from a chip strap
make_gds="$python $here/make_tm2_gds.py"
expect tm2_make_gds pass "" bash -c "$make_gds $work/tm2_4um_apart.gds &&
  $make_gds $work/tm2_near_strap.gds --gap 200 --bottom 31 &&
  $make_gds $work/tm2_6um_apart.gds --gap 6 &&
  $make_gds $work/tm2_40um_run.gds --run 40"
expect tm2_4um_apart fail "TM2 FAIL: 1 TM2.bR" \
  "$python" scripts/check_tm2.py "$work/tm2_4um_apart.gds" --out "$work/tm2_4um_apart"
expect tm2_near_strap fail "TM2 FAIL: 1 TM2.bR" \
  "$python" scripts/check_tm2.py "$work/tm2_near_strap.gds" --out "$work/tm2_near_strap"
expect tm2_6um_apart pass "TM2 PASS" \
  "$python" scripts/check_tm2.py "$work/tm2_6um_apart.gds" --out "$work/tm2_6um_apart"
expect tm2_40um_run pass "TM2 PASS" \
  "$python" scripts/check_tm2.py "$work/tm2_40um_run.gds" --out "$work/tm2_40um_run"
expect tm2_missing_gds fail "missing GDS" \
  "$python" scripts/check_tm2.py "$work/missing.gds" --out "$work/tm2_missing"

# feed points: the layout's own fragment, one with a point moved, one without sources
expect feed_generate pass "VDD [0-9]+ points" \
  openroad -python scripts/feed_points.py "$base_odb" --out "$work/feed_points.toml"
sed '0,/\["TopMetal1", [0-9.]*/s//["TopMetal1", 1.000/' "$work/feed_points.toml" > "$work/feed_moved.toml"
printf '[power]\nmode = "func"\n' > "$work/feed_none.toml"
expect feed_same pass "FEED POINTS PASS" \
  openroad -python scripts/feed_points.py "$base_odb" --check "$work/feed_points.toml"
expect feed_moved fail "FEED POINTS FAIL: VDD differ" \
  openroad -python scripts/feed_points.py "$base_odb" --check "$work/feed_moved.toml"
expect feed_none fail "has no \[power\] sources" \
  openroad -python scripts/feed_points.py "$base_odb" --check "$work/feed_none.toml"

# final layout
if [ $final = 1 ]; then
  expect final_clock_tree pass "CLOCK TREE PASS$" \
    env CHECK_OUT="$work/final" CHECK_ODB="$results/6_final.odb" CHECK_SPEF="$results/6_final.spef" \
    openroad -threads $threads -exit -no_init scripts/check_clock_tree.tcl

  # clock tree: the final SPEF with its capacitance divided by 1.12, which the
  # slow corner reads as nominal wires, and a CLK_RX limit midway between the
  # nominal and the slow reading, which only the slow corner's wires break
  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.892857142857 PF/' "$results/6_final.spef" > "$work/nominal.spef"
  expect clock_nominal_wires pass "CLOCK TREE PASS \(slow\)" \
    env CHECK_CORNER=slow CHECK_OUT="$work/nominal" CHECK_ODB="$results/6_final.odb" CHECK_SPEF="$work/nominal.spef" \
    openroad -threads $threads -exit -no_init scripts/check_clock_tree.tcl
  rm -f "$work/nominal.spef"
  limit=$(awk -F'\t' '$2 == "clk_rx" { print $5 }' "$work/nominal/clock_tree_slow.tsv" "$work/final/clock_tree_slow.tsv" |
    awk 'NR == 1 { low = $1 } NR == 2 { high = $1 } END { if (high - low >= 0.02) printf "%g\n", (low + high) / 2 }')
  expect clock_wires_apart pass "" test -n "$limit"
  expect clock_slow_wires fail "CLOCK TREE FAIL \(slow\): clk_rx insertion .* over ${limit:-none} ns" \
    env CHECK_CORNER=slow CHECK_INSERTION_LIMIT="${limit:-0}" CHECK_OUT="$work/slow_wires" \
    CHECK_ODB="$results/6_final.odb" CHECK_SPEF="$results/6_final.spef" \
    openroad -threads $threads -exit -no_init scripts/check_clock_tree.tcl

  expect final_clock_span pass "CLOCK SPAN PASS" \
    openroad -python -exit scripts/check_clock_span.py "$results/6_final.odb"
  expect final_tm2 pass "TM2 PASS" \
    "$python" scripts/check_tm2.py "$results/6_final.gds" --out "$work/final"
  expect final_feed_points pass "FEED POINTS PASS" \
    openroad -python scripts/feed_points.py "$results/6_final.odb" --check signoff/feed_points.toml
fi

[ $failed -ne 0 ] && echo "failed: ${failures[*]}"
echo "layout checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
