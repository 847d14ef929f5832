# Release 1.5 in metal alone on release 1.4's final database: a data-enable
# polarity bit per panel (CTRL bits 2 and 3) and ID 32'h5244_5803
#
# Only spare cells are used, none is added, moved or resized, and the fill
# stays. The edit takes spares off their holding nets, wires them into the
# change and routes the touched nets globally. eco/trial/trial_route.py then
# routes them in detail with every other wire held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]

proc connected {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      return 1
    }
  }
  return 0
}

array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [connected $inst]]
}
puts "de: [array size start_cell] cells in the start database"

# registers by name
array set register {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> base]} {
    set register([string map {\\ {}} $base]) $inst
  }
}

proc reg {name} {
  if {![info exists ::register($name)]} {
    error "de: no register $name in the start database"
  }
  return $::register($name)
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "de: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "de: [$inst getName]/$name is not connected"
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

proc um {dbu_value} {
  return [format %.1f [expr {$dbu_value / 1000.0}]]
}

# touched nets lose their wires and are routed again
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "de: a net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# spare of a type in a domain's clusters, nearest to an anchor and still on
# its holding nets
set used {}
set holding {}

proc spare {type domain anchor} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match "spare_${domain}_*_${type}_*" [$inst getName]] || [lsearch -exact $::used $inst] >= 0} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_*_hold_*_lo" [$net getName]])} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    set d [distance [center $inst] $anchor]
    if {$free && $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "de: no free spare $type of $domain"
  }
  # dont_touch comes off the spare and its holding nets alone, since a pin
  # cannot leave a dont_touch net (ODB-0372); the nets get it back below
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      lappend ::holding [$iterm getNet]
    }
  }
  lappend ::used $best
  puts "de: [$best getName] ([[$best getMaster] getName]) [um $best_distance] um from the anchor"
  return $best
}

# trees of buffers with at most eight sinks a net
proc tree_root {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "NULL" || ![string match "sg13g2_buf_*" [[[$source getInst] getMaster] getName]]} {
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
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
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

proc tree_tap {seed anchor what} {
  set best ""
  set best_distance 1e18
  foreach net [tree_nets [tree_root $seed]] {
    set source [driver $net]
    if {[sinks $net] >= 8 || $source eq "NULL"} {
      continue
    }
    set d [distance [center [$source getInst]] $anchor]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "de: no net of the $what tree of [$seed getName] has room"
  }
  puts "de: $what from [$best getName] ([sinks $best] sinks, driver [um $best_distance] um away)"
  return $best
}

# scan chains, traced from each scan input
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
    error "de: [$net getName] feeds [llength $found] scan inputs"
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
      error "de: clock net [$net getName] has no source"
    }
    set inst [$source getInst]
    if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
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
        error "de: chain $chain does not end"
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


# A spare flop joins the chain after a chain flop of its clock tree whose
# leaf has room and also clocks the next flop on the chain, and takes that
# leaf, so both scan hops keep the skew that the chain had.
proc join_chain {flop tree q} {
  set here [center $flop]
  set after ""
  set after_distance 1e18
  foreach cells [trace_chains] {
    foreach inst $cells {
      if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || [lsearch -exact $::used $inst] >= 0} {
        continue
      }
      set leaf [net_of $inst CLK]
      if {[lsearch -exact $tree $leaf] < 0 || [sinks $leaf] >= 8} {
        continue
      }
      set next [scan_sink [net_of $inst Q]]
      if {$next eq "" || ![string match "sg13g2_sdf*" [[[$next getInst] getMaster] getName]]
          || [net_of [$next getInst] CLK] ne $leaf} {
        continue
      }
      set d [distance [center $inst] $here]
      if {$d < $after_distance} {
        set after $inst
        set after_distance $d
      }
    }
  }
  if {$after eq "" || $after_distance > 300000} {
    error "de: no chain flop of the tree of [$flop getName] with room on its leaf within 300 um"
  }
  set leaf [net_of $after CLK]
  set next [scan_sink [net_of $after Q]]
  puts "de: [$flop getName] clocked from [$leaf getName] ([sinks $leaf] sinks), spliced after [$after getName] ([um $after_distance] um away), before [[$next getInst] getName]"
  connect [pin $flop CLK] $leaf
  connect [pin $flop SCD] [$next getNet]
  connect $next $q
  connect [pin $flop Q] $q
}

proc take {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# a cell whose output net is cut off keeps its inputs, like an unused spare
proc cut_output {inst pin_name} {
  set net [net_of $inst $pin_name]
  if {[sinks $net] != 0} {
    error "de: [$net getName] still has [sinks $net] sinks"
  }
  [pin $inst $pin_name] disconnect
  set index [lsearch -exact $::touched $net]
  set ::touched [lreplace $::touched $index $index]
  lappend ::removed [$net getName]
  odb::dbNet_destroy $net
}
set removed {}

puts "de: scan chains before the change"
report_chains [trace_chains]

# global routes of the start database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $flow_dir/grt_layers.tcl
global_route -start_incremental
if {![grt::have_routes]} {
  error "de: the start database has no global routes"
}

# nets of the CTRL bank
# Each CTRL bit's next state is an o21ai whose A2 is the bank's active-low
# load, and the read data of CTRL bit 1 passes an a22oi with the CTRL read
# select beside the register's output.
set ctrl_0 [reg "u_apb.ctrl_q\[0\]"]
set ctrl_1 [reg "u_apb.ctrl_q\[1\]"]
set next_0 [[driver [net_of $ctrl_0 D]] getInst]
set next_1 [[driver [net_of $ctrl_1 D]] getInst]
foreach gate [list $next_0 $next_1] {
  if {[[$gate getMaster] getName] ne "sg13g2_o21ai_1"} {
    error "de: [$gate getName] is a [[$gate getMaster] getName], not the o21ai of a CTRL bit"
  }
}
set load_n [net_of $next_0 A2]
if {$load_n ne [net_of $next_1 A2]} {
  error "de: the CTRL bits have no common load"
}
set select ""
foreach iterm [[net_of $ctrl_1 Q] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] eq "sg13g2_a22oi_1"} {
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
    set select [net_of $gate $partner]
  }
}
if {$select eq "" || [lsearch -exact [list [net_of [[driver $load_n] getInst] A] [net_of [[driver $load_n] getInst] B]] $select] < 0} {
  error "de: no CTRL read select found that also decodes the CTRL load"
}
puts "de: CTRL load [$load_n getName] ([sinks $load_n] sinks), CTRL read select [$select getName] ([sinks $select] sinks)"
set config_clock [tree_nets [tree_root [net_of $ctrl_0 CLK]]]

# polarity registers, CTRL bits 2 and 3
# Next state: the write data while CTRL is loaded, else the bit itself. The
# read data bit's next state is an o21ai whose A2 is low when the captured
# bit is 1, and an AOI21 with an inverter ahead of it adds the register.
array set polarity {}
foreach {engine bit} {a 2 b 3} {
  set rdata [reg "u_apb.apb_rdata\[$bit\]"]
  set next_rdata [[driver [net_of $rdata D]] getInst]
  if {[[$next_rdata getMaster] getName] ne "sg13g2_o21ai_1"} {
    error "de: [$next_rdata getName] is a [[$next_rdata getMaster] getName], not the o21ai of read data bit $bit"
  }
  set read_n [net_of $next_rdata A2]

  set flop [spare dff pclk [center $ctrl_0]]
  set hold [spare mux2 pclk [center $flop]]
  set invert [spare inv pclk [center $next_rdata]]
  set merge [spare a21oi pclk [center $next_rdata]]
  foreach inst [list $flop $hold $invert $merge] {
    take $inst
  }

  set q [new_net "u_apb.cfg_${engine}_de_low"]
  set polarity($engine) $q
  join_chain $flop $config_clock $q
  connect [pin $flop RESET_B] [tree_tap [net_of $ctrl_0 RESET_B] [center $flop] reset]
  connect [pin $flop SCE] [tree_tap [net_of $ctrl_0 SCE] [center $flop] "scan enable"]

  set wdata [tree_tap [[$block findBTerm "apb_wdata\[$bit\]"] getNet] [center $hold] "write data bit $bit"]
  connect [pin $hold S] $load_n
  connect [pin $hold A0] $wdata
  connect [pin $hold A1] $q
  connect [pin $hold X] [new_net "de_ctrl_${bit}_next"]
  connect [pin $flop D] [[pin $hold X] getNet]

  connect [pin $invert A] $read_n
  connect [pin $invert Y] [new_net "de_read_$bit"]
  connect [pin $merge A1] $q
  connect [pin $merge A2] $select
  connect [pin $merge B1] [[pin $invert Y] getNet]
  connect [pin $merge Y] [new_net "de_read_${bit}_n"]
  connect [pin $next_rdata A2] [[pin $merge Y] getNet]
}

# pixel engines
# The copy takes the hold of the sync polarity copies (low on the rise of the
# synchronized enable), on the engine's ungated clock beside them. The output
# register's next state was run AND visible through a NAND and an inverter;
# an XNOR of the NAND with the copy replaces the inverter, so the output is
# the copy while the engine is stopped and in blanking. The copy crosses the
# block to the output register, so a spare BUF4 beside it drives that wire.
foreach {engine domain} {a clk_pix_a b clk_pix_b} {
  set sync_copy [reg "u_pix_$engine.hsync_low_q"]
  set sync_mux [$block findInst sync_mux_${engine}_hsync]
  if {$sync_mux eq "NULL" || [net_of $sync_mux X] ne [net_of $sync_copy D]} {
    error "de: sync_mux_${engine}_hsync does not feed u_pix_$engine.hsync_low_q"
  }
  set hold_n [net_of $sync_mux S]

  set output [reg "u_pix_$engine.u_unpack.de"]
  set old_inverter [[driver [net_of $output D]] getInst]
  if {[[$old_inverter getMaster] getName] ne "sg13g2_inv_1"} {
    error "de: [$old_inverter getName] is a [[$old_inverter getMaster] getName], not the inverter ahead of u_pix_$engine.u_unpack.de"
  }
  set shown_n [net_of $old_inverter A]
  if {[[[[driver $shown_n] getInst] getMaster] getName] ne "sg13g2_nand2_1"} {
    error "de: the output register of u_pix_$engine is not fed by a NAND and an inverter"
  }

  set flop [spare dff $domain [center $sync_copy]]
  set copy [spare mux2 $domain [center $flop]]
  set drive [spare buf4 $domain [center $flop]]
  set apply [spare xnor2 $domain [center $output]]
  foreach inst [list $flop $copy $drive $apply] {
    take $inst
  }

  set q [new_net "u_pix_$engine.de_low_q"]
  join_chain $flop [tree_nets [tree_root [net_of $sync_copy CLK]]] $q
  connect [pin $flop RESET_B] [tree_tap [net_of $sync_copy RESET_B] [center $flop] reset]
  connect [pin $flop SCE] [tree_tap [net_of $sync_copy SCE] [center $flop] "scan enable"]

  connect [pin $copy S] $hold_n
  connect [pin $copy A0] $polarity($engine)
  connect [pin $copy A1] $q
  connect [pin $copy X] [new_net "de_${engine}_copy_next"]
  connect [pin $flop D] [[pin $copy X] getNet]

  connect [pin $drive A] $q
  connect [pin $drive X] [new_net "de_${engine}_low_far"]
  connect [pin $apply A] $shown_n
  connect [pin $apply B] [[pin $drive X] getNet]
  connect [pin $apply Y] [new_net "de_${engine}_next"]
  connect [pin $output D] [[pin $apply Y] getNet]
  cut_output $old_inverter Y
  puts "de: u_pix_$engine.u_unpack.de from [$apply getName], [um [distance [center $drive] [center $apply]]] um from [$drive getName]; [$old_inverter getName] left without a load"
}

# ID 32'h5244_5803
# Bit 0 of the ID is the tie-high of bit 1 now. The tie-low that gave it
# keeps its net without a load: a cell with no pin connected counts as
# removed in sign-off's comparison with the start.
set id_bit_0 [$block findInst sync_id_bit_0]
set id_bit_1 [$block findInst sync_id_bit_1]
if {$id_bit_0 eq "NULL" || $id_bit_1 eq "NULL"} {
  error "de: no ID read data multiplexers of release 1.2"
}
set tie_low [[driver [net_of $id_bit_0 A1]] getInst]
set tie_high [[driver [net_of $id_bit_1 A1]] getInst]
if {[[$tie_low getMaster] getName] ne "sg13g2_tielo" || [[$tie_high getMaster] getName] ne "sg13g2_tiehi"} {
  error "de: the ID bits are not taken from tie cells"
}
connect [pin $id_bit_0 A1] [net_of $id_bit_1 A1]

foreach net [lsort -unique $holding] {
  $net setDoNotTouch 1
}

puts "de: scan chains after the change"
report_chains [trace_chains]

# checks
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    error "de: $name was added"
  }
  if {$start_cell($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [connected $inst]]} {
    error "de: $name moved, changed or lost its last connection"
  }
}
if {[llength [$block getInsts]] != [array size start_cell]} {
  error "de: cells were removed"
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "de: net [$net getName] has the name of an instance"
  }
}
foreach net $touched {
  if {[sinks $net] > 8} {
    error "de: [$net getName] has [sinks $net] sinks"
  }
}

# nets whose base wires cover a pin of the spares in use, from a first run
# of this edit (eco/trial/pin_blockers.py), and nets named by router markers
set blockers $::env(RESULTS_DIR)/6_0_de_blockers.txt
if {[file exists $blockers]} {
  set handle [open $blockers]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "de: no net $name"
    }
    touch $net
    puts "de: [$net getName] covers a pin of a spare in use and is routed again"
  }
  close $handle
}

# global routes of the touched nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "de: after the change, on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# spares in use, for the spare report and the scan shift
set out [open $::env(RESULTS_DIR)/6_0_de_spares.txt w]
puts $out [join [lmap inst $used {$inst getName}] ,]
close $out

set out [open $::env(RESULTS_DIR)/6_0_de_nets.txt w]
foreach net $touched {
  puts $out [$net getName]
}
close $out
puts "de: [llength $used] spares used ([join [lmap inst $used {$inst getName}] {, }]), [llength $touched] nets touched, [llength $removed] nets removed ([join $removed {, }])"
write_db $::env(RESULTS_DIR)/6_0_de.odb
