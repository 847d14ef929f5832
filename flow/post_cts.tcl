# SRAM clock pins onto the register tree
# The tree builder gives macros a tree of their own, so the SRAM clock pins
# were taken off before it ran. Each now hangs on its own clock's register
# tree through a buffer of its own, timed to arrive with the registers.
set block [ord::get_db_block]

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || $master eq "sg13g2_slgcp_1"}]
}

proc tree_nets {root} {
  set nets [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend nets [list [$out getNet] [expr {$depth + 1}]]
        lappend queue [list [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[clock_cell [$iterm getInst]]} {
      return -1
    }
    incr count
  }
  return $count
}

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_cell [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc add_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

proc sink_pins {root stop_at_gates} {
  set pins {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        if {$stop_at_gates && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc gates_below {root} {
  set gates {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_cell [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $gates
}

proc clock_arrival {name} {
  set latest ""
  foreach vertex [[get_pins $name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

proc median_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 32)}]
  set times {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set time [clock_arrival [lindex $pins $i]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}


set ::clock_tree_built 1
source $::env(DRX_SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Balancing
# With the nets listed, the tree builder balances each listed net's tree on
# its own: a zone with fewer registers, or a branch below a clock gate, gets
# a different depth, and a zone fed round a pillar arrives late. The balance
# points are the zone roots and the clock gates. Each point's subtree is
# judged by the latest median of the register groups in it, and every clock
# is brought to its latest group, top down: an early point gets a chain of
# small buffers in front of its input, which shifts everything below it.
# Delay is only added, so the clock's latest group keeps its insertion.
# With a balance window, groups within it of the target get no delay, and an
# early group is brought to the window's middle, so that a chain's rounding
# cannot raise the next round's target (run t27: 2.681 to 2.774 ns).
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
# A chain stage is an sg13g2_buf_1 that drives the next one beside it. At the
# clock tree step of run r36, chains of six and eight stages read 0.099 to
# 0.112 ns a stage on the placement estimate (0.09 had been assumed, and
# an eight-stage chain came 0.1 ns late and raised the clock's target).
set step_ns 0.105
set window_ns $::env(DRX_BALANCE_WINDOW)
set ::drx_chain_index 0

proc balance_point {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return 1
  }
  if {![string match clkzone_* [$inst getName]]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  return [expr {$out ne "NULL" && [lsearch -exact $::drx_tree_nets [$out getName]] >= 0}]
}

proc point_output {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm X] getNet]
}

proc point_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# register pins reached from a net without passing a balance point, and the
# balance points met first
proc point_scan {net} {
  set pins {}
  set points {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_point $inst]} {
        lappend points $inst
      } elseif {[clock_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $pins $points]
}

# latest group median in the subtree below a net, in seconds
# (::drx_late_net names the net whose group it is, for the log)
proc subtree_late {net} {
  lassign [point_scan $net] pins points
  set late ""
  set where ""
  if {[llength $pins]} {
    set late [median_arrival $pins]
    set where [$net getName]
  }
  foreach point $points {
    set below [subtree_late [point_output $point]]
    if {$below ne "" && ($late eq "" || $below > $late)} {
      set late $below
      set where $::drx_late_net
    }
  }
  set ::drx_late_net $where
  return $late
}

proc delay_pin {block master pin count} {
  set upstream [$pin getNet]
  lassign [$pin getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set upstream [add_buffer $block $master clkdly_$::drx_chain_index $x $y $upstream clkdly_${::drx_chain_index}_net]
    incr ::drx_chain_index
  }
  $pin disconnect
  $pin connect $upstream
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register pins reached from a net without passing a balance point, by the
# net that drives them
proc leaf_groups {net} {
  set groups {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_point $inst]} {
        continue
      } elseif {[clock_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        dict lappend groups [$current getName] $iterm
      }
    }
  }
  return $groups
}

# a chain of its own from a net to some of its loads, at their centre; the
# last stage is a buf_4, which keeps the registers' clock edges sharp
proc delay_loads {block master net pins count} {
  if {[llength $pins] > 8} {
    error "post_cts: [llength $pins] loads on [$net getName] for one delay chain"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set upstream $net
  set last [[ord::get_db] findMaster sg13g2_buf_4]
  for {set i 0} {$i < $count} {incr i} {
    set stage [expr {$i == $count - 1 ? $last : $master}]
    set upstream [add_buffer $block $stage clkdly_$::drx_chain_index $x $y $upstream clkdly_${::drx_chain_index}_net]
    incr ::drx_chain_index
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $upstream
  }
}

set roots [list [[[$block findBTerm clk_rx] getNet] getName]]
if {[info exists ::drx_trunk_net]} {
  set roots [list $::drx_trunk_net]
}
foreach clock {clk_pix_a clk_pix_b pclk clk_ref} {
  lappend roots [[[$block findBTerm $clock] getNet] getName]
}

foreach round {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach root_name $roots {
    set root [$block findNet $root_name]
    set target [subtree_late $root]
    if {$target eq ""} {
      continue
    }
    puts [format "post_cts: round %d, %s brought to %.3f ns, the group below %s" $round $root_name [expr {$target * 1e9}] $::drx_late_net]
    # level by level: the points of one level are delayed together, then
    # the arrivals are estimated again before the next level is judged
    set level [lindex [point_scan $root] 1]
    while {[llength $level]} {
      set changed 0
      foreach point $level {
        set late [subtree_late [point_output $point]]
        if {$late eq ""} {
          continue
        }
        set deficit [expr {($target - $late) * 1e9}]
        if {$deficit < max(0.08, $window_ns)} {
          continue
        }
        set count [expr {max(1, int(round(($deficit - $window_ns / 2) / $step_ns)))}]
        delay_pin $block $delay_master [point_input $point] $count
        set changed 1
        puts [format "post_cts: round %d, %s early by %.3f ns, %d buffers" $round [$point getName] $deficit $count]
      }
      if {$changed} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
      }
      set next {}
      foreach point $level {
        lappend next {*}[lindex [point_scan [point_output $point]] 1]
      }
      set level $next
    }

    # Registers that hang on a balance point's tree beside its lower
    # points (a clock gate's enable register beside the gate, say), and
    # leaf groups that the tree builder left early, are brought to the
    # target by leaf net: a chain in front of the leaf buffer where it
    # drives registers only, else a chain of their own from the net.
    set points {}
    set queue [list $root]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach point [lindex [point_scan $net] 1] {
        lappend points $point
        lappend queue [point_output $point]
      }
    }
    set changed 0
    foreach net [concat [list $root] [lmap point $points {point_output $point}]] {
      dict for {leaf pins} [leaf_groups $net] {
        set early [median_arrival [lmap pin $pins {pin_name $pin}]]
        if {$early eq ""} {
          continue
        }
        set deficit [expr {($target - $early) * 1e9}]
        if {$deficit < max(0.12, $window_ns)} {
          continue
        }
        set count [expr {max(1, int(round(($deficit - $window_ns / 2) / $step_ns)))}]
        set leaf_net [$block findNet $leaf]
        set driver [$leaf_net getFirstOutput]
        if {$driver ne "NULL" && [llength $pins] == [llength [$leaf_net getITerms]] - 1
            && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && ![balance_point [$driver getInst]]} {
          delay_pin $block $delay_master [[$driver getInst] findITerm A] $count
        } else {
          delay_loads $block $delay_master $leaf_net $pins $count
        }
        set changed 1
        puts [format "post_cts: round %d, %d registers on %s early by %.3f ns, %d buffers" $round [llength $pins] $leaf $deficit $count]
      }
    }
    if {$changed} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
  }
}
puts "post_cts: $::drx_chain_index buffers in front of zone roots, clock gates and early leaves"
estimate_parasitics -placement
sta::worst_slack_cmd max


# SRAM clocks, hung after balancing

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set sram_index 0
set sram_feeds {}
foreach entry $::drx_sram_clocks {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # The candidates are nets of the same tree and zone that feed only
  # buffers, have room for one more load and are no SRAM feed themselves.
  # The one whose arrival, plus the repeaters that its distance needs, comes
  # nearest to the median of all the clock's registers, gated ones too, less
  # the lead wins. The lead gives the write ports part of their hold (about
  # 0.9 ns at the slow corner) and the read paths' setup some margin; it is
  # kept small, since the SRAMs count in the domain's skew, and hold repair
  # gives the write ports the rest.
  set target [expr {[median_arrival [sink_pins $root 0]] - $::env(DRX_SRAM_CLOCK_LEAD) * 1e-9}]
  set pin_zone [zone_of $pin_x $pin_y]
  set best ""
  set best_score 1e18
  foreach entry [tree_nets $root] {
    lassign $entry net depth
    set driver [$net getFirstOutput]
    set loads [buffer_loads $net]
    if {$depth < 2 || $driver eq "NULL" || ![llength $loads] || [llength $loads] >= 8
        || [llength $loads] != [llength [$net getITerms]] - 1
        || [string match clkbuf_sram_* [[$driver getInst] getName]]
        || [lsearch -exact $::drx_gate_feeds [[$driver getInst] getName]] >= 0
        || [string match clkdly_* [[$driver getInst] getName]]} {
      continue
    }
    set plain 1
    foreach load $loads {
      if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set plain 0
      }
    }
    if {!$plain} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set stages [llength [zone_path $x $y $pin_x $pin_y]]
    set arrival [clock_arrival "[[$driver getInst] getName]/X"]
    if {$arrival eq ""} {
      continue
    }
    set score [expr {abs($arrival + $stages * 0.14e-9 - $target) + abs([zone_of $x $y] - $pin_zone) * 1e-8}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "post_cts: no net above the leaves of $net_name for $inst_name/$pin"
  }

  # The SRAM gets a leaf buffer of its own, with repeaters every 400 um on
  # the way from that net's driver to the pin, round any pillar between.
  lassign [[$best getFirstOutput] getAvgXY] found driver_x driver_y
  set stops [lrange [concat [list [list $driver_x $driver_y]] [zone_path $driver_x $driver_y $pin_x $pin_y]] 0 end-1]
  set leaf $best
  set first ""
  foreach stop $stops {
    set name "clkbuf_sram_$sram_index"
    incr sram_index
    set leaf [add_buffer $block $buffer_master $name [lindex $stop 0] [lindex $stop 1] $leaf ${name}_net]
    if {$first eq ""} {
      set first $name
    }
  }
  $iterm connect $leaf
  lappend sram_feeds [list $inst_name $pin $first $target]
  puts "post_cts: $inst_name/$pin on [llength $stops] buffers from [$best getName]"
}

# Where no net of the tree came late enough, the SRAM's feed gets a chain
# of small buffers in front of its first buffer.
foreach round {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach feed $sram_feeds {
    lassign $feed inst_name pin first target
    set arrival [clock_arrival "$inst_name/$pin"]
    if {$arrival eq ""} {
      continue
    }
    set deficit [expr {($target - $arrival) * 1e9}]
    puts [format "post_cts: round %d, %s/%s at %.3f ns against %.3f ns" $round $inst_name $pin [expr {$arrival * 1e9}] [expr {$target * 1e9}]]
    if {$deficit < 0.08} {
      continue
    }
    set count [expr {max(1, int(round($deficit / $step_ns)))}]
    delay_pin $block $delay_master [[$block findInst $first] findITerm A] $count
  }
}



# Port budgets count from the built tree, so the constraints are read again
# before the timing repair that the tree step leaves out.
set ::clock_tree_built 1
source $::env(DRX_SDC_FILE)
# slow edges at SRAM inputs (the global-route step's estimator stops with
# EST-0104 once placement parasitics were estimated ahead of it, so this
# runs here)
source [file join [file dirname [info script]] macro_inputs.tcl]
drx_macro_input_slew 0.8 -placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# The balancing chains, zone feeds and trunk are kept where they now stand.
# Later legalizations moved the cells of a chain apart: in run r36 an
# eight-stage chain spread from 20 x 4 um to 25 x 11 um between this step and
# routing, and read 0.134 ns a stage at the slow corner, against 0.106 here.
set firm 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkdly_|clkzone_|clk_rx_trunk_)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "post_cts: $firm chain, zone feed and trunk buffers held in place"

# The resizer's buffers join no supply on their own, and the flow connects
# supplies only at the end: the placed database must pass the grid check.
global_connect

