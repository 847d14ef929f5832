#!/bin/sh
# Quick synthesis and timing of each pixel engine with its FIFO at the slow corner.
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=$ROOT/rtl
OUT=${OUT_DIR:-$ROOT/build/pixel/timing}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB=$KIT/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export TMPDIR=/tmp
mkdir -p "$OUT"
status=0

for stream in "a 32 4 10.101 0.304" "b 16 2 22.222 0.667"; do
  set -- $stream

  cat > "$OUT/synth_$1.ys" <<SCRIPT
read_liberty -lib $LIB
read_liberty -lib $SRAM_LIB
read_slang -G P=$2 -G BANKS=$3 --top pixel_top $RTL/sync_2ff.sv $RTL/clock_gate.sv $RTL/sram_2p_512x32.sv $RTL/stream_fifo.sv $RTL/pixel_timing.sv $RTL/pixel_fetch.sv $RTL/pixel_unpack.sv $RTL/pixel_engine.sv $ROOT/tests/unit/pixel/pixel_top.sv
synth -top pixel_top -flatten
dfflibmap -liberty $LIB
abc -liberty $LIB -D 9000
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $LIB -liberty $SRAM_LIB
write_verilog -noattr $OUT/netlist_$1.v
SCRIPT
  yosys -q -l "$OUT/yosys_$1.log" "$OUT/synth_$1.ys" > /dev/null 2>&1 || { echo "FAIL stream $1: synthesis"; status=1; continue; }

  # ideal clocks and no wires, high-fanout nets buffered
  cat > "$OUT/timing_$1.tcl" <<SCRIPT
read_lef $KIT/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $KIT/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $LIB
read_liberty $SRAM_LIB
read_verilog $OUT/netlist_$1.v
link_design pixel_top

create_clock -name clk_pix -period $4 [get_ports clk_pix]
create_clock -name clk_rx -period 8.333 [get_ports clk_rx]
set_clock_groups -asynchronous -group clk_pix -group clk_rx
set_clock_uncertainty -setup $5 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 2.5 -clock clk_rx [get_ports {wr_en wr_addr* wr_data*}]
set_output_delay [expr {$4 * 0.5}] -clock clk_pix [get_ports {rgb* hsync vsync de}]

repair_design
report_checks -path_delay max -group_path_count 2 -digits 3
report_checks -path_delay min -digits 3 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
SCRIPT
  openroad -no_splash -exit "$OUT/timing_$1.tcl" > "$OUT/timing_$1.log" 2>&1 || { echo "FAIL stream $1: timing run"; status=1; continue; }

  cells=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$OUT/yosys_$1.log" | tail -1 | awk '{print $1}')
  setup=$(grep "worst slack max" "$OUT/timing_$1.log" | awk '{print $4}')
  hold=$(grep "worst slack min" "$OUT/timing_$1.log" | awk '{print $4}')
  echo "stream $1: $cells cells with macros, setup slack $setup ns, hold slack $hold ns (ideal clocks)"
  case "$setup" in
    -*|"") status=1 ;;
  esac
done

exit $status
