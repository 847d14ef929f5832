#!/usr/bin/env bash
# Each read-back check of the hand-off views on a doctored view, where exactly that check must fail
#   doctored.sh WORK    (HANDOFF_VIEWS: the views of a passing 'make handoff')
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$1
views=$(cd "${HANDOFF_VIEWS:?HANDOFF_VIEWS is not set}" && pwd)
rm -rf "$work"
mkdir -p "$work"
missed=()
caught=0

# case NAME EXPECTED CHECKS: a copy of the views in which the doctor step
# that follows replaces files; the checks must fail exactly on EXPECTED.
start_case() {
  name=$1 expected=$2 checks=$3
  copy=$work/$name/views
  mkdir -p "$copy"
  for file in "$views"/*; do
    ln -s "$file" "$copy/"
  done
}

# Replaces a link by a doctored copy made by the given command, which reads
# the original on standard input.
doctor() {
  local file=$1
  shift
  rm -f "$copy/$file"
  "$@" < "$views/$file" > "$copy/$file"
}

finish_case() {
  local log=$work/$name/readback.log summary failed
  HANDOFF_VIEWS=$copy bash "$here/handoff.sh" readback "$work/$name/checks" $checks > "$log" 2>&1
  summary=$(tail -n 1 "$log")
  failed=$(sed -n 's/.* failed (\(.*\))$/\1/p' <<< "$summary")
  if [ "$failed" = "$expected" ]; then
    caught=$((caught + 1))
    echo "doctored: $name fails in $expected as it must: $(grep -m 1 '^  FAIL ' "$log" | cut -c 3-200)"
  else
    missed+=("$name")
    echo "doctored: $name MISSED, expected a failure in $expected only, got: $summary (see $log)"
  fi
}

# abstract: the macro one routing track narrower than the die
start_case lef_size abstract abstract
doctor rosarno_drx.lef sed 's/^  SIZE 2182.08 BY/  SIZE 2181.60 BY/'
finish_case

# GDS: top cell renamed
start_case gds_top gds gds
rm -f "$copy/rosarno_drx.gds"
python3 - "$views/rosarno_drx.gds" "$copy/rosarno_drx.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("rosarno_drx").name = "rosarno_drx_old"
layout.write(sys.argv[2])
EOF
finish_case

# netlists: one instance's VDD left open in the power netlist
start_case power_open netlists netlists
doctor rosarno_drx_power.v sed '0,/\.VDD(VDD)/s//.VDD()/'
finish_case

# Liberty: one pin renamed
start_case liberty_pin liberty_slow liberty_slow
doctor rosarno_drx_slow.lib sed 's/pin("phy_lock")/pin("phy_locked")/'
finish_case

# SPEF: cut off in the middle of a net
start_case spef_truncated spef_typ spef_typ
doctor rosarno_drx_typ.spef head -c 30000000
finish_case

# SPEF: one loaded net left out
start_case spef_net spef_typ spef_typ
doctor rosarno_drx_typ.spef awk '/^\*D_NET / && !done && $2 != "*1" { skip = 1; done = 1 }
  skip && /^\*END/ { skip = 0; next } !skip'
finish_case

# SDC: a port that the netlist does not have
start_case sdc_port sdc_func sdc_func
doctor rosarno_drx_func.sdc sed '0,/get_ports {phy_lock}/s//get_ports {phy_locked}/'
finish_case

# SDC: an unclocked flop that is not a spare (a spare flop renamed), whose
# clock pin check_setup lists beside the spares' tied ones
start_case sdc_unclocked sdc_func sdc_func
doctor rosarno_drx.v sed '0,/spare_clk_rx_00_dff_0 /s//extra_clk_rx_00_dff_0 /'
finish_case

# corners: the slow SPEF as extracted, without sign-off's scaling
start_case spef_unscaled corners "liberty_slow liberty_typ liberty_fast corners"
rm -f "$copy/rosarno_drx_slow.spef"
ln -s "$views/rosarno_drx_typ.spef" "$copy/rosarno_drx_slow.spef"
finish_case

# corners: a fast model with the slow delays, as several corners in one session give
start_case model_slow_as_fast corners "liberty_slow liberty_typ liberty_fast corners"
rm -f "$copy/rosarno_drx_fast.lib"
sed -e 's/^\(  nom_temperature *:\) 125.0;/\1 -40.0;/' -e 's/^\(  nom_voltage *:\) 1.08;/\1 1.32;/' \
  -e 's/rosarno_drx_slow/rosarno_drx_fast/' "$views/rosarno_drx_slow.lib" > "$copy/rosarno_drx_fast.lib"
finish_case

# copies: stop-restart results of another database
start_case results_source copies copies
rm -f "$copy/stop_restart"
mkdir "$copy/stop_restart"
ln -s "$views/stop_restart/results.rst" "$copy/stop_restart/"
sed 's/"sha1": "[0-9a-f]*"/"sha1": "000000000000"/' "$views/stop_restart/results.json" \
  > "$copy/stop_restart/results.json"
finish_case

# spares: one spare cell listed 10 um east of its place
start_case spare_moved spares spares
rm -f "$copy/spares"
mkdir "$copy/spares"
ln -s "$views"/spares/* "$copy/spares/"
doctor spares/spare_cells.tsv awk -F '\t' -v OFS='\t' 'NR == 2 { $5 = sprintf("%.3f", $5 + 10) } 1'
finish_case

echo "doctored: ${caught} caught, ${#missed[@]} missed${missed[*]:+ (${missed[*]})}"
[ ${#missed[@]} -eq 0 ]
