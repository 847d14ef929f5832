# Power of a clock tree trial at the workload, with sign-off's activity
#   POWER_ODB=... POWER_ACTIVITY=.../activity/activity.tcl [POWER_SPEF=...]
#   openroad -exit scripts/trial_power.tcl
# The activity comes from a simulation of another layout's netlist, so the
# trial's own clock buffers have no entry. Every pin of the clock network is
# given the activity of its root (a clock port or a clock gate's output), as
# buffers and inverters pass it on.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${cell}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ($::env(POWER_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity of the simulated layout
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# clock network activity from its roots
proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc activity_of {name} {
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set roots {}
foreach clock {clk_rx clk_pix_a clk_pix_b pclk clk_ref} {
  lappend roots [list [[$block findBTerm $clock] getNet] [activity_of $clock]]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set activity [activity_of [string map {\\ {}} "[$inst getName].GCLK"]]
    if {$activity eq ""} {
      error "trial_power: no activity for [$inst getName].GCLK"
    }
    lappend roots [list [[$inst findITerm GCLK] getNet] $activity]
  }
}
set clock_pins 0
set clock_cells 0
foreach root $roots {
  lassign $root net activity
  if {$activity eq ""} {
    error "trial_power: a clock root has no activity"
  }
  set queue [list [list $net $activity]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net activity
    set queue [lrange $queue 1 end]
    lassign $activity density duty
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set pin [pin_of $iterm]
      if {$pin eq ""} {
        continue
      }
      sta::set_power_pin_activity $pin $density $duty
      incr clock_pins
      if {[clock_cell $inst]} {
        incr clock_cells
        set out_duty $duty
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          set out_duty [expr {1.0 - $duty}]
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            sta::set_power_pin_activity [pin_of $out] $density $out_duty
            lappend queue [list [$out getNet] [list $density $out_duty]]
          }
        }
      }
    }
  }
}
puts "trial_power: parasitics $parasitics, $annotated pins from the simulation, $clock_pins clock network pins from their roots ($clock_cells buffers and inverters)"

# power by group and by cell name
report_power
set groups [dict create]
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[regexp {^(clk_rx_trunk|clkzone|clkbuf_sram|clkbuf|clkdly|clkload|hold)} $name -> group]} {
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set group clock_gate
  } elseif {[string match RM_* $master]} {
    set group sram
  } elseif {[string match sg13g2_*df* $master]} {
    set group flop
  } else {
    set group other
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict incr groups "$group count" 1
  foreach {key value} [list internal $internal switching $switching total $total] {
    if {![dict exists $groups "$group $key"]} {
      dict set groups "$group $key" 0.0
    }
    dict set groups "$group $key" [expr {[dict get $groups "$group $key"] + $value}]
  }
}
puts [format "%-14s %7s %10s %10s %10s" group cells internal switching "total mW"]
set sum 0.0
foreach group {clk_rx_trunk clkzone clkbuf clkdly clkbuf_sram clkload clock_gate hold flop sram other} {
  if {![dict exists $groups "$group count"]} {
    continue
  }
  set total [expr {[dict get $groups "$group total"] * 1e3}]
  set sum [expr {$sum + $total}]
  puts [format "%-14s %7d %10.3f %10.3f %10.3f" $group [dict get $groups "$group count"] \
    [expr {[dict get $groups "$group internal"] * 1e3}] [expr {[dict get $groups "$group switching"] * 1e3}] $total]
}
puts [format "trial_power: total %.3f mW" $sum]
