# Scan of rosarno_drx: flops become scan flops after the floorplan, and eight
# chains are stitched by location after global placement
#
# Each chain stays in one clock domain, in this order of scan_in and scan_out
# bits (the test constraints use the same table):
set scan_clocks {clk_rx clk_rx clk_rx clk_rx clk_pix_a clk_pix_b pclk clk_ref}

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
# feeds nothing but that flop and never ends a chain.
proc scan_units {flops} {
  set second {}
  foreach inst $flops {
    if {[regexp {^(.*)stage2_q\M} [$inst getName] -> prefix]} {
      dict set second $prefix $inst
    }
  }
  set units {}
  set paired {}
  foreach inst $flops {
    if {[regexp {^(.*)stage1_q\M} [$inst getName] -> prefix] && [dict exists $second $prefix]} {
      set partner [dict get $second $prefix]
      lappend units [list $inst $partner]
      dict set paired [$inst getName] 1
      dict set paired [$partner getName] 1
    }
  }
  foreach inst $flops {
    if {![dict exists $paired [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Chains of one domain split its flops into columns of equal count, and each
# chain runs through its column in a serpentine of 40 um bands from north to
# south, starting near the scan pins.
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

set chain_lengths {}
dict for {clock flops} $domains {
  set chains [lsearch -all $scan_clocks $clock]
  if {![llength $chains]} {
    error "scan: no chain for the [llength $flops] flops of $clock"
  }
  set units [lsort -real -index 0 [lmap unit [scan_units $flops] { list [lindex [unit_location $unit] 0] $unit }]]
  set units [lmap item $units { lindex $item 1 }]
  set total [llength $flops]
  set taken 0
  foreach chain $chains {
    # columns by count
    set share [expr {round(double($total) * ([lsearch $chains $chain] + 1) / [llength $chains])}]
    set column {}
    while {[llength $units] && $taken < $share} {
      set units [lassign $units unit]
      lappend column $unit
      incr taken [llength $unit]
    }
    set order [concat {*}[order_chain $column]]

    # scan_in, flop to flop, scan_out
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
      }
      set previous [$q getNet]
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
    dict set chain_lengths $chain [llength $order]
  }
}
puts "scan: chain lengths $chain_lengths"
