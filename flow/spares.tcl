# Spare cells of rosarno_drx, placed after global placement
#
# The clusters follow the spare plan of the specification (section Spare
# cells): every cluster holds the same mix, its inputs are tied low by tie
# cells of its own (eight loads each at most), its outputs stay open, and
# every name starts with spare_<domain>_<cluster>_. flow/spare_plan.py picks
# the cluster centres from the global placement: each clock domain's logic
# gets clusters of its own, so that each of its cells lies within
# DRX_SPARE_DISTANCE (Manhattan) of one, and every other standard cell is
# within that distance of some cluster. The cells go down on a small grid
# round each centre, in the free space that global placement left, and the
# detailed placement of the next step legalizes them with the rest.
#
# Spare gates, spare and holding tie cells and the holding nets are marked
# dont_touch, which keeps them out of every later repair and resizing. Spare
# flops are not: a dont_touch flop stops the tree builder. Their clock pins
# are tied low, so that no tree reaches them, and no repair works on a flop
# whose inputs are constant and whose outputs are open.

set spare_distance [expr {[info exists ::env(DRX_SPARE_DISTANCE)] ? $::env(DRX_SPARE_DISTANCE) : 250}]
# cell mix of a cluster: master, count, short name
set spare_mix {
  sg13g2_sdfrbpq_1    2 dff
  sg13g2_nand2_2      2 nand2
  sg13g2_nor2_2       2 nor2
  sg13g2_inv_1        2 inv
  sg13g2_buf_4        1 buf4
  sg13g2_mux2_1       1 mux2
  sg13g2_xnor2_1      1 xnor2
  sg13g2_a21oi_2      1 a21oi
  sg13g2_o21ai_1      1 o21ai
  sg13g2_dlygate4sd3_1 1 delay
  sg13g2_tiehi        1 tiehi
  sg13g2_tielo        1 tielo
}
set spare_hold_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells ([$inst getName])"
  }
}

# clock domains of the logic: a flop's is the clock at its clock pin, a
# gate's that of every flop whose output reaches it through gates
proc spare_is_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}
array set spare_domain {}
set queue {}
foreach inst [$block getInsts] {
  if {![spare_is_flop $inst]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "spares: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set spare_domain([$inst getName]) [list $clock]
  lappend queue $inst $clock
}
while {[llength $queue]} {
  set next {}
  foreach {inst clock} $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set gate [$sink getInst]
        if {[[$gate getMaster] isBlock] || [spare_is_flop $gate]} {
          continue
        }
        set name [$gate getName]
        if {![info exists spare_domain($name)] || $clock ni $spare_domain($name)} {
          lappend spare_domain($name) $clock
          lappend next $gate $clock
        }
      }
    }
  }
  set queue $next
}

# tables for the plan
set work $::env(RESULTS_DIR)
set cells_table $work/3_3_spare_cells.tsv
set macros_table $work/3_3_spare_macros.tsv
set plan_table $work/3_3_spare_plan.tsv
set handle [open $cells_table w]
set macros [open $macros_table w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    # the macro with the floorplan's halo
    puts $macros [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu) - 30}] \
      [expr {[$box yMin] / double($dbu) - 30}] [expr {[$box xMax] / double($dbu) + 30}] \
      [expr {[$box yMax] / double($dbu) + 30}]]
    continue
  }
  if {![$inst isPlaced] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set domains [expr {[info exists spare_domain($name)] ? [join [lsort $spare_domain($name)] ,] : "-"}]
  puts $handle [format "%s\t%.3f\t%.3f\t%.4f\t%s" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}] $domains]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $macros [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
close $macros
set core [$block getCoreArea]
set core_text [format "%.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
exec python3 [file join [file dirname [info script]] spare_plan.py] $cells_table $macros_table \
  $core_text $spare_distance $plan_table >@ stdout

# cells of each cluster, on rows round its centre
set site_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set lo_master [$db findMaster sg13g2_tielo]
set count 0
set spare_cells {}
set handle [open $plan_table]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] domain index cx cy
  set prefix [format "spare_%s_%02d" $domain $index]
  set cells {}
  foreach {master_name number short} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set k 0} {$k < $number} {incr k} {
      lappend cells [odb::dbInst_create $block $master ${prefix}_${short}_$k]
    }
  }
  # inputs tied low, eight loads for each holding tie cell
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set holders {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_hold_fanout} {
    set k [llength $holders]
    set tie [odb::dbInst_create $block $lo_master ${prefix}_hold_$k]
    set net [odb::dbNet_create $block ${prefix}_hold_${k}_lo]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_hold_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend holders $tie
  }
  # five rows, the widest cells first, each row filled round the centre
  set all [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} [concat $cells $holders]]
  set rows [lrepeat 5 {}]
  set widths [lrepeat 5 0]
  foreach inst $all {
    set row 0
    for {set r 1} {$r < 5} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $row]} {
        set row $r
      }
    }
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  for {set r 0} {$r < 5} {incr r} {
    set x [expr {round($cx * $dbu) - [lindex $widths $r] / 2}]
    set y [expr {round($cy * $dbu) + ($r - 2) * $site_height}]
    foreach inst [lindex $rows $r] {
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
  }
  lappend spare_cells {*}[concat $cells $holders]
  incr count [llength $all]
}
close $handle

# Supplies first, since global_connect passes over dont_touch cells.
global_connect
set open 0
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
  if {![spare_is_flop $inst]} {
    $inst setDoNotTouch 1
  }
}
if {$open} {
  error "spares: $open supply pins of spare cells are on no net"
}
puts "spares: $count spare and holding cells placed"
