#!/usr/bin/env bash
# Mask layers that a metal-only change alters, against its start
#   tests/mask_layers/run.sh START.gds FINAL.gds BAD_START.gds OUT_DIR
# BAD_START is a layout that the start changed with new cells, so the start
# against it must fail the check.
set -u
cd "$(dirname "$0")/../.."
start=$1 final=$2 bad_start=$3 out=$4
mkdir -p "$out"
failed=0

# the change
PDK_ROOT=${PDK_ROOT:-/opt/pdk} klayout -zz -r scripts/mask_layers.py -rd before="$start" -rd after="$final" \
  -rd metal_only=1 -rd out="$out/mask_layers.tsv" > "$out/change.log" 2>&1
status=$?
tail -n 3 "$out/change.log"
if [ $status -ne 0 ] || ! grep -q "^MASK LAYERS PASS" "$out/change.log"; then
  echo "mask_layers: the change failed, see $out/change.log"
  failed=1
fi

# a change with new cells
PDK_ROOT=${PDK_ROOT:-/opt/pdk} klayout -zz -r scripts/mask_layers.py -rd before="$bad_start" -rd after="$start" \
  -rd metal_only=1 > "$out/bad.log" 2>&1
status=$?
tail -n 1 "$out/bad.log"
if [ $status -eq 0 ] || ! grep -q "^MASK LAYERS FAIL" "$out/bad.log"; then
  echo "mask_layers: the layout with new cells did not fail, see $out/bad.log"
  failed=1
fi

[ $failed -eq 0 ] && echo "mask_layers: PASS, only metal and via layers changed; the layout with new cells fails as it must"
exit $failed
