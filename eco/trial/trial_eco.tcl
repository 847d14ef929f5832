# Metal-only trial on release 1.4's base: CTRL bit 2 as a scratch bit
#
# Only spare cells are used, none is added, moved or resized, and the fill
# stays. The edit takes the spares nearest to the CTRL register off their
# holding nets, wires them into the change and routes the touched nets
# globally. eco/trial/trial_route.py then routes them in detail with every
# other wire held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]

array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "trial: [array size start_cell] cells in the start database"

# registers by name
array set register {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> base]} {
    set register([string map {\\ {}} $base]) $inst
  }
}

proc reg {name} {
  if {![info exists ::register($name)]} {
    error "trial: no register $name in the start database"
  }
  return $::register($name)
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "trial: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "trial: [$inst getName]/$name is not connected"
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

set net_count 0
proc new_net {stem} {
  incr ::net_count
  set net [odb::dbNet_create $::block "trial_${stem}_net_$::net_count"]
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
    error "trial: no free spare $type of $domain"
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
  puts "trial: [$best getName] ([[$best getMaster] getName]) [um $best_distance] um from the anchor"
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
    error "trial: no net of the $what tree of [$seed getName] has room"
  }
  puts "trial: $what from [$best getName] ([sinks $best] sinks, driver [um $best_distance] um away)"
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
    error "trial: [$net getName] feeds [llength $found] scan inputs"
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
      error "trial: clock net [$net getName] has no source"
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
        error "trial: chain $chain does not end"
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

puts "trial: scan chains before the change"
report_chains [trace_chains]

# global routes of the start database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $flow_dir/grt_layers.tcl
global_route -start_incremental
if {![grt::have_routes]} {
  error "trial: the start database has no global routes"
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
    error "trial: [$gate getName] is a [[$gate getMaster] getName], not the o21ai of a CTRL bit"
  }
}
set load_n [net_of $next_0 A2]
if {$load_n ne [net_of $next_1 A2]} {
  error "trial: the CTRL bits have no common load"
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
  error "trial: no CTRL read select found that also decodes the CTRL load"
}
puts "trial: CTRL load [$load_n getName] ([sinks $load_n] sinks), CTRL read select [$select getName] ([sinks $select] sinks)"

# read data bit 2
# Its next state is an o21ai whose A2 is low when the captured read data bit
# is 1 (A1 covers hold, writes and errors).
set rdata_2 [reg "u_apb.apb_rdata\[2\]"]
set next_rdata [[driver [net_of $rdata_2 D]] getInst]
if {[[$next_rdata getMaster] getName] ne "sg13g2_o21ai_1"} {
  error "trial: [$next_rdata getName] is a [[$next_rdata getMaster] getName], not the o21ai of read data bit 2"
}
set read_n [net_of $next_rdata A2]

# spares
set anchor [center $ctrl_0]
set flop [spare dff pclk $anchor]
set hold [spare mux2 pclk [center $flop]]
set invert [spare inv pclk [center $next_rdata]]
set merge [spare a21oi pclk [center $next_rdata]]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# register: clock, reset and scan enable from the trees of the CTRL bank
# The flop takes the clock leaf of the chain flop after which it is spliced
# (below), so both scan hops keep the skew that the chain had.
set here [center $flop]
set config_clock [tree_nets [tree_root [net_of $ctrl_0 CLK]]]
set chains [trace_chains]
set after ""
set after_distance 1e18
foreach cells $chains {
  foreach inst $cells {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [net_of $inst CLK]
    if {[lsearch -exact $config_clock $leaf] < 0 || [sinks $leaf] >= 8} {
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
  error "trial: no chain flop of the configuration clock with room on its leaf within 300 um"
}
set leaf [net_of $after CLK]
set next [scan_sink [net_of $after Q]]
puts "trial: [$flop getName] clocked from [$leaf getName] ([sinks $leaf] sinks), spliced after [$after getName] ([um $after_distance] um away), before [[$next getInst] getName]"
set q [new_net ctrl_2]
connect [pin $flop CLK] $leaf
connect [pin $flop RESET_B] [tree_tap [net_of $ctrl_0 RESET_B] $here reset]
connect [pin $flop SCE] [tree_tap [net_of $ctrl_0 SCE] $here "scan enable"]
connect [pin $flop SCD] [$next getNet]
connect $next $q
connect [pin $flop Q] $q

# next state: the write data while CTRL is loaded, else the bit itself
set wdata_2 [tree_tap [[$block findBTerm "apb_wdata\[2\]"] getNet] [center $hold] "write data bit 2"]
connect [pin $hold S] $load_n
connect [pin $hold A0] $wdata_2
connect [pin $hold A1] $q
connect [pin $hold X] [new_net ctrl_2_next]
connect [pin $flop D] [[pin $hold X] getNet]

# read data: A2 stays high for the bit on a CTRL read
connect [pin $invert A] $read_n
connect [pin $invert Y] [new_net read_2]
connect [pin $merge A1] $q
connect [pin $merge A2] $select
connect [pin $merge B1] [[pin $invert Y] getNet]
connect [pin $merge Y] [new_net read_2_n]
connect [pin $next_rdata A2] [[pin $merge Y] getNet]

foreach net [lsort -unique $holding] {
  $net setDoNotTouch 1
}

puts "trial: scan chains after the change"
report_chains [trace_chains]

# checks
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    error "trial: $name was added"
  }
  if {$start_cell($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    error "trial: $name moved or changed"
  }
}
if {[llength [$block getInsts]] != [array size start_cell]} {
  error "trial: cells were removed"
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "trial: net [$net getName] has the name of an instance"
  }
}
foreach net $touched {
  if {[sinks $net] > 8} {
    error "trial: [$net getName] has [sinks $net] sinks"
  }
}

# nets whose base wires cover a pin of the spares in use, from a first run
# of this edit (eco/trial/pin_blockers.py)
set blockers $::env(RESULTS_DIR)/6_0_trial_blockers.txt
if {[file exists $blockers]} {
  set handle [open $blockers]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trial: no net $name"
    }
    touch $net
    puts "trial: [$net getName] covers a pin of a spare in use and is routed again"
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
puts "trial: after the change, on the global routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set out [open $::env(RESULTS_DIR)/6_0_trial_nets.txt w]
foreach net $touched {
  puts $out [$net getName]
}
close $out
puts "trial: [llength $used] spares used ([join [lmap inst $used {$inst getName}] {, }]), [llength $touched] nets touched"
write_db $::env(RESULTS_DIR)/6_0_trial.odb
