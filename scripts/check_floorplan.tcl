# Holds a placed rosarno_drx and the flow's settings to the floorplan and scan targets
#   openroad -exit scripts/check_floorplan.tcl
#   DESIGN: placed .odb or .def; SYNTH: 1_synth.odb of the same run
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set target_utilization 52.0
set halo 30.0
set phy_order {}
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend phy_order "phy_rx_data\[$bit\]" }
lappend phy_order phy_rx_valid clk_rx phy_lock phy_tx_valid
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend phy_order "phy_tx_data\[$bit\]" }

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  return [expr {$value / 1000.0}]
}

# design
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $srams {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
if {[file extension $::env(DESIGN)] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $srams {
    read_lef $sram_dir/lef/$cell.lef
  }
  read_def $::env(DESIGN)
} else {
  read_db $::env(DESIGN)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# starting utilization: synthesized cells without ABC's buffers, and macros
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH)
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $start_area / $core_area}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($utilization - $target_utilization) <= 1.0}] utilization \
  [format "%.1f%% of a %.0f x %.0f um core at the start, target %.0f%%" $utilization \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $target_utilization]
verdict [expr {abs($aspect - 1.6) <= 0.02}] aspect [format "core %.3f:1, target 1.6:1" $aspect]

# macros: roles, orientation, rows, inside the core, no overlap
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getOrient] [$inst getPlacementStatus]]
  if {[regexp {u_fifo_([ab])\W+g_bank\[(\d)\]} $name -> fifo bank]} {
    dict set macros fifo_$fifo$bank $entry
  } elseif {[regexp {u_rsdec\W+u_delay} $name]} {
    dict set macros delay $entry
  }
}
verdict [expr {[dict size $macros] == 7}] macros "[dict size $macros] of 7 SRAMs found by role"
set expected {fifo_a0 MX fifo_a2 MX fifo_a1 R90 fifo_a3 R270 fifo_b0 R0 fifo_b1 R0 delay R90}
dict for {role orient} $expected {
  if {![dict exists $macros $role]} continue
  lassign [dict get $macros $role] x0 y0 x1 y1 actual status
  set inside [expr {$x0 >= $core_x0 - 0.01 && $y0 >= $core_y0 - 0.01 && $x1 <= $core_x1 + 0.01 && $y1 <= $core_y1 + 0.01}]
  verdict [expr {$actual eq $orient && $status in {FIRM LOCKED FIXED} && $inside}] "macro $role" \
    [format "%s %s at (%.1f, %.1f), expected %s, fixed, inside the core" $actual $status $x0 $y0 $orient]
}
if {[dict size $macros] == 7} {
  set a0 [dict get $macros fifo_a0]
  set b0 [dict get $macros fifo_b0]
  set delay [dict get $macros delay]
  set rows_ok [expr {[lindex $a0 1] - $core_y0 < 0.01 && $core_y1 - [lindex $b0 3] < 3.8}]
  foreach {west east} {fifo_a0 fifo_a2 fifo_b0 fifo_b1} {
    lassign [dict get $macros $west] wx0 wy0 wx1
    lassign [dict get $macros $east] ex0 ey0 ex1
    set gap [expr {$ex0 - $wx1}]
    set rows_ok [expr {$rows_ok && abs($wy0 - $ey0) < 0.01 && $gap >= 9.99 && $gap <= 10.5 && $ex1 > $core_x1 - 0.5
      && abs($wx0 - [lindex $a0 0]) < 0.01}]
  }
  verdict $rows_ok rows "south row at the south edge, north row at the north edge, columns aligned, 10 um apart"

  # Each pillar stands centred over its south-row bank, halfway between the
# rows to within the site and row grid.
  set pillars_ok 1
  foreach {pillar base} {fifo_a1 fifo_a0 fifo_a3 fifo_a2} {
    lassign [dict get $macros $pillar] px0 py0 px1 py1
    lassign [dict get $macros $base] bx0 by0 bx1 by1
    set pillars_ok [expr {$pillars_ok && abs(($px0 + $px1) - ($bx0 + $bx1)) < 2.0
      && abs(($py0 - $by1) - ([lindex $b0 1] - $py1)) < 8.0 && $py0 - $by1 > 2 * $halo}]
  }
  verdict $pillars_ok pillars "FIFO A1 and A3 upright over A0 and A2, halfway between the rows"
  verdict [expr {[lindex $delay 0] - $core_x0 < 0.5 && [lindex $delay 2] < [lindex $a0 0] - 2 * $halo}] "delay column" \
    [format "delay buffer upright at the west edge, x = %.1f to %.1f" [lindex $delay 0] [lindex $delay 2]]

  # keep-outs: a blockage covers each row and the delay buffer with the halo
  set boxes [list [list [lindex $a0 0] [lindex $a0 1] $core_x1 [lindex $a0 3]] \
    [list [lindex $b0 0] [lindex $b0 1] $core_x1 [lindex $b0 3]] \
    [lrange [dict get $macros fifo_a1] 0 3] [lrange [dict get $macros fifo_a3] 0 3] [lrange $delay 0 3]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set want [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
      [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[um [$b xMin]] <= [lindex $want 0] + 0.5 && [um [$b yMin]] <= [lindex $want 1] + 0.5 &&
          [um [$b xMax]] >= [lindex $want 2] - 0.5 && [um [$b yMax]] >= [lindex $want 3] - 0.5} {
        set covered 1
      }
    }
    verdict $covered keep-out [format "%.0f um halo around (%.0f, %.0f) - (%.0f, %.0f)" $halo {*}$box]
  }

  # no standard cell inside a keep-out
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set k [$blockage getBBox]
      if {[$b xMin] < [$k xMax] && [$b xMax] > [$k xMin] && [$b yMin] < [$k yMax] && [$b yMax] > [$k yMin]} {
        incr intruders
      }
    }
  }
  verdict [expr {$intruders == 0}] "keep-out cells" "$intruders standard cells inside keep-outs"
}

# pins: sides and PHY order
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]]
}
set wrong {}
set phy_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign [pin_place $bterm] x y layer
  if {[regexp {^(clk_rx|phy_)} $name]} {
    set side south
    dict set phy_x $name $x
  } elseif {[regexp {^(pa_|pb_|clk_pix_)} $name]} {
    set side east
  } else {
    set side north
  }
  set at [expr {$y < 1.0 ? "south" : $y > $die_y1 - 1.0 ? "north" : $x > $die_x1 - 1.0 ? "east" : "west"}]
  if {$at ne $side || ($side eq "south" && $x > $die_x1 / 3) || [$layer getName] ni {Metal2 Metal3}} {
    lappend wrong "$name $at ([format %.1f $x], [format %.1f $y]) [$layer getName]"
  }
}
verdict [expr {![llength $wrong]}] "pin sides" \
  [expr {[llength $wrong] ? "misplaced: [lrange $wrong 0 5]" : "PHY south-west, display east, the rest north, on Metal2 and Metal3"}]
set order [lmap {name x} [lsort -real -stride 2 -index 1 $phy_x] { set name }]
set detail "west to east as documented"
foreach actual $order wanted $phy_order {
  if {$actual ne $wanted} {
    set detail "$actual stands where $wanted belongs"
    break
  }
}
verdict [expr {$order eq $phy_order}] "PHY pin order" $detail

# routing layers and supply straps
set file [open $project/flow/config.mk]
set config [read $file]
close $file
set layers_ok [expr {[regexp {MIN_ROUTING_LAYER\s*=\s*Metal2\M} $config] && [regexp {MAX_ROUTING_LAYER\s*=\s*Metal5\M} $config]}]
verdict $layers_ok "routing layers" "signals on Metal1 to Metal5 (the flow routes Metal2 to Metal5)"
set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        dict incr top_shapes [$net getName]
      }
    }
  }
}
verdict [expr {![dict size $top_shapes]}] "TopMetal2 empty" "[dict size $top_shapes] nets with TopMetal2 shapes"

# scan chains: walk each from scan_in to scan_out, through the buffers that
# repair adds and the lockup latches
proc buffer_output {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![regexp {^sg13g2_(buf_|dlygate)} [$master getName]] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
    return ""
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      return [$other getNet]
    }
  }
  return ""
}
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* [[[$iterm getInst] getMaster] getName]])} {
        return [list [$iterm getInst] ""]
      }
      lappend nets [buffer_output $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list "" [$bterm getName]]
      }
    }
  }
  return {"" ""}
}
proc pin_clock {inst pin} {
  set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
  if {[llength $clocks] != 1} {
    return "[llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# A chain may change domain only through a lockup latch that its launching
# flop's clock holds while high (sg13g2_dllrq, RESET_B tied high), and only
# into a flop of another domain.
proc walk_chain {block chain limit} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set latches 0
  set problem ""
  set clock ""
  set latch ""
  set last ""
  while {$problem eq ""} {
    lassign [next_in_chain $net] next port
    if {$next eq ""} break
    if {[is_spare $next]} {
      set problem "spare [$next getName] on the chain"
      break
    }
    set master [[$next getMaster] getName]
    if {[string match sg13g2_dl* $master]} {
      set reset [[$next findITerm RESET_B] getNet]
      set tied [expr {$reset ne "NULL" && [llength [lsearch -all -inline [lmap iterm [$reset getITerms] {
        [[$iterm getInst] getMaster] getName }] sg13g2_tiehi]] == 1}]
      if {$latch ne "" || $last eq ""} {
        set problem "latch [$next getName] follows no flop"
      } elseif {![string match sg13g2_dllrq* $master] || !$tied} {
        set problem "latch [$next getName] is a $master with RESET_B [expr {$tied ? "high" : "not tied high"}]"
      } elseif {[pin_clock $next GATE_N] ne $clock} {
        set problem "latch [$next getName] is clocked by [pin_clock $next GATE_N], not by $clock"
      }
      set latch $next
      incr latches
      set net [[$next findITerm Q] getNet]
      continue
    }
    incr length
    set flop_clock [pin_clock $next CLK]
    if {$clock eq ""} {
      lappend domains $flop_clock
    } elseif {$flop_clock ne $clock} {
      if {$latch eq ""} {
        set problem "$clock to $flop_clock at [$next getName] without a lockup latch"
      }
      lappend domains $flop_clock
    } elseif {$latch ne ""} {
      set problem "lockup latch [$latch getName] inside $clock"
    }
    set clock $flop_clock
    set latch ""
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$length > $limit} {
      set problem "loop"
    }
  }
  if {$problem eq "" && $latch ne ""} {
    set problem "ends on lockup latch [$latch getName]"
  }
  if {$problem eq "" && $port ne "scan_out\[$chain\]"} {
    set problem "ends at '$port', not at scan_out\[$chain\]"
  }
  if {$problem eq "" && [regexp {stage1_q\M} [$last getName]]} {
    set problem "ends on a synchronizer's first stage [$last getName]"
  }
  return [list $length $domains $latches $problem]
}

source $project/constraints/func.sdc

# Spare flops belong on no chain, so they are counted apart by their name.
# Those that a metal-only change names as used ($SPARES_USED) are scan flops
# like the others.
set spare_prefix spare_
set used_spares [split [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}] ,]
proc is_spare {inst} {
  return [expr {[string match $::spare_prefix* [$inst getName]] && [$inst getName] ni $::used_spares}]
}
set scan_flops 0
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbp} $master]} continue
  if {[is_spare $inst]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdfrbp* $master]} {
    incr scan_flops
  } else {
    incr plain
  }
}
verdict [expr {$plain == 0 && $scan_flops > 0}] "scan flops" \
  "$scan_flops scan flops, $plain plain flops, and $spare_flops spare flops left out"
set visited 0
set lengths {}
set crossings 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [walk_chain $block $chain $scan_flops] length domains latches problem
  incr visited $length
  incr crossings $latches
  lappend lengths $length
  verdict [expr {$problem eq ""}] "scan chain $chain" \
    [string trim "$length flops on [join $domains {, }], lockup latches: $latches $problem"]
}
verdict [expr {$visited == $scan_flops}] "scan coverage" "$visited of $scan_flops scan flops on a chain"
set mean [expr {double($visited) / 8}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 0.02 * $mean}] "scan balance" \
  [format "lengths %s, spread %d flops, within 2%% of the mean %.1f" $lengths $spread $mean]
verdict [expr {$crossings <= 4}] "scan crossings" "$crossings lockup latches, at most 4 for five domains in one order"

# bad case: a lockup latch taken out of its chain must fail the walk
set bypassed ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_dllrq* [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
    set bypassed $inst
    break
  }
}
if {$bypassed eq ""} {
  verdict 0 "scan bad case" "no lockup latch to take out"
} else {
  set data [[$bypassed findITerm D] getNet]
  [$bypassed findITerm D] disconnect
  foreach iterm [[[$bypassed findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] ne $bypassed} {
      $iterm disconnect
      $iterm connect $data
    }
  }
  set caught ""
  for {set chain 0} {$chain < 8} {incr chain} {
    set problem [lindex [walk_chain $block $chain $scan_flops] 3]
    if {$problem ne ""} {
      set caught "chain $chain: $problem"
    }
  }
  verdict [expr {[string match "*without a lockup latch*" $caught]}] "scan bad case" \
    "[$bypassed getName] bypassed, [expr {$caught eq "" ? "not caught" : "caught at $caught"}]"
}

# bad case: a spare flop put at the head of chain 0 must fail the walk
set spare ""
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
set head [lindex [next_in_chain [[$block findBTerm "scan_in\[0\]"] getNet]] 0]
if {$spare eq "" || $head eq ""} {
  verdict 0 "spare bad case" [expr {$spare eq "" ? "no spare flop to put on a chain" : "chain 0 has no first flop"}]
} else {
  set data [[$head findITerm SCD] getNet]
  [$head findITerm SCD] disconnect
  [[$spare findITerm SCD] getNet] setDoNotTouch 0
  [$spare findITerm SCD] disconnect
  [$spare findITerm SCD] connect $data
  set spliced [odb::dbNet_create $block check_floorplan_spare_q]
  [$spare findITerm Q] connect $spliced
  [$head findITerm SCD] connect $spliced
  set problem [lindex [walk_chain $block 0 $scan_flops] 3]
  verdict [string match "spare *" $problem] "spare bad case" \
    "[$spare getName] ahead of [$head getName], [expr {$problem eq "" ? "not caught" : "caught: $problem"}]"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
