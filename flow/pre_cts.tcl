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

# nets the tree builder works on
# With an explicit list the trunk is kept as placed. Gated branches get a
# tree only when listed, so every clock gate output is named too.
set ::drx_tree_nets [list $::drx_trunk_net]
foreach clock {clk_pix_a clk_pix_b pclk clk_ref} {
  lappend ::drx_tree_nets [[[$block findBTerm $clock] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend ::drx_tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {$::env(DRX_TREE_NETS)} {
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -clk_nets [join $::drx_tree_nets " "]]
}

}

global_connect
