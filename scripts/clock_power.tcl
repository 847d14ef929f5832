# Figures of sign-off's power and clock sessions, for scripts/clock_power.py
set steps {
  power {LIBS ODB SPEF PORTS ACTIVITY OUT FROM}
  clocks {LIBS ODB SPEF MODE OUT FROM}
}
if {![info exists ::env(CLOCK_POWER_STEP)] || ![dict exists $steps $::env(CLOCK_POWER_STEP)]} {
  puts "Error: clock_power.tcl: CLOCK_POWER_STEP must be power or clocks"
  exit 1
}
set step $::env(CLOCK_POWER_STEP)
foreach name [dict get $steps $step] {
  if {![info exists ::env(CLOCK_POWER_$name)]} {
    puts "Error: clock_power.tcl: CLOCK_POWER_$name is not set"
    exit 1
  }
}
set out $::env(CLOCK_POWER_OUT)
set spef $::env(CLOCK_POWER_SPEF)

proc plain {name} {
  string map {\\ {}} $name
}

proc table {file header} {
  set channel [open [file join $::out $file] w]
  puts $channel "# written by scripts/clock_power.tcl ($::step session) from $::env(CLOCK_POWER_FROM)"
  puts $channel [join $header \t]
  return $channel
}

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

proc clock_pin_line {channel inst pin density duty} {
  puts $channel [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] \
    [get_property [$pin liberty_port] name] $density $duty \
    [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
}

if {[catch {

  foreach lib $::env(CLOCK_POWER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_POWER_ODB)
  read_parasitics $spef
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]

  if {$step eq "power"} {
    source $::env(CLOCK_POWER_PORTS)
    # The activity file keeps its figures in sign-off's own namespace.
    namespace eval ::so {}
    source $::env(CLOCK_POWER_ACTIVITY)

    # instance power
    set channel [table power.tsv {instance cell internal_w switching_w leakage_w total_w}]
    foreach inst [sta::network_leaf_instances] {
      puts $channel [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst $scene]] \t]
    }
    close $channel

    # library pins
    # Bus ports are left out, since their bits are listed on their own.
    set channel [table lib_pins.tsv {library cell pin direction capacitance_f clock register_clock}]
    foreach cell [get_lib_cells */*] {
      set library [get_name [get_property $cell library]]
      foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_pwr_gnd] || [$port is_bus] || [$port is_bundle]} {
          continue
        }
        puts $channel [join [list $library [get_name $cell] [get_name $port] [get_property $port direction] \
          [$port capacitance $scene max] [get_property $port is_clock] [get_property $port is_register_clock]] \t]
      }
    }
    close $channel

    # connections
    set channel [table pins.tsv {instance cell type pin direction net}]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set master [$inst getMaster]
        puts $channel [join [list [plain [$inst getName]] [$master getName] [string tolower [$master getType]] \
          [[$iterm getMTerm] getName] [string tolower [$iterm getIoType]] [plain [$net getName]]] \t]
      }
    }
    close $channel

    # net capacitance, routing rule and ports
    set channel [table nets.tsv {net wire_f pin_f total_f rule ports}]
    foreach net [get_nets *] {
      if {[$net is_power] || [$net is_ground]} {
        continue
      }
      set name [get_full_name $net]
      set rule ""
      set ports {}
      set dbnet [$block findNet $name]
      if {$dbnet ne "NULL"} {
        if {[$dbnet getNonDefaultRule] ne "NULL"} {
          set rule [[$dbnet getNonDefaultRule] getName]
        }
        set ports [lmap bterm [$dbnet getBTerms] { plain [$bterm getName] }]
      }
      puts $channel [join [list [plain $name] [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] \
        [$net capacitance $scene max] $rule [join $ports " "]] \t]
    }
    close $channel

    # rule widths
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set channel [table layers.tsv {layer rule width_um}]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      puts $channel [join [list [$layer getName] default [expr {double([$layer getWidth]) / $dbu}]] \t]
      foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          puts $channel [join [list [$layer getName] [$rule getName] [expr {double([$layer_rule getWidth]) / $dbu}]] \t]
        }
      }
    }
    close $channel

    # Clock-pin internal power
    # Every other pin of a register, latch, gate or SRAM keeps its duty and
    # loses its transitions, so the state conditions of the clock pin's tables
    # weigh as in sign-off's figures. An SRAM is read once per clock pin, with
    # the other one stopped too. All activities are read before the first
    # change, because a read after a change propagates them over the whole
    # design again.
    set stopped {}
    set single {}
    set multiple {}
    foreach inst [sta::network_leaf_instances] {
      if {[$inst liberty_cell] eq "NULL"} {
        continue
      }
      set clock_pins {}
      set others {}
      foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
          continue
        }
        set port [$pin liberty_port]
        set activity [lrange [get_property $pin activity] 0 1]
        if {[get_property $port is_clock] || [get_property $port is_register_clock]} {
          lappend clock_pins [list $pin {*}$activity]
        } else {
          lappend others [list $pin {*}$activity]
        }
      }
      if {![llength $clock_pins]} {
        continue
      }
      lappend stopped {*}$others
      if {[llength $clock_pins] == 1} {
        lappend single [list $inst [lindex $clock_pins 0]]
      } else {
        lappend multiple [list $inst $clock_pins]
      }
    }
    foreach item $stopped {
      lassign $item pin density duty
      sta::set_power_pin_activity $pin 0 $duty
    }

    set channel [table clock_pins.tsv {instance cell pin density duty internal_w}]
    foreach entry $single {
      lassign $entry inst item
      clock_pin_line $channel $inst {*}$item
    }
    foreach entry $multiple {
      lassign $entry inst clock_pins
      foreach item $clock_pins {
        foreach other $clock_pins {
          lassign $other pin density duty
          sta::set_power_pin_activity $pin [expr {$other eq $item ? $density : 0}] $duty
        }
        clock_pin_line $channel $inst {*}$item
      }
      foreach other $clock_pins {
        sta::set_power_pin_activity {*}$other
      }
    }
    close $channel
  } else {
    # Sign-off's clock session reads the kit's SRAM models, while its power
    # session reads copies whose clock-to-output arcs are combinational. With
    # the copies the clock network would run on through the SRAM outputs.
    source $::env(CLOCK_POWER_MODE)
    read_parasitics $spef
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # clock network membership
    set channel [table clocks.tsv {pin direction clocks}]
    foreach pin [get_pins -hierarchical *] {
      if {[$pin is_pwr_gnd]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        puts $channel [join [list [plain [get_full_name $pin]] [get_property $pin direction] \
          [join [lsort [lmap clock $clocks { get_name $clock }]] " "]] \t]
      }
    }
    foreach clock [all_clocks] {
      foreach source [$clock sources] {
        puts $channel [join [list [plain [get_full_name $source]] source [get_name $clock]] \t]
      }
    }
    close $channel

    # worst hold path through each hold buffer and delay cell
    set channel [table hold_paths.tsv {instance startpoint start_clock endpoint end_clock slack_ns}]
    foreach inst [sta::network_leaf_instances] {
      set name [plain [get_full_name $inst]]
      if {![string match hold* $name] && ![string match sg13g2_dlygate* [get_property $inst ref_name]]} {
        continue
      }
      set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
      set ends [find_timing_paths -through $outputs -path_delay min -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $channel [join [list $name - - - - -] \t]
        continue
      }
      set end [lindex $ends 0]
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      puts $channel [join [list $name [plain [get_full_name [get_property $end startpoint]]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [plain [get_full_name [get_property $end endpoint]]] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [get_property $end slack]] \t]
    }
    close $channel
  }

} message]} {
  puts "Error: clock_power.tcl: $message"
  exit 1
}
puts "clock_power.tcl: $step finished"
