# SRAM placement of rosarno_drx: three FIFO rows in the east two-thirds, the
# RS delay buffer in the west column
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

# The FIFO rows share two columns at the east edge. The A band between
# the south and middle rows and the B band between the middle and north rows
# are of equal height, and each row faces its pins into its band.
# place_macro snaps up to 0.15 um east, so the east column starts one site short of the edge.
set east_x [expr {$core_x1 - $fifo_width - 0.48}]
set west_x [expr {$east_x - $row_gap - $fifo_width}]
set band [expr {($core_y1 - $core_y0 - 3 * $fifo_height) / 2}]
set south_y  $core_y0
set middle_y [expr {$core_y0 + $fifo_height + $band}]
set north_y  [expr {$core_y1 - $fifo_height}]

# The delay buffer sits at the west edge above the decoder, pins south, so
# that the column below it stays open from the link region to the B band.
set delay_y [expr {$middle_y + $fifo_height + 70.0}]

set placements [list \
  fifo_a0 $west_x $south_y  MX \
  fifo_a2 $east_x $south_y  MX \
  fifo_a1 $west_x $middle_y R0 \
  fifo_a3 $east_x $middle_y R0 \
  fifo_b0 $west_x $north_y  R0 \
  fifo_b1 $east_x $north_y  R0 \
  delay   $core_x0 $delay_y R0]
foreach {role x y orient} $placements {
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "macro_place: %-8s %-44s at (%.2f, %.2f) %s" $role [$inst getName] $x $y $orient]
}

# keep-outs around each row and the column, clipped to the core
set keep_outs {}
foreach y [list $south_y $middle_y $north_y] {
  lappend keep_outs [list $west_x $y $core_x1 [expr {$y + $fifo_height}]]
}
lappend keep_outs [list $core_x0 $delay_y [expr {$core_x0 + $delay_width}] [expr {$delay_y + $delay_height}]]
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list \
    [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
}
