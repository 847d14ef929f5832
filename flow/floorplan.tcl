# Die and core of rosarno_drx, sized from the synthesized netlist
set utilization 0.52
set aspect      1.6
set margin_x    10.08
set margin_y    11.34
set halo        30.0
set row_gap     10.0

# synthesized area
# ABC's buffers are counted out, because the floorplan step removes them.
set block [ord::get_db_block]
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set macro_widths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_widths [$master getName] [expr {[$master getWidth] / 1e3}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2 (and %.0f um2 of ABC buffers), macros %.0f um2" \
  $cell_area $buffer_area $macro_area]

# core at the target utilization, on the site and row grid
# The first synthesis fixed the outline: a core of 2,161.92 x 1,349.46 um
# (die 2,182.08 x 1,372.14 um, 2,994,108 um2, under the 3 mm2 goal). Later
# netlists keep it, and their utilization is printed. Sized from release
# 1.6's netlist instead, the die grew to 2,183.04 x 1,375.92 um (run r35)
# and missed the area goal. DRX_CORE_FROM_NETLIST=1 sizes it afresh.
set site_width 0.48
set row_height 3.78
if {[info exists ::env(DRX_CORE_FROM_NETLIST)] && $::env(DRX_CORE_FROM_NETLIST)} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
  set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
} else {
  set core_width  [expr {$site_width * 4504}]
  set core_height [expr {$row_height * 357}]
}
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro rows
# The FIFO rows stand east of the west column, which holds the rx logic and
# the north-south routing. The column is kept at least as wide as the delay
# buffer is long, so the widest row, the column and a halo must fit the core.
set fifo_width  [dict get $macro_widths RM_IHPSG13_2P_512x32_c2_bm_bist]
set delay_width [dict get $macro_widths RM_IHPSG13_2P_256x32_c2_bm_bist]
set row_width [expr {2 * $fifo_width + $row_gap}]
set needed [expr {$delay_width + $halo + $row_width}]
if {$needed > $core_width} {
  error [format "floorplan: the widest macro row and the west column need %.1f um, the core is %.1f um wide" \
    $needed $core_width]
}

# The margins hold the pins and keep the rows on the cells' grid.
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [lmap value $core { format %.2f $value }]
set ::env(DIE_AREA)  [lmap value $die { format %.2f $value }]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
