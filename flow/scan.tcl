# Scan of rosarno_drx: flops become scan flops after the floorplan, and eight
# chains are stitched by location after global placement
#
# The chains run through the domains in this order and are cut into equal
# lengths. Where a chain passes into the next domain, a lockup latch holds the
# last bit of the first domain for half a cycle. The shift simulation takes
# the segments and lengths printed at the end as its reference.
set scan_domains {clk_rx clk_pix_a clk_pix_b pclk clk_ref}
set chain_count 8

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The flops are placed only by global placement. The floorplan step places
# only tie cells.
set placed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set placed 1
    break
  }
}

if {!$placed} {
  # swap
  # Done by hand here, because scan_replace crashes on IHP once the power grid
  # exists. Each scan flop keeps its flop's name and nets, and its SCE follows
  # scan_en. SCD stays open until the chains are stitched.
  set scan_enable [port_net $block scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
  }
  puts "scan: [llength $flops] flops replaced by scan flops"
  return
}

# stitch
# A flop's domain is the clock that reaches its clock pin.
set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_name [lindex $clocks 0]] $inst
  lappend scan_flops $inst
}

# A synchronizer's first stage travels with its second stage, so that it
# feeds nothing but that flop and never ends a chain. The second stage is
# found by its connection, since synthesis names it after the output net.
proc scan_units {flops} {
  set scan {}
  foreach inst $flops {
    dict set scan [$inst getName] $inst
  }
  set units {}
  set paired {}
  foreach inst $flops {
    if {![regexp {stage1_q\M} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set partner [[lindex $loads 0] getInst]
    if {![dict exists $scan [$partner getName]] || [dict exists $paired [$partner getName]]} continue
    lappend units [list $inst $partner]
    dict set paired [$inst getName] 1
    dict set paired [$partner getName] 1
  }
  foreach inst $flops {
    if {![dict exists $paired [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# A chain runs through each of its segments in a serpentine of 40 um bands
# from north to south, starting near the scan pins.
proc unit_location {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
proc order_chain {units} {
  set band 40.0
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {int(-$y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}
proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Every lockup latch is clocked by the last flop of its segment and is
# transparent while that clock is low, so the first flop of the next domain
# samples the bit that was launched one edge before. RESET_B is tied high.
proc lockup {block flop data name} {
  set db [ord::get_db]
  lassign [$flop getLocation] x y
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$name]
  $latch setOrient [$flop getOrient]
  $latch setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
  $latch setPlacementStatus PLACED
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_tie_$name]
  $tie setOrient [$flop getOrient]
  $tie setLocation [expr {$x + [[$flop getMaster] getWidth] + [[$latch getMaster] getWidth]}] $y
  $tie setPlacementStatus PLACED

  set high [odb::dbNet_create $block scan_tie_${name}_hi]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  set q [odb::dbNet_create $block scan_lockup_${name}_q]
  [$latch findITerm Q] connect $q
  return $q
}

# units of every domain, west to east, in chain order
foreach clock [dict keys $domains] {
  if {$clock ni $scan_domains} {
    error "scan: no chain for the [llength [dict get $domains $clock]] flops of $clock"
  }
}
set queue {}
foreach clock $scan_domains {
  if {![dict exists $domains $clock]} continue
  set units [lsort -real -index 0 [lmap unit [scan_units [dict get $domains $clock]] { list [lindex [unit_location $unit] 0] $unit }]]
  foreach item $units {
    lappend queue [list $clock [lindex $item 1]]
  }
}

set total [llength $scan_flops]
set taken 0
set chain_lengths {}
set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # segments by count
  # A segment is a column of one domain's flops, so that the chains stay
  # balanced across the domain boundaries.
  set share [expr {round(double($total) * ($chain + 1) / $chain_count)}]
  set segments {}
  while {[llength $queue] && $taken < $share} {
    set queue [lassign $queue item]
    lassign $item clock unit
    dict lappend segments $clock $unit
    incr taken [llength $unit]
  }

  # scan_in, flop to flop and lockup latches, scan_out
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  set summary {}
  set last ""
  dict for {clock units} $segments {
    if {$last ne ""} {
      set name ${chain}_[expr {[llength $summary] / 2}]
      set previous [lockup $block $last $previous $name]
      lappend lockups scan_lockup_$name
    }
    foreach inst [concat {*}[order_chain $units]] {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
      }
      set previous [$q getNet]
      set last $inst
      incr length
    }
    lappend summary $clock [unit_size $units]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # The RTL ties scan_out low. Its tie cell goes once it drives nothing else.
  if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
    set iterms [$tie getITerms]
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getIoType] eq "OUTPUT"} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {![llength [$tie getITerms]]} {
      odb::dbNet_destroy $tie
    }
  }
  puts "scan: chain $chain segments $summary"
  dict set chain_lengths $chain $length
}
if {[llength $queue]} {
  error "scan: [llength $queue] units left over"
}
puts "scan: lockup latches $lockups"
puts "scan: chain lengths $chain_lengths"
