# Clock insertion and skew of the built tree
#   openroad -threads 3 -exit -no_init scripts/check_clock_tree.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/ihp-sg13g2/rosarno_drx/eco

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# both corners, each in its own session
# With two corners in one session the latencies of one leak into the other's
# figures, so the script starts itself again for each corner.
if {[setting CHECK_CORNER ""] eq ""} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -threads [setting CHECK_THREADS 3] -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  puts [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
  exit $failed
}

proc fail {message} {
  puts "CLOCK TREE FAIL ($::corner): $message"
  exit 1
}

set corner   [setting CHECK_CORNER ""]
set odb_file [setting CHECK_ODB $results/6_final.odb]
set sdc_file [setting CHECK_SDC $root/constraints/func.sdc]
set out_dir  [setting CHECK_OUT $root/build/layoutchk]
set mode     [setting CHECK_PARASITICS auto]
set spef_file [setting CHECK_SPEF ""]
if {$spef_file ne "" && $mode eq "auto"} {
  set mode spef
}
# The final database comes with the flow's SPEF, where the flow wrote one.
if {$spef_file eq "" && $odb_file eq "$results/6_final.odb"} {
  set spef_file $results/6_final.spef
}

set clocks {clk_rx clk_pix_a clk_pix_b pclk clk_ref}
set insertion_limit 2.7
set insertion_clocks {clk_rx}
set skew_limit 0.6
# A doctored case may tighten the insertion limit, never loosen it.
set insertion_limit [expr {min($insertion_limit, [setting CHECK_INSERTION_LIMIT $insertion_limit])}]

# libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The kit's extraction rules are nominal. Sign-off takes the wires of the slow
# corner with their capacitance times 1.12 and those of the fast corner times
# 0.88, the spread of the kit's max and min rule sets, and so does this check.
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set sram_suffix slow_1p08V_125C
    set cap_scale 1.12
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    set sram_suffix fast_1p32V_m55C
    set cap_scale 0.88
  }
  default { fail "unknown corner '$corner'" }
}
foreach size {512x32 256x32} {
  lappend libs $sram_lib/RM_IHPSG13_2P_${size}_c2_bm_bist_$sram_suffix.lib
}

# a copy of a SPEF with the corner's capacitance, read and then removed
proc read_scaled_spef {source scale copy} {
  set in [open $source]
  set out [open $copy w]
  set unit ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {$unit eq ""} {
    file delete $copy
    error "$source has no *C_UNIT line"
  }
  try {
    read_spef $copy
  } finally {
    file delete $copy
  }
}

file mkdir $out_dir
if {[catch {
  foreach lib $libs {
    if {![file readable $lib]} { error "missing library $lib" }
    read_liberty $lib
  }
  if {![file readable $odb_file]} { error "missing database $odb_file" }
  read_db $odb_file

  # parasitics
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$mode eq "auto"} {
    if {[file exists $spef_file]} {
      set mode spef
    } elseif {$routed} {
      set mode extract
    } else {
      set mode estimate
    }
  }
  switch $mode {
    spef {
      if {![file readable $spef_file]} { error "missing SPEF $spef_file" }
      read_scaled_spef $spef_file $cap_scale $out_dir/parasitics_$corner.spef
      set parasitics "SPEF $spef_file"
    }
    extract {
      if {!$routed} { error "extraction asked for, but the database has no routing" }
      set rules $platform/rcx_patterns.rules
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      set raw $out_dir/extracted_$corner.spef
      write_spef $raw
      file delete rosarno_drx.totCap
      read_scaled_spef $raw $cap_scale $out_dir/parasitics_$corner.spef
      file delete $raw
      set parasitics "extracted with [file tail $rules]"
    }
    estimate {
      set rc_file [open $platform/setRC.tcl]
      foreach line [split [read $rc_file] "\n"] {
        if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
          set line "$head[expr {$value * $cap_scale}]$tail"
        }
        eval $line
      }
      close $rc_file
      estimate_parasitics -placement
      set parasitics "estimated from placement (no routing)"
    }
    default { error "unknown parasitics mode '$mode'" }
  }

  # functional constraints on the built tree
  unset -nocomplain ::env(TEST_INPUTS_FREE)
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  # Insertion and skew are figures of the tree itself, so the OCV derates of
  # the constraints are taken out before measuring.
  unset_timing_derate
  sta::worst_slack_cmd max
} message]} {
  fail $message
}

# sinks: register and latch clock pins, and the clock pins of every macro
# The spare flops are on no tree, so they are left out of the sinks, and a
# clock that reaches one of them fails the check. A spare flop that a
# metal-only change names as used ($SPARES_USED) is an ordinary sink.
set spare_prefix spare_
set used_spares [split [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}] ,]
set sinks {}
set spares 0
set clocked_spares {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match $spare_prefix* $name] && [file dirname $name] ni $used_spares} {
    incr spares
    if {[llength [get_property $pin clocks]]} { lappend clocked_spares $name }
    continue
  }
  dict set sinks $name $pin
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# rise arrival of each clock at each sink
# Paths are taken at either transition of the pin and kept when they start
# at the clock's rising edge, so a sink behind an inversion counts too.
set arrival {}
dict for {name pin} $sinks {
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} continue
        if {$edge ne "^" || $clock ni $clocks} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {![dict exists $arrival $clock $name] || $time > [dict get $arrival $clock $name]} {
          dict set arrival $clock $name $time
        }
      }
      $paths finish
    }
  }
}

set reached {}
dict for {clock pins} $arrival { foreach name [dict keys $pins] { dict set reached $name 1 } }
set unclocked [expr {[dict size $sinks] - [dict size $reached]}]

# figures by domain
set summary [open $out_dir/clock_tree_$corner.tsv w]
puts $summary "corner\tclock\tsinks\tmin_ns\tmax_ns\tmean_ns\tskew_ns\tverdict"
set detail [open $out_dir/clock_sinks_$corner.tsv w]
puts $detail "corner\tclock\tsink\tinsertion_ns"

puts ""
puts "Clock tree at the $corner corner: [file tail $odb_file], parasitics $parasitics, capacitance times $cap_scale"
puts "[dict size $sinks] sinks ($unclocked reached by none of the clocks), $macro_count macros, $spares spare flops left out;\
  rise arrival from the clock port, no derate"
puts [format "%-10s %6s %8s %8s %8s %8s  %s" clock sinks min max mean skew verdict]
set failures {}
set worst {}
if {$unclocked} {
  set missed {}
  foreach name [dict keys $sinks] {
    if {![dict exists $reached $name]} { lappend missed $name }
  }
  lappend failures "$unclocked sinks reached by no clock: [lrange $missed 0 4]"
}
if {[llength $clocked_spares]} {
  lappend failures "[llength $clocked_spares] spare flops on a clock: [lrange $clocked_spares 0 4]"
}
foreach clock $clocks {
  if {![dict exists $arrival $clock]} {
    puts [format "%-10s %6d %8s %8s %8s %8s  %s" $clock 0 - - - - FAIL]
    puts $summary "$corner\t$clock\t0\t\t\t\t\tFAIL"
    lappend failures "$clock reaches no sink"
    continue
  }
  set times [dict values [dict get $arrival $clock]]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]

  set verdict PASS
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend failures [format "%s skew %.3f ns over %g ns" $clock $skew $skew_limit]
  }
  if {$clock in $insertion_clocks && $high > $insertion_limit} {
    set verdict FAIL
    lappend failures [format "%s insertion %.3f ns over %g ns" $clock $high $insertion_limit]
  }
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $times] $low $high $mean $skew $verdict]
  puts $summary [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $corner $clock [llength $times] $low $high $mean $skew $verdict]

  set ranked [lsort -real -stride 2 -index 1 -decreasing [dict get $arrival $clock]]
  foreach {name time} $ranked { puts $detail [format "%s\t%s\t%s\t%.4f" $corner $clock $name $time] }
  lappend worst $clock [lrange $ranked 0 5] [lrange $ranked end-1 end]
}
close $summary
close $detail

puts ""
puts "Latest and earliest sinks (ns):"
foreach {clock latest earliest} $worst {
  foreach {name time} $latest { puts [format "  %-10s %7.3f  %s" $clock $time $name] }
  foreach {name time} $earliest { puts [format "  %-10s %7.3f  %s (earliest)" $clock $time $name] }
}
puts ""
puts "Limits: [join $insertion_clocks {, }] insertion at most $insertion_limit ns, skew at most $skew_limit ns in every domain"
puts "Tables: $out_dir/clock_tree_$corner.tsv, clock_sinks_$corner.tsv"

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "CLOCK TREE PASS ($corner)"
exit 0
