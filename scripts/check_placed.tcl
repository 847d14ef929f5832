# Electrical and constraint checks of a placed rosarno_drx
#   openroad -exit scripts/check_placed.tcl   (DESIGN: placed .odb)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
read_db $::env(DESIGN)
set block [ord::get_db_block]

# constraints, each mode in turn
# A report line of check_setup names an endpoint or a port that no clocked
# path reaches. It passes only if a set_max_delay bounds it.
proc listed {text heading} {
  set names {}
  set inside 0
  foreach line [split $text \n] {
    if {[string match "Warning: *" $line]} {
      set inside [string match "*$heading*" $line]
    } elseif {$inside && [string match "  *" $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}
proc bounded {paths} {
  foreach path $paths {
    if {[get_property $path slack] < 1e29} {
      return 1
    }
  }
  return 0
}
set spare_prefix spare_
foreach mode {func shift} {
  puts "check_placed: reading constraints/$mode.sdc"
  source $project/constraints/$mode.sdc
  puts "check_placed: read constraints/$mode.sdc"
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set open {}
  foreach pin [listed $text "unconstrained endpoint"] {
    if {![bounded [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
      lappend open $pin
    }
  }
  foreach port [listed $text "missing set_input_delay"] {
    if {![bounded [find_timing_paths -from [get_ports $port] -path_delay max]]} {
      lappend open $port
    }
  }
  foreach port [listed $text "missing set_output_delay"] {
    if {![bounded [find_timing_paths -to [get_ports $port] -path_delay max]]} {
      lappend open $port
    }
  }
  verdict [expr {![llength $open]}] "constrained $mode" \
    [expr {[llength $open] ? "unconstrained: [lrange $open 0 9]" : "every endpoint and port timed or bounded"}]
  # The spare flops have their clock pins tied low. They alone may be listed
  # as unclocked, and only when the listing names every pin it counts.
  set other {}
  set spare_pins 0
  foreach line [split $text \n] {
    if {![string match "Warning: *" $line] || [regexp {unconstrained endpoint|missing set_(in|out)put_delay} $line]} {
      continue
    }
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
      set pins [listed $text "unclocked register/latch pins"]
      set spares [lsearch -all -inline -glob $pins $spare_prefix*]
      if {[llength $pins] == $count && [llength $spares] == $count} {
        set spare_pins $count
        continue
      }
      set others [lsearch -all -inline -not -glob $pins $spare_prefix*]
      lappend other "[string range $line 9 end] ([llength $pins] listed, [llength $spares] of them spares;\
        [lrange $others 0 4])"
      continue
    }
    lappend other [string range $line 9 end]
  }
  verdict [expr {![llength $other]}] "check_setup $mode" [expr {[llength $other] ? [join $other "; "] :
    "no unclocked register, loop or clock conflict; $spare_pins unclocked spare flop clock pins left out"}]
}

# placement: legal cells, macros apart
sta::redirect_string_begin
set placement_errors [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
verdict [expr {!$placement_errors}] placement [expr {$placement_errors ? $message : "check_placement clean"}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set overlaps 0
foreach one $macros {
  foreach two $macros {
    if {$one eq $two} continue
    set a [$one getBBox]
    set b [$two getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0 && [llength $macros] == 7}] macros "[llength $macros] SRAMs, [expr {$overlaps / 2}] overlapping pairs"

# supplies: every supply pin on its net, and each net's grid whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $loose]}] "global connect" "[llength $loose] supply pins off their net [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  verdict [expr {!$broken}] "grid $net" [expr {$broken ? $message : "every shape and supply pin connected"}]
}

puts "check_placed: $failures failed"
exit [expr {$failures ? 1 : 0}]
