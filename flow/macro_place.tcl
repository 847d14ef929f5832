# SRAM placement of rosarno_drx: FIFO rows along the south and north edges
# and two FIFO pillars in the east two-thirds, the RS delay buffer upright at
# the west edge
set halo    30.0
set row_gap 10.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1e3}]
set core_y0 [expr {[$core yMin] / 1e3}]
set core_x1 [expr {[$core xMax] / 1e3}]
set core_y1 [expr {[$core yMax] / 1e3}]

# macros by role
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_fifo_a\W+g_bank\[(\d)\]} $name -> bank]} {
    dict set macros fifo_a$bank $inst
  } elseif {[regexp {u_fifo_b\W+g_bank\[(\d)\]} $name -> bank]} {
    dict set macros fifo_b$bank $inst
  } elseif {[regexp {u_rsdec\W+u_delay} $name]} {
    dict set macros delay $inst
  } else {
    error "macro_place: no place for $name"
  }
}
foreach role {fifo_a0 fifo_a1 fifo_a2 fifo_a3 fifo_b0 fifo_b1 delay} {
  if {![dict exists $macros $role]} {
    error "macro_place: $role not found"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}
lassign [macro_size [dict get $macros fifo_a0]] fifo_width fifo_height
lassign [macro_size [dict get $macros delay]] delay_width delay_height

# FIFO A0, A2 and B0, B1 form rows along the south and north edges, pins
# toward the middle. A1 and A3 stand upright as pillars over A0 and A2, pins
# facing each other across the centre, where pixel engine A reads all four
# banks. A third row across the middle closed the die to north-south wires
# east of the west column, and the west column could not carry them all.
set east_x [expr {$core_x1 - $fifo_width}]
set west_x [expr {$east_x - $row_gap - $fifo_width}]
set south_y $core_y0
set north_y [expr {$core_y1 - $fifo_height}]
set pillar_y [expr {($core_y0 + $core_y1 - $fifo_width) / 2}]
set pillar_offset [expr {($fifo_width - $fifo_height) / 2}]

# The delay buffer stands upright at the west edge, pins east toward the
# decoder. Lying down it would fill the west column's width.
set delay_y [expr {($core_y0 + $core_y1 - $delay_width) / 2}]

set placements [list \
  fifo_a0 $west_x $south_y MX \
  fifo_a2 $east_x $south_y MX \
  fifo_a1 [expr {$west_x + $pillar_offset}] $pillar_y R90 \
  fifo_a3 [expr {$east_x + $pillar_offset}] $pillar_y R270 \
  fifo_b0 $west_x $north_y R0 \
  fifo_b1 $east_x $north_y R0 \
  delay   $core_x0 $delay_y R90]

# Placed by odb, because place_macro takes R270 for R0 when it checks the
# core's bounds. Each corner lands on the site and row grid, so that the rows
# cut around the macros keep their sites aligned.
foreach {role x y orient} $placements {
  set inst [dict get $macros $role]
  set x [expr {$core_x0 + 0.48 * floor(($x - $core_x0) / 0.48 + 1e-6)}]
  set y [expr {$core_y0 + 3.78 * floor(($y - $core_y0) / 3.78 + 1e-6)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus LOCKED
  puts [format "macro_place: %-8s %-44s at (%.2f, %.2f) %s" $role [$inst getName] $x $y $orient]
}

# keep-outs around each row, pillar and the delay buffer, from the placed
# boxes and clipped to the core
proc placed_box {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
    [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}
set keep_outs {}
foreach role {fifo_a0 fifo_b0} {
  lassign [placed_box [dict get $macros $role]] x0 y0 x1 y1
  lappend keep_outs [list $x0 $y0 $core_x1 $y1]
}
foreach role {fifo_a1 fifo_a3 delay} {
  lappend keep_outs [placed_box [dict get $macros $role]]
}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list \
    [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
}
