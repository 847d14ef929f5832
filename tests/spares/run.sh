#!/usr/bin/env bash
# Spare cell report on a database, then on doctored copies where it must fail
#   tests/spares/run.sh [DATABASE [PLAN]]    (or SPARES_ODB, SPARES_PLAN; SPARES_USED=NAME,...,
#   SPARES_MIX=spares.tcl of the commit that made the database)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/spares
database=${1:-${SPARES_ODB:-}}
plan=${2:-${SPARES_PLAN:-}}
work=${SPARES_WORK:-$root/build/spares}
if [ -z "$database" ]; then
  echo "usage: $0 DATABASE [PLAN], or SPARES_ODB=DATABASE"
  exit 2
fi
database=$(realpath -m "$database")
[ -n "$plan" ] && plan=$(realpath -m "$plan")
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/doctored" "$work"/*.log "$work"/spare_figures.tsv "$work"/spare_cells.tsv "$work"/spare_report.rst
mkdir -p "$work/doctored"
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
  [ -n "$pattern" ] && ! grep -Eq -- "$pattern" "$work/$name.log" && seen=0
  if [ $got = "$want" ] && [ $seen = 1 ]; then
    passed=$((passed + 1))
    printf "ok      %-24s %s as expected (%d s)\n" "$name" "$got" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    local note=""
    [ $seen = 0 ] && note=", without '$pattern'"
    printf "FAILED  %-24s %s%s, expected %s (%d s), see %s\n" "$name" "$got" "$note" "$want" \
      $((SECONDS - start)) "$work/$name.log"
  fi
  grep -E "^SPARES (PASS|FAIL)" "$work/$name.log" | head -n 3 | cut -c 1-300 | sed 's/^/        /'
}

mix_args=()
[ -n "${SPARES_MIX:-}" ] && mix_args=(--mix "$(realpath -m "$SPARES_MIX")")
report() {
  openroad -no_splash -python -exit scripts/spare_report.py "$@" "${mix_args[@]}"
}

plan_args=()
[ -n "$plan" ] && plan_args=(--plan "$plan")
used_args=()
[ -n "${SPARES_USED:-}" ] && used_args=(--used "$SPARES_USED")
echo "database: $database"
echo "plan: ${plan:-not given}"

# the database as given
expect database pass "^SPARES PASS" report "$database" --out "$work" "${plan_args[@]}" "${used_args[@]}"

# one cluster taken out: a gap in its domain's numbers
expect drop_doctor pass "^dropped cluster" \
  openroad -no_splash -python -exit "$here/drop_cluster.py" "$database" "$work/doctored/no_cluster.odb" second
dropped=$(sed -n 's/^dropped cluster \([^:]*\):.*/\1/p' "$work/drop_doctor.log")
expect missing_cluster fail "^SPARES FAIL: cluster ${dropped:-none} missing" \
  report "$work/doctored/no_cluster.odb" --out "$work/doctored/no_cluster" "${used_args[@]}"

# a domain's last cluster taken out, which only the plan shows
if [ -n "$plan" ]; then
  expect drop_last_doctor pass "^dropped cluster" \
    openroad -no_splash -python -exit "$here/drop_cluster.py" "$database" "$work/doctored/no_last.odb" last
  dropped=$(sed -n 's/^dropped cluster \([^:]*\):.*/\1/p' "$work/drop_last_doctor.log")
  expect missing_planned_cluster fail "^SPARES FAIL: cluster ${dropped:-none} missing: planned at" \
    report "$work/doctored/no_last.odb" --out "$work/doctored/no_last" "${plan_args[@]}" "${used_args[@]}"
else
  echo "not run: missing_planned_cluster, no plan given"
fi

# a spare inverter taken into logic: fails unless named as used
expect use_doctor pass "^used spare_" \
  openroad -no_splash -python -exit "$here/use_spare.py" "$database" "$work/doctored/used.odb"
spare=$(sed -n 's/^used \(spare_[^:]*\):.*/\1/p' "$work/use_doctor.log")
expect used_not_named fail "^SPARES FAIL: cluster .*: ${spare:-none} connected" \
  report "$work/doctored/used.odb" --out "$work/doctored/used" "${plan_args[@]}" "${used_args[@]}"
# Named as used, the spare must change nothing in the verdict on the database.
outcome=fail
grep -q "^SPARES PASS" "$work/database.log" && outcome=pass
expect used_named $outcome "" \
  report "$work/doctored/used.odb" --out "$work/doctored/used_named" "${plan_args[@]}" \
  --used "${spare:-none}${SPARES_USED:+,$SPARES_USED}"
expect used_listed pass "" awk -F '\t' -v spare="${spare:-none}" \
  '$1 == "used" && $2 == spare { found = 1 } END { exit !found }' "$work/doctored/used_named/spare_figures.tsv"
expect used_not_faulted pass "" awk -v spare="${spare:-none}" \
  'index($0, spare " connected") { found = 1 } END { exit found }' "$work/used_named.log"

# The doctored databases are kept only when a case failed.
[ "$failed" -eq 0 ] && rm -f "$work"/doctored/*.odb

echo
[ "$failed" -ne 0 ] && echo "failed: ${failures[*]}"
echo "spares: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
