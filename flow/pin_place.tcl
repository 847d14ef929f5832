# Pins of rosarno_drx, placed against the macro rows
#
# south, western third, west to east: phy_rx_data[31] .. phy_rx_data[0],
#   phy_rx_valid, clk_rx, phy_lock, phy_tx_valid, phy_tx_data[15] .. phy_tx_data[0]
# east, south half between the rows, south to north: clk_pix_a, pa_de, pa_hsync, pa_vsync, pa_rgb[0] .. pa_rgb[23]
# east, north half between the rows, south to north: clk_pix_b, pb_de, pb_hsync, pb_vsync, pb_rgb[0] .. pb_rgb[23]
# north, west of the B row, west to east: rst_n, clk_ref, irq, presetn, pclk,
#   apb_sel, apb_enable, apb_write, apb_ready, apb_slverr, apb_addr[11] .. [0],
#   apb_wdata[31] .. [0], apb_rdata[31] .. [0], test_mode, scan_en,
#   scan_in[0] .. [7], scan_out[0] .. [7]
set halo 30.0
set pin_pitch 7.2

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / 1e3}]
set die_y1 [expr {[$die yMax] / 1e3}]

proc bus {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# rows from the placed FIFO banks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_fifo_([ab])\W+g_bank\[(\d)\]} $name -> fifo bank]} continue
  set box [$inst getBBox]
  dict set rows fifo_$fifo$bank [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
    [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}
set south_top [lindex [dict get $rows fifo_a0] 3]
set north_bottom [lindex [dict get $rows fifo_b0] 1]
set middle [expr {($south_top + $north_bottom) / 2}]
set band_a [list $south_top $middle]
set band_b [list $middle $north_bottom]
set north_free [expr {[lindex [dict get $rows fifo_b0] 0] - $halo}]

set south [concat [bus phy_rx_data 31 0] phy_rx_valid clk_rx phy_lock phy_tx_valid [bus phy_tx_data 15 0]]
set east_a [concat clk_pix_a pa_de pa_hsync pa_vsync [bus pa_rgb 0 23]]
set east_b [concat clk_pix_b pb_de pb_hsync pb_vsync [bus pb_rgb 0 23]]
set north [concat rst_n clk_ref irq presetn pclk apb_sel apb_enable apb_write apb_ready apb_slverr \
  [bus apb_addr 11 0] [bus apb_wdata 31 0] [bus apb_rdata 31 0] test_mode scan_en \
  [bus scan_in 0 7] [bus scan_out 0 7]]

# A group starts at a track and steps along the edge at a whole number of tracks.
proc place_group {names layer size axis edge start pitch track} {
  set start [expr {$track * ceil($start / $track)}]
  set pitch [expr {$track * floor($pitch / $track)}]
  set position $start
  foreach name $names {
    if {$axis eq "x"} {
      set location [list $position $edge]
    } else {
      set location [list $edge $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return [expr {$position - $pitch}]
}

# south: the PHY sits at the die's southwest corner
set last [place_group $south Metal2 {0.2 0.8} x 0 30.0 $pin_pitch 0.48]
if {$last > $die_x1 / 3} {
  error "pin_place: the PHY pins reach x = $last, beyond the western third"
}

# east: centred on their bands
foreach group [list $east_a $east_b] band [list $band_a $band_b] {
  lassign $band low high
  set pitch [expr {min(10.0, ($high - $low - 2 * $halo) / [llength $group])}]
  set start [expr {($low + $high - $pitch * ([llength $group] - 1)) / 2}]
  place_group $group Metal3 {0.8 0.2} y $die_x1 $start $pitch 0.42
}

# north: the free stretch west of the B row
set pitch [expr {min($pin_pitch, ($north_free - 30.0) / [llength $north])}]
set last [place_group $north Metal2 {0.2 0.8} x $die_y1 30.0 $pitch 0.48]
if {$last > $north_free} {
  error "pin_place: the north pins reach x = $last, over the B row"
}

# Every pin is placed here, so none is left to the flow's pin placer.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin_place: [$bterm getName] is not placed"
  }
}
