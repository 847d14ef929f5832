# Timing ECO on the routed database, run by 'make eco' inside the flow's
# environment. It reads the base variant's final database, repairs what the
# extracted wires show, routes the changed nets globally, repairs slew,
# capacitance and hold on the global routes, routes the design in detail
# again along them, and leaves 6_1_fill.odb for the flow's final report and
# GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]

# net names
# A net that carries an instance's name makes a SPEF node such as NAME:12
# read as a pin of that instance, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# parasitics of the routed wires
# Sign-off times the slow corner with the extracted capacitance scaled by
# 1.12 and the fast one by 0.88 (the SPEF's C_UNIT), and so does the repair.
define_process_corner -ext_model_index 0 X
proc extract {} {
  set spef $::env(RESULTS_DIR)/6_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > [file rootname $spef]_$corner.spef
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
set_propagated_clock [all_clocks]
extract

# incremental global routing from the base's guides
# The database keeps the global routes that the base was routed from. The
# global router follows every edit from here on and routes only the nets
# that change, so the detailed router later follows the base's routes for
# every other net. Its routes are loaded before the first edit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] grt_layers.tcl]
remove_fillers
# -allow_congestion: the routes that the repairs update incrementally may
# overflow as the closing global route may (GLOBAL_ROUTE_ARGS); without it the
# router stops the repair with GRT-0232 (run r36: a total overflow of 9 on
# Metal2 and Metal4 after the hold repair on the global routes), and the
# detailed router clears such overflow (r34: 1, r35: 7, both routed clean).
global_route -start_incremental -allow_congestion
if {![grt::have_routes]} {
  error "eco: the database holds no global routes"
}
array set ::routed_place {}
foreach inst [$block getInsts] {
  set ::routed_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The base's global routes end before the antenna diodes that its router
# added. A diode outside its net's guides is moved and put back, so that the
# global router routes that net again.
set nudged 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set covered 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 1}] $y
      $inst setLocation $x $y
      incr nudged
    }
  }
}
puts "eco: $nudged antenna diodes outside their nets' global routes"

# Legalization moves only new and resized cells: every cell that is still
# as routed is locked around it, so that its nets keep their routes.
proc legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::routed_place($name)]
        && $::routed_place($name) eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "eco: [llength $locked] cells locked during legalization"
}

# delay chains of the clock trees trimmed on the extracted wires
source [file join [file dirname [info script]] clock_trim.tcl]
trim_clock_chains 0.1

puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# port buffers
# The scan ports come after the flow's port buffering, so their flops and
# gates meet the port directly. Each such port gets a buffer beside its pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set logic {}
      break
    }
    if {![string match sg13g2_antenna* $master]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic] || ([llength $logic] == 1
      && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $logic 0] getInst] getMaster] getName]])} {
    continue
  }
  lassign [lindex [$bterm getBPins] 0] bpin
  set box [$bpin getBBox]
  set name "port_buffer_$buffered"
  set inst [odb::dbInst_create $block $port_buffer $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    # A net that bears the port's name and no longer reaches the port would
    # be written as the port in the netlist: in run r35 the net scan_out[6]
    # fed port_buffer_15 and a synchronizer, and the netlist closed a loop
    # through the port. The inner net takes the port's name.
    if {[$net getName] eq [$bterm getName]} {
      $net rename "${name}_in"
      $inner rename [$bterm getName]
    }
  }
  incr buffered
}
puts "eco: $buffered ports buffered"
# No net other than a port's own may bear a port's name.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    error "eco: net [$bterm getName] does not reach the port of that name"
  }
}

# The nets between the ports and their buffers stay as they are through the
# repairs below, so that each port keeps its buffer beside its pin and any
# hold delay goes behind it. With a hold margin of 0.15 ns, the repair on the
# global routes put an sg13g2_dlygate4sd3_1 between apb_sel and its buffer
# in a trial on the base of run r22, and the sync polarity ECO then found no
# buffer on that port.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
puts "eco: [llength $port_nets] port nets kept out of the repairs"

# repair on the extracted wires
# The nets that the repair makes have no wire load until they are routed,
# so slew and capacitance get 20% margins and hold 0.1 ns. Setup gets the
# margin of DRX_ECO_SETUP_MARGIN, since the routing that follows moves it.
repair_design -slew_margin 20 -cap_margin 20
source [file join [file dirname [info script]] macro_inputs.tcl]
drx_macro_input_slew 0.8 ""
source [file join [file dirname [info script]] cap_split.tcl]
# SRAM outputs are split above 70% of their limit: the detailed routing
# below can take an unchanged SRAM output's wire up to 1.48 times its base
# figure (run r17), and 0.7 x 64 fF leaves room for that on the nets seen.
# Standard cells above 70% of their limits take a larger size first. Nets of
# more than 0.2 pF grew by up to 1.25 in r17's routing, and in a trial with a
# 25% margin a scan flop's output at 74% of its limit gained an antenna
# diode and a detour, and grew by 1.38 to 303 fF. A trial at 60% upsized
# 503 cells and lost 0.18 ns of setup against the one at 75% (202 cells).
# Drivers near a limit without a larger size are split as well.
set unsized [upsize_near_limit 0.3]
upsize_long_flops 0.4 700
split_long_nets sg13g2_buf_4 0.3 $unsized
repair_timing -setup -setup_margin $::env(DRX_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(DRX_ECO_HOLD_MARGIN) -repair_tns 100
legalize
puts "eco: after repair on the extracted wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# global routes of the changed nets
# Every signal wire is then removed, and the detailed router routes the
# design again along the global routes.
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# repair on the global routes
# The repair's new nets had no wires on the extracted layout, so slew, capacitance
# and hold are repaired once more on the global-route estimate, with margins
# of 30% on slew and 40% on capacitance, and hold repair may not take a path
# below 0.3 ns of setup. A second pass repairs what the first one leaves.
# (With 30% on capacitance, a buffer that this repair placed, fanout17020,
# read 306.9 fF against 300 at sign-off after routing, in a trial.)
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
puts "eco: on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Hold is repaired to DRX_ECO_HOLD_MARGIN_GRT: in run r22 this repair left
# hold at +0.101 ns on these routes and the routed result read +0.026 ns.
# The global-route estimate reads setup about 0.3 ns high (r22: +0.446 ns
# here, +0.148 ns routed), so hold repair may not take a path below 0.45 ns.
repair_design -slew_margin 30 -cap_margin 40
repair_design -slew_margin 30 -cap_margin 40
# An sg13g2_buf_1 on a long signal net takes sg13g2_buf_4. The repair reads
# a net it has just made without a route, and in run r22 an sg13g2_buf_1
# that it placed beside its driver (load_slew16979) drove 1.1 mm of wire to
# one load and read 313.6 fF against 300 at sign-off. (Barring sg13g2_buf_1
# from this repair with set_dont_use was tried on r22's base: the repair
# then legalized all 47,322 cells, the global routes that followed had 12
# overflows on Metal2, and the detailed router stopped on DRT-0352 after the
# antenna repair.)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {$hpwl > 400} {
    $inst swapMaster $buf4
    puts [format "eco: %s drives %.0f um, sg13g2_buf_1 to sg13g2_buf_4" [$inst getName] $hpwl]
    incr swapped
  }
}
puts "eco: $swapped sg13g2_buf_1 on long nets resized"
repair_timing -hold -hold_margin $::env(DRX_ECO_HOLD_MARGIN_GRT) -setup_margin 0.45 -repair_tns 100

# clock nets over the fanout limit
# The tree builder can give a root buffer up to 16 loads (clkbuf_0_clk_ref).
# Its loads are split by position between buffers of their own.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name "[$net getName]_split_$g"
    set inst [odb::dbInst_create $block $clock_buffer $name]
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
  }
  puts "eco: [$net getName] split into $groups branches of at most $size loads"
  incr split
}
puts "eco: $split clock nets split"

legalize
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "eco: after repair on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

foreach net $port_nets {
  $net setDoNotTouch 0
}

# detailed routing
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco: $guided nets with guides for the detailed router"

# detailed routing, then antennas
set route_args [list -or_seed $::env(OR_SEED) -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
# The antenna repair routes its nets again globally and may leave overflow,
# as the global routes above may (GLOBAL_ROUTE_ARGS has -allow_congestion).
# Without -allow_congestion it marks the guides congested, and the detailed
# router then refuses them: in a trial of this stage on the base of run r22,
# the global routes before detailed routing had 12 overflows on Metal2, the
# detailed router ended with no violation, the antenna repair put 207 diodes
# on 169 nets, and detailed_route stopped on DRT-0352.
# Each round leaves fewer nets: 164, 7, 2, 0 in run r34 and 139, 10, 2, 1 in
# run r35, whose last net stayed. Up to six rounds are run. A pin still in
# violation then gets an antenna buffer (flow/antenna_buffers.tcl), and up to
# two more rounds follow; a net left after them stops the stage.
while {[check_antennas] && $rounds < 6} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  source [file join [file dirname [info script]] antenna_buffers.tcl]
  set report $::env(REPORTS_DIR)/6_eco_antenna_left.rpt
  check_antennas -report_violating_nets -report_file $report
  global_route -start_incremental -allow_congestion
  set buffers [antenna_buffers $report]
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route {*}$route_args
  puts "eco: $buffers antenna buffers after $rounds repair rounds"
  while {[check_antennas] && $rounds < 8} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
}
if {[check_antennas]} {
  error "eco: antenna violations left after $rounds repair rounds"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set_propagated_clock [all_clocks]
extract
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
