#!/usr/bin/env bash
# Hand-off sessions, read-back checks and manifest of rosarno_drx, run by 'make handoff'
#   handoff.sh session SCRIPT LOG OUTPUT...
#   handoff.sh readback WORK [CHECK...]
#   handoff.sh manifest VIEWS SOURCE RUN FILE...
set -euo pipefail
: "${FLOW_HOME:?FLOW_HOME is not set}" "${PDK_ROOT:?PDK_ROOT is not set}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# the stop-restart results of the run, written by the own checks under build/
results=${HANDOFF_RESULTS:-$root/build/results/stop_restart}
spares=${HANDOFF_SPARES:-$root/build/results/spares}

# one OpenROAD session, then every output it owes
session() {
  local script=$1 log=$2
  shift 2
  mkdir -p "$(dirname "$log")"
  for file in "$@"; do
    mkdir -p "$(dirname "$file")"
  done
  rm -f "$@"
  local start=$SECONDS status=0
  (cd "$(dirname "$log")" && openroad -no_splash -threads "${HANDOFF_THREADS:-1}" -exit "$here/$script.tcl") \
    > "$log" 2>&1 || status=$?
  local missing=()
  for file in "$@"; do
    [ -s "$file" ] || missing+=("$(basename "$file")")
  done
  if [ "$status" -ne 0 ] || [ ${#missing[@]} -gt 0 ]; then
    tail -n 20 "$log"
    echo "handoff: $script session failed (exit $status${missing[*]:+, missing or empty: ${missing[*]}}), see $log"
    rm -f "$@"
    exit 1
  fi
  echo "handoff: $script${HANDOFF_CORNER:+ $HANDOFF_CORNER}${HANDOFF_MODE:+ $HANDOFF_MODE} session, $# files, $((SECONDS - start)) s"
}

# read-back checks
check_command() {
  local check=$1 work=$2 views=$HANDOFF_VIEWS
  case $check in
    abstract) argv=(openroad -no_splash -exit "$here/check_abstract.tcl") ;;
    gds) argv=(python3 "$here/check_gds.py" "$views") ;;
    netlists) argv=(python3 "$here/check_views.py" netlists "$views" $HANDOFF_CELL_LEFS) ;;
    liberty_*) argv=(env HANDOFF_CORNER="${check#liberty_}" HANDOFF_CHECK_WORK="$work"
      sta -no_splash -exit "$here/check_liberty.tcl") ;;
    spef_*) argv=(env HANDOFF_CORNER="${check#spef_}" sta -no_splash -exit "$here/check_spef.tcl") ;;
    sdc_*) argv=(env HANDOFF_MODE="${check#sdc_}" sta -no_splash -exit "$here/check_sdc.tcl") ;;
    corners) argv=(python3 "$here/check_views.py" corners "$views" "$work" $HANDOFF_CAP_SCALES) ;;
    copies) argv=(python3 "$here/check_views.py" copies "$views" "$HANDOFF_ODB"
      "$views/constraints/func.sdc=$root/constraints/func.sdc"
      "$views/constraints/shift.sdc=$root/constraints/shift.sdc"
      "$views/stop_restart/results.rst=$results/results.rst"
      "$views/stop_restart/results.json=$results/results.json") ;;
    signoff) argv=(python3 "$here/check_views.py" signoff "$views" $HANDOFF_SIGNOFF_SPEFS) ;;
    spares) argv=(openroad -no_splash -python -exit "$here/check_spares.py" "$views" "$HANDOFF_ODB" "$spares") ;;
    *) return 1 ;;
  esac
}

# Each check runs in its own process. One that fails, crashes or ends
# without its closing line fails the read-back.
readback() {
  local work=$1
  shift
  local checks=("$@")
  if [ ${#checks[@]} -eq 0 ]; then
    checks=(abstract gds netlists liberty_slow liberty_typ liberty_fast spef_slow spef_typ spef_fast
      sdc_func sdc_shift corners copies spares)
    if [ -n "${HANDOFF_SIGNOFF_SPEFS:-}" ]; then
      checks+=(signoff)
    else
      echo "readback: signoff not run, no sign-off parasitics given (HANDOFF_SIGNOFF_PARASITICS)"
    fi
  fi
  mkdir -p "$work"
  local failed=() passed=0
  for check in "${checks[@]}"; do
    local argv=() log=$work/$check.log start=$SECONDS status=0
    rm -f "$log"
    if ! check_command "$check" "$work"; then
      echo "handoff.sh: unknown check $check" >&2
      exit 2
    fi
    (cd "$work" && "${argv[@]}") > "$log" 2>&1 || status=$?
    local items
    items=$(grep -c '^PASS ' "$log" || true)
    if [ "$status" -eq 0 ] && [ "$items" -gt 0 ] && grep -q ': every item passed$' "$log" \
        && ! grep -q '^FAIL ' "$log"; then
      echo "readback: $check PASS, $items items, $((SECONDS - start)) s"
      passed=$((passed + 1))
    else
      echo "readback: $check FAIL (exit $status), see $log"
      grep '^FAIL ' "$log" | cut -c 1-400 | head -n 5 | sed 's/^/  /' || true
      grep -q '^FAIL ' "$log" || tail -n 3 "$log" | cut -c 1-400 | sed 's/^/  /'
      failed+=("$check")
    fi
  done
  echo "readback: $passed passed, ${#failed[@]} failed${failed[*]:+ (${failed[*]})}"
  [ ${#failed[@]} -eq 0 ]
}

# source and corner of each view
describe() {
  local file=$1 source=$2
  local odb="$source/6_final.odb (sha1 $database)"
  local extraction="OpenRCX, $(basename "$HANDOFF_RCX_RULES"), capacitance times"
  case $file in
    rosarno_drx.gds) printf '%s\t%s\t%s' "$source/6_final.gds" "copy" "-" ;;
    rosarno_drx.lef) printf '%s\t%s\t%s' "$odb" "write_abstract_lef -bloat_occupied_layers" "-" ;;
    rosarno_drx.v) printf '%s\t%s\t%s' "$odb" "write_verilog, physical-only cells removed" "-" ;;
    rosarno_drx_physical.v) printf '%s\t%s\t%s' "$odb" "write_verilog, every cell" "-" ;;
    rosarno_drx_power.v) printf '%s\t%s\t%s' "$odb" "write_verilog -include_pwr_gnd, every cell" "-" ;;
    rosarno_drx_pins.tsv) printf '%s\t%s\t%s' "$odb" "pin centres by edge" "-" ;;
    rosarno_drx_*.spef)
      local corner=${file#rosarno_drx_}
      corner=${corner%.spef}
      printf '%s\t%s\t%s' "$odb" "$extraction $(scale_of "$corner"), resistance as extracted" "$corner" ;;
    rosarno_drx_func.sdc|rosarno_drx_shift.sdc)
      local mode=${file#rosarno_drx_}
      printf '%s\t%s\t%s' "constraints/$mode" "write_sdc after the tree, slow and fast parasitics" "slow fast" ;;
    rosarno_drx_*.lib)
      local corner=${file#rosarno_drx_}
      corner=${corner%.lib}
      printf '%s\t%s\t%s' "$odb constraints/func.sdc rosarno_drx_$corner.spef" \
        "write_timing_model, functional mode, no port drivers or loads" "$corner" ;;
    constraints/func.sdc) printf '%s\t%s\t%s' "constraints/func.sdc" "copy, sources /opt/signoff/sdc.tcl" "-" ;;
    constraints/shift.sdc) printf '%s\t%s\t%s' "constraints/shift.sdc" "copy" "-" ;;
    spares/*)
      printf '%s\t%s\t%s' "build/results/spares/${file#spares/}" \
        "copy, scripts/spare_report.py on $odb" "-" ;;
    stop_restart/*)
      printf '%s\t%s\t%s' "build/results/stop_restart/${file#stop_restart/}" \
        "copy, scripts/netlist_sims.sh on the netlist of $(results_source)" "typ" ;;
    *) printf '%s\t%s\t%s' "-" "-" "-" ;;
  esac
}

scale_of() {
  local item
  for item in $HANDOFF_CAP_SCALES; do
    if [ "${item%%=*}" = "$1" ]; then
      echo "${item#*=}"
      return
    fi
  done
  echo "?"
}

results_source() {
  python3 -c 'import json, sys; source = json.load(open(sys.argv[1]))["netlist"]["source"]
print(f"database sha1 {source['\''sha1'\'']}, commit {source['\''commit'\'']}")' \
    "$results/results.json"
}

# every view present and non-empty, then the manifest
manifest() {
  local views=$1 source=$2 run=$3
  shift 3
  local table=$views/manifest.tsv
  rm -f "$table"
  if [ -z "$run" ]; then
    echo "handoff: no run named for the manifest"
    exit 1
  fi
  local missing=()
  for file in "$@"; do
    [ -s "$views/$file" ] || missing+=("$file")
  done
  if [ ${#missing[@]} -gt 0 ]; then
    echo "handoff: missing or empty views: ${missing[*]}"
    exit 1
  fi

  local commit tree=clean
  database=$(sha1sum "$source/6_final.odb" | cut -c 1-12)
  commit=$(git -C "$root" rev-parse HEAD)
  if ! git -C "$root" diff --quiet HEAD; then
    tree=modified
  fi
  {
    printf 'file\tbytes\tsha256\tsource\tmade by\tcorner\trun\tcommit\twork tree\n'
    for file in "$@"; do
      printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$views/$file")" \
        "$(sha256sum "$views/$file" | cut -d ' ' -f 1)" "$(describe "$file" "$source")" \
        "$run" "$commit" "$tree"
    done
  } > "$table"
  echo "handoff: $# views in $views, run $run, commit $commit ($tree), database sha1 $database"
}

command=$1
shift
case $command in
  session) session "$@" ;;
  readback) readback "$@" ;;
  manifest) manifest "$@" ;;
  *) echo "handoff.sh: unknown command $command" >&2; exit 2 ;;
esac
