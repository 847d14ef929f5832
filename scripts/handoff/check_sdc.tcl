# The written constraints of one mode of rosarno_drx, in OpenSTA on the netlist
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
source [file dirname [info script]]/checks.tcl

foreach lib $::env(HANDOFF_LIBS_SLOW) {
  read_liberty $lib
}
set warnings [problems netlist {
  read_verilog $views/rosarno_drx.v
  link_design rosarno_drx
}]
verdict [expr {[llength $warnings] == 0}] netlist \
  "rosarno_drx.v linked, [llength [get_cells *]] instances[some $warnings]"

set warnings [problems read_sdc {
  read_sdc $views/rosarno_drx_$mode.sdc
}]
verdict [expr {[llength $warnings] == 0}] read_sdc "rosarno_drx_$mode.sdc read[some $warnings]"

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
verdict [expr {$clocks eq [lsort {clk_rx clk_pix_a clk_pix_b pclk clk_ref}]}] clocks [join $clocks {, }]

set report [captured {
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}]
set lines [lmap line [split $report \n] { if {[string trim $line] eq ""} continue; set line }]

# The spare flops (release 1.4) have their clock pins tied low, so
# check_setup lists them as unclocked register pins. Such a pin is expected
# only on a flop named spare_DOMAIN_NN_dff_K whose CLK net a tie-low cell
# drives; any other unclocked pin, and the warning's count if it names one,
# stays in the report.
proc spare_clock_tied {inst} {
  set pin [get_pins -quiet $inst/CLK]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
set spare_pins 0
set kept {}
set header {}
set count 0
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.$} $text -> count]} {
    set header $line
    continue
  }
  if {[regexp {^(spare_[a-z_]+_[0-9]+_dff_[0-9]+)/CLK$} $text -> inst] && [spare_clock_tied $inst]} {
    incr spare_pins
    continue
  }
  lappend kept $line
}
if {$header ne {} && $count != $spare_pins} {
  set kept [linsert $kept 0 $header]
}
verdict [expr {[llength $kept] == 0}] check_setup \
  "[llength $kept] lines from check_setup, besides $spare_pins unclocked clock pins of spare flops tied low[some $kept]"

finish "sdc check"
