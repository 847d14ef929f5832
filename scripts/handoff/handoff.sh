#!/usr/bin/env bash
# Hand-off sessions and manifest of rosarno_drx, run by 'make handoff'
#   handoff.sh session SCRIPT LOG OUTPUT...
#   handoff.sh manifest VIEWS SOURCE FILE...
set -euo pipefail
: "${FLOW_HOME:?FLOW_HOME is not set}" "${PDK_ROOT:?PDK_ROOT is not set}"
here=$(cd "$(dirname "$0")" && pwd)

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

# source and corner of each view
describe() {
  local file=$1 source=$2 parasitics=$HANDOFF_PARASITICS
  local odb=$source/6_final.odb
  case $parasitics in
    extract) parasitics="OpenRCX, $(basename "$HANDOFF_RCX_RULES") (nominal RC, the platform's only rules)" ;;
    placement) parasitics="placement estimate" ;;
  esac
  case $file in
    rosarno_drx.gds) printf '%s\t%s\t%s' "$source/6_final.gds" "copy" "-" ;;
    rosarno_drx.lef) printf '%s\t%s\t%s' "$odb" "write_abstract_lef -bloat_occupied_layers" "-" ;;
    rosarno_drx.v) printf '%s\t%s\t%s' "$odb" "write_verilog, physical-only cells removed" "-" ;;
    rosarno_drx_physical.v) printf '%s\t%s\t%s' "$odb" "write_verilog, every cell" "-" ;;
    rosarno_drx_power.v) printf '%s\t%s\t%s' "$odb" "write_verilog -include_pwr_gnd, every cell" "-" ;;
    rosarno_drx_*.spef)
      local corner=${file#rosarno_drx_}
      printf '%s\t%s\t%s' "$odb" "$parasitics" "${corner%.spef}" ;;
    rosarno_drx_func.sdc|rosarno_drx_shift.sdc)
      local mode=${file#rosarno_drx_}
      printf '%s\t%s\t%s' "constraints/$mode" "write_sdc after the tree, slow and fast parasitics" "slow fast" ;;
    rosarno_drx_*.lib)
      local corner=${file#rosarno_drx_}
      corner=${corner%.lib}
      printf '%s\t%s\t%s' "$odb constraints/func.sdc rosarno_drx_$corner.spef" \
        "write_timing_model, functional mode, no port drivers or loads" "$corner" ;;
    func.sdc) printf '%s\t%s\t%s' "constraints/$file" "copy, sources /opt/signoff/sdc.tcl" "-" ;;
    shift.sdc) printf '%s\t%s\t%s' "constraints/$file" "copy" "-" ;;
    *) printf '%s\t%s\t%s' "-" "-" "-" ;;
  esac
}

# every view present and non-empty, then the manifest
manifest() {
  local views=$1 source=$2
  shift 2
  local table=$views/manifest.tsv
  rm -f "$table"
  local missing=()
  for file in "$@"; do
    [ -s "$views/$file" ] || missing+=("$file")
  done
  if [ ${#missing[@]} -gt 0 ]; then
    echo "handoff: missing or empty views: ${missing[*]}"
    exit 1
  fi

  local commit
  commit=$(git rev-parse --short=12 HEAD)
  if ! git diff --quiet HEAD -- flow/handoff.mk constraints scripts/handoff; then
    commit="$commit+modified"
  fi
  {
    printf 'file\tbytes\tsource\tmade by\tcorner\tcommit\n'
    for file in "$@"; do
      printf '%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$views/$file")" \
        "$(describe "$file" "$source")" "$commit"
    done
  } > "$table"
  echo "handoff: $# views in $views, commit $commit"
}

command=$1
shift
case $command in
  session) session "$@" ;;
  manifest) manifest "$@" ;;
  *) echo "handoff.sh: unknown command $command" >&2; exit 2 ;;
esac
