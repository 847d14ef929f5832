#!/usr/bin/env bash
# Copies the result tables of the last run from build/results over the
# committed copies that the documents quote: the netlist simulations' records
# and tables (tests/NAME/results.json and .rst) and the sign-off figures
# (runs/signoff.csv). Runs write only under build/, so this is the one step
# that changes committed results; run it after a run, then commit.
set -u
cd "$(dirname "$0")/.."
results=${BUILD_ROOT:-build}/results
dest=${RESULTS_DEST:-tests}
copied=0
missing=()
for name in stop_restart four_state scan_shift; do
  for file in results.json results.rst; do
    if [ -s "$results/$name/$file" ]; then
      mkdir -p "$dest/$name"
      cp "$results/$name/$file" "$dest/$name/$file"
      echo "copied $results/$name/$file to $dest/$name/$file"
      copied=$((copied + 1))
    else
      missing+=("$results/$name/$file")
    fi
  done
done
# only the configuration's own rows
config=${SIGNOFF_NAME:-rosarno_drx}
if [ -s "$results/signoff.csv" ] && grep -q "^$config," "$results/signoff.csv"; then
  python3 - "$results/signoff.csv" runs/signoff.csv "$config" << 'END'
import csv, sys
run, committed, config = sys.argv[1:]
header, *rows = list(csv.reader(open(committed)))
new = [row for row in list(csv.reader(open(run)))[1:] if row[0] == config]
kept = [row for row in rows if row[0] != config]
with open(committed, "w", newline="") as out:
    csv.writer(out, lineterminator="\n").writerows([header] + sorted(kept + new))
END
  echo "copied the rows of $config from $results/signoff.csv to runs/signoff.csv"
  copied=$((copied + 1))
else
  missing+=("$results/signoff.csv")
fi
echo "make results: $copied files copied${missing[*]:+, not found: ${missing[*]}}"
[ ${#missing[@]} -eq 0 ]
