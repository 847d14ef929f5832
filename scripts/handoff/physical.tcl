# Abstract and netlists of rosarno_drx from the final database
set views $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_ODB)

# physical-only masters, as the flow's final netlist leaves them out
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0 || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
        CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "physical-only masters: $physical_only"

# abstract
# The supply pins are the TopMetal1 straps. Every routing layer the block uses
# is one obstruction over the core, TopMetal1 included, so a chip connects to
# the straps from TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/rosarno_drx.lef

# netlists
write_verilog -remove_cells $physical_only $views/rosarno_drx.v
write_verilog $views/rosarno_drx_physical.v
write_verilog -include_pwr_gnd $views/rosarno_drx_power.v
