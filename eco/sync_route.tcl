# Routing step of the sync polarity ECO: detailed routing and antennas, then
# in a second run the fill
# With SYNC_FROM_ROUTED=1 the step fills the routed database that it saved.
source $::env(SCRIPTS_DIR)/load.tcl
set from_routed [expr {[info exists ::env(SYNC_FROM_ROUTED)] && $::env(SYNC_FROM_ROUTED)}]
array set loaded {}
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(RESULTS_DIR)/6_0_sync.odb
foreach inst [[[$placed_db getChip] getBlock] getInsts] {
  set loaded([$inst getName]) 1
}
odb::dbDatabase_destroy $placed_db
load_design [expr {$from_routed ? "6_0_sync_routed.odb" : "6_0_sync.odb"}] 6_0_sync.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(RESULTS_DIR)/6_0_sync_cells.tcl
array set new_cell {}
foreach name $new_cells {
  set new_cell($name) 1
}

# detailed routing
# Only the nets that the change touches lost their wires in the first step.
# The router can route them with every other wire in place (SYNC_ROUTE=keep),
# but it then rips up and reroutes a few hundred untouched nets around the new
# wires, clock trunks among them, and the changed clock latencies cost more
# setup and hold than the release has. So every signal wire is removed and the
# design is routed again along the global routes, as in the timing ECO stage.
proc markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

if {!$from_routed} {
  set route_mode [expr {[info exists ::env(SYNC_ROUTE)] ? $::env(SYNC_ROUTE) : "full"}]
  set removed 0
  foreach net [$block getNets] {
    if {$route_mode ne "keep" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "sync: routing mode $route_mode, wires of $removed nets removed"

  # Start cells stay locked while antenna repair places its diodes.
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists new_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set report $::env(REPORTS_DIR)/6_sync_drc.rpt
  set route_args [list -or_seed $::env(OR_SEED) -output_drc $report -verbose 1]
  detailed_route {*}$route_args
  puts "sync: [markers $report] markers after the first routing"
  set rounds 0
  # The antenna repair allows congestion as the global routes do, since
  # otherwise it marks the guides congested where the routes have overflow,
  # and the detailed router then stops on DRT-0352 (flow/eco.tcl).
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
  puts "sync: [markers $report] markers after $rounds rounds of antenna repair"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The fill runs as a step of its own, from this database.
  write_db $::env(RESULTS_DIR)/6_0_sync_routed.odb
  exit
}

# fill
# Start fill cells go back where they fit. The sites that a removed one
# leaves free beside a new cell or antenna diode get one-site fill cells.
array set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists new_cell($name)] || ![info exists loaded($name)]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc blocker {y left right} {
  if {[info exists ::taken($y)]} {
    foreach span $::taken($y) {
      lassign $span span_left span_right cell_name
      if {$span_left < $right && $span_right > $left} {
        return $cell_name
      }
    }
  }
  return ""
}

set site_fill [$db findMaster sg13g2_fill_1]
set site_width [$site_fill getWidth]
set restored 0
set given_way 0
set site_fills 0
foreach entry $start_fill {
  lassign $entry name master x y orient
  set lib_cell [$db findMaster $master]
  set x_end [expr {$x + [$lib_cell getWidth]}]
  set cell_name [blocker $y $x $x_end]
  if {$cell_name eq ""} {
    set inst [odb::dbInst_create $block $lib_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  puts "sync: fill cell $name gives way to $cell_name"
  incr given_way
  for {set site $x} {$site < $x_end} {incr site $site_width} {
    if {[blocker $y $site [expr {$site + $site_width}]] eq ""} {
      incr site_fills
      set inst [odb::dbInst_create $block $site_fill "SYNC_FILL_$site_fills"]
      $inst setOrient $orient
      $inst setLocation $site $y
      $inst setPlacementStatus PLACED
    }
  }
}
puts "sync: $restored fill cells put back, $given_way gave way to new cells, $site_fills one-site fill cells added"
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# timing on the extracted wires, scaled as sign-off scales them
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/6_sync.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > [file rootname $spef]_$corner.spef
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
set_propagated_clock [all_clocks]
puts "sync: final, on the extracted wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
