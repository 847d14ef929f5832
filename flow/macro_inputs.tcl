# Slew at the SRAM inputs
# The SRAMs' inputs allow 0.5952 ns of transition at the slow corner, much
# less than the standard cells. The resizer repairs a driver against its own
# load, so a small gate whose input arrives slowly over a long net (FIFO B's
# write enables, run r13: a nor2_1 fed over 1.2 mm from the parser) keeps a
# slow edge at the SRAM. Each SRAM input whose slew exceeds a fraction of the
# strictest SRAM limit gets a buffer: in front of each of its driver's slow
# inputs when the driver is a gate, else between the driver and the SRAM.
# The caller legalises afterwards.

proc drx_sram_slew_limit {} {
  set limit ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *RM_IHPSG13_2P_* [file tail $lib]]} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    foreach {all value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?} $text] {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    error "macro_inputs: no SRAM max_transition in SLOW_LIB_FILES"
  }
  return $limit
}

proc drx_pin_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slew [get_property [get_pins $name] slew_max]
  if {$slew eq ""} {
    return 0
  }
  return $slew
}

# the next free buffer name; the flow and the ECO stage both add them
proc drx_slew_buffer_name {block} {
  while {[$block findInst "sram_slew_buf_$::drx_macro_buffer_index"] ne "NULL"} {
    incr ::drx_macro_buffer_index
  }
  set name "sram_slew_buf_$::drx_macro_buffer_index"
  incr ::drx_macro_buffer_index
  return $name
}

proc drx_buffer_before {block master iterm name} {
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $inner
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
}

# estimate: the estimate_parasitics option for unrouted nets (-placement,
# -global_routing), or empty where parasitics were read for every net
proc drx_macro_input_slew {fraction estimate} {
  set block [ord::get_db_block]
  set limit [drx_sram_slew_limit]
  set target [expr {$limit * $fraction}]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  if {![info exists ::drx_macro_buffer_index]} {
    set ::drx_macro_buffer_index 0
  }
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  sta::worst_slack_cmd max
  set done {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [dict exists $done [$net getName]]} {
        continue
      }
      set slew [drx_pin_slew $iterm]
      if {$slew <= $target} {
        continue
      }
      dict set done [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      set buffered 0
      if {[[$gate getMaster] findMTerm CLK] eq "NULL"} {
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"
              && [[$input getNet] getSigType] ni {POWER GROUND}
              && [drx_pin_slew $input] > $target} {
            drx_buffer_before $block $master $input [drx_slew_buffer_name $block]
            set buffered 1
          }
        }
      }
      if {!$buffered} {
        # the SRAM pins of the net behind one buffer of their own
        set name [drx_slew_buffer_name $block]
        set inner [odb::dbNet_create $block "${name}_net"]
        set buffer [odb::dbInst_create $block $master $name]
        # beside the SRAM pin, 20 um towards the driver
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {max(1.0, hypot($dx - $x, $dy - $y))}]
        set share [expr {min(1.0, 20000.0 / $distance)}]
        $buffer setLocation [expr {int($x + ($dx - $x) * $share)}] [expr {int($y + ($dy - $y) * $share)}]
        $buffer setPlacementStatus PLACED
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            $load disconnect
            $load connect $inner
          }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
      }
      incr count
      puts [format "macro_inputs: %s at %.3f ns (limit %.4f, target %.3f), driver %s %s" \
        "[$inst getName]/[[$iterm getMTerm] getName]" $slew $limit $target [$gate getName] \
        [expr {$buffered ? "buffered at its inputs" : "split off"}]]
    }
  }
  puts "macro_inputs: $count SRAM input nets over [format %.3f $target] ns buffered"
  # The estimator's state must cover the new nets before the next repair.
  if {$count && $estimate ne ""} {
    estimate_parasitics $estimate
  }
  return $count
}
