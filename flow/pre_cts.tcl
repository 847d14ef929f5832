# Clock tree preparation: SRAM clock pins off the tree, CLK_RX trunk
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# up to 0.9 ns after their registers. The pins are taken off here and hung on
# the register tree after it is built (post_cts.tcl).
set ::drx_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin has no net"
    }
    lappend ::drx_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::drx_sram_clocks] SRAM clock pins taken off the tree"

if {$::env(DRX_CLK_RX_TRUNK)} {
# CLK_RX trunk
# The pin is in the southwest corner and the sinks spread over the die, so a
# chain of large buffers carries the clock north through the west column and
# east to the middle of its sinks, and the tree is built below the last one.
set port_net [[$block findBTerm clk_rx] getNet]
set sum_x 0
set sum_y 0
set sinks 0
foreach iterm [$port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr sinks
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]

set pin_box [[lindex [[$block findBTerm clk_rx] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set start_y [expr {[$core yMin] + 20 * $dbu}]

# Trunk points: up from the pin, then east, one buffer every 300 um at most
set step [expr {300 * $dbu}]
set points {}
set rise [expr {$centre_y - $start_y}]
set legs [expr {max(1, int(ceil(double($rise) / $step)))}]
for {set i 0} {$i <= $legs} {incr i} {
  lappend points [list $pin_x [expr {$start_y + $rise * $i / $legs}]]
}
set run [expr {$centre_x - $pin_x}]
set legs [expr {max(1, int(ceil(double(abs($run)) / $step)))}]
for {set i 1} {$i <= $legs} {incr i} {
  lappend points [list [expr {$pin_x + $run * $i / $legs}] $centre_y]
}

set trunk_master [$db findMaster sg13g2_buf_16]
set loads [$port_net getITerms]
set upstream $port_net
set index 0
foreach point $points {
  set inst [odb::dbInst_create $block $trunk_master clk_rx_trunk_$index]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_rx_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $upstream
  [$inst findITerm X] connect $net
  set upstream $net
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $upstream
}
set ::drx_trunk_net [$upstream getName]
puts "pre_cts: CLK_RX trunk of $index buffers to ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um, [llength $loads] loads"

# CLK_RX clock gates at the centre of their registers
# Global placement puts a gate by its enable logic. A gate whose registers
# spread wide then roots its tree off centre: in a trial placement of release
# 1.6's netlist the 240 registers of u_rsdec.u_chien_forney spread over
# 750 um, and the gate stood 211 um west of their centre with its farthest
# register 796 um away. That subtree was the latest of CLK_RX (2.613 ns at
# the clock tree step, against 2.474 ns in run r34), and the balancing raises
# the whole clock to its latest group. A gate moves to the centre of its loads where that
# brings its farthest load more than 100 um closer; the legalization at the
# end of this step finds it a site.
proc load_centre {net} {
  set sx 0
  set sy 0
  set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
    incr n
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}
proc farthest_load {net x0 y0} {
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  return $far
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getName] ne $::drx_trunk_net} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  lassign [$inst getLocation] gx gy
  lassign [load_centre $gclk] cx cy
  set before [farthest_load $gclk $gx $gy]
  set after [farthest_load $gclk $cx $cy]
  if {$before - $after > 100 * $dbu} {
    $inst setLocation $cx $cy
    puts [format "pre_cts: %s from (%.0f, %.0f) to (%.0f, %.0f) um, farthest load %.0f um instead of %.0f um" \
      [$inst getName] [expr {$gx / $dbu}] [expr {$gy / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
      [expr {$after / $dbu}] [expr {$before / $dbu}]]
  }
}

# Clock zones
# FIFO A1 and A3 stand as pillars across the core. A tree built over sinks on
# both sides of a pillar strings nets across it, so each clock root whose
# sinks lie in more than one zone gets a buffer of its own per zone, fed
# round the pillar's end, and the tree is built below each zone buffer.
set ::drx_pillars {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]
      && [string match *u_fifo_a* [$inst getName]] && [$inst getOrient] in {R90 R270}} {
    set box [$inst getBBox]
    lappend ::drx_pillars [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::drx_pillars [lsort -integer -index 0 $::drx_pillars]
if {[llength $::drx_pillars] != 2} {
  error "pre_cts: [llength $::drx_pillars] FIFO pillars found, two expected"
}

proc zone_of {x y} {
  set zone 0
  foreach pillar $::drx_pillars {
    if {$x > ([lindex $pillar 0] + [lindex $pillar 2]) / 2} {
      incr zone
    }
  }
  return $zone
}

# Path from a driver to a zone: round the end of each pillar in between,
# through the middle of the channel between the pillar and its row, then one
# buffer every 400 um at most.
proc zone_path {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [list [list $x0 $y0]]
  set from [zone_of $x0 $y0]
  set to [zone_of $x1 $y1]
  set step [expr {$from < $to ? 1 : -1}]
  for {set zone $from} {$zone != $to} {incr zone $step} {
    set pillar [lindex $::drx_pillars [expr {$step > 0 ? $zone : $zone - 1}]]
    lassign $pillar px0 py0 px1 py1
    set below [expr {$py0 - 55 * $dbu}]
    set above [expr {$py1 + 55 * $dbu}]
    set middle [expr {([lindex $points end 1] + $y1) / 2}]
    set y [expr {abs($middle - $below) < abs($middle - $above) ? $below : $above}]
    if {$step > 0} {
      lappend points [list [expr {$px0 - 40 * $dbu}] $y] [list [expr {$px1 + 40 * $dbu}] $y]
    } else {
      lappend points [list [expr {$px1 + 40 * $dbu}] $y] [list [expr {$px0 - 40 * $dbu}] $y]
    }
  }
  lappend points [list $x1 $y1]
  set stops {}
  set limit [expr {400.0 * $dbu}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set pieces [expr {max(1, int(ceil($length / $limit)))}]
    for {set k 1} {$k <= $pieces} {incr k} {
      lappend stops [list [expr {$ax + ($bx - $ax) * $k / $pieces}] [expr {$ay + ($by - $ay) * $k / $pieces}]]
    }
  }
  return $stops
}

set ::drx_zone_index 0
set ::drx_feed_nets {}
set ::drx_gate_feeds {}

# Feeds of the large CLK_RX clock gates
# A clock gate on the trunk is a leaf of its zone's tree, and its registers
# hang on a second tree below it. At the clock tree step of run r36 the
# groups below the gates of u_rsdec.u_chien_forney (240 registers) and
# u_rsdec.u_key_equation (214) were the latest of CLK_RX, at 2.643 and
# 2.544 ns against 2.308 ns for the zone's own registers, and the balancing
# raises the whole clock to its latest group (2.987 ns at the slow corner
# after routing, over the 2.7 ns limit). A gate with at least
# drx_gate_feed_loads registers is therefore kept off the zone's tree: the
# trunk's end feeds it through repeaters of its own (zone feeds of one load,
# round any pillar, every 400 um at most), its group comes early, and the
# balancing delays it to the others.
set drx_gate_feed_loads 90
if {$::env(DRX_CLOCK_ZONES) && [info exists ::drx_trunk_net]} {
  set trunk [$block findNet $::drx_trunk_net]
  set trunk_driver [$trunk getFirstOutput]
  lassign [$trunk_driver getAvgXY] found tx ty
  set buffer [$db findMaster sg13g2_buf_16]
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads [expr {[llength [$gclk getITerms]] - 1}]
    if {$loads < $drx_gate_feed_loads} continue
    lassign [$iterm getAvgXY] found gx gy
    set upstream $trunk
    set first ""
    set stops [zone_path $tx $ty $gx $gy]
    foreach stop $stops {
      set name "clkzone_$::drx_zone_index"
      incr ::drx_zone_index
      set feed [odb::dbInst_create $block $buffer $name]
      $feed setLocation [lindex $stop 0] [lindex $stop 1]
      $feed setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$feed findITerm A] connect $upstream
      [$feed findITerm X] connect $out
      lappend ::drx_gate_feeds $name
      if {$first eq ""} {
        set first $name
      }
      set upstream $out
    }
    $iterm disconnect
    $iterm connect $upstream
    puts [format "pre_cts: %s with %d registers fed from the trunk's end through %d repeaters" \
      [$inst getName] $loads [llength $stops]]
  }
}

proc split_by_zone {net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set zones {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::drx_gate_feeds [[$iterm getInst] getName]] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend zones [zone_of $x $y] [list $x $y $iterm]
  }
  if {[dict size $zones] < 2} {
    return [list $net]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x0 y0
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  # A zone whose loads all lie in the channels at the ends of the pillars
  # between it and the driver, within 100 um of an end, is not behind them:
  # it joins the driver's zone, and its tree passes round the end. In run
  # r35, 35 registers of u_rsdec.u_chien_forney.gated_clk sat up to 76 um
  # south of FIFO A1's end; fed round that end through four buffers, their
  # group was the latest of CLK_RX (3.112 ns), and the balancing raised the
  # whole clock to it. Zones farther out keep their feed.
  set home [zone_of $x0 $y0]
  foreach zone [dict keys $zones] {
    if {$zone == $home} continue
    set beyond 1
    foreach load [dict get $zones $zone] {
      set y [lindex $load 1]
      for {set p [expr {min($zone, $home)}]} {$p < max($zone, $home)} {incr p} {
        lassign [lindex $::drx_pillars $p] px0 py0 px1 py1
        set channel [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        if {!(($y < $py0 && $y >= $py0 - $channel) || ($y > $py1 && $y <= $py1 + $channel))} {
          set beyond 0
        }
      }
    }
    if {$beyond} {
      foreach load [dict get $zones $zone] {
        dict lappend zones $home $load
      }
      dict unset zones $zone
      puts [format "pre_cts: %s zone %d joins zone %d, its loads lie at the pillars' ends" \
        [$net getName] $zone $home]
    }
  }
  if {[dict size $zones] < 2} {
    return [list $net]
  }
  set roots {}
  foreach zone [lsort -integer [dict keys $zones]] {
    set loads [dict get $zones $zone]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set cx [expr {$sum_x / [llength $loads]}]
    set cy [expr {$sum_y / [llength $loads]}]
    set upstream $net
    foreach stop [zone_path $x0 $y0 $cx $cy] {
      set name "clkzone_$::drx_zone_index"
      incr ::drx_zone_index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [lindex $stop 0] [lindex $stop 1]
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$inst findITerm A] connect $upstream
      [$inst findITerm X] connect $out
      lappend ::drx_feed_nets [$upstream getName]
      set upstream $out
    }
    foreach load $loads {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $upstream
    }
    lappend roots $upstream
    puts [format "pre_cts: %s zone %d, %d loads from ([expr {$x0 / 1000}], [expr {$y0 / 1000}]) um to (%d, %d) um" \
      [$net getName] $zone [llength $loads] [expr {$cx / 1000}] [expr {$cy / 1000}]]
  }
  return $roots
}

# nets the tree builder works on
# With an explicit list the trunk is kept as placed. Gated branches get a
# tree only when listed, so every clock gate output is named too.
set roots [list [$block findNet $::drx_trunk_net]]
foreach clock {clk_pix_a clk_pix_b pclk clk_ref} {
  lappend roots [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set ::drx_tree_nets {}
foreach net $roots {
  if {$::env(DRX_CLOCK_ZONES)} {
    foreach zone_net [split_by_zone $net] {
      lappend ::drx_tree_nets [$zone_net getName]
    }
  } else {
    lappend ::drx_tree_nets [$net getName]
  }
}
puts "pre_cts: $::drx_zone_index zone buffers, [llength $::drx_tree_nets] nets for the tree builder"
if {$::env(DRX_TREE_NETS)} {
  set cts_args [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
  if {$::env(DRX_CTS_BUFFERS) ne ""} {
    lappend cts_args -buf_list $::env(DRX_CTS_BUFFERS) -root_buf $::env(DRX_CTS_ROOT_BUFFER) \
      -sink_clustering_buffer $::env(DRX_CTS_SINK_BUFFER)
  }
  if {!$::env(DRX_CTS_DUMMY_LOADS)} {
    lappend cts_args -dont_use_dummy_load
  }
  lappend cts_args -clk_nets [join $::drx_tree_nets " "]
  set ::env(CTS_ARGS) $cts_args
}

}

detailed_placement
global_connect
