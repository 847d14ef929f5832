# Spare cells of rosarno_drx, placed after global placement
#
# The clusters follow the spare plan of the specification (section Spare
# cells): every cluster holds the same mix, its inputs are tied low by tie
# cells of its own (eight loads each at most), its outputs stay open, and
# every name starts with spare_<domain>_<cluster>_. flow/spare_plan.py picks
# the cluster centres from the global placement: each clock domain's logic
# gets clusters of its own, so that each of its cells lies within
# DRX_SPARE_DISTANCE (Manhattan) of one, and every other standard cell is
# within that distance of some cluster. Each cluster's cells go onto free
# legal sites round its centre and are held there (FIRM), so that the
# legalizations of later steps place the logic round them.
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

# cells of each cluster, on legal sites round its centre, held there
#
# A cluster takes five neighbouring rows. Its cells go onto the rows' own
# sites and orientation, two sites apart, and the block is put where it
# clears the row ends, the macros, the placement blockages and the clusters
# placed before it, at the candidate nearest the plan's centre (at most
# spare_search um away, Manhattan, or the step fails). Each cell is then
# FIRM: every later legalization (detailed placement, the clock tree step,
# the repairs and the timing ECO) treats it as fixed and places the logic
# round it, so no step moves a spare.
set spare_search 30.0
set lo_master [$db findMaster sg13g2_tielo]
set site_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
# row segments by their y: x0 x1 orient
array set spare_rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  if {[$site getHeight] != $site_height || [$row getSpacing] != $site_width} {
    error "spares: row [$row getName] is not of 0.48 x 3.78 um sites"
  }
  lassign [$row getOrigin] x0 y0
  lappend spare_rows($y0) [list $x0 [expr {$x0 + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set spare_row_ys [lsort -integer [array names spare_rows]]
if {![llength $spare_row_ys]} {
  error "spares: the block has no rows"
}
# obstacles: fixed instances (the macros), placement blockages; clusters
# are added as they are placed
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# candidate offsets (sites, rows), nearest first
set spare_offsets {}
set reach_x [expr {int($spare_search * $dbu / $site_width)}]
set reach_y [expr {int($spare_search * $dbu / $site_height)}]
for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {incr dy} {
  for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx} {
    set away [expr {abs($dx) * $site_width + abs($dy) * $site_height}]
    if {$away <= $spare_search * $dbu} {
      lappend spare_offsets [list $away $dx $dy]
    }
  }
}
set spare_offsets [lsort -integer -index 0 $spare_offsets]

proc spare_overlaps {box obstacles} {
  lassign $box ax0 ay0 ax1 ay1
  foreach obstacle $obstacles {
    lassign $obstacle bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

# The segment of a row (SEGMENTS: x0 x1 orient each) that holds
# [x, x + width) once x is on its sites: {x orient}, or {} when none does.
proc spare_row_span {segments x width site_width} {
  foreach segment $segments {
    lassign $segment x0 x1 orient
    set snapped [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
    if {$snapped >= $x0 && $snapped + $width <= $x1} {
      return [list $snapped $orient]
    }
  }
  return {}
}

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
  # five rows, the widest cells first, each row filled round the centre;
  # a row's width counts two free sites after each cell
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
  # the row whose middle is nearest the centre carries the middle row
  set middle 0
  set best {}
  set want_y [expr {round($cy * $dbu) - $site_height / 2}]
  for {set k 0} {$k < [llength $spare_row_ys]} {incr k} {
    set gap [expr {abs([lindex $spare_row_ys $k] - $want_y)}]
    if {$best eq {} || $gap < $best} {
      set best $gap
      set middle $k
    }
  }
  set centre_y [lindex $spare_row_ys $middle]
  set found {}
  foreach offset $spare_offsets {
    lassign $offset away dx dy
    set spans {}
    set boxes {}
    for {set r 0} {$r < 5} {incr r} {
      set y [expr {$centre_y + ($dy + $r - 2) * $site_height}]
      set width [expr {[lindex $widths $r] - 2 * $site_width}]
      set x [expr {round($cx * $dbu) + $dx * $site_width - $width / 2}]
      if {![info exists spare_rows($y)]} {
        break
      }
      set span [spare_row_span $spare_rows($y) $x $width $site_width]
      if {$span eq {}} {
        break
      }
      set x [lindex $span 0]
      # a free site kept at each end of the row
      set box [list [expr {$x - $site_width}] $y [expr {$x + $width + $site_width}] [expr {$y + $site_height}]]
      if {[spare_overlaps $box $spare_obstacles]} {
        break
      }
      lappend spans [concat $span $y]
      lappend boxes $box
    }
    if {[llength $spans] == 5} {
      set found $spans
      break
    }
  }
  if {$found eq {}} {
    error "spares: no legal sites for $prefix within $spare_search um of ($cx, $cy)"
  }
  for {set r 0} {$r < 5} {incr r} {
    lassign [lindex $found $r] x orient y
    foreach inst [lindex $rows $r] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
  }
  lappend spare_obstacles {*}$boxes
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
puts "spares: $count spare and holding cells placed on legal sites and held (FIRM)"
