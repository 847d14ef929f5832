# Long nets that repair_design leaves over the capacitance limit
# repair_design judges a net's wire by its own estimate from the pins, not by
# the extracted wire. A long net whose extracted wire reads more than that
# estimate stays over the limit after the repair (run r16:
# u_rsdec.buffer_data_q[3], 310 fF at the slow corner against 300, a scan
# connection of about 570 um whose route the ECO stage keeps). Each driver
# that the timer still reports over its capacitance limit gets a buffer
# halfway to its far loads, which then drives them. The buffer is moved and
# put back, so that the incremental global router routes both nets again.
proc split_long_nets {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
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
