# Functional ECO on release 1.1's routed database: sync polarity for each panel
#
# We add the change by query on the routed netlist. New cells take free sites
# next to their loads, no start cell moves, each new flop goes on a leaf of its
# clock's tree and into a scan chain segment of its own clock, and the repair
# only buffers new nets. The touched nets are routed globally here, and
# eco/sync_route.tcl routes the design in detail again along the global routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# start state
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "sync: [array size start_cell] cells in the start database"
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend start_nets $net
  }
}

# slow edges on the extracted wires
# This ECO routes every net again (eco/sync_route.tcl), and a start net's
# wire comes out a little different. Where a one-sized gate drives a long
# wire, that change costs the most delay: in run r23 the net of _74714_
# (sg13g2_o21ai_1, SRAM read data of FIFO A to u_pix_a.u_unpack.data_q[20])
# came out at 121 fF against the start's 114, its edge at 1.82 ns against
# 1.71 at the slow corner, and the path lost 86 ps, so that release 1.3's
# setup goal of 0.078 ns was missed at +0.050 ns. The global routes read that
# edge at 0.96 ns and the path at +0.78 ns, so the repair on them (below)
# cannot see it. The start database's wires are therefore extracted as in the
# timing ECO stage (the slow corner's capacitance scaled by 1.12, the fast
# one's by 0.88), and each start cell whose output edge there is slower than
# edge_limit on a path with less than slack_limit of setup slack is listed;
# it gets a buffer beside it, which then drives all its loads (below). The
# global routes' estimate replaces these parasitics before the repair.
# slack_limit is the setup goal (0.078 ns) plus twice that 86 ps. With 0.5,
# run r28 buffered ten drivers on release 1.4's base, nine of them on paths
# with 0.35 to 0.41 ns of setup slack, and the ECO added 68 cells against its
# goal of 64; the 0.138 ns path of _74714_ is the one under 0.25.
set edge_limit 1.0
set slack_limit 0.25
set edge_buffer sg13g2_buf_4
define_process_corner -ext_model_index 0 X
set start_spef $::env(RESULTS_DIR)/6_eco_in.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $start_spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $start_spef > [file rootname $start_spef]_$corner.spef
  read_spef -corner $corner [file rootname $start_spef]_$corner.spef
}
set_propagated_clock [all_clocks]
puts "sync: on the start database's extracted wires, worst setup slack [format %.4f [sta::worst_slack -max]] ns"
set slow_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_* [$master getName]] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "sync: the timer has no pin $pin_name"
    }
    set edge [get_property $pin slew_max]
    if {$edge <= $edge_limit} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $slack_limit} {
      continue
    }
    puts [format "sync: %s (%s) edge %.3f ns, setup slack %.4f ns, %d pins on its net" \
      $pin_name [$master getName] $edge $slack [llength [$net getITerms]]]
    lappend slow_edges $iterm
  }
}
puts "sync: [llength $slow_edges] start drivers with an edge over $edge_limit ns on paths under $slack_limit ns"

# registers by name
# Flop instances carry the synthesis suffix ($_DFF_PN0_ and the like).
array set register {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} $name -> base]} {
    set register([string map {\\ {}} $base]) $inst
  }
}

proc reg {name} {
  if {![info exists ::register($name)]} {
    error "sync: no register $name in the start database"
  }
  return $::register($name)
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "sync: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "sync: [$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# new cells
# Each new cell is created at the spot it should take (its anchor) and is
# legalized onto fill sites below.
set added {}
proc cell {master name anchor} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "sync: no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  if {$inst eq "NULL"} {
    error "sync: cannot create $name"
  }
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

set net_count 0
proc new_net {stem} {
  incr ::net_count
  return [odb::dbNet_create $::block "sync_${stem}_$::net_count"]
}

# cell with its output on a new net, inputs given as pin net pairs
proc gate {master name anchor output inputs} {
  set inst [cell $master $name $anchor]
  foreach {pin_name net} $inputs {
    [pin $inst $pin_name] connect $net
  }
  set net [new_net $name]
  [pin $inst $output] connect $net
  return $net
}

# buffered input port
# Inputs reach the logic through a buffer beside their pin. A port that had no
# load gets one of the same kind.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "sync: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      return [[pin [$iterm getInst] X] getNet]
    }
  }
  if {[llength [$net getITerms]] > 0} {
    error "sync: port $name has loads but no input buffer"
  }
  set box [$bterm getBBox]
  set anchor [list [$box xMin] [expr {[$box yMin] - 15000}]]
  return [gate sg13g2_buf_1 "sync_input_[string map {[ _ ] {}} $name]" $anchor X [list A $net]]
}

# trees of buffers
# Reset, scan enable and clock nets are buffer trees with at most eight sinks
# a net. A new sink takes the nearest net of its tree that has room.
proc tree_root {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      return $net
    }
    set master [[[$source getInst] getMaster] getName]
    if {![string match "sg13g2_buf_*" $master]} {
      return $net
    }
    set net [net_of [$source getInst] A]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set out [[pin $inst X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

proc has_flop_sink {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_with_room {nets anchor {leaves_only 0}} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[sinks $net] >= 8 || ($leaves_only && ![has_flop_sink $net])} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set d [distance [center [$source getInst]] $anchor]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# A sink on a tree net near the anchor
proc tree_tap {seed anchor what} {
  lassign [nearest_with_room [tree_nets [tree_root $seed]] $anchor] net d
  if {$net eq ""} {
    error "sync: no net of the $what tree of [$seed getName] has room"
  }
  puts "sync: $what from [$net getName] ([sinks $net] sinks, [format %.0f [expr {$d / 1000.0}]] um away)"
  return $net
}

# A clock sink on the nearest leaf with room, or on a new leaf beside it
set new_leaves 0
proc clock_leaf {seed anchor name} {
  set nets [tree_nets [tree_root $seed]]
  lassign [nearest_with_room $nets $anchor 1] net d
  if {$net ne "" && $d < 150000} {
    puts "sync: $name clocked from leaf [$net getName] ([sinks $net] sinks, [format %.0f [expr {$d / 1000.0}]] um away)"
    return $net
  }
  set parent [tree_tap $seed $anchor "clock"]
  set leaf [gate sg13g2_buf_16 "sync_clock_leaf_$name" $anchor X [list A $parent]]
  incr ::new_leaves
  puts "sync: $name clocked from a new leaf on [$parent getName]"
  return $leaf
}

# new flop, with reset, scan enable and clock taken near it from the trees of
# a neighbour register of the same domain
set new_flops {}
# Names follow the patched synthesis: escaped brackets and the suffix of an
# enabled flop with an active-low reset.
proc flop {name neighbour anchor d} {
  set inst [cell sg13g2_sdfrbpq_1 "[string map {\[ \\\[ \] \\\]} $name]\$_DFFE_PN0P_" $anchor]
  [pin $inst D] connect $d
  [pin $inst RESET_B] connect [tree_tap [net_of $neighbour RESET_B] $anchor "reset"]
  [pin $inst SCE] connect [tree_tap [net_of $neighbour SCE] $anchor "scan enable"]
  [pin $inst CLK] connect [clock_leaf [net_of $neighbour CLK] $anchor $name]
  set q [new_net q]
  [pin $inst Q] connect $q
  lappend ::new_flops [list $inst $neighbour]
  return $inst
}

proc q_of {inst} {
  return [net_of $inst Q]
}

# move a flop's D pin behind a new cell
proc retarget_d {flop master name inputs_before} {
  set old [net_of $flop D]
  [pin $flop D] disconnect
  set anchor [center $flop]
  set net [gate $master $name $anchor [expr {$master eq "sg13g2_mux2_1" || [string match "sg13g2_xor*" $master] || [string match "sg13g2_and*" $master] ? "X" : "Y"}] [string map [list OLD $old] $inputs_before]]
  [pin $flop D] connect $net
  return $old
}

# fill cells
# They are taken out for the change and put back where nothing new stands, so
# that only those which give way to a new cell are missing at the end.
set start_fill {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "sync: [llength $start_fill] fill cells taken out"

# global routes of the start database
# The database keeps the global routes it was routed from, so only the nets
# that the change touches are routed globally again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $flow_dir/grt_layers.tcl
global_route -start_incremental
if {![grt::have_routes]} {
  error "sync: the start database has no global routes"
}

# APB address decode
# A net whose sinks would pass the fanout limit of eight with the new loads
# gives them through a buffer of their own (the count of new loads of each net
# is given with it).
proc with_room {net count name anchor} {
  if {[sinks $net] + $count <= 8} {
    return $net
  }
  puts "sync: [$net getName] has [sinks $net] sinks, its $count new loads get a buffer"
  return [gate sg13g2_buf_1 sync_fanout_$name $anchor X [list A $net]]
}

set read_anchor [center [reg "u_apb.apb_rdata\[0\]"]]
set addr {}
foreach {bit count} {2 2 3 6 4 5 5 2 6 1 7 1 8 1 9 1 10 1 11 1} {
  dict set addr $bit [with_room [port_net "apb_addr\[$bit\]"] $count addr_$bit $read_anchor]
}
set select [with_room [port_net apb_sel] 2 select $read_anchor]
set enable [with_room [port_net apb_enable] 2 enable $read_anchor]
set write [with_room [port_net apb_write] 2 write $read_anchor]
set response [with_room [q_of [reg u_apb.apb_ready]] 2 response $read_anchor]
set addr_3_n [gate sg13g2_inv_1 sync_addr_3_n $read_anchor Y [list A [dict get $addr 3]]]
set addr_4_n [gate sg13g2_inv_1 sync_addr_4_n $read_anchor Y [list A [dict get $addr 4]]]
set write_n [gate sg13g2_inv_1 sync_write_n $read_anchor Y [list A $write]]
set high_zero_1 [gate sg13g2_nor4_1 sync_high_zero_1 $read_anchor Y \
  [list A [dict get $addr 8] B [dict get $addr 9] C [dict get $addr 10] D [dict get $addr 11]]]
set high_zero_2 [gate sg13g2_nor2_1 sync_high_zero_2 $read_anchor Y [list A [dict get $addr 6] B [dict get $addr 7]]]
set high_zero [gate sg13g2_and2_1 sync_high_zero $read_anchor X [list A $high_zero_1 B $high_zero_2]]

# word addresses 0x009, 0x00B, 0x00D and 0x00F: the four sync registers
set sync_word [gate sg13g2_and3_1 sync_sync_word $read_anchor X \
  [list A $high_zero B [dict get $addr 5] C [dict get $addr 2]]]

# polarity bits of the configuration bank
set config_anchor [center [reg "u_apb.a_hsync_q\[0\]"]]
set write_access [gate sg13g2_and4_1 sync_write_access $config_anchor X \
  [list A $select B $enable C $write D $response]]
set sync_write_n [gate sg13g2_nand2_1 sync_sync_write_n $config_anchor Y [list A $write_access B $sync_word]]
set wdata_31 [port_net "apb_wdata\[31\]"]

# register, address bits 4 and 3 of the word, neighbour
set polarity_regs {
  a_hsync_low_q 0 0 a_hsync_q
  a_vsync_low_q 0 1 a_vsync_q
  b_hsync_low_q 1 0 b_hsync_q
  b_vsync_low_q 1 1 b_vsync_q
}
array set low_q {}
foreach {name bit_4 bit_3 neighbour_name} $polarity_regs {
  set neighbour [reg "u_apb.$neighbour_name\[23\]"]
  set anchor [center $neighbour]
  set load [gate sg13g2_nor3_1 sync_load_$name $anchor Y [list \
    A [expr {$bit_4 ? $addr_4_n : [dict get $addr 4]}] \
    B [expr {$bit_3 ? $addr_3_n : [dict get $addr 3]}] \
    C $sync_write_n]]
  set d [new_net d]
  # synthesis names these flops after the bank's outputs
  set flop [flop "u_apb.cfg_[string range $name 0 end-2]" $neighbour $anchor $d]
  set low_q($name) [q_of $flop]
  set mux [cell sg13g2_mux2_1 sync_mux_$name $anchor]
  [pin $mux A0] connect $low_q($name)
  [pin $mux A1] connect $wdata_31
  [pin $mux S] connect $load
  [pin $mux X] connect $d
}

# read data bit 31
# Bits 30 and 28 of the read data are one register, since only the ID sets
# them.
# The response is registered in the setup phase (or the late setup of a
# transfer that began in reset), and a write returns zero.
set capture_n [gate sg13g2_nand2_1 sync_capture_n $read_anchor Y [list A $enable B $response]]
set capture [gate sg13g2_and2_1 sync_capture $read_anchor X [list A $select B $capture_n]]
set bit_31_anchor [center [reg "u_apb.apb_rdata\[28\]"]]
set low_a [gate sg13g2_mux2_1 sync_read_low_a $bit_31_anchor X \
  [list A0 $low_q(a_hsync_low_q) A1 $low_q(a_vsync_low_q) S [dict get $addr 3]]]
set low_b [gate sg13g2_mux2_1 sync_read_low_b $bit_31_anchor X \
  [list A0 $low_q(b_hsync_low_q) A1 $low_q(b_vsync_low_q) S [dict get $addr 3]]]
set low_read [gate sg13g2_mux2_1 sync_read_low $bit_31_anchor X [list A0 $low_a A1 $low_b S [dict get $addr 4]]]
set read_31 [gate sg13g2_and3_1 sync_read_31 $bit_31_anchor X [list A $sync_word B $low_read C $write_n]]
set d [new_net d]
set rdata_31 [flop "u_apb.apb_rdata\[31\]" [reg "u_apb.apb_rdata\[28\]"] $bit_31_anchor $d]
set mux [cell sg13g2_mux2_1 sync_mux_rdata_31 $bit_31_anchor]
[pin $mux A0] connect [q_of $rdata_31]
[pin $mux A1] connect $read_31
[pin $mux S] connect $capture
[pin $mux X] connect $d

# The port was tied low. The tie cell stays in place and now gives the ID's
# bit 0, and the port gets an output buffer like its neighbours.
set port_31 [[$block findBTerm "apb_rdata\[31\]"] getNet]
set tie [driver $port_31]
if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
  error "sync: apb_rdata\[31\] is not driven by a tie cell"
}
set tie_low [new_net tie_low]
$tie disconnect
$tie connect $tie_low
set port_box [[$block findBTerm "apb_rdata\[31\]"] getBBox]
set output [cell sg13g2_buf_1 sync_output_rdata_31 [list [$port_box xMin] [expr {[$port_box yMin] - 15000}]]]
[pin $output A] connect [q_of $rdata_31]
[pin $output X] connect $port_31

# ID 32'h5244_5802
# Synthesis folded the ID into the read multiplexer, so bits 0 and 1 of the
# read data take the new value from tie cells while an ID read is captured.
set id_low_zero [gate sg13g2_nor4_1 sync_id_low_zero $read_anchor Y \
  [list A [dict get $addr 2] B [dict get $addr 3] C [dict get $addr 4] D [dict get $addr 5]]]
set id_read [gate sg13g2_and4_1 sync_id_read $read_anchor X \
  [list A $capture B $write_n C $high_zero D $id_low_zero]]
set tie_high [gate sg13g2_tiehi sync_tie_high [center [reg "u_apb.apb_rdata\[1\]"]] L_HI {}]
foreach {bit value} [list 0 $tie_low 1 $tie_high] {
  set flop [reg "u_apb.apb_rdata\[$bit\]"]
  retarget_d $flop sg13g2_mux2_1 sync_id_bit_$bit [list A0 OLD A1 $value S $id_read]
}

# pixel engines
# Each engine copies its two polarity bits with the timing when its
# synchronized enable rises, and its sync outputs are inverted while it runs.
foreach engine {a b} {
  set copy_anchor [center [reg "u_pix_$engine.h_sync_end_q\[0\]"]]
  set enable_sync [with_room [q_of [reg u_pix_$engine.u_enable_sync.q]] 1 enable_sync_$engine $copy_anchor]
  set active [with_room [q_of [reg u_pix_$engine.active]] 3 active_$engine $copy_anchor]
  set hold [gate sg13g2_nand2b_1 sync_hold_$engine $copy_anchor Y [list A_N $active B $enable_sync]]
  foreach sync {hsync vsync} {
    set neighbour [reg "u_pix_$engine.[string index $sync 0]_sync_end_q\[11\]"]
    set anchor [center $neighbour]
    set d [new_net d]
    set copy [flop u_pix_$engine.${sync}_low_q $neighbour $anchor $d]
    set mux [cell sg13g2_mux2_1 sync_mux_${engine}_$sync $anchor]
    [pin $mux A0] connect $low_q(${engine}_${sync}_low_q)
    [pin $mux A1] connect [q_of $copy]
    [pin $mux S] connect $hold
    [pin $mux X] connect $d
    set invert [gate sg13g2_and2_1 sync_invert_${engine}_$sync $anchor X [list A [q_of $copy] B $active]]
    set output [reg u_pix_$engine.u_unpack.$sync]
    retarget_d $output sg13g2_xor2_1 sync_polarity_${engine}_$sync [list A OLD B $invert]
  }
}
puts "sync: [llength $added] cells added, [llength $new_flops] of them flops, $new_leaves new clock leaves"

# scan chains
# A chain is traced from its scan input through the SCD pins of its flops and
# the D pins of its lockup latches, with buffers and hold delay cells in
# between.
proc scan_sink {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {($pin_name eq "SCD" && [string match "sg13g2_sdf*" $master])
          || ($pin_name eq "D" && [string match "sg13g2_dllrq*" $master])} {
        lappend found $iterm
      } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend queue [[pin $inst X] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "sync: [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

array set clock_port_of {}
proc clock_port {net} {
  set start [$net getName]
  if {[info exists ::clock_port_of($start)]} {
    return $::clock_port_of($start)
  }
  while 1 {
    foreach bterm [$net getBTerms] {
      set ::clock_port_of($start) [$bterm getName]
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      error "sync: clock net [$net getName] has no source"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
      set net [net_of $inst CLK]
    } else {
      set net [net_of $inst A]
    }
  }
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set cells {}
    while {[set sink [scan_sink $net]] ne ""} {
      set inst [$sink getInst]
      lappend cells $inst
      set net [net_of $inst Q]
      if {[llength $cells] > 5000} {
        error "sync: chain $chain does not end"
      }
    }
    lappend chains $cells
  }
  return $chains
}

proc report_chains {chains} {
  set lengths {}
  set chain 0
  foreach cells $chains {
    set segments {}
    set last ""
    set count 0
    foreach inst $cells {
      if {[string match "sg13g2_dllrq*" [[$inst getMaster] getName]]} {
        continue
      }
      set port [clock_port [net_of $inst CLK]]
      if {$port ne $last && $last ne ""} {
        lappend segments $last $count
        set count 0
      }
      set last $port
      incr count
    }
    lappend segments $last $count
    set flops 0
    foreach {port count} $segments {
      incr flops $count
    }
    puts "scan: chain $chain segments $segments"
    lappend lengths $chain $flops
    incr chain
  }
  puts "scan: chain lengths $lengths"
}

set chains [trace_chains]
puts "sync: scan chains before the change"
report_chains $chains
array set chain_length {}
set chain 0
foreach cells $chains {
  set chain_length($chain) 0
  foreach inst $cells {
    if {![string match "sg13g2_dllrq*" [[$inst getMaster] getName]]} {
      incr chain_length($chain)
    }
  }
  incr chain
}

# Each new flop goes after the nearest flop of its own clock in the shortest
# chain that has a segment of that clock.
foreach entry $new_flops {
  lassign $entry inst neighbour
  set port [clock_port [net_of $inst CLK]]
  set best_chain ""
  set chain 0
  foreach cells $chains {
    foreach other $cells {
      if {[string match "sg13g2_sdf*" [[$other getMaster] getName]] && [clock_port [net_of $other CLK]] eq $port} {
        if {$best_chain eq "" || $chain_length($chain) < $chain_length($best_chain)} {
          set best_chain $chain
        }
        break
      }
    }
    incr chain
  }
  if {$best_chain eq ""} {
    error "sync: no chain has a segment of $port"
  }
  set here [center $inst]
  set after ""
  set after_distance 1e18
  foreach other [lindex $chains $best_chain] {
    if {[string match "sg13g2_sdf*" [[$other getMaster] getName]] && [clock_port [net_of $other CLK]] eq $port} {
      set d [distance [center $other] $here]
      if {$d < $after_distance} {
        set after $other
        set after_distance $d
      }
    }
  }
  set next [scan_sink [net_of $after Q]]
  set link [$next getNet]
  $next disconnect
  [pin $inst SCD] connect $link
  $next connect [net_of $inst Q]
  incr chain_length($best_chain)
  puts "sync: [$inst getName] in chain $best_chain after [$after getName], before [[$next getInst] getName]"
}
puts "sync: scan chains after the change"
set chains [trace_chains]
report_chains $chains

# buffers for the slow edges listed above
foreach iterm $slow_edges {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set loads {}
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      lappend loads $other
    }
  }
  # New nets are named sync_STEM_N, so the buffers take another stem.
  set name "sync_edge_buffer_[llength $added]"
  set buffer [cell $edge_buffer $name [list $x $y]]
  set outer [new_net edge]
  foreach load $loads {
    $load disconnect
    $load connect $outer
  }
  [pin $buffer A] connect $net
  [pin $buffer X] connect $outer
  puts "sync: $name ($edge_buffer) beside [$inst getName] drives its [llength $loads] loads"
}

# legalization
# Every start cell is locked, so only new cells move, onto free sites next to
# their anchors.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc report_moves {} {
  set moved 0
  set resized 0
  set worst 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::start_cell($name)]} {
      lassign $::start_cell($name) location orient master
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
      }
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      }
    }
  }
  puts "sync: $moved start cells moved, $resized resized"
  return [expr {$moved + $resized}]
}

global_connect
legalize
foreach inst $added {
  puts "sync: placed [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}
report_moves

# repair on the global routes
# Start nets are kept as they are, so the repair only works on the new nets.
# It may not resize a start cell, which would then have to move. Margins as
# in the timing ECO stage.
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "sync: after the change, on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach net $start_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin 30 -cap_margin 40
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -repair_tns 100

# The spare gates and ties of the base and their holding nets keep their
# dont_touch (the specification, Spare cells).
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {[string match spare_* [$inst getName]]
    && ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [string match spare_*_hold_*_lo [$net getName]]
}
legalize
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "sync: after repair on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set repaired 0
foreach inst [$block getInsts] {
  if {![info exists start_cell([$inst getName])] && [lsearch -exact $added $inst] < 0} {
    incr repaired
    puts "sync: repair added [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "sync: repair added $repaired cells"

# The change, placed and repaired, for the routing step
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_cell([$inst getName])]} {
    lappend new_cells [$inst getName]
  }
}
# A net that has the name of an instance loses its parasitics: in a trial
# of the buffers above, named sync_edge_N like the nets that new_net makes,
# the sign-off extraction left four such nets without parasitics.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "sync: [llength $clashes] nets have the name of an instance: [lrange $clashes 0 9]"
}
set moved [report_moves]
if {$moved} {
  error "sync: start cells moved or resized"
}
set out [open $::env(RESULTS_DIR)/6_0_sync_cells.tcl w]
puts $out [list set new_cells $new_cells]
puts $out [list set start_fill $start_fill]
close $out
write_db $::env(RESULTS_DIR)/6_0_sync.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_sync.sdc
