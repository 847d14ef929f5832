# Delay chains of the clock trees, trimmed on the extracted wires
# The tree step balances the trees on placement estimates, which read the
# long tree wires slow: on the routed layout the main branches arrive earlier
# and the subtrees behind delay chains of sg13g2_buf_1 (whose delay hardly
# depends on wiring) arrive late (run r14's base layout: CLK_PIXA's clock
# gate register 0.44 ns after the clock's median). Each chain whose sinks'
# median is more than 0.1 ns after its clock's register median (for a chain
# in front of an SRAM clock pin: after that median less the SRAMs' lead)
# loses stages from its head, as many as its own delay per stage covers.
# Sourced by the ECO stage with the extracted parasitics read.

proc trim_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || $master eq "sg13g2_slgcp_1"}]
}

proc trim_arrival {name} {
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

# clock pins of registers (and, with macros 1, of macros) below a net
proc trim_sinks {net macros} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[trim_clock_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      } elseif {$macros || ![[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc trim_median {pins} {
  set times {}
  set step [expr {max(1, [llength $pins] / 64)}]
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set time [trim_arrival [lindex $pins $i]]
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

proc trim_clock_chains {threshold_ns} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # the clock that each net of a tree belongs to, and each clock's median
  set medians {}
  set clock_of {}
  foreach port {clk_rx clk_pix_a clk_pix_b pclk clk_ref} {
    set root [[$block findBTerm $port] getNet]
    dict set medians $port [trim_median [trim_sinks $root 0]]
    set queue [list $root]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      dict set clock_of [$current getName] $port
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![trim_clock_cell $inst]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }

  # chain heads: delay buffers not driven by another delay buffer
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match clkdly_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdly_* [[$driver getInst] getName]]} {
      lappend heads $inst
    }
  }

  # upstream chains first, and the timing is brought up to date after each
  # trim, so that a chain behind a trimmed one is judged on its new arrival
  set ordered {}
  foreach head $heads {
    set arrival [trim_arrival "[$head getName]/A"]
    if {$arrival ne ""} {
      lappend ordered [list $arrival $head]
    }
  }
  set heads {}
  foreach entry [lsort -real -index 0 $ordered] {
    lappend heads [lindex $entry 1]
  }

  set trimmed 0
  set removed 0
  foreach head $heads {
    # the chain: each stage's output feeds the next stage alone
    set stages [list $head]
    while {1} {
      set out [[lindex $stages end] findITerm X]
      set loads [lsearch -all -inline -not -exact [[$out getNet] getITerms] $out]
      if {[llength $loads] != 1 || ![string match clkdly_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend stages [[lindex $loads 0] getInst]
    }
    set input_net [[$head findITerm A] getNet]
    set output_net [[[lindex $stages end] findITerm X] getNet]
    if {![dict exists $clock_of [$input_net getName]]} {
      continue
    }
    set clock [dict get $clock_of [$input_net getName]]
    set median [dict get $medians $clock]
    # A chain in front of an SRAM feed is judged against the median less the
    # SRAMs' lead.
    set registers [trim_sinks $output_net 0]
    set lead 0.0
    if {[llength $registers]} {
      set late [trim_median $registers]
    } else {
      set late [trim_median [trim_sinks $output_net 1]]
      set lead $::env(DRX_SRAM_CLOCK_LEAD)
    }
    if {$median eq "" || $late eq ""} {
      continue
    }
    set excess [expr {($late - $median) * 1e9 + $lead}]
    if {$excess <= $threshold_ns} {
      continue
    }
    set begin [trim_arrival "[$head getName]/A"]
    set end [trim_arrival "[[lindex $stages end] getName]/X"]
    if {$begin eq "" || $end eq ""} {
      continue
    }
    set per_stage [expr {($end - $begin) * 1e9 / [llength $stages]}]
    set head_name [$head getName]
    set count [expr {min([llength $stages], int(round($excess / $per_stage)))}]
    if {$count < 1} {
      continue
    }
    # the first stages go; the next stage, or the chain's loads, move to
    # the chain's input net
    if {$count < [llength $stages]} {
      set next [[lindex $stages $count] findITerm A]
      $next disconnect
      $next connect $input_net
    } else {
      foreach load [lsearch -all -inline -not -exact [$output_net getITerms] [[lindex $stages end] findITerm X]] {
        $load disconnect
        $load connect $input_net
      }
    }
    foreach stage [lrange $stages 0 [expr {$count - 1}]] {
      set net [[$stage findITerm X] getNet]
      odb::dbInst_destroy $stage
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr trimmed
    incr removed $count
    sta::worst_slack_cmd max
    puts [format "clock_trim: %s chain from %s, %d stages of %.3f ns, sinks %.3f ns late%s: %d removed" \
      $clock $head_name [llength $stages] $per_stage $excess [expr {[llength $registers] ? "" : " (SRAM)"}] $count]
  }
  puts "clock_trim: $removed delay buffers removed from $trimmed chains"
  return $removed
}
