# Netlist and cell models for the netlist simulations, sourced by their run.sh
# with ROOT set

FINAL_ODB=${FINAL_ODB:-$ROOT/build/flow/results/ihp-sg13g2/rosarno_drx/eco/6_final.odb}
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CLOCK_GATE_MODEL=$ROOT/tests/netlist/sg13g2_slgcp_1.sv

# netlist_from <database.odb | netlist.v> <folder>
# Writes <folder>/netlist.v and <folder>/source.json, which names the input,
# its checksum and date, and the repository commit.
netlist_from() {
  local input=$1 folder=$2
  mkdir -p "$folder"
  rm -f "$folder/netlist.v" "$folder/source.json"
  [ -f "$input" ] || { echo "netlist: no database or netlist $input"; return 1; }
  input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
  case "$input" in
    *.odb)
      ODB=$input NETLIST=$folder/netlist.v openroad -no_init -no_splash -exit "$ROOT/tests/netlist/write_netlist.tcl" \
        > "$folder/write_netlist.log" 2>&1
      if [ $? -ne 0 ] || [ ! -s "$folder/netlist.v" ] || ! grep -q "^write_netlist:" "$folder/write_netlist.log"; then
        tail -20 "$folder/write_netlist.log"
        echo "netlist: write_verilog from $input failed"
        rm -f "$folder/netlist.v"
        return 1
      fi
      grep "^write_netlist:" "$folder/write_netlist.log"
      ;;
    *)
      cp "$input" "$folder/netlist.v"
      echo "write_netlist: netlist given as $input" > "$folder/write_netlist.log"
      ;;
  esac
  python3 - "$input" "$FINAL_ODB" "$ROOT" "$folder" <<'PYTHON'
import hashlib, json, pathlib, subprocess, sys, time
source, final, root, folder = (pathlib.Path(x) for x in sys.argv[1:])
git = lambda *a: subprocess.run(["git", "-C", str(root), *a], capture_output=True, text=True).stdout
name = str(source.relative_to(root)) if source.is_relative_to(root) else str(source)
note = pathlib.Path(folder, "write_netlist.log").read_text().splitlines()[-1]
changed = [line[3:] for line in git("status", "--porcelain", "--", "rtl", "flow", "constraints", "design.json").splitlines()]
json.dump(dict(
    path=name,
    kind="database" if source.suffix == ".odb" else "netlist",
    final=source.resolve() == final.resolve() if final.exists() else False,
    final_path=str(final.relative_to(root)) if final.is_relative_to(root) else str(final),
    sha1=hashlib.sha1(source.read_bytes()).hexdigest()[:12],
    date=time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime)),
    commit=git("rev-parse", "--short", "HEAD").strip(),
    changed=changed,
    removed=note.split(", leaving out ")[-1].replace(" ()", "") if "leaving out" in note else "",
), open(folder / "source.json", "w"), indent=1)
PYTHON
}

# liberty_cells <folder>
# The kit's Verilog cells clock their flops through the delayed nets of their
# timing checks, which Verilator leaves undriven. The cells are written from
# the Liberty file instead, and the clock gate, which has no function there,
# comes from its own model.
liberty_cells() {
  local folder=$1
  mkdir -p "$folder"
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $folder/cells.v" \
    > "$folder/cells.log" 2>&1 || { cat "$folder/cells.log"; echo "netlist: cell models from $LIBERTY failed"; return 1; }
}
