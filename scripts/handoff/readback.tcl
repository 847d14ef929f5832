# The abstract and the timing models read back as a chip would read them
set views $::env(HANDOFF_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/rosarno_drx.lef
set master [[ord::get_db] findMaster rosarno_drx]
if {$master eq "NULL"} {
  error "rosarno_drx.lef has no macro rosarno_drx"
}
foreach supply {VDD VSS} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL"} {
    error "rosarno_drx.lef has no $supply pin"
  }
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    error "$supply pin shapes are on [lsort -unique $layers], not TopMetal1 only"
  }
  puts "$supply: [llength $layers] TopMetal1 straps"
}
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} {
  error "rosarno_drx.lef has no obstructions"
}
puts "abstract: [llength [$master getMTerms]] pins, $obstructions obstructions"

# timing models
set lef_pins {}
foreach term [$master getMTerms] {
  lappend lef_pins [$term getName]
}
set lef_pins [lsort $lef_pins]
foreach corner {slow fast typ} {
  read_liberty $views/rosarno_drx_$corner.lib
  set lib_pins {}
  foreach pin [get_lib_pins rosarno_drx_$corner/rosarno_drx/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  if {[lsort $lib_pins] ne $lef_pins} {
    error "rosarno_drx_$corner.lib and rosarno_drx.lef differ in their pins"
  }
  puts "rosarno_drx_$corner.lib: [llength $lib_pins] pins as in the abstract"
}
