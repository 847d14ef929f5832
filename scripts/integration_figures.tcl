# Clock insertion and worst slack per clock at one corner in one mode, and the pin table,
# for the integration notes
#   run by scripts/integration_figures.py, one OpenROAD session per corner and mode

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set corner [setting INTEGRATION_CORNER]
set mode   [setting INTEGRATION_MODE]
set odb_file [setting INTEGRATION_ODB]
set sdc_file [setting INTEGRATION_SDC]
set out_dir  [setting INTEGRATION_OUT]
set parasitics [setting INTEGRATION_PARASITICS]
file mkdir $out_dir

# libraries and database
foreach lib [setting INTEGRATION_LIBS] {
  if {![file readable $lib]} { error "missing library $lib" }
  read_liberty $lib
}
if {![file readable $odb_file]} { error "missing database $odb_file" }
read_db $odb_file
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# pins
# The edge is the side of the die that the pin box touches, and the position
# is the centre of the box from the die's southwest corner.
if {[info exists ::env(INTEGRATION_PINS)] && $::env(INTEGRATION_PINS) eq "1"} {
  set die [$block getDieArea]
  set table [open $out_dir/pins.tsv w]
  puts $table "pin\tdirection\tedge\tlayer\tx_um\ty_um\twidth_um\tdepth_um"
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
      error "[$bterm getName] has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[llength $edges] != 1} {
      error "[$bterm getName] touches [llength $edges] edges of the die"
    }
    set edge [lindex $edges 0]
    if {$edge in {south north}} {
      set width [$box getDX]
      set depth [$box getDY]
    } else {
      set width [$box getDY]
      set depth [$box getDX]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] \
      [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale - [$die xMin] / double($scale)}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale - [$die yMin] / double($scale)}] \
      [expr {$width / double($scale)}] [expr {$depth / double($scale)}]]
  }
  close $table
  puts "pins: [llength [$block getBTerms]] ports, power and ground left out"

  # TopMetal1 supply straps, which the chip's TopMetal2 straps cross
  set table [open $out_dir/straps.tsv w]
  puts $table "net\tlayer\tx_um\twidth_um\ty_low_um\ty_high_um"
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set spans {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box getDY] <= [$box getDX]} continue
        dict lappend spans [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]] \
          [list [$box yMin] [$box yMax]]
      }
    }
    if {![dict size $spans]} { error "$net_name has no TopMetal1 strap" }
    foreach key [lsort -integer -index 0 [dict keys $spans]] {
      lassign $key centre width
      set low [tcl::mathfunc::min {*}[lmap span [dict get $spans $key] { lindex $span 0 }]]
      set high [tcl::mathfunc::max {*}[lmap span [dict get $spans $key] { lindex $span 1 }]]
      puts $table [format "%s\tTopMetal1\t%.3f\t%.3f\t%.3f\t%.3f" $net_name \
        [expr {($centre - [$die xMin]) / double($scale)}] [expr {$width / double($scale)}] \
        [expr {($low - [$die yMin]) / double($scale)}] [expr {($high - [$die yMin]) / double($scale)}]]
    }
  }
  close $table
}

# parasitics
switch $parasitics {
  spef {
    set spef_file [setting INTEGRATION_SPEF]
    if {![file readable $spef_file]} { error "missing SPEF $spef_file" }
    read_spef $spef_file
    set parasitics_note "SPEF [file tail $spef_file]"
  }
  extract {
    set rules [setting INTEGRATION_RCX_RULES]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    # The extraction stays in the database until it is read back as SPEF.
    set spef_file $out_dir/extracted_${corner}_${mode}.spef
    write_spef $spef_file
    file delete rosarno_drx.totCap
    read_spef $spef_file
    set parasitics_note "OpenRCX with [file tail $rules]"
  }
  default { error "INTEGRATION_PARASITICS must be spef or extract, not $parasitics" }
}

# A driver without parasitics counts only where its net has a load: the
# SRAM outputs, the tree's dummy loads and the unread APB inputs drive none.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "cannot find unannotated driver $name"
  }
  # an unconnected pin gives the null handle
  if {$net eq "" || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
}

# constraints of the mode after the tree
# Test inputs are held as the mode holds them, and the insertion is a figure
# of the tree itself, so the OCV derates are taken out before measuring.
unset -nocomplain ::env(TEST_INPUTS_FREE)
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# worst slack per clock, with the derates, as sign-off times it
# The SPEF is read again after the constraints, as sign-off reads it, because
# the mean-arrival budgets already time the design while the constraints load.
if {[info exists ::env(INTEGRATION_SLACK)] && $::env(INTEGRATION_SLACK) eq "1"} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef_file
  set table [open $out_dir/slack_${corner}_${mode}.tsv w]
  puts $table "corner\tmode\tside\tclock\tendpoints\tworst_ns\tendpoint"
  set count {}
  foreach side {max min} {
    # A path counts under its capture clock, or else under its launch clock.
    # A bounded path from an input port to an unclocked pin has neither ("-").
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      if {$clock eq "NULL"} { set clock [get_property $end startpoint_clock] }
      set name [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
      set slack [expr {[$end slack] * 1e9}]
      dict incr count $side,$name
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [get_full_name [$end pin]]]
      }
    }
    dict for {name found} $worst {
      lassign $found slack pin
      puts $table [format "%s\t%s\t%s\t%s\t%d\t%.6f\t%s" $corner $mode $side $name [dict get $count $side,$name] \
        $slack $pin]
    }
    puts [format "integration figures: worst %s slack %.6f ns" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  }
  close $table
}

unset_timing_derate
sta::worst_slack_cmd max

# sinks: register and latch clock pins, and the clock pins of every macro
# The spare flops, whose clock pins are tied low, are left out by their name,
# apart from those that a metal-only change names as used ($SPARES_USED).
set spare_prefix spare_
set used_spares [split [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}] ,]
set sinks {}
set spares 0
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match $spare_prefix* [get_full_name $pin]] && [file dirname [get_full_name $pin]] ni $used_spares} {
    incr spares
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_name $clock] [get_full_name $source]
  }
}

# early and late arrival of each clock's rising edge at each sink
# Paths are taken at either transition of the pin and kept when they start
# at the rising edge, so a sink behind an inversion counts too.
set early {}
set late {}
dict for {name pin} $sinks {
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} continue
          if {$edge ne "^" || ![dict exists $clock_of_port $clock]} continue
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
          if {$side eq "min"} {
            if {![dict exists $early $clock $name] || $time < [dict get $early $clock $name]} {
              dict set early $clock $name $time
            }
          } else {
            if {![dict exists $late $clock $name] || $time > [dict get $late $clock $name]} {
              dict set late $clock $name $time
            }
          }
        }
        $paths finish
      }
    }
  }
}

# insertion by clock port
set table [open $out_dir/insertion_${corner}_${mode}.tsv w]
puts $table "corner\tmode\tclock\tport\tsinks\tmacro_pins\tmin_ns\tmax_ns\tregister_mean_ns\tskew_ns\tparasitics"
foreach clock [lsort [dict keys $clock_of_port]] {
  if {![dict exists $late $clock]} { error "$clock reaches no sink" }
  set names [dict keys [dict get $late $clock]]
  set low [tcl::mathfunc::min {*}[dict values [dict get $early $clock]]]
  set high [tcl::mathfunc::max {*}[dict values [dict get $late $clock]]]
  set registers {}
  set macros 0
  foreach name $names {
    if {[dict exists $macro_pins $name]} {
      incr macros
    } else {
      lappend registers [expr {([dict get $early $clock $name] + [dict get $late $clock $name]) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $table [format "%s\t%s\t%s\t%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $corner $mode $clock \
    [dict get $clock_of_port $clock] [llength $names] $macros $low $high $mean [expr {$high - $low}] \
    $parasitics_note]
}
close $table

# clock arrival at the port registers of each interface
set interfaces {
  phy_downlink clk_rx  in  {phy_rx_data[*] phy_rx_valid}
  phy_uplink   clk_rx  out {phy_tx_data[*] phy_tx_valid}
  panel_a      clk_pix_a out {pa_rgb[*] pa_hsync pa_vsync pa_de}
  panel_b      clk_pix_b out {pb_rgb[*] pb_hsync pb_vsync pb_de}
  apb_in       pclk    in  {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}
  apb_out      pclk    out {apb_rdata[*] apb_ready apb_slverr}
}
set clock_pin_of {}
dict for {name pin} $sinks {
  dict lappend clock_pin_of [get_full_name [get_cells -of_objects $pin]] $name
}
set table [open $out_dir/ports_${corner}_${mode}.tsv w]
puts $table "corner\tmode\tinterface\tclock\tports\tregisters\tother_endpoints\tmin_ns\tmax_ns"
foreach {interface clock direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set path_ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set property endpoint
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set property startpoint
  }
  # Clock-gate enables end paths too, and are no port registers.
  set registers {}
  set gates 0
  foreach path_end $path_ends {
    set pin [get_property $path_end $property]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pin_of $cell]} {
      incr gates
      continue
    }
    foreach name [dict get $clock_pin_of $cell] {
      if {[dict exists $late $clock $name]} { dict set registers $name 1 }
    }
  }
  if {![dict size $registers]} { error "$interface: no register on $clock" }
  set times_low {}
  set times_high {}
  foreach name [dict keys $registers] {
    lappend times_low [dict get $early $clock $name]
    lappend times_high [dict get $late $clock $name]
  }
  puts $table [format "%s\t%s\t%s\t%s\t%d\t%d\t%d\t%.4f\t%.4f" $corner $mode $interface $clock [llength $ports] \
    [dict size $registers] $gates [tcl::mathfunc::min {*}$times_low] [tcl::mathfunc::max {*}$times_high]]
}
close $table

puts "integration figures: $corner $mode, [dict size $sinks] sinks, $spares spare flops left out, parasitics $parasitics_note"
