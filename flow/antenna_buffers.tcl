# Antenna buffers, for the violations that the repair rounds leave
# The router can run a long Metal2 wire into a gate pin and join every diode
# that the repair adds to the net above Metal2, so no round protects the pin.
# In a trial of the ECO stage on run r36's base, the net
# u_rsdec.u_key_equation.g_element[4].u_theta_mul.b[4] reached the scan input
# of u_cnt_rx.count_q[30] through Metal2 at a cumulative ratio of 684 (at most
# 200), and six rounds added a diode each, all joined on Metal3. Such a pin
# gets an sg13g2_buf_16 beside it on a net of its own: the pin then sees only
# the buffer's short output wire, and the long wire ends on the buffer's
# input, whose gate area (1.4508 um2) is 6.4 times a flop's scan input
# (0.2262 um2). The original net's wires are removed, so that it is routed
# again to the buffer.
#
# antenna_buffers REPORT: REPORT is check_antennas -report_violating_nets
# -report_file; returns the number of buffers placed, legalized with every
# other cell held. Call it inside an incremental global routing session, then
# end the session and route.

proc antenna_violations {report} {
  set found {}
  set net ""
  set pin ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s+\((\S+)\)\s*$} $line -> inst term master]} {
      set pin [list $net $inst $term]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        close $in
        error "antenna_buffers: a violation without a pin in $report: $line"
      }
      if {[lsearch -exact $found $pin] < 0} {
        lappend found $pin
      }
    }
  }
  close $in
  return $found
}

proc antenna_buffers {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set placed 0
  foreach violation [antenna_violations $report] {
    lassign $violation net_name inst_name term_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna_buffers: $net_name or $inst_name not in the design"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna_buffers: $inst_name/$term_name is not on $net_name"
    }
    if {![$iterm isInputSignal]} {
      error "antenna_buffers: $inst_name/$term_name is no input"
    }
    set name "antenna_buf_$::antenna_buffer_index"
    incr ::antenna_buffer_index
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType SIGNAL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $iterm connect $out
    puts "antenna_buffers: $name before $inst_name/$term_name on $net_name"
    lappend ::antenna_buffer_names $name
    incr placed
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::antenna_buffer_names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return $placed
}
set ::antenna_buffer_names {}
set ::antenna_buffer_index 0
