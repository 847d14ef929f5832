source [file join [file dirname [info script]] grt_layers.tcl]

# Antenna diodes at the SRAM boundary
# The SRAM abstracts carry no antenna figures, so the router's antenna check
# cannot see a long wire into an SRAM input, nor one from an SRAM output into
# a gate. A diode is placed beside each SRAM input and beside each gate that
# an SRAM drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master net x y} {
  set name "sram_diode_$::sram_diode_index"
  incr ::sram_diode_index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::sram_diode_index 0

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        set box [[$load getInst] getBBox]
        add_diode $block $diode_master $net [$box xMax] [$box yMin]
      }
    }
  }
}
puts "pre_grt: $::sram_diode_index antenna diodes at SRAM pins"

global_connect
detailed_placement
check_placement
