# Long nets that repair_design leaves over the capacitance limit
# repair_design judges a net's wire by its own estimate from the pins, not by
# the extracted wire. A long net whose extracted wire reads more than that
# estimate stays over the limit after the repair (run r16:
# u_rsdec.buffer_data_q[3], 310 fF at the slow corner against 300, a scan
# connection of about 570 um whose route the ECO stage keeps). Each driver
# that the timer still reports over its capacitance limit gets a buffer
# halfway to its far loads, which then drives them. The buffer is moved and
# put back, so that the incremental global router routes both nets again.
#
# SRAM outputs get a margin as well. The detailed router routes every net
# again in the ECO stage, and in run r17 the wires of the SRAM output nets
# whose pins it left alone came out between 0.69 and 1.48 times their base
# figures (133 nets); B_DOUT[12] of the delay buffer grew by 1.14 and ended
# at 65.08 fF against the SRAM's 64 fF. Each SRAM output whose load at the
# slow corner is above (1 - macro_margin) of its Liberty limit is split too,
# and the gate that then meets the SRAM output gets an antenna diode, as the
# SRAM boundary has everywhere else (pre_grt.tcl).

# The smallest max_capacitance in each SRAM's slow-corner Liberty view.
proc macro_cap_limit {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match "${master}_slow_*" [file tail $lib]]} {
      continue
    }
    set fh [open $lib]
    set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $fh]]
    close $fh
    set limit {}
    foreach {all value} $limits {
      if {$limit eq {} || $value < $limit} {
        set limit $value
      }
    }
    if {$limit eq {}} {
      error "cap_split: no max_capacitance in $lib"
    }
    return $limit
  }
  error "cap_split: no slow-corner Liberty view for $master"
}

# The largest figure of report_net's total capacitance at the slow corner.
proc net_total_cap {net_name} {
  sta::redirect_string_begin
  report_net -digits 5 -corner slow $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "cap_split: no total capacitance for $net_name in: $text"
  }
  if {$high eq {}} {
    return $low
  }
  return [expr {max($low, $high)}]
}

proc macro_pins_near_limit {margin} {
  set block [ord::get_db_block]
  set pins {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_2P_* $master]} {
      continue
    }
    set limit [macro_cap_limit $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr checked
      set cap [net_total_cap [$net getName]]
      if {$cap > (1.0 - $margin) * $limit} {
        # the timer's form of the name, as report_check_types prints it
        set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        puts [format "cap_split: %s carries %.1f fF, above %.0f%% of its %.1f fF limit" \
          $pin [expr {$cap * 1e3}] [expr {(1.0 - $margin) * 100}] [expr {$limit * 1e3}]]
        lappend pins $pin
      }
    }
  }
  if {$checked == 0} {
    error "cap_split: no SRAM output pins found"
  }
  puts "cap_split: [llength $pins] of $checked SRAM outputs above [expr {round((1.0 - $margin) * 100)}]% of their limits"
  return $pins
}

proc split_long_nets {buffer_cell {macro_margin 0} {extra_pins {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins $extra_pins
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {$macro_margin > 0} {
    lappend pins {*}[macro_pins_near_limit $macro_margin]
  }
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set split 0
  foreach pin [lsort -unique $pins] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
      puts "cap_split: $pin is a port, left as it is"
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "cap_split: no instance $inst_name in the database"
    }
    set driver [$inst findITerm $term_name]
    set net [$driver getNet]
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    set far_dist 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set dist [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $dist]
      set far_dist [expr {max($far_dist, $dist)}]
    }
    set far {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm x y dist
      if {$dist > $far_dist / 2} {
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] == 0} {
      puts "cap_split: $pin has no far loads, left as it is"
      continue
    }
    set mx [expr {round(($dx + $sx / [llength $far]) / 2.0)}]
    set my [expr {round(($dy + $sy / [llength $far]) / 2.0)}]
    set index 0
    while {[$block findInst "cap_split_$index"] ne "NULL"} {
      incr index
    }
    set name "cap_split_$index"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
    $inst setLocation $mx $my
    $inst setPlacementStatus PLACED
    set outer [odb::dbNet_create $block "${name}_net"]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $outer
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $outer
    if {[string match RM_IHPSG13_2P_* [[[$driver getInst] getMaster] getName]]} {
      set diode [odb::dbInst_create $block $diode_master "${name}_diode"]
      $diode setLocation $mx $my
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
    # a move marks the buffer's nets for the incremental global router
    $inst setLocation [expr {$mx + 1}] $my
    $inst setLocation $mx $my
    puts [format "cap_split: %s, %d of %d loads up to %.0f um away, buffered at (%.1f, %.1f)" \
      $pin [llength $far] [llength $loads] [expr {double($far_dist) / $dbu}] \
      [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
    incr split
  }
  puts "cap_split: $split nets split"
}

# Drivers near their capacitance limit on the extracted wires
# The detailed routing that follows changes the wire of a net that the stage
# leaves alone: in run r17, nets of more than 0.2 pF came out up to 1.25
# times their base figure (163 nets), and a scan flop's output in a trial
# after it ended at 301.6 fF against 300. The slow corner's parasitics are
# read once more with their capacitance divided by (1 - margin), so that the
# timer reports each driver whose load is above (1 - margin) of its limit
# (pin capacitances are not scaled, which makes the test a little lenient),
# and then read back as they were. The slew limits are read on the same
# scaled wires: a slow edge grows with the load (in run r17, a one-sized
# and-or-invert gate drove 400 um of wire to u_track_b.pending[5] at 2.32 ns
# against 2.507, and 2.345 ns in the trial after it).
proc drivers_near_limit {margin} {
  set spef $::env(RESULTS_DIR)/6_eco.spef
  set scaled [file rootname $spef]_margin.spef
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [expr {1.12 / (1.0 - $margin)}] PF/" $spef > $scaled
  read_spef -corner slow $scaled
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  read_spef -corner slow [file rootname $spef]_slow.spef
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Each standard cell that drives a signal net above (1 - margin) of its limits
# takes the next drive strength of its family, whose limit is twice as high
# (sg13g2_sdfrbpq_1 0.3 pF, sg13g2_sdfrbpq_2 0.6 pF). The cell keeps its
# place and its pins' names; legalization moves it if it no longer fits. A
# standard cell without a larger size is returned, as its output pin, for
# split_long_nets to buffer halfway to its far loads: in run r22 an
# sg13g2_a221oi_1 drove 360 um of wire to u_track_b.pending[34] at 2.60 ns
# against 2.507 before the stage and 2.586 ns at sign-off after it, since
# repair_design reads that wire from its own estimate and left it alone.
proc upsize_near_limit {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set upsized 0
  set kept 0
  set unsized {}
  foreach pin [drivers_near_limit $margin] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "cap_split: no instance $inst_name in the database"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      # a slow edge at an input: its driver takes the larger size
      set inst "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set inst [$other getInst]
        }
      }
      if {$inst eq "NULL"} {
        incr kept
        continue
      }
    }
    set master [[$inst getMaster] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$inst isDoNotTouch]
        || ![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family size]} {
      incr kept
      continue
    }
    set larger "NULL"
    foreach next {2 4 8 16} {
      if {$next <= $size} {
        continue
      }
      set name "${family}_$next"
      set candidate [$db findMaster $name]
      if {$candidate eq "NULL"} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        set larger $candidate
        break
      }
    }
    if {$larger eq "NULL"} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] eq $net} {
          # in the timer's spelling, without the database's escapes
          set timer_name [string map {\\[ [ \\] ]} [$inst getName]]
          lappend unsized "$timer_name/[[$other getMTerm] getName]"
        }
      }
      incr kept
      continue
    }
    if {[info exists done([$inst getName])]} {
      continue
    }
    set done([$inst getName]) 1
    $inst swapMaster $larger
    puts "cap_split: $pin near its limit, [$inst getName] from $master to [$larger getName]"
    incr upsized
  }
  set unsized [lsort -unique $unsized]
  puts "cap_split: $upsized drivers upsized, $kept pins near their limit left as they are, [llength $unsized] drivers of them without a larger size to be split"
  return $unsized
}

# Scan flip-flops that drive long nets take sg13g2_sdfrbpq_2 from a lower
# share of their limit. Twice the load that broke the limit after this stage
# was a scan flop's output on a long net: in a trial on r17's base one at 74%
# gained an antenna diode and a detour and ended at 303 fF, and in run r27
# u_link.word2_q[2] (897 um between its pins, seven loads and a scan input)
# read 201 fF before the stage, 67% of its 300 fF, and 311 fF after it: its
# wire went from 926 to 1,289 um with 360 um more on Metal3, as the antenna
# rounds' detailed routing moved it. A growth of 1.6 is covered from 62.5%.
# On r27's base, 102 flop outputs on nets longer than 700 um were between
# 60% and 70% of their limits. (A closing round after the stage's routing,
# which upsized that one flop on r27's ECO result and routed its six nets
# again, let the detailed router reroute 279 nets against 988 violations
# that it found on the loaded routes, and setup fell to -0.208 ns on a
# clk_pix_a path whose o21ai_1 then drove 121 fF; it was not taken.)
proc upsize_long_flops {margin min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set larger [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
  set upsized 0
  foreach pin [drivers_near_limit $margin] {
    if {![regexp {^(.+)/Q$} $pin -> inst_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$length <= $min_length} {
      continue
    }
    $inst swapMaster $larger
    puts [format "cap_split: %s on %.0f um near its limit, %s to sg13g2_sdfrbpq_2" $pin $length [$inst getName]]
    incr upsized
  }
  puts "cap_split: $upsized flops on nets longer than $min_length um upsized"
  return $upsized
}
